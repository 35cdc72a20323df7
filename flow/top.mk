T = $(BUILD)/top
TILE_VIEWS ?= $(BUILD)/tile/views
TILE_GDS ?= $(BUILD)/tile/final.gds
TOP_RTL = rtl/arb_pkg.sv $(TOP_ONLY_RTL) rtl/sync_reset.sv rtl/clock_gate.sv
TOP_SDC = constraints/top_flow.sdc
TOP_SDC_FILES = $(sort $(wildcard constraints/top_*.sdc))
TILE_LIBS = $(foreach corner,slow typical fast,$(TILE_VIEWS)/arb_tile_$(corner).lib)
# steps that use the router's own commands, sourced by name from the layout scripts
export FLOW_HOOKS = tools/hooks
TOP_HOOKS = $(wildcard $(FLOW_HOOKS)/top_*.tcl $(FLOW_HOOKS)/timer_inputs.tcl)

TOP_VIEWS = flow/views.tcl flow/top/views.tcl flow/top/settings.tcl $(TILE_VIEWS)/arb_tile.lef $(TILE_LIBS)

.PHONY: top-synth top-flow top-place top-die-picture top-clock-picture

top-synth: $(T)/synth.v
top-place: $(T)/place.def $(T)/place.png
top-flow: $(T)/synth.v $(T)/final.def $(T)/final.gds $(T)/final.png

# content hashes, as for the tile
# The tile's views and layout are inputs here and enter only the hashes, never as prerequisites, so a
# top target never restarts the tile's flow in its build folder.
$(T)/synth.hash: FORCE
	$(call hash,$(TOP_RTL) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(TILE_VIEWS)/arb_tile_slow.lib)
$(T)/floorplan.hash: $(T)/synth.hash FORCE
	$(call hash,$< flow/top/floorplan.tcl $(TOP_VIEWS))
$(T)/grid.hash: $(T)/floorplan.hash FORCE
	$(call hash,$< flow/top/power_grid.tcl $(TOP_VIEWS))
$(T)/pins.hash: $(T)/grid.hash FORCE
	$(call hash,$< flow/top/pins.tcl $(TOP_VIEWS))
$(T)/scan_swap.hash: $(T)/pins.hash FORCE
	$(call hash,$< flow/top/scan_swap.tcl $(TOP_VIEWS))
$(T)/global_place.hash: $(T)/scan_swap.hash FORCE
	$(call hash,$< flow/top/global_place.tcl $(TOP_VIEWS))
$(T)/scan_stitch.hash: $(T)/global_place.hash FORCE
	$(call hash,$< flow/top/scan_stitch.tcl $(TOP_VIEWS))
$(T)/spares.hash: $(T)/scan_stitch.hash FORCE
	$(call hash,$< flow/spares.tcl flow/spare_group.txt $(TOP_VIEWS))
$(T)/place.hash: $(T)/spares.hash FORCE
	$(call hash,$< flow/top/place.tcl $(TOP_VIEWS) $(TOP_HOOKS))
$(T)/clock_tree.hash: $(T)/place.hash FORCE
	$(call hash,$< flow/top/clock_tree.tcl flow/top/tile_clocks.tcl $(TOP_VIEWS))
$(T)/route.hash: $(T)/clock_tree.hash FORCE
	$(call hash,$< flow/top/route.tcl flow/top/clock_trim.tcl flow/top/tile_clocks.tcl $(TOP_VIEWS) $(TOP_HOOKS))
$(T)/eco.hash: $(T)/route.hash FORCE
	@mkdir -p $(@D) && echo '$(ECO_SETTINGS)' > $(T)/eco.settings
	$(call hash,$< $(T)/eco.settings flow/eco.tcl $(TOP_VIEWS) $(TOP_HOOKS))

# the top's own logic, with each tile a cell of its slow-corner timing view
$(T)/synth.v: $(T)/synth.hash
	TOP=arb_top OUT=$(T) THREADS=$(THREADS) DONT_USE='$(SYNTH_DONT_USE)' MACROS='$(TILE_VIEWS)/arb_tile_slow.lib' \
	RTL='$(TOP_RTL)' SDC=$(TOP_SDC) $(SYNTH) $(SYNTH_SCRIPT) > $(T)/synth.log 2>&1
	@grep -E "FLOW-040" $(T)/synth.log

# layout stages around the tile abstracts
TOP_STAGE = TILE_VIEWS=$(TILE_VIEWS) SDC=$(TOP_SDC)

$(T)/floorplan.odb: $(T)/floorplan.hash | $(T)/synth.v
	$(TOP_STAGE) NETLIST=$(T)/synth.v OUT=$@ $(PNR) flow/top/floorplan.tcl > $(T)/floorplan.log 2>&1
	@grep "floorplan:" $(T)/floorplan.log
$(T)/grid.odb: $(T)/grid.hash | $(T)/floorplan.odb
	$(TOP_STAGE) IN=$(T)/floorplan.odb OUT=$@ $(PNR) flow/top/power_grid.tcl > $(T)/grid.log 2>&1
	@grep "grid:" $(T)/grid.log
