PYTHON ?= python3
IR_DIR ?= $(BUILD)/ir
IR_TOP_ODB ?= $(BUILD)/top/final.odb
IR_TOP_DEF ?= $(BUILD)/top/final.def
IR_TILE_DEF ?= $(BUILD)/tile/final.def
IR_TILE_LEF ?= $(BUILD)/tile/views/arb_tile.lef
IR_TILE_POWER ?= $(BUILD)/signoff/tile/ir/VDD.tcl
IR_TOP_POWER ?= $(BUILD)/signoff/top/ir/VDD.tcl
IR_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct = //p' signoff/top.limits.toml)
IR_SOLVE = LAYER_SCALE= TILE_VIEWS=$(BUILD)/tile/views CORNER=typical SDC=constraints/top_func.sdc IN=$(IR_TOP_ODB) \
  TOP_CELLS=$(IR_DIR)/top_cells.txt SOURCES=signoff/top.toml

.PHONY: top-ir-own top-ir-own-bad top-ir-layers

# the tiles' power binned onto their M6 supply stripes, and the top's own cells' power
$(IR_DIR)/tile_map.csv: $(IR_TILE_POWER) $(IR_TOP_POWER) $(IR_TILE_DEF) $(IR_TILE_LEF) checks/tile_power_map.py
	@mkdir -p $(IR_DIR)
	$(PYTHON) checks/tile_power_map.py --tile-power $(IR_TILE_POWER) --tile-def $(IR_TILE_DEF) --tile-lef $(IR_TILE_LEF) \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $@ --top-power $(IR_TOP_POWER) --top-cells $(IR_DIR)/top_cells.txt

# static drop of the top with each tile's current drawn where its own power map puts it
top-ir-own: $(IR_DIR)/tile_map.csv
	rm -rf $(IR_DIR)/own
	$(IR_SOLVE) TILE_MAP=$< OUT=$(IR_DIR)/own $(PNR) checks/ir_spread.tcl > $(IR_DIR)/own.log 2>&1 || (tail -5 $(IR_DIR)/own.log; exit 1)
	$(PYTHON) checks/ir_spread.py --dir $(IR_DIR)/own --limit-pct $(IR_LIMIT_PCT) --def $(IR_TOP_DEF) \
	  --picture $(IR_DIR)/own.png > $(IR_DIR)/own.txt; status=$$?; cat $(IR_DIR)/own.txt; exit $$status

# every tile's current put back on its centre line must fail
top-ir-own-bad: $(IR_DIR)/tile_map.csv
	rm -rf $(IR_DIR)/bad && mkdir -p $(IR_DIR)/bad
	$(PYTHON) tests/cases/ir_centre_line.py $< $(IR_DIR)/bad/tile_map.csv
	$(IR_SOLVE) TILE_MAP=$(IR_DIR)/bad/tile_map.csv OUT=$(IR_DIR)/bad $(PNR) checks/ir_spread.tcl > $(IR_DIR)/bad.log 2>&1 \
	  || (tail -5 $(IR_DIR)/bad.log; exit 1)
	@if $(PYTHON) checks/ir_spread.py --dir $(IR_DIR)/bad --limit-pct $(IR_LIMIT_PCT) > $(IR_DIR)/bad.txt; then \
	  cat $(IR_DIR)/bad.txt; echo "ir_centre_line: not caught"; exit 1; fi
	@if grep -q "FAIL worst drop" $(IR_DIR)/bad.txt; then echo "ir_centre_line: caught: $$(grep -m1 "FAIL worst drop" $(IR_DIR)/bad.txt)"; \
	  else cat $(IR_DIR)/bad.txt; echo "ir_centre_line: failed for another reason"; exit 1; fi

# the same solve with one group of layers made less resistive, to find where the drop accrues
IR_STUDIES = mesh:M8,0.01,V8,0.01,M9,0.01 m9:M9,0.01 m7:M7,0.01 v7:V7,0.01 v6:V6,0.01 \
  mesh_half:M8,0.5,V8,0.5,M9,0.5 m9_half:M9,0.5 m7_half:M7,0.5 both_half:M7,0.5,M8,0.5,V8,0.5,M9,0.5

top-ir-layers: $(IR_DIR)/tile_map.csv
	@for study in $(IR_STUDIES); do \
	  name=$${study%%:*}; scale=$$(echo $${study#*:} | tr , ' '); \
	  rm -rf $(IR_DIR)/study_$$name; \
	  $(IR_SOLVE) LAYER_SCALE="$$scale" TILE_MAP=$< OUT=$(IR_DIR)/study_$$name $(PNR) checks/ir_spread.tcl \
	    > $(IR_DIR)/study_$$name.log 2>&1 || { tail -5 $(IR_DIR)/study_$$name.log; exit 1; }; \
	  echo "$$name ($$scale):"; $(PYTHON) checks/ir_spread.py --dir $(IR_DIR)/study_$$name --limit-pct $(IR_LIMIT_PCT); \
	done; true
