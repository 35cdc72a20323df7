# VERILATOR and SIM are set in tools/tools.mk, and plain Verilator is the default without it
VERILATOR ?= verilator
PYTHON ?= python3

BENCH_DIR = $(BUILD)/bench
BENCH_TOP = arb_tb
BENCH_RUNS = tb/runs.txt
BENCH_PERIOD = +period_ns=0.8533
BENCH_KNOWN = +test=corrupt_first
BENCH_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS = $(wildcard sim/*.v) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = tb/arb_tb_pkg.sv tb/arb_tb.sv
BENCH_INCLUDES = $(wildcard tb/*.svh)
BENCH_BINARY = $(BENCH_DIR)/obj/$(BENCH_TOP)

.PHONY: bench bench-build bench-4state bench-known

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

# the corrupt first copy check, judged like the runs of tb/runs.txt and run ahead of them
bench-known: $(BENCH_BINARY)
	@$(BENCH_BINARY) $(BENCH_KNOWN) $(BENCH_PERIOD) > $(BENCH_DIR)/corrupt_first.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_DIR)/corrupt_first.log | tail -n 1)" = "BENCH PASS" ] \
	   && ! grep -qiE 'BENCH FAIL|%Error|^ERROR|assertion failed' $(BENCH_DIR)/corrupt_first.log; then \
	  printf '%-28s pass\n' test=corrupt_first; \
	else \
	  printf '%-28s FAIL\n' test=corrupt_first; grep -m 3 'BENCH FAIL' $(BENCH_DIR)/corrupt_first.log; exit 1; \
	fi

bench: bench-known
