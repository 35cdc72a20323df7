FLAT = $(BUILD)/flat
FLAT_RUNS = slow_func slow_shift fast_func fast_shift
FLAT_TOP_DB = $(BUILD)/top/final.odb
FLAT_TILE_NETLIST = $(TILE_VIEWS)/arb_tile.v

# each level's parasitics from its own sign-off run, one file a corner
# The router's extraction reads the clock trees' slew about a fifth lower than sign-off's. Its files
# ($(FLAT)/arb_top.spef and the tile's view SPEF) can still be given here for a comparison, with each
# level's own DEF as FLAT_TOP_SPEF_DEF and FLAT_TILE_SPEF_DEF.
FLAT_TOP_SPEF_slow = $(BUILD)/signoff/top/parasitics/SS.spef
FLAT_TOP_SPEF_fast = $(BUILD)/signoff/top/parasitics/FF.spef
FLAT_TILE_SPEF_slow = $(BUILD)/signoff/tile/parasitics/SS.spef
FLAT_TILE_SPEF_fast = $(BUILD)/signoff/tile/parasitics/FF.spef
FLAT_TOP_SPEFS = $(FLAT_TOP_SPEF_slow) $(FLAT_TOP_SPEF_fast)
FLAT_TILE_SPEFS = $(FLAT_TILE_SPEF_slow) $(FLAT_TILE_SPEF_fast)

# the layouts that the parasitics were extracted from, which must be the levels' own
# Sign-off's copy of a layout lists the members of each group in another order, so groups are left out.
FLAT_TOP_DEF = $(BUILD)/top/final.def
FLAT_TILE_DEF = $(BUILD)/tile/final.def
FLAT_TOP_SPEF_DEF = $(BUILD)/signoff/top/layout/final.def
FLAT_TILE_SPEF_DEF = $(BUILD)/signoff/tile/layout/final.def
flat_layout = $$(sed '/^GROUPS/,/^END GROUPS/d' $(1) | md5sum)

# the clock tree's limits through both levels
FLAT_LIMITS = INSERTION_LIMIT=595 SKEW_LIMIT=100 SCAN_EN_LIMIT=$(SCAN_EN_LIMIT) SCAN_EN_AFTER=$(SCAN_EN_AFTER) \
  CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT)

# the clock-path slew limit comes from the constraints, and a value here replaces it for every clock
CLOCK_SLEW_LIMIT ?=

# scan_en changes at least one shift period (10 ns) before the next edge; 100 ps are kept for setup
SCAN_EN_LIMIT ?= 9900
# and at least 300 ps after an edge, about twice what its hold needs at FF (152.7 ps in run F7)
SCAN_EN_AFTER ?= 300

.PHONY: flat-timing flat-timing-bad flat-scan-en-bad flat-scan-en-hold-bad flat-clock-slew-bad flat-parasitics-bad \
  flat-reference-bad \
  flat-views

# Each level's layout is read where its own flow left it, never rebuilt from here, so that a flat run
# cannot restart a level's flow; a missing input fails the run, and so do parasitics of another layout.
flat-views:
	@mkdir -p $(FLAT)
	@for input in $(FLAT_TOP_DB) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEFS) $(FLAT_TILE_SPEFS) \
	  $(FLAT_TOP_DEF) $(FLAT_TILE_DEF) $(FLAT_TOP_SPEF_DEF) $(FLAT_TILE_SPEF_DEF); do \
	  test -s $$input || { echo "flat: missing $$input"; exit 1; }; \
	done
	@test "$(call flat_layout,$(FLAT_TOP_DEF))" = "$(call flat_layout,$(FLAT_TOP_SPEF_DEF))" \
	  || { echo "flat: the top's parasitics come from $(FLAT_TOP_SPEF_DEF), not $(FLAT_TOP_DEF)"; exit 1; }
	@test "$(call flat_layout,$(FLAT_TILE_DEF))" = "$(call flat_layout,$(FLAT_TILE_SPEF_DEF))" \
	  || { echo "flat: the tile's parasitics come from $(FLAT_TILE_SPEF_DEF), not $(FLAT_TILE_DEF)"; exit 1; }
	IN=$(FLAT_TOP_DB) OUT=$(FLAT)/arb_top $(PNR) checks/flat_views.tcl > $(FLAT)/views.log 2>&1

