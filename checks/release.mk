RELEASE ?= $(BUILD)/release
RELEASE_FROM ?= $(BUILD)
RELEASE_RUN ?=
RELEASE_CORNERS = slow typical fast
RELEASE_MODES = func shift
RELEASE_VIEWS = $(RELEASE)/views
RELEASE_TILE = $(RELEASE_FROM)/tile
RELEASE_TOP = $(RELEASE_FROM)/top
RELEASE_TILE_VIEWS = $(RELEASE_TILE)/views

.PHONY: views views-release views-check views-check-bad power-reports power-release power-reports-bad

view_files = $(addprefix $(RELEASE_VIEWS)/$(1)/$(1),.gds .lef .v $(foreach corner,$(RELEASE_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(RELEASE_MODES),_$(mode).sdc))

# hand-off views of both levels
# The levels are brought up to date first, tile before top, since no top rule names the tile's views
# as a prerequisite. Each flow restarts only where a stage's inputs changed. Layouts taken from
# another folder (RELEASE_FROM) are read as they are.
views:
ifeq ($(RELEASE_FROM),$(BUILD))
	$(MAKE) flow tile-views THREADS=$(THREADS)
	$(MAKE) top-flow THREADS=$(THREADS)
endif
	$(MAKE) views-release THREADS=$(THREADS)

views-release: $(call view_files,arb_tile) $(call view_files,arb_top)

# tile: layout, abstract, timing views and netlist as the top was built with them
$(RELEASE_VIEWS)/arb_tile/arb_tile.gds: $(RELEASE_TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(RELEASE_VIEWS)/arb_tile/arb_tile.lef $(RELEASE_VIEWS)/arb_tile/arb_tile.v: $(RELEASE_VIEWS)/arb_tile/%: $(RELEASE_TILE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@
$(RELEASE_VIEWS)/arb_tile/arb_tile_%.lib: $(RELEASE_TILE_VIEWS)/arb_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(RELEASE_CORNERS),$(RELEASE_VIEWS)/arb_tile/arb_tile_$(corner).spef) &: $(RELEASE_TILE)/final.odb \
	  flow/views_spef.tcl flow/views_level.tcl
	@mkdir -p $(@D)
	LEVEL=tile CORNER=typical IN=$< OUT=$(@D)/arb_tile $(PNR) flow/views_spef.tcl > $(@D)/spef.log 2>&1
$(RELEASE_VIEWS)/arb_tile/arb_tile_%.sdc: $(RELEASE_TILE)/final.odb constraints/tile_%.sdc constraints/tile_common.sdc \
	  flow/views_sdc.tcl flow/views_level.tcl
	@mkdir -p $(@D)
	LEVEL=tile SDC=constraints/tile_$*.sdc IN=$< OUT=$@ $(PNR) flow/views_sdc.tcl > $(@D)/$*.sdc.log 2>&1

# top: the flow's GDS, which already holds the tiles' layout
TOP_LEVEL = LEVEL=top TOP=arb_top TILE_VIEWS=$(RELEASE_TILE_VIEWS)
TOP_LEVEL_FILES = $(RELEASE_TOP)/final.odb flow/views_level.tcl $(RELEASE_TILE_VIEWS)/arb_tile.lef \
	$(foreach corner,$(RELEASE_CORNERS),$(RELEASE_TILE_VIEWS)/arb_tile_$(corner).lib)

$(RELEASE_VIEWS)/arb_top/arb_top.gds: $(RELEASE_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(RELEASE_VIEWS)/arb_top/arb_top.lef: $(TOP_LEVEL_FILES) flow/views_lef.tcl
	@mkdir -p $(@D)
	$(TOP_LEVEL) IN=$< OUT=$@ $(PNR) flow/views_lef.tcl > $(@D)/abstract.log 2>&1
$(RELEASE_VIEWS)/arb_top/arb_top.v: $(TOP_LEVEL_FILES) flow/views_netlist.tcl
	@mkdir -p $(@D)
	$(TOP_LEVEL) IN=$< OUT=$@ $(PNR) flow/views_netlist.tcl > $(@D)/netlist.log 2>&1
$(foreach corner,$(RELEASE_CORNERS),$(RELEASE_VIEWS)/arb_top/arb_top_$(corner).spef) &: $(TOP_LEVEL_FILES) flow/views_spef.tcl
	@mkdir -p $(@D)
	$(TOP_LEVEL) CORNER=typical IN=$< OUT=$(@D)/arb_top $(PNR) flow/views_spef.tcl > $(@D)/spef.log 2>&1
$(RELEASE_VIEWS)/arb_top/arb_top_%.sdc: $(TOP_LEVEL_FILES) constraints/top_%.sdc constraints/top_common.sdc flow/views_sdc.tcl
	@mkdir -p $(@D)
	$(TOP_LEVEL) SDC=constraints/top_$*.sdc IN=$< OUT=$@ $(PNR) flow/views_sdc.tcl > $(@D)/$*.sdc.log 2>&1

# The top's common constraints drive every input from a buffer, which a timing model would count into
# every arc. The timing views read a copy with that line taken out, and the copy must lose exactly one.
TOP_VIEWS_SDC = $(RELEASE)/constraints/top_views.sdc

$(TOP_VIEWS_SDC): constraints/top_func.sdc constraints/top_common.sdc
	@mkdir -p $(@D)
	cp constraints/top_func.sdc $@
	grep -v '^set_driving_cell' constraints/top_common.sdc > $(@D)/top_common.sdc
	test $$(($$(wc -l < constraints/top_common.sdc) - $$(wc -l < $(@D)/top_common.sdc))) -eq 1
$(RELEASE_VIEWS)/arb_top/arb_top_%.lib: $(TOP_LEVEL_FILES) $(TOP_VIEWS_SDC) flow/views_liberty.tcl
	@mkdir -p $(@D)
	$(TOP_LEVEL) CORNER=$* SDC=$(TOP_VIEWS_SDC) IN=$< OUT=$@ $(PNR) flow/views_liberty.tcl > $(@D)/$*.lib.log 2>&1

# each view is there, not empty, and names its level's cell
VIEWS_CHECK = $(PYTHON) checks/views_check.py --corners '$(RELEASE_CORNERS)' --modes '$(RELEASE_MODES)'

views-check:
	$(VIEWS_CHECK) --cell arb_tile --dir $(RELEASE_VIEWS)/arb_tile
	$(VIEWS_CHECK) --cell arb_top --dir $(RELEASE_VIEWS)/arb_top

# the tile's views again, less those that the case names
views-check-bad:
	@rm -rf $(RELEASE)/bad/views && mkdir -p $(RELEASE)/bad/views
	@for view in $(RELEASE_VIEWS)/arb_tile/*; do \
	  grep -qx "$$(basename $$view)" tests/cases/views_missing.txt || ln -s $(abspath $(RELEASE_VIEWS))/arb_tile/$$(basename $$view) $(RELEASE)/bad/views/; \
	done
	@if $(VIEWS_CHECK) --cell arb_tile --dir $(RELEASE)/bad/views > $(RELEASE)/bad/views.log 2>&1; then \
	  echo "views: not caught"; exit 1; fi
	@if grep -q "FAIL .*missing" $(RELEASE)/bad/views.log; then echo "views: caught: $$(grep -m1 "FAIL .*missing" $(RELEASE)/bad/views.log)"; \
	  else echo "views: failed for another reason"; cat $(RELEASE)/bad/views.log; exit 1; fi

# power of every run on the routed netlists with their extracted parasitics at the typical corner,
# the sign-off power corner
RELEASE_POWER = $(RELEASE)/power
RELEASE_TILE_SPEF = $(RELEASE_VIEWS)/arb_tile/arb_tile_typical.spef
RELEASE_TOP_SPEF = $(RELEASE_VIEWS)/arb_top/arb_top_typical.spef
POWER_RUNS = $(foreach run,$(ACTIVITY_RUNS),$(RELEASE_POWER)/$(run).tile.done $(RELEASE_POWER)/$(run).top.done)

$(RELEASE_POWER)/%.tile.done: $(TARGETS_DIR)/%.activity $(RELEASE_TILE)/final.odb $(RELEASE_TILE)/final.def $(RELEASE_TILE_SPEF) \
	  checks/power_activity.py checks/power.tcl
	@mkdir -p $(@D)
	for tile in $(TILES); do \
	  $(PYTHON) checks/power_activity.py --def $(RELEASE_TILE)/final.def --activity $< --scope $$tile \
	    --out $(@D)/$*.$$tile.act || exit 1; \
	done
	LEVEL=tile CORNER=typical IN=$(RELEASE_TILE)/final.odb SDC=constraints/tile_func.sdc SPEF=$(RELEASE_TILE_SPEF) \
	  ACTIVITY="$(foreach tile,$(TILES),$(@D)/$*.$(tile).act)" \
	  $(PNR) checks/power.tcl > $(@D)/$*.tile.log 2>&1 || (tail -5 $(@D)/$*.tile.log; exit 1)
	@touch $@
$(RELEASE_POWER)/%.top.done: $(TARGETS_DIR)/%.activity $(RELEASE_TOP)/final.odb $(RELEASE_TOP)/final.def $(RELEASE_TOP_SPEF) \
	  checks/power_activity.py checks/power.tcl
	@mkdir -p $(@D)
	$(PYTHON) checks/power_activity.py --def $(RELEASE_TOP)/final.def --activity $< --out $(@D)/$*.top.act
	LEVEL=top CORNER=typical TILE_VIEWS=$(RELEASE_TILE_VIEWS) IN=$(RELEASE_TOP)/final.odb SDC=constraints/top_func.sdc \
	  SPEF=$(RELEASE_TOP_SPEF) ACTIVITY=$(@D)/$*.top.act \
	  $(PNR) checks/power.tcl > $(@D)/$*.top.log 2>&1 || (tail -5 $(@D)/$*.top.log; exit 1)
	@touch $@

# A limit missed here still leaves a line for the summary, which judges it. A missing or unread
# input leaves none, and the summary then fails.
$(RELEASE_POWER)/gating.txt: $(RELEASE_TILE)/final.def $(RELEASE_TOP)/final.def checks/gated_flops.py
	@mkdir -p $(@D)
	$(PYTHON) checks/gated_flops.py $(RELEASE_TILE)/final.def:8 $(RELEASE_TOP)/final.def > $@ || true
$(RELEASE_POWER)/sram.txt: $(TARGETS_DIR)/idle.activity checks/sram_idle.py
	@mkdir -p $(@D)
	$(PYTHON) checks/sram_idle.py --activity $< > $@ || true

POWER_SUMMARY = $(PYTHON) checks/power_summary.py --activity-dir $(TARGETS_DIR) --tile-layout $(RELEASE_TILE)/final.odb \
	--top-layout $(RELEASE_TOP)/final.odb --tile-def $(RELEASE_TILE)/final.def --tile-spef $(RELEASE_TILE_SPEF) \
	--top-spef $(RELEASE_TOP_SPEF) --gating $(RELEASE_POWER)/gating.txt --sram $(RELEASE_POWER)/sram.txt \
	--config signoff/tile.toml --run-name '$(RELEASE_RUN)'

# the parasitics come with the views, which bring both levels up to date in order
power-reports: views
	$(MAKE) power-release THREADS=$(THREADS)

power-release: $(POWER_RUNS) $(RELEASE_POWER)/gating.txt $(RELEASE_POWER)/sram.txt checks/power_summary.py
	$(POWER_SUMMARY) --power-dir $(RELEASE_POWER) --out-dir runs

# one tile's idle report without its clock row
power-reports-bad: $(POWER_RUNS) $(RELEASE_POWER)/gating.txt $(RELEASE_POWER)/sram.txt
	@rm -rf $(RELEASE)/bad/power && mkdir -p $(RELEASE)/bad/power
	@cp $(RELEASE_POWER)/*.power $(RELEASE)/bad/power/
	@cp tests/cases/power_summary_no_clock.power $(RELEASE)/bad/power/idle.u_tile3.power
	@if $(POWER_SUMMARY) --power-dir $(RELEASE)/bad/power --out-dir $(RELEASE)/bad/power > $(RELEASE)/bad/power.log 2>&1; then \
	  echo "power reports: not caught"; exit 1; fi
	@if grep -q "FAIL .*no Clock row" $(RELEASE)/bad/power.log; then echo "power reports: caught: $$(grep -m1 "FAIL" $(RELEASE)/bad/power.log)"; \
	  else echo "power reports: failed for another reason"; cat $(RELEASE)/bad/power.log; exit 1; fi

# the runs' activity is kept for the next report
.SECONDARY: $(foreach run,$(ACTIVITY_RUNS),$(TARGETS_DIR)/$(run).activity)
