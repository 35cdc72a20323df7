MODEL_DIR := $(BUILD)/model
MODEL_NAMES := messages pipeline
MODEL_LIMIT := 300

.PHONY: model model-test
.PRECIOUS: $(MODEL_DIR)/%.c

$(MODEL_DIR)/%.c: model/murphi/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model: $$name"; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $$name ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	  grep -E "states, .* rules fired" $(MODEL_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name failed, see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	done

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'
