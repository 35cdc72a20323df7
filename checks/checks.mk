PYTHON ?= python3
TARGETS_DIR = $(BUILD)/targets
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef

# the newest layout of each level
TARGET_STAGES = final route cts place
newest = $(firstword $(foreach stage,$(TARGET_STAGES),$(wildcard $(BUILD)/$(1)/$(stage).def)))
TILE_DEF = $(call newest,tile)
TOP_DEF = $(call newest,top)

TARGET_CHECKS = outline channels slvt gating sram latency power
ACTIVITY_RUNS = workload idle partial
TILES = u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7

.PHONY: targets targets-bad targets-layouts $(addprefix target-,$(TARGET_CHECKS)) $(addprefix target-bad-,$(TARGET_CHECKS))

# every check runs, and the report lists each one's last line
targets:
	@mkdir -p $(TARGETS_DIR); failed=0; \
	for check in $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) target-$$check || failed=1; \
	done; \
	for check in $(TARGET_CHECKS); do \
	  tail -n 1 $(TARGETS_DIR)/$$check.txt 2>/dev/null || echo "$$check: FAIL no result"; \
	done > $(TARGETS_DIR)/report.txt; \
	echo; cat $(TARGETS_DIR)/report.txt; exit $$failed

define report
	@mkdir -p $(TARGETS_DIR)
	@echo "source: $(2)" > $(TARGETS_DIR)/$(1).txt
	@$(3) >> $(TARGETS_DIR)/$(1).txt 2>&1; status=$$?; cat $(TARGETS_DIR)/$(1).txt; exit $$status
endef

target-outline:
	$(call report,outline,$(TILE_DEF),$(PYTHON) checks/tile_outline.py --def $(TILE_DEF) --lef-dir $(ASAP7_LEF))
target-channels:
	$(call report,channels,$(TOP_DEF),$(PYTHON) checks/channels.py --def $(TOP_DEF) --tile-lef $(BUILD)/tile/views/arb_tile.lef)
target-slvt:
	$(call report,slvt,$(TILE_DEF) $(TOP_DEF),$(PYTHON) checks/slvt_share.py $(TILE_DEF) $(TOP_DEF))
target-gating:
	$(call report,gating,$(TILE_DEF) $(TOP_DEF),$(PYTHON) checks/gated_flops.py $(TILE_DEF):8 $(TOP_DEF))
target-sram: $(TARGETS_DIR)/idle.activity
	$(call report,sram,idle run,$(PYTHON) checks/sram_idle.py --activity $<)
target-latency: $(TARGETS_DIR)/workload.activity
	$(call report,latency,workload run,$(PYTHON) checks/latency.py --log $(TARGETS_DIR)/workload.end.log)
target-power: $(foreach run,$(ACTIVITY_RUNS),$(TARGETS_DIR)/$(run).tile.done $(TARGETS_DIR)/$(run).top.done)
	$(call report,power,$(TILE_DEF:.def=.odb) $(TOP_DEF:.def=.odb) typical corner,$(PYTHON) checks/power_report.py \
	  --dir $(TARGETS_DIR) --tile-def $(TILE_DEF) --top-def $(TOP_DEF) --out $(TARGETS_DIR)/power_table.txt)

# activity of the bench's runs, from a second build of the same sources with the simulator's own trace
ACTIVITY_OBJ = $(TARGETS_DIR)/obj
ACTIVITY_BINARY = $(ACTIVITY_OBJ)/arb_tb
ACTIVITY_FILES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)

$(ACTIVITY_BINARY): $(ACTIVITY_FILES) $(BENCH_INCLUDES) checks/trace_main.cpp
	@mkdir -p $(TARGETS_DIR)
	printf '%s\n' +incdir+tb $(ACTIVITY_FILES) > $(TARGETS_DIR)/files.f
	$(VERILATOR) --cc --exe --build --timing --assert --trace-saif --trace-underscore --trace-max-array 256 \
	  --top-module $(BENCH_TOP) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --Mdir $(ACTIVITY_OBJ) -o arb_tb -f $(TARGETS_DIR)/files.f $(CURDIR)/checks/trace_main.cpp \
	  > $(TARGETS_DIR)/build.log 2>&1 || (tail -30 $(TARGETS_DIR)/build.log; exit 1)

# a plain run finds the window, then two traces from time zero end at its edges
$(TARGETS_DIR)/%.activity: $(ACTIVITY_BINARY) checks/activity.py
	$(ACTIVITY_BINARY) +test=$* $(BENCH_PERIOD) > $(TARGETS_DIR)/$*.log 2>&1
	window=$$(sed -n 's/.* window from \([0-9.]*\) ns to \([0-9.]*\) ns$$/\1 \2/p' $(TARGETS_DIR)/$*.log); set -- $$window; \
	ACTIVITY_FILE=$(TARGETS_DIR)/$*.start.saif ACTIVITY_TO_NS=$$1 $(ACTIVITY_BINARY) +test=$* $(BENCH_PERIOD) \
	  > $(TARGETS_DIR)/$*.start.log 2>&1; \
	ACTIVITY_FILE=$(TARGETS_DIR)/$*.end.saif ACTIVITY_TO_NS=$$2 $(ACTIVITY_BINARY) +test=$* $(BENCH_PERIOD) \
	  > $(TARGETS_DIR)/$*.end.log 2>&1
	$(PYTHON) checks/activity.py --start $(TARGETS_DIR)/$*.start.saif --end $(TARGETS_DIR)/$*.end.saif \
	  --log $(TARGETS_DIR)/$*.end.log --out $@