$(T)/pins.odb: $(T)/pins.hash | $(T)/grid.odb
	$(TOP_STAGE) IN=$(T)/grid.odb OUT=$@ $(PNR) flow/top/pins.tcl > $(T)/pins.log 2>&1
	@grep "pins:" $(T)/pins.log
$(T)/scan_swap.odb: $(T)/scan_swap.hash | $(T)/pins.odb
	$(TOP_STAGE) IN=$(T)/pins.odb OUT=$@ $(PNR) flow/top/scan_swap.tcl > $(T)/scan_swap.log 2>&1
	@grep "scan:" $(T)/scan_swap.log
$(T)/global_place.odb: $(T)/global_place.hash | $(T)/scan_swap.odb
	$(TOP_STAGE) IN=$(T)/scan_swap.odb OUT=$@ $(PNR) flow/top/global_place.tcl > $(T)/global_place.log 2>&1
$(T)/scan_stitch.odb: $(T)/scan_stitch.hash | $(T)/global_place.odb
	$(TOP_STAGE) IN=$(T)/global_place.odb OUT=$@ $(PNR) flow/top/scan_stitch.tcl > $(T)/scan_stitch.log 2>&1
	@grep "scan:" $(T)/scan_stitch.log
$(T)/spares.odb: $(T)/spares.hash | $(T)/scan_stitch.odb
	$(TOP_STAGE) LEVEL=top IN=$(T)/scan_stitch.odb OUT=$@ $(PNR) flow/spares.tcl > $(T)/spares.log 2>&1
	@grep "spares:" $(T)/spares.log
$(T)/place.odb: $(T)/place.hash | $(T)/spares.odb
	$(TOP_STAGE) IN=$(T)/spares.odb OUT=$@ $(PNR) flow/top/place.tcl > $(T)/place.log 2>&1
	@grep -E "place:|GRT-904" $(T)/place.log | cut -c 1-300

# clock tree and routing repair at the slow and fast corners together
TOP_REPAIR = $(TOP_STAGE) CORNERS='slow fast'

$(T)/clock_tree.odb: $(T)/clock_tree.hash | $(T)/place.odb
	$(TOP_REPAIR) IN=$(T)/place.odb OUT=$@ $(PNR) flow/top/clock_tree.tcl > $(T)/clock_tree.log 2>&1
	@grep "clock:" $(T)/clock_tree.log
$(T)/route.odb: $(T)/route.hash | $(T)/clock_tree.odb
	$(TOP_REPAIR) IN=$(T)/clock_tree.odb OUT=$@ $(PNR) flow/top/route.tcl > $(T)/route.log 2>&1
	@grep "^route:" $(T)/route.log

# last misses mended on the routed database, as for the tile, on sign-off's parasitics of route.def
.SECONDARY: $(T)/route.def
# the stage reads the worst ends within 0.5 ps of sign-off, and port paths up to 2.2 ps worse, so the aims
# only cover the nets that its own edits change, which it times on estimates until sign-off extracts them
# On the 53% tile a setup aim of 4 ps left the packers at -11.7 ps once the touched nets were routed
# again (from -5.9 ps, P20d), and 12 ps gave +5.4 ps.
$(T)/eco.hash $(T)/final.odb: ECO_HOLD_MARGIN = 4
$(T)/eco.hash $(T)/final.odb: ECO_SETUP_MARGIN = 12
$(T)/eco.hash $(T)/final.odb: ECO_SPEF_DIR = $(BUILD)/signoff/top-route/parasitics
$(T)/final.odb: $(T)/eco.hash | $(T)/route.odb $(BUILD)/signoff/top-route/parasitics/SS.spef
	$(TOP_REPAIR) LEVEL=top $(ECO) IN=$(T)/route.odb OUT=$@ $(PNR) flow/eco.tcl > $(T)/eco.log 2>&1
	@grep "^eco:" $(T)/eco.log

# views for sign-off and pictures
$(T)/%.def: $(T)/%.odb flow/write_def.tcl
	IN=$< OUT=$@ $(PNR) flow/write_def.tcl > $(T)/$*.def.log 2>&1
$(T)/%.png: $(T)/%.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen TILE_VIEWS=$(TILE_VIEWS) IN=$< OUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl > $(T)/$*.png.log 2>&1

# the routed top with the tile's layout and the kit's cells merged in
$(T)/final.gds: $(T)/final.def flow/top/gds.py
	TILE_VIEWS=$(TILE_VIEWS) TILE_GDS=$(TILE_GDS) IN=$< OUT=$@ $(PYTHON) flow/top/gds.py > $(T)/gds.log 2>&1
	@grep "gds:" $(T)/gds.log

# a picture of the routed top's clock nets
top-clock-picture: $(T)/clock.png
$(T)/clock.png: $(T)/final.def flow/top/clock_picture.tcl
	QT_QPA_PLATFORM=offscreen TILE_VIEWS=$(TILE_VIEWS) IN=$< OUT=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/clock_picture.tcl > $(T)/clock.png.log 2>&1

# a picture of the whole die with the tiles' layouts, from the merged GDS
top-die-picture: $(T)/die.png
$(T)/die.png: $(T)/final.gds flow/die_picture.py
	IN=$< OUT=$@ WIDTH=1600 $(PYTHON) flow/die_picture.py > $(T)/die.log 2>&1
	@grep "picture:" $(T)/die.log
