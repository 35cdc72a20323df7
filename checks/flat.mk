FLAT = $(BUILD)/flat
FLAT_RUNS = slow_func slow_shift fast_func fast_shift
FLAT_TOP_DB = $(BUILD)/top/final.odb
FLAT_TILE_NETLIST = $(TILE_VIEWS)/arb_tile.v
FLAT_TILE_SPEF = $(TILE_VIEWS)/arb_tile.spef

# the clock tree's limits through both levels
FLAT_LIMITS = INSERTION_LIMIT=595 SKEW_LIMIT=100 SCAN_EN_LIMIT=$(SCAN_EN_LIMIT) SCAN_EN_AFTER=$(SCAN_EN_AFTER)

# scan_en changes at least one shift period (10 ns) before the next edge; 100 ps are kept for setup
SCAN_EN_LIMIT ?= 9900
# and at least 300 ps after an edge, about twice what its hold needs at FF (152.7 ps in run F7)
SCAN_EN_AFTER ?= 300

.PHONY: flat-timing flat-timing-bad flat-scan-en-bad flat-scan-en-hold-bad flat-views

# Each level's layout is read where its own flow left it, never rebuilt from here, so that a flat run
# cannot restart a level's flow; a missing input fails the run.
flat-views:
	@mkdir -p $(FLAT)
	@for input in $(FLAT_TOP_DB) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF); do \
	  test -s $$input || { echo "flat: missing $$input"; exit 1; }; \
	done
	IN=$(FLAT_TOP_DB) OUT=$(FLAT)/arb_top $(PNR) checks/flat_views.tcl > $(FLAT)/views.log 2>&1

# one session for each corner and mode
flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode = $(word 2,$(subst _, ,$(1)))

define flat_run
	CORNER=$(call flat_corner,$(2)) MODE=$(call flat_mode,$(2)) SDC=constraints/top_$(call flat_mode,$(2)).sdc \
	TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) TOP_NETLIST=$(FLAT)/arb_top.v TOP_SPEF=$(3) \
	$(FLAT_LIMITS) OUT=$(1).txt $(PNR) checks/flat_timing.tcl > $(1).log 2>&1 \
	  || { grep -m1 -i "error" $(1).log; echo "flat: $(2) did not finish"; exit 1; }
endef

$(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt): $(FLAT)/%.txt: flat-views
	$(call flat_run,$(FLAT)/$*,$*,$(FLAT)/arb_top.spef)

# every figure of every run in one report, judged on its summary lines
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt)
	cat $^ > $(FLAT)/report.txt
	@grep "^flat:" $(FLAT)/report.txt
	@for run in $(FLAT_RUNS); do \
	  grep -q "^flat: $$(echo $$run | tr _ ' ') finished" $(FLAT)/report.txt || { echo "flat: no result for $$run"; exit 1; }; \
	done
	@! grep -q "^flat: .* FAIL$$" $(FLAT)/report.txt || { echo "flat timing: FAIL"; exit 1; }
	@echo "flat timing: pass"

# the top's parasitics with one tile's clock wire made far too resistive must fail the clock figures
FLAT_BAD = $(FLAT)/bad

flat-timing-bad: flat-views
	@mkdir -p $(FLAT_BAD)
	$(PYTHON) tests/cases/flat_tile_clock_resistance.py $(FLAT)/arb_top.spef $(FLAT_BAD)/arb_top.spef
	$(call flat_run,$(FLAT_BAD)/slow_func,slow_func,$(FLAT_BAD)/arb_top.spef)
	@if grep -q "^flat: slow func clk_core_skew .* FAIL$$" $(FLAT_BAD)/slow_func.txt; then \
	  echo "flat_tile_clock_resistance: caught: $$(grep -m1 "clk_core_skew" $(FLAT_BAD)/slow_func.txt)"; \
	else \
	  echo "flat_tile_clock_resistance: not caught"; exit 1; \
	fi

# the slow shift run again with scan_en allowed 50 ps must fail its arrival
flat-scan-en-bad: SCAN_EN_LIMIT = 50
flat-scan-en-bad: flat-views
	@mkdir -p $(FLAT_BAD)
	$(call flat_run,$(FLAT_BAD)/slow_shift,slow_shift,$(FLAT)/arb_top.spef)
	@if grep -q "^flat: slow shift scan_en_arrival .* FAIL$$" $(FLAT_BAD)/slow_shift.txt; then \
	  echo "flat scan_en limit: caught: $$(grep -m1 "scan_en_arrival" $(FLAT_BAD)/slow_shift.txt)"; \
	else \
	  echo "flat scan_en limit: not caught"; exit 1; \
	fi

# the fast shift run again with scan_en changing at the edge must fail its hold
flat-scan-en-hold-bad: SCAN_EN_AFTER = 0
flat-scan-en-hold-bad: flat-views
	@mkdir -p $(FLAT_BAD)
	$(call flat_run,$(FLAT_BAD)/fast_shift,fast_shift,$(FLAT)/arb_top.spef)
	@if grep -q "^flat: fast shift scan_en_hold_slack .* FAIL$$" $(FLAT_BAD)/fast_shift.txt; then \
	  echo "flat scan_en hold: caught: $$(grep -m1 "scan_en_hold_slack" $(FLAT_BAD)/fast_shift.txt)"; \
	else \
	  echo "flat scan_en hold: not caught"; exit 1; \
	fi
