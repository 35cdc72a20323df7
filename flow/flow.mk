LEVEL ?= tile
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

B = $(BUILD)/$(LEVEL)
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeregfile_64x64

TOP_tile = arb_tile
TOP_top = arb_top
TOP = $(TOP_$(LEVEL))

# the tile takes every module but the top's own
TOP_ONLY_RTL = rtl/arb_top.sv rtl/line_edge.sv rtl/merge_arbiter.sv rtl/merge_packer.sv rtl/merge_spine.sv rtl/health_vote.sv rtl/host_decoder.sv rtl/timestamp.sv
RTL_tile = rtl/arb_pkg.sv $(filter-out rtl/arb_pkg.sv $(TOP_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))
RTL_top = rtl/arb_pkg.sv $(filter-out rtl/arb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL = $(RTL_$(LEVEL))

FLOW_SDC = constraints/$(LEVEL)_flow.sdc
SDC_FILES = $(sort $(wildcard constraints/$(LEVEL)_*.sdc))
VIEWS = flow/views.tcl flow/wire_rc.tcl flow/$(LEVEL).tcl

.PHONY: flow flow-ci flow-ci-bad eco-bad equiv-ci early early-tile early-top floorplan-check floorplan-check-bad tile-views FORCE

flow: $(B)/synth.v $(B)/final.def $(B)/final.gds $(B)/final.png

# content hashes: a stage's hash file changes only when its inputs' content does
define hash
	@mkdir -p $(@D)
	@{ echo '$(TOP) $(THREADS) $(SYNTH_DONT_USE)'; cat $(1); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(B)/synth.hash: FORCE
	$(call hash,$(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk)
$(B)/floorplan.hash: $(B)/synth.hash FORCE
	$(call hash,$< flow/floorplan.tcl $(VIEWS))
$(B)/grid.hash: $(B)/floorplan.hash FORCE
	$(call hash,$< flow/power_grid.tcl $(VIEWS))
$(B)/scan_swap.hash: $(B)/grid.hash FORCE
	$(call hash,$< flow/scan_swap.tcl $(VIEWS))
$(B)/global_place.hash: $(B)/scan_swap.hash FORCE
	$(call hash,$< flow/global_place.tcl $(VIEWS))
$(B)/scan_stitch.hash: $(B)/global_place.hash FORCE
	$(call hash,$< flow/scan_stitch.tcl $(VIEWS))
$(B)/spares.hash: $(B)/scan_stitch.hash FORCE
	$(call hash,$< flow/spares.tcl flow/spare_group.txt $(VIEWS))
$(B)/place.hash: $(B)/spares.hash FORCE
	$(call hash,$< flow/place.tcl $(VIEWS))
$(B)/clock_tree.hash: $(B)/place.hash FORCE
	$(call hash,$< flow/clock_tree.tcl $(VIEWS))
$(B)/route.hash: $(B)/clock_tree.hash FORCE
	$(call hash,$< flow/route.tcl $(VIEWS))
$(B)/eco.hash: $(B)/route.hash FORCE
	@mkdir -p $(@D) && echo '$(ECO_SETTINGS)' > $(B)/eco.settings
	$(call hash,$< $(B)/eco.settings flow/eco.tcl $(VIEWS) $(wildcard $(FLOW_HOOKS)/timer_inputs.tcl))

# synthesis
$(B)/synth.v: $(B)/synth.hash
	TOP=$(TOP) OUT=$(B) THREADS=$(THREADS) DONT_USE='$(SYNTH_DONT_USE)' MACROS='$(MACROS)' \
	RTL='$(RTL)' SDC=$(FLOW_SDC) $(SYNTH) $(SYNTH_SCRIPT) > $(B)/synth.log 2>&1
	@grep -E "FLOW-040" $(B)/synth.log

# layout stages, each from the last one's database
STAGE = LEVEL=$(LEVEL) TOP=$(TOP) SDC=$(FLOW_SDC)

$(B)/floorplan.odb: $(B)/floorplan.hash | $(B)/synth.v
	$(STAGE) NETLIST=$(B)/synth.v OUT=$@ $(PNR) flow/floorplan.tcl > $(B)/floorplan.log 2>&1
$(B)/grid.odb: $(B)/grid.hash | $(B)/floorplan.odb
	$(STAGE) IN=$(B)/floorplan.odb OUT=$@ $(PNR) flow/power_grid.tcl > $(B)/grid.log 2>&1
$(B)/scan_swap.odb: $(B)/scan_swap.hash | $(B)/grid.odb
	$(STAGE) IN=$(B)/grid.odb OUT=$@ $(PNR) flow/scan_swap.tcl > $(B)/scan_swap.log 2>&1
$(B)/global_place.odb: $(B)/global_place.hash | $(B)/scan_swap.odb
	$(STAGE) IN=$(B)/scan_swap.odb OUT=$@ $(PNR) flow/global_place.tcl > $(B)/global_place.log 2>&1
$(B)/scan_stitch.odb: $(B)/scan_stitch.hash | $(B)/global_place.odb
	$(STAGE) IN=$(B)/global_place.odb OUT=$@ $(PNR) flow/scan_stitch.tcl > $(B)/scan_stitch.log 2>&1
	@grep "scan:" $(B)/scan_stitch.log
$(B)/spares.odb: $(B)/spares.hash | $(B)/scan_stitch.odb
	$(STAGE) IN=$(B)/scan_stitch.odb OUT=$@ $(PNR) flow/spares.tcl > $(B)/spares.log 2>&1
	@grep "spares:" $(B)/spares.log
$(B)/place.odb: $(B)/place.hash | $(B)/spares.odb
	$(STAGE) IN=$(B)/spares.odb OUT=$@ $(PNR) flow/place.tcl > $(B)/place.log 2>&1
	@grep "place:" $(B)/place.log

# clock tree and routing repair setup and hold at the slow and fast corners together
REPAIR = $(STAGE) CORNERS='slow fast'
ROUTE_THREADS ?= $(THREADS)

$(B)/clock_tree.odb: $(B)/clock_tree.hash | $(B)/place.odb
	$(REPAIR) IN=$(B)/place.odb OUT=$@ $(PNR) flow/clock_tree.tcl > $(B)/clock_tree.log 2>&1
	@grep "clock:" $(B)/clock_tree.log
$(B)/route.odb $(B)/final.odb: THREADS = $(ROUTE_THREADS)
$(B)/route.odb: $(B)/route.hash | $(B)/clock_tree.odb
	$(REPAIR) IN=$(B)/clock_tree.odb OUT=$@ $(PNR) flow/route.tcl > $(B)/route.log 2>&1
	@grep "route:" $(B)/route.log

# sign-off's own parasitics of a level's routed layout, from a partial run
# The run reads the memories' views, which a clean checkout has not built yet at this point of the flow.
$(BUILD)/signoff/%-route/parasitics/SS.spef: $(BUILD)/%/route.def | memory-views
	signoff run signoff/$*.toml -D layout=route --only parasitics -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*-route \
	  > $(BUILD)/$*/route.signoff.log 2>&1
.SECONDARY: $(B)/route.def

# last misses mended on the routed database, which passes unchanged when nothing misses
# The stage times on sign-off's SPEF of route.odb itself. Its folder enters the hash, not its content,
# so that a later sign-off run of final.odb starts no new round.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
ECO_SPEF_DIR ?= $(BUILD)/signoff/$(LEVEL)-route/parasitics
ECO_SETTINGS = setup $(ECO_SETUP_MARGIN) hold $(ECO_HOLD_MARGIN) spef $(ECO_SPEF_DIR)
ECO = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SPEF_DIR=$(ECO_SPEF_DIR)

# The tile's stage aims 2 ps above zero, the most by which its timer may read an end more optimistic
# than sign-off (make timer-compare).
$(BUILD)/tile/eco.hash $(BUILD)/tile/final.odb: ECO_SETUP_MARGIN = 2
$(BUILD)/tile/eco.hash $(BUILD)/tile/final.odb: ECO_HOLD_MARGIN = 2

$(B)/final.odb: $(B)/eco.hash | $(B)/route.odb $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/SS.spef)
	$(REPAIR) $(ECO) IN=$(B)/route.odb OUT=$@ $(PNR) flow/eco.tcl > $(B)/eco.log 2>&1
	@grep "eco:" $(B)/eco.log

# a routed database with one net's wire taken away must stop the stage
# Margins far below any slack keep the stage on the path that passes the database on, where only
# this check stands between an open net and final.odb.
eco-bad: $(B)/route.odb tests/cases/eco_open_net.tcl
	@mkdir -p $(CASES)
	$(STAGE) IN=$(B)/route.odb OUT=$(CASES)/eco_open_net.odb $(PNR) tests/cases/eco_open_net.tcl > $(CASES)/eco_open_net.edit.log 2>&1
	! $(REPAIR) ECO_SETUP_MARGIN=-1000 ECO_HOLD_MARGIN=-1000 IN=$(CASES)/eco_open_net.odb OUT=$(CASES)/eco_open_net.final.odb $(PNR) flow/eco.tcl \
	  > $(CASES)/eco_open_net.log 2>&1
	@grep -m1 "the routed database has .* unrouted nets" $(CASES)/eco_open_net.log

# the kit's cell layouts merged into the routed DEF, the memories left as empty cells
$(B)/final.gds: $(B)/final.def flow/gds.py
	IN=$< OUT=$@ TOP=$(TOP) MACROS='$(MACROS)' $(PYTHON) flow/gds.py > $(B)/gds.log 2>&1
	@grep "gds:" $(B)/gds.log

# views for sign-off and a picture
$(B)/%.def: $(B)/%.odb flow/write_def.tcl
	IN=$< OUT=$@ $(PNR) flow/write_def.tcl > $(B)/$*.def.log 2>&1
$(B)/%.png: $(B)/%.def
	QT_QPA_PLATFORM=offscreen IN=$< OUT=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(B)/$*.png.log 2>&1

# continuous integration: through global placement, with the chains stitched
CHECK = $(STAGE) $(PNR) flow/ci_checks.tcl

$(B)/ci.ok: $(B)/scan_stitch.odb flow/ci_checks.tcl $(SDC_FILES)
	IN=$< $(CHECK) > $(B)/ci_checks.log 2>&1 || { grep "^ci:" $(B)/ci_checks.log; exit 1; }
	@grep "^ci:" $(B)/ci_checks.log
	@touch $@
flow-ci: $(B)/ci.ok

# each bad input must fail those checks, with the message that its name gives
CASES = $(B)/cases
SDC_CASES = $(basename $(notdir $(wildcard tests/cases/ci_*.sdc)))
EDIT_CASES = $(basename $(notdir $(wildcard tests/cases/ci_*.tcl)))

define caught
	@kind=$$(echo $* | sed 's/^ci_//'); \
	if grep -q "^ci: FAIL $$kind" $(CASES)/$*.log && grep -q "failures$$" $(CASES)/$*.log; then \
	  echo "$*: caught: $$(grep -m1 "^ci: FAIL" $(CASES)/$*.log | cut -c1-160)"; \
	else \
	  echo "$*: not caught"; exit 1; \
	fi
endef

flow-ci-bad: $(foreach case,$(SDC_CASES) $(EDIT_CASES),$(CASES)/$(case).log)

$(CASES)/%.odb: tests/cases/%.tcl $(B)/scan_stitch.odb
	@mkdir -p $(@D)
	$(STAGE) IN=$(B)/scan_stitch.odb OUT=$@ $(PNR) $< > $(CASES)/$*.edit.log 2>&1
$(foreach case,$(SDC_CASES),$(CASES)/$(case).log): $(CASES)/%.log: tests/cases/%.sdc $(B)/scan_stitch.odb FORCE
	@mkdir -p $(@D)
	! $(STAGE) SDC=$< IN=$(B)/scan_stitch.odb $(PNR) flow/ci_checks.tcl > $@ 2>&1
	$(caught)
$(foreach case,$(EDIT_CASES),$(CASES)/$(case).log): $(CASES)/%.log: $(CASES)/%.odb FORCE
	! IN=$< $(CHECK) > $@ 2>&1
	$(caught)

# hand-off views of the routed tile for the top, each timing view in a session of its own corner
TILE_VIEWS = $(BUILD)/tile/views
tile-views: $(TILE_VIEWS)/arb_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEWS)/arb_tile_$(corner).lib) \
	$(TILE_VIEWS)/arb_tile.v

