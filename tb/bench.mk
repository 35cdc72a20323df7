# VERILATOR and SIM are set in tools/tools.mk, and plain Verilator is the default without it
VERILATOR ?= verilator
PYTHON ?= python3

BENCH_DIR = $(BUILD)/bench
BENCH_TOP = arb_tb
BENCH_RUNS = tb/runs.txt
BENCH_PERIOD = +period_ns=0.8533
BENCH_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS = $(wildcard sim/*.v) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = tb/arb_tb_pkg.sv tb/arb_tb.sv
BENCH_INCLUDES = $(wildcard tb/*.svh)
BENCH_BINARY = $(BENCH_DIR)/obj/$(BENCH_TOP)

.PHONY: bench bench-build bench-4state bench-review bench-misses bench-misses-bad

$(BENCH_DIR)/files.f: design.json $(BENCH_SOURCES) $(BENCH_INCLUDES) | $(BENCH_DIR)
	printf '%s\n' +incdir+tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $@

$(BENCH_DIR):
	mkdir -p $@

$(BENCH_BINARY): $(BENCH_DIR)/files.f $(BENCH_RTL) $(BENCH_MODELS)
	$(VERILATOR) --binary --timing --top-module $(BENCH_TOP) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(THREADS) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BINARY)

# one run per line of tb/runs.txt, each judged by its last line
bench: $(BENCH_BINARY)
	@failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  t0=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args $(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  t1=$$(date +%s.%N); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -qiE 'BENCH FAIL|%Error|^ERROR|assertion failed' $(BENCH_DIR)/$$name.log; then \
	    verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-28s %-5s %6.1f s\n' "$$name" $$verdict $$(echo "$$t1 - $$t0" | bc); \
	done < $(BENCH_RUNS); \
	printf 'all runs %6.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

# the same runs in the four-state simulator
bench-4state: $(BENCH_DIR)/files.f
	@failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  $(SIM) --timescale 1ns/1ps --top $(BENCH_TOP) -f $(BENCH_DIR)/files.f $$args $(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$$name.4state.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.4state.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -qiE 'BENCH FAIL|%Error|^ERROR|assertion failed' $(BENCH_DIR)/$$name.4state.log; then \
	    verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-28s %s\n' "$$name" $$verdict; \
	done < $(BENCH_RUNS); \
	exit $$failed

# Directed runs for the findings of the design review. They watch the tiles' ports and preload
# registers, which the sign-off bench may not do, so they build as a bench of their own.
REVIEW_DIR = $(BUILD)/bench-review
REVIEW_RUNS = tests/review/runs.txt
BENCH_MISSES = tests/review/misses.txt
REVIEW_SOURCES = $(wildcard tests/review/*.svh) checks/netlist_deposit.svh
REVIEW_BINARY = $(REVIEW_DIR)/obj/$(BENCH_TOP)

$(REVIEW_DIR)/files.f: design.json $(BENCH_SOURCES) $(BENCH_INCLUDES) $(REVIEW_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' +incdir+tb +incdir+tests/review +incdir+checks +define+REVIEW_BENCH +define+RTL_DEPOSIT \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $@

$(REVIEW_BINARY): $(REVIEW_DIR)/files.f $(BENCH_RTL) $(BENCH_MODELS)
	$(VERILATOR) --binary --timing --top-module $(BENCH_TOP) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(THREADS) --Mdir $(REVIEW_DIR)/obj -o $(BENCH_TOP) -f $(REVIEW_DIR)/files.f > $(REVIEW_DIR)/build.log 2>&1 \
	  || (tail -30 $(REVIEW_DIR)/build.log; exit 1)

# each directed run must pass, judged as in bench
bench-review: $(REVIEW_BINARY)
	@failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo $$args | sed 's/+test=//; s/ +/,/g; s/+//g'); \
	  t0=$$(date +%s.%N); \
	  $(REVIEW_BINARY) $$args $(BENCH_PERIOD) > $(REVIEW_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  t1=$$(date +%s.%N); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(REVIEW_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -qiE 'BENCH FAIL|%Error|^ERROR|assertion failed' $(REVIEW_DIR)/$$name.log; then \
	    verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-28s %-5s %6.1f s\n' "$$name" $$verdict $$(echo "$$t1 - $$t0" | bc); \
	done < $(REVIEW_RUNS); \
	exit $$failed

# every run listed in tests/review/misses.txt must still fail, judged as in bench; text after # is a comment
bench-misses: $(REVIEW_BINARY)
	@[ -f $(BENCH_MISSES) ] || { echo "bench-misses: no file $(BENCH_MISSES)"; exit 1; }
	@failed=0; listed=0; \
	while read -r line; do \
	  args=$$(echo $${line%%#*}); \
	  [ -z "$$args" ] && continue; \
	  listed=$$((listed + 1)); \
	  name=$$(echo $$args | sed 's/+test=//; s/ +/,/g; s/+//g'); \
	  log=$(REVIEW_DIR)/$$name.miss.log; \
	  $(REVIEW_BINARY) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  first=$$(grep -m1 -iE 'BENCH FAIL|%Error|^ERROR|assertion failed' $$log); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && [ -z "$$first" ]; then \
	    echo "$$name: passes, remove it from the misses"; failed=1; \
	  elif [ -z "$$first" ]; then \
	    echo "$$name: exit status $$status with no failure line"; failed=1; \
	  elif echo "$$first" | grep -qE 'no run named|watchdog'; then \
	    echo "$$name: does not run: $$first"; failed=1; \
	  else \
	    printf '%-28s fails: %s\n' "$$name" "$$first"; \
	  fi; \
	done < $(BENCH_MISSES); \
	echo "bench-misses: $$listed listed misses"; \
	exit $$failed

# a misses list that names a passing run must fail the target
bench-misses-bad: $(REVIEW_BINARY)
	@printf '%s\n' '+test=errors # passes' > $(REVIEW_DIR)/misses_bad.txt
	@if $(MAKE) --no-print-directory bench-misses BENCH_MISSES=$(REVIEW_DIR)/misses_bad.txt > $(REVIEW_DIR)/misses_bad.log 2>&1; then \
	  cat $(REVIEW_DIR)/misses_bad.log; echo "bench-misses: not caught"; exit 1; fi
	@if grep -q ": passes, remove it from the misses" $(REVIEW_DIR)/misses_bad.log; then \
	  echo "bench-misses: caught: $$(grep -m1 ': passes, remove it' $(REVIEW_DIR)/misses_bad.log)"; \
	else cat $(REVIEW_DIR)/misses_bad.log; echo "bench-misses: failed for another reason"; exit 1; fi