# one session for each corner and mode
flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode = $(word 2,$(subst _, ,$(1)))

# The top's port budgets count from the register nearest the mean arrival at the top's own registers,
# found for each corner and mode from the top alone, with the tiles as their timing views.
define flat_reference
	CORNER=$(call flat_corner,$(2)) SDC=constraints/top_$(call flat_mode,$(2)).sdc TILE_VIEWS=$(TILE_VIEWS) \
	TOP_NETLIST=$(FLAT)/arb_top.v TOP_SPEF=$(FLAT_TOP_SPEF_$(call flat_corner,$(2))) \
	OUT=$(1) $(PNR) checks/flat_reference.tcl > $(1:.txt=.log) 2>&1 \
	  || { grep -m1 -i "error" $(1:.txt=.log); echo "flat: the reference registers of $(2) were not found"; exit 1; }
endef

$(foreach run,$(FLAT_RUNS),$(FLAT)/reference_$(run).txt): $(FLAT)/reference_%.txt: flat-views
	$(call flat_reference,$@,$*)

define flat_run
	CORNER=$(call flat_corner,$(2)) MODE=$(call flat_mode,$(2)) SDC=constraints/top_$(call flat_mode,$(2)).sdc \
	REFERENCE=$(or $(4),$(FLAT)/reference_$(2).txt) \
	TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF_$(call flat_corner,$(2))) \
	TOP_NETLIST=$(FLAT)/arb_top.v TOP_SPEF=$(3) \
	$(FLAT_LIMITS) OUT=$(1).txt $(PNR) checks/flat_timing.tcl > $(1).log 2>&1 \
	  || { grep -m1 -i "error" $(1).log; echo "flat: $(2) did not finish"; exit 1; }
endef

$(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt): $(FLAT)/%.txt: $(FLAT)/reference_%.txt
	$(call flat_run,$(FLAT)/$*,$*,$(FLAT_TOP_SPEF_$(call flat_corner,$*)))

# every figure of every run in one report, judged on its summary lines
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt)
	cat $^ > $(FLAT)/report.txt
	@grep "^flat:" $(FLAT)/report.txt
	@for run in $(FLAT_RUNS); do \
	  grep -q "^flat: $$(echo $$run | tr _ ' ') finished" $(FLAT)/report.txt || { echo "flat: no result for $$run"; exit 1; }; \
	  for clock in clk_core clk_line; do \
	    grep -Eq "^flat: $$(echo $$run | tr _ ' ') $${clock}_clock_slew .* (pass|FAIL)$$" $(FLAT)/report.txt \
	      || { echo "flat: no clock slew verdict for $$clock in $$run"; exit 1; }; \
	  done; \
	done
	@! grep -q "^flat: .* FAIL$$" $(FLAT)/report.txt || { echo "flat timing: FAIL"; exit 1; }
	@echo "flat timing: pass"

# the top's parasitics with one tile's clock wire made far too resistive must fail the clock figures
FLAT_BAD = $(FLAT)/bad

flat-timing-bad: $(FLAT)/reference_slow_func.txt
	@mkdir -p $(FLAT_BAD)
	$(PYTHON) tests/cases/flat_tile_clock_resistance.py $(FLAT_TOP_SPEF_slow) $(FLAT_BAD)/arb_top.spef
	$(call flat_run,$(FLAT_BAD)/slow_func,slow_func,$(FLAT_BAD)/arb_top.spef)
	@if grep -q "^flat: slow func clk_core_skew .* FAIL$$" $(FLAT_BAD)/slow_func.txt; then \
	  echo "flat_tile_clock_resistance: caught: $$(grep -m1 "clk_core_skew" $(FLAT_BAD)/slow_func.txt)"; \
	else \
	  echo "flat_tile_clock_resistance: not caught"; exit 1; \
	fi