$(TILE_VIEWS)/arb_tile.lef: $(BUILD)/tile/final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	LEVEL=tile IN=$< OUT=$@ $(PNR) flow/abstract.tcl > $(TILE_VIEWS)/abstract.log 2>&1
$(TILE_VIEWS)/arb_tile_%.lib: $(BUILD)/tile/final.odb flow/timing_model.tcl flow/views.tcl constraints/tile_views.sdc constraints/tile_common.sdc
	@mkdir -p $(@D)
	LEVEL=tile TOP=arb_tile CORNER=$* SDC=constraints/tile_views.sdc IN=$< OUT=$@ \
	  $(PNR) flow/timing_model.tcl > $(TILE_VIEWS)/$*.log 2>&1
$(TILE_VIEWS)/arb_tile.v $(TILE_VIEWS)/arb_tile.spef $(TILE_VIEWS)/arb_tile.sdc &: $(BUILD)/tile/final.odb flow/netlist.tcl \
	  constraints/tile_func.sdc constraints/tile_common.sdc
	@mkdir -p $(@D)
	LEVEL=tile SDC=constraints/tile_func.sdc IN=$< OUT=$(TILE_VIEWS)/arb_tile $(PNR) flow/netlist.tcl > $(TILE_VIEWS)/netlist.log 2>&1