# the layouts are read where the flow left them, and never remade from here
$(TARGETS_DIR)/layouts.txt: targets-layouts
	@mkdir -p $(@D)
	@ls -l --time-style=+%s $(TILE_DEF) $(TOP_DEF) > $@.new || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# power of each tile with its own activity, and of the top around its tiles, at the typical corner
$(TARGETS_DIR)/%.tile.done: $(TARGETS_DIR)/%.activity $(TARGETS_DIR)/layouts.txt checks/power_activity.py checks/power.tcl
	for tile in $(TILES); do \
	  $(PYTHON) checks/power_activity.py --def $(TILE_DEF) --activity $< --scope $$tile \
	    --out $(TARGETS_DIR)/$*.$$tile.act || exit 1; \
	done
	LEVEL=tile CORNER=typical IN=$(TILE_DEF:.def=.odb) SDC=constraints/tile_func.sdc \
	  ACTIVITY="$(foreach tile,$(TILES),$(TARGETS_DIR)/$*.$(tile).act)" \
	  $(PNR) checks/power.tcl > $(TARGETS_DIR)/$*.tile.power.log 2>&1 || (tail -5 $(TARGETS_DIR)/$*.tile.power.log; exit 1)
	@touch $@
$(TARGETS_DIR)/%.top.done: $(TARGETS_DIR)/%.activity $(TARGETS_DIR)/layouts.txt checks/power_activity.py checks/power.tcl
	$(PYTHON) checks/power_activity.py --def $(TOP_DEF) --activity $< --out $(TARGETS_DIR)/$*.top.act
	LEVEL=top CORNER=typical TILE_VIEWS=$(BUILD)/tile/views IN=$(TOP_DEF:.def=.odb) SDC=constraints/top_func.sdc \
	  ACTIVITY=$(TARGETS_DIR)/$*.top.act \
	  $(PNR) checks/power.tcl > $(TARGETS_DIR)/$*.top.power.log 2>&1 || (tail -5 $(TARGETS_DIR)/$*.top.power.log; exit 1)
	@touch $@

# each check on its bad input must fail with the message that names the miss
BAD = $(TARGETS_DIR)/bad
CASE = tests/cases

define caught_on_bad_input
	@mkdir -p $(BAD)
	@if $(2) > $(BAD)/$(1).log 2>&1; then echo "$(1): not caught"; exit 1; fi
	@if grep -q "FAIL $(3)" $(BAD)/$(1).log; then echo "$(1): caught: $$(grep -m1 "FAIL $(3)" $(BAD)/$(1).log)"; \
	  else echo "$(1): failed for another reason"; cat $(BAD)/$(1).log; exit 1; fi
endef

targets-bad: $(addprefix target-bad-,$(TARGET_CHECKS))

target-bad-outline:
	$(call caught_on_bad_input,outline,$(PYTHON) checks/tile_outline.py --def $(CASE)/targets_outline_bad.def --lef-dir $(ASAP7_LEF),aspect)
target-bad-channels:
	$(call caught_on_bad_input,channels,$(PYTHON) checks/channels.py --def $(CASE)/targets_channels_bad.def --tile-lef $(CASE)/targets_tile.lef,channel between)
target-bad-slvt:
	$(call caught_on_bad_input,slvt,$(PYTHON) checks/slvt_share.py $(CASE)/targets_slvt_bad.def,.*SLVT)
target-bad-gating:
	$(call caught_on_bad_input,gating,$(PYTHON) checks/gated_flops.py $(CASE)/targets_gating_bad.def,.*behind a clock gate)
target-bad-sram:
	$(call caught_on_bad_input,sram,$(PYTHON) checks/sram_idle.py --activity $(CASE)/targets_sram_bad.activity --macros 2,.*low on)
target-bad-latency:
	$(call caught_on_bad_input,latency,$(PYTHON) checks/latency.py --log $(CASE)/targets_latency_bad.log,worst word-6)

# one tile's idle report replaced by one that draws 100 mW in its registers
target-bad-power: $(foreach run,$(ACTIVITY_RUNS),$(TARGETS_DIR)/$(run).tile.done $(TARGETS_DIR)/$(run).top.done)
	@rm -rf $(BAD)/power && mkdir -p $(BAD)/power
	@cp $(TARGETS_DIR)/*.power $(TARGETS_DIR)/*.activity $(BAD)/power/
	@cp $(CASE)/targets_power_bad.power $(BAD)/power/idle.u_tile0.power
	$(call caught_on_bad_input,power,$(PYTHON) checks/power_report.py --dir $(BAD)/power --tile-def $(TILE_DEF) --top-def $(TOP_DEF) \
	  --out $(BAD)/power/table.txt,idle standard-cell)
