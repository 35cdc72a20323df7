PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

SIMCHECKS = $(BUILD)/simchecks
SIMCHECK_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIMCHECK_SRAMS = $(sort $(wildcard sim/*.v))
SIMCHECK_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-bad
.PHONY: four-state four-state-rtl four-state-netlist four-state-bad

# netlists of the newest layout of each level, written again on every call
SIMCHECK_STAGES = final route clock_tree cts place scan_stitch
newest_layout = $(firstword $(wildcard $(foreach stage,$(SIMCHECK_STAGES),$(BUILD)/$(1)/$(stage).odb)))
SIMCHECK_TILE_DB ?= $(call newest_layout,tile)
SIMCHECK_TOP_DB ?= $(call newest_layout,top)
SIMCHECK_TILE_NETLIST = $(SIMCHECKS)/netlists/arb_tile.v
SIMCHECK_TOP_NETLIST = $(SIMCHECKS)/netlists/arb_top.v

.PHONY: $(SIMCHECK_TILE_NETLIST) $(SIMCHECK_TOP_NETLIST)

define write_netlist
	@test -n "$(2)" || { echo "simulation checks: no layout of the $(1) in $(BUILD)/$(1)"; exit 1; }
	@mkdir -p $(@D)
	@IN=$(2) OUT=$@ REMOVE_PORTS= $(PNR) flow/equiv_netlist.tcl > $(@D)/$(1).log 2>&1 \
	  || { tail -5 $(@D)/$(1).log; exit 1; }
	@echo "simulation checks: $(@F) from $(2)"
endef

$(SIMCHECK_TILE_NETLIST):
	$(call write_netlist,tile,$(SIMCHECK_TILE_DB))
$(SIMCHECK_TOP_NETLIST):
	$(call write_netlist,top,$(SIMCHECK_TOP_DB))

# scan shift through every chain, in zero delay with the cell models' specify blocks off (tools/)
SCAN_SHIFT_SIM = $(SIM) $(SIM_NO_SPECIFY) --threads $(THREADS) --top-module scan_shift_tb --timescale 1ns/1ps \
  -f {files} {parameters} +pattern={pattern} +result={result}

define scan_shift
$(PYTHON) checks/scan_shift.py --top $(1) $(addprefix --netlist ,$(2)) --harness checks/scan_shift_tb.sv \
  --models $(SIMCHECK_SRAMS) --kit-models $(SIMCHECK_KIT) --work $(3) --sim '$(SCAN_SHIFT_SIM)' \
  > $(3).txt 2>&1; status=$$?; cat $(3).txt
endef

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(SIMCHECK_TILE_NETLIST)
	@mkdir -p $(SIMCHECKS)
	@$(call scan_shift,arb_tile,$^,$(SIMCHECKS)/scan_tile); exit $$status

scan-shift-top: $(SIMCHECK_TOP_NETLIST) $(SIMCHECK_TILE_NETLIST)
	@mkdir -p $(SIMCHECKS)
	@$(call scan_shift,arb_top,$^,$(SIMCHECKS)/scan_top); exit $$status

# a tile netlist with one flop of chain 0 off scan_en and one scan input of chain 1 tied low
scan-shift-bad: $(SIMCHECK_TILE_NETLIST)
	@$(PYTHON) tests/cases/scan_chain_broken.py $< $(SIMCHECKS)/scan_bad/arb_tile.v
	@$(call scan_shift,arb_tile,$(SIMCHECKS)/scan_bad/arb_tile.v,$(SIMCHECKS)/scan_bad); \
	  test $$status -ne 0 && grep -q "^scan shift: FAIL, chains 0 1$$" $(SIMCHECKS)/scan_bad.txt \
	  && echo "scan-shift-bad: caught" || { echo "scan-shift-bad: not caught"; exit 1; }

# four-state run from an unknown start through reset
FOUR_STATE_SIM = $(SIM) --threads $(THREADS) --top-module four_state_tb --timescale 1ns/1ps

define four_state
$(PYTHON) checks/four_state.py --design $(1) --models $(SIMCHECK_SRAMS) --kit-models $(SIMCHECK_KIT) \
  --harness checks/four_state_tb.sv --work $(2) --sim '$(FOUR_STATE_SIM)' > $(2).txt 2>&1; \
  status=$$?; cat $(2).txt
endef

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	@mkdir -p $(SIMCHECKS)
	@$(call four_state,$(SIMCHECK_RTL),$(SIMCHECKS)/four_state_rtl); exit $$status

four-state-netlist: $(SIMCHECK_TOP_NETLIST) $(SIMCHECK_TILE_NETLIST)
	@mkdir -p $(SIMCHECKS)
	@$(call four_state,rtl/arb_pkg.sv $^,$(SIMCHECKS)/four_state_netlist); exit $$status

# an RTL copy whose tile root enable is held low through reset
FOUR_STATE_BAD = $(SIMCHECKS)/four_state_bad

four-state-bad:
	@$(PYTHON) tests/cases/four_state_root_enable.py rtl $(FOUR_STATE_BAD)/rtl
	@$(call four_state,$(patsubst rtl/%,$(FOUR_STATE_BAD)/rtl/%,$(SIMCHECK_RTL)),$(FOUR_STATE_BAD)/run); \
	  test $$status -ne 0 && grep -q "four state: out_valid unknown" $(FOUR_STATE_BAD)/run.txt \
	  && echo "four-state-bad: caught" || { echo "four-state-bad: not caught"; exit 1; }

# runs of the main testbench on both levels' netlists, each tile instance the tile's netlist
.PHONY: netlist-bench netlist-bench-rtl netlist-bench-deposit netlist-bench-bad

NETBENCH_DIR ?= $(BUILD)/netbench
NETBENCH_RUNS ?= tests/review/runs.txt
NETBENCH_TILE_DB ?= $(SIMCHECK_TILE_DB)
NETBENCH_TOP_DB ?= $(SIMCHECK_TOP_DB)
NETBENCH_TIMEOUT ?= 1800
NETBENCH_TILE_NETLIST = $(NETBENCH_DIR)/netlists/arb_tile.v
NETBENCH_TOP_NETLIST = $(NETBENCH_DIR)/netlists/arb_top.v

.PHONY: $(NETBENCH_TILE_NETLIST) $(NETBENCH_TOP_NETLIST)

$(NETBENCH_TILE_NETLIST):
	$(call write_netlist,tile,$(NETBENCH_TILE_DB))
$(NETBENCH_TOP_NETLIST):
	$(call write_netlist,top,$(NETBENCH_TOP_DB))

# zero delay with the cell models' specify blocks off, as in the scan shift
NETBENCH_SIM = $(SIM) $(SIM_NO_SPECIFY) --threads $(THREADS) --top-module $(BENCH_TOP) --timescale 1ns/1ps $(BENCH_PERIOD)
NETBENCH_RTL_SIM = $(SIM) --threads $(THREADS) --top-module $(BENCH_TOP) --timescale 1ns/1ps $(BENCH_PERIOD)
# the directed runs of the design review build with the bench, as in bench-review
NETBENCH_SOURCES ?= $(BENCH_SOURCES)
NETBENCH_INCDIRS ?= tb tests/review checks
NETBENCH_DEFINES ?= REVIEW_BENCH
NETBENCH_BENCH = --bench $(NETBENCH_SOURCES) --incdir $(NETBENCH_INCDIRS) $(addprefix --define ,$(NETBENCH_DEFINES)) \
  --timeout $(NETBENCH_TIMEOUT)
NETBENCH_NETLISTS = --netlist --design rtl/arb_pkg.sv $(NETBENCH_TOP_NETLIST) $(NETBENCH_TILE_NETLIST) \
  --models $(SIMCHECK_SRAMS) --kit-models $(SIMCHECK_KIT) $(NETBENCH_BENCH)
NETBENCH_RTL = --design $(BENCH_RTL) --models $(BENCH_MODELS) --define RTL_DEPOSIT $(NETBENCH_BENCH)

netlist-bench: $(NETBENCH_TOP_NETLIST) $(NETBENCH_TILE_NETLIST)
	@$(PYTHON) checks/netlist_bench.py $(NETBENCH_NETLISTS) --runs $(NETBENCH_RUNS) --work $(NETBENCH_DIR)/runs \
	  --sim '$(NETBENCH_SIM)'

# the same runs on the RTL in the four-state simulator, for comparison
netlist-bench-rtl:
	@$(PYTHON) checks/netlist_bench.py $(NETBENCH_RTL) --runs $(NETBENCH_RUNS) --work $(NETBENCH_DIR)/runs_rtl \
	  --sim '$(NETBENCH_RTL_SIM)'

# register deposits beside the idle run, in the RTL in both simulators and in the netlists
NETBENCH_DEMO = --extra checks/netlist_bench_demo.sv --run +test=idle --require 'deposit demo: done'
NETBENCH_VERILATOR = $(VERILATOR) --binary --timing --top-module $(BENCH_TOP) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -j $(THREADS) --Mdir $(NETBENCH_DIR)/deposit_verilator/obj -o $(BENCH_TOP)

netlist-bench-deposit: $(NETBENCH_TOP_NETLIST) $(NETBENCH_TILE_NETLIST)
	@failed=0; \
	$(PYTHON) checks/netlist_bench.py $(NETBENCH_RTL) $(NETBENCH_DEMO) --work $(NETBENCH_DIR)/deposit_rtl \
	  --sim '$(NETBENCH_RTL_SIM)' || failed=1; \
	$(PYTHON) checks/netlist_bench.py $(NETBENCH_RTL) $(NETBENCH_DEMO) --work $(NETBENCH_DIR)/deposit_verilator \
	  --build '$(NETBENCH_VERILATOR)' --sim '$(NETBENCH_DIR)/deposit_verilator/obj/$(BENCH_TOP) $(BENCH_PERIOD)' || failed=1; \
	$(PYTHON) checks/netlist_bench.py $(NETBENCH_NETLISTS) $(NETBENCH_DEMO) --work $(NETBENCH_DIR)/deposit_netlist \
	  --sim '$(NETBENCH_SIM)' || failed=1; \
	exit $$failed

# a tile netlist whose egr_data[0] is tied low, under the config run
NETBENCH_BAD = $(NETBENCH_DIR)/bad

netlist-bench-bad: $(NETBENCH_TOP_NETLIST) $(NETBENCH_TILE_NETLIST)
	@$(PYTHON) tests/cases/netlist_bench_bad.py $(NETBENCH_TILE_NETLIST) $(NETBENCH_BAD)/arb_tile.v --port 'egr_data[0]'
	@$(PYTHON) checks/netlist_bench.py $(subst $(NETBENCH_TILE_NETLIST),$(NETBENCH_BAD)/arb_tile.v,$(NETBENCH_NETLISTS)) \
	  --run +test=config --work $(NETBENCH_BAD)/runs --sim '$(NETBENCH_SIM)' > $(NETBENCH_BAD)/runs.txt 2>&1; \
	  status=$$?; cat $(NETBENCH_BAD)/runs.txt; \
	  test $$status -ne 0 && grep -q "^test=config  *FAIL" $(NETBENCH_BAD)/runs.txt \
	  && echo "netlist-bench-bad: caught" || { echo "netlist-bench-bad: not caught"; exit 1; }