# the slow shift run again with scan_en allowed 50 ps must fail its arrival
flat-scan-en-bad: SCAN_EN_LIMIT = 50
flat-scan-en-bad: $(FLAT)/reference_slow_shift.txt
	@mkdir -p $(FLAT_BAD)
	$(call flat_run,$(FLAT_BAD)/slow_shift,slow_shift,$(FLAT_TOP_SPEF_slow))
	@if grep -q "^flat: slow shift scan_en_arrival .* FAIL$$" $(FLAT_BAD)/slow_shift.txt; then \
	  echo "flat scan_en limit: caught: $$(grep -m1 "scan_en_arrival" $(FLAT_BAD)/slow_shift.txt)"; \
	else \
	  echo "flat scan_en limit: not caught"; exit 1; \
	fi

# the fast shift run again with scan_en changing at the edge must fail its hold
flat-scan-en-hold-bad: SCAN_EN_AFTER = 0
flat-scan-en-hold-bad: $(FLAT)/reference_fast_shift.txt
	@mkdir -p $(FLAT_BAD)
	$(call flat_run,$(FLAT_BAD)/fast_shift,fast_shift,$(FLAT_TOP_SPEF_fast))
	@if grep -q "^flat: fast shift scan_en_hold_slack .* FAIL$$" $(FLAT_BAD)/fast_shift.txt; then \
	  echo "flat scan_en hold: caught: $$(grep -m1 "scan_en_hold_slack" $(FLAT_BAD)/fast_shift.txt)"; \
	else \
	  echo "flat scan_en hold: not caught"; exit 1; \
	fi

# the slow func run again with every clock tree allowed 50 ps must fail the slew of both
flat-clock-slew-bad: CLOCK_SLEW_LIMIT = 50
flat-clock-slew-bad: $(FLAT)/reference_slow_func.txt
	@mkdir -p $(FLAT_BAD)
	$(call flat_run,$(FLAT_BAD)/clock_slew,slow_func,$(FLAT_TOP_SPEF_slow))
	@for clock in clk_core clk_line; do \
	  grep -q "^flat: slow func $${clock}_clock_slew .* limit 50 FAIL$$" $(FLAT_BAD)/clock_slew.txt \
	    || { echo "flat clock slew limit: not caught on $$clock"; exit 1; }; \
	  echo "flat clock slew limit: caught: $$(grep -m1 "$${clock}_clock_slew" $(FLAT_BAD)/clock_slew.txt)"; \
	done

# a reference register that the netlists lack must stop the flat run
flat-reference-bad: $(FLAT)/reference_slow_func.txt
	@mkdir -p $(FLAT_BAD)
	sed 's/^clk_core .*/clk_core no_such_register\/CLK/' $< > $(FLAT_BAD)/reference.txt
	@if ( $(call flat_run,$(FLAT_BAD)/reference,slow_func,$(FLAT_TOP_SPEF_slow),$(FLAT_BAD)/reference.txt) ); then \
	  echo "flat reference register: not caught"; exit 1; \
	fi
	@echo "flat reference register: caught: $$(grep -m1 "reference register" $(FLAT_BAD)/reference.log)"

# the tile's parasitics paired with a layout that differs in one placement must stop the flat runs
flat-parasitics-bad:
	@mkdir -p $(FLAT_BAD)
	sed '0,/ PLACED ( /s/ PLACED ( \([0-9]*\)/ PLACED ( 1\1/' $(FLAT_TILE_SPEF_DEF) > $(FLAT_BAD)/tile.def
	@if $(MAKE) --no-print-directory flat-views FLAT_TILE_SPEF_DEF=$(FLAT_BAD)/tile.def > $(FLAT_BAD)/parasitics.log 2>&1; then \
	  echo "flat parasitics of another layout: not caught"; exit 1; \
	fi
	@echo "flat parasitics of another layout: caught: $$(grep -m1 "^flat:" $(FLAT_BAD)/parasitics.log)"
