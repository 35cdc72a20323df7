BUILD ?= build
THREADS ?= 4

.PHONY: all ci function model bench flow signoff clean

all: bench

-include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include tb/bench.mk
-include model/model.mk
-include checks/sim.mk
-include checks/checks.mk

# continuous integration
ci: function flow-ci flow-ci-bad floorplan-check floorplan-check-bad equiv-ci early

function:
	signoff run signoff/tile.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/tile-function
	signoff run signoff/top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/top-function

clean:
	rm -rf $(BUILD)/*
