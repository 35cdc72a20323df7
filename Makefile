BUILD ?= build
THREADS ?= 4
SIGNOFF_JOBS ?= $(THREADS)
# extra options for the whole sign-off runs of make signoff, such as --record
SIGNOFF_FLAGS ?=

.PHONY: all ci function function-tile function-top early-top-ci model bench flow signoff clean

all: bench

-include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include tb/bench.mk
-include model/model.mk
-include checks/sim.mk
-include checks/checks.mk
-include checks/spares.mk
-include checks/flat.mk
-include checks/timers.mk
-include checks/ir.mk
-include checks/units.mk
-include checks/release.mk
-include checks/proof.mk

# continuous integration
ci: function flow-ci flow-ci-bad floorplan-check floorplan-check-bad equiv-ci early-tile early-top-ci \
  memory-views-check memory-views-check-bad bench-review bench-misses bench-misses-bad

# the two levels' checks are independent, so make -j runs them side by side
function: function-tile function-top
function-tile: memory-views
	signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tile-function
function-top: memory-views
	signoff run signoff/top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/top-function

# both levels from RTL to GDS, the sign-off command at each level, then the project's own checks; each
# check runs even when an earlier one fails, and the target fails if any did
signoff:
	$(MAKE) memory-views flow tile-views THREADS=$(THREADS)
	$(MAKE) top-flow THREADS=$(THREADS)
	@failed=0; \
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tile || failed=1; \
	signoff run signoff/top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/top || failed=1; \
	$(MAKE) targets THREADS=$(THREADS) || failed=1; \
	$(MAKE) scan-shift four-state flat-timing netlist-bench spares-check THREADS=$(THREADS) || failed=1; \
	exit $$failed

# the top's early run in CI reads a netlist with the tiles as black boxes, so that it needs no tile layout
CI_TOP = $(BUILD)/top-ci

$(CI_TOP)/synth.v: $(TOP_RTL) rtl/arb_tile.sv $(TOP_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(CI_TOP)
	TOP=arb_top OUT=$(CI_TOP) THREADS=$(THREADS) DONT_USE='$(SYNTH_DONT_USE)' MACROS= BLACKBOXES=arb_tile \
	RTL='$(TOP_RTL) rtl/arb_tile.sv' SDC=$(TOP_SDC) $(SYNTH) $(SYNTH_SCRIPT) > $(CI_TOP)/synth.log 2>&1

early-top-ci: $(CI_TOP)/synth.v memory-views
	signoff run signoff/top.toml --early $< --out $(BUILD)/signoff/top.early-ci

clean:
	rm -rf $(BUILD)/*