# constraints and taps of each level, the tile on the placement that continuous integration makes
early: early-tile early-top
early-tile: $(BUILD)/tile/scan_stitch.def memory-views
	signoff run signoff/tile.toml --early $<
early-top: $(BUILD)/top/synth.v memory-views
	signoff run signoff/top.toml --early $<

floorplan-check: $(B)/place.def
	$(PYTHON) checks/floorplan_check.py --settings flow/$(LEVEL).tcl --def $(B)/place.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef

floorplan-check-bad:
	! $(PYTHON) checks/floorplan_check.py --settings flow/tile.tcl --def tests/cases/floorplan_bad.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef

FORCE:

# memory views for sign-off: the kit's Liberty with its power groups removed
MEMORY_VIEWS = $(BUILD)/memory_views
MEMORY_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: memory-views memory-views-check memory-views-check-bad

memory-views: $(foreach macro,$(MACROS),$(MEMORY_VIEWS)/$(macro).lib)

$(MEMORY_VIEWS)/%.lib: flow/memory_liberty.py $(MEMORY_LIB_DIR)/%.lib
	$(PYTHON) flow/memory_liberty.py --kit-dir $(MEMORY_LIB_DIR) --out-dir $(MEMORY_VIEWS) $*

memory-views-check: memory-views
	$(PYTHON) checks/memory_liberty_check.py --kit-dir $(MEMORY_LIB_DIR) --view-dir $(MEMORY_VIEWS) $(MACROS)

# one timing value changed in a copy of one view must fail
memory-views-check-bad: memory-views
	rm -rf $(MEMORY_VIEWS)/bad && mkdir -p $(MEMORY_VIEWS)/bad
	$(PYTHON) tests/cases/memory_liberty_timing.py $(MEMORY_VIEWS)/fakeram_256x64.lib $(MEMORY_VIEWS)/bad/fakeram_256x64.lib
	@if $(PYTHON) checks/memory_liberty_check.py --kit-dir $(MEMORY_LIB_DIR) --view-dir $(MEMORY_VIEWS)/bad fakeram_256x64 \
	  > $(MEMORY_VIEWS)/bad/report.txt; then \
	  cat $(MEMORY_VIEWS)/bad/report.txt; echo "memory_liberty_timing: not caught"; exit 1; fi
	@if grep -q "FAIL: .*cell_rise" $(MEMORY_VIEWS)/bad/report.txt; then \
	  echo "memory_liberty_timing: caught: $$(cat $(MEMORY_VIEWS)/bad/report.txt)"; \
	else cat $(MEMORY_VIEWS)/bad/report.txt; echo "memory_liberty_timing: failed for another reason"; exit 1; fi
