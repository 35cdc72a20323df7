# outputs, and the build folder that holds the layouts and sign-off runs compared
TIMERS ?= $(BUILD)/timers
TIMER_INPUT ?= $(BUILD)
TIMER_LEVELS = tile top
TIMER_TILE_VIEWS = $(TIMER_INPUT)/tile/views

# How far the flow may read an end more optimistic than sign-off. At the top it is the ECO stage's hold
# aim of 4 ps, and its setup aim of 12 ps only adds margin. The tile's stage aims at zero, so the tile
# is allowed the 2 ps within which the two timers are said to agree.
TIMER_ALLOWANCE_tile = 2
TIMER_ALLOWANCE_top = 4

.PHONY: timer-compare timer-compare-tile timer-compare-top timer-compare-bad

# each level is compared even when the other fails
timer-compare:
	@failed=0; \
	for level in $(TIMER_LEVELS); do $(MAKE) --no-print-directory timer-compare-$$level || failed=1; done; \
	exit $$failed

# the final layout, the session's views and sign-off's parasitics and reports
timer_layout = $(TIMER_INPUT)/$(1)/final.odb
timer_views_tile =
timer_views_top = $(TIMER_TILE_VIEWS)/arb_tile.lef $(foreach corner,slow fast,$(TIMER_TILE_VIEWS)/arb_tile_$(corner).lib)
timer_spefs = $(foreach corner,SS FF,$(TIMER_INPUT)/signoff/$(1)/parasitics/$(corner).spef)
timer_reports = $(foreach mode,func shift,$(foreach corner,SS FF,$(TIMER_INPUT)/signoff/$(1)/timing/$(mode)/$(corner)/sta.tsv))
timer_scripts = checks/timer_session.tcl flow/eco.tcl flow/views.tcl flow/wire_rc.tcl flow/tile.tcl flow/top/views.tcl \
  flow/top/settings.tcl $(FLOW_HOOKS)/timer_inputs.tcl

# The layouts and sign-off's runs are read where they stand and are never prerequisites, so that no
# comparison can start a level's flow. The session runs again when the content of its inputs changes,
# and sign-off's parasitics must come from the same layout as the level's DEF.
$(foreach level,$(TIMER_LEVELS),$(TIMERS)/$(level)/session.hash): $(TIMERS)/%/session.hash: FORCE
	@for input in $(call timer_layout,$*) $(timer_views_$*) $(call timer_spefs,$*) $(call timer_reports,$*) \
	  $(timer_scripts) $(TIMER_INPUT)/$*/final.def $(TIMER_INPUT)/signoff/$*/layout/final.def; do \
	  test -s $$input || { echo "timers: missing $$input"; exit 1; }; \
	done
	@test "$(call flat_layout,$(TIMER_INPUT)/$*/final.def)" = "$(call flat_layout,$(TIMER_INPUT)/signoff/$*/layout/final.def)" \
	  || { echo "timers: sign-off's parasitics of $* come from another layout than $(TIMER_INPUT)/$*/final.def"; exit 1; }
	$(call hash,$(call timer_layout,$*) $(timer_views_$*) $(call timer_spefs,$*) $(timer_scripts) \
	  constraints/$*_flow.sdc constraints/$*_common.sdc)

# The stage's margins and output database enter its set-up, but nothing in it before its first summary
# reads the margins or writes the database.
$(TIMERS)/%/session.log: $(TIMERS)/%/session.hash
	LEVEL=$* TOP=$(TOP_$*) SDC=constraints/$*_flow.sdc TILE_VIEWS=$(TIMER_TILE_VIEWS) CORNERS='slow fast' \
	ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 ECO_SPEF_DIR=$(TIMER_INPUT)/signoff/$*/parasitics \
	IN=$(call timer_layout,$*) OUT=$(TIMERS)/$*/session.odb ENDS=$(TIMERS)/$*/flow \
	  $(PNR) checks/timer_session.tcl > $@.new 2>&1 || { tail -5 $@.new; echo "timers: the $* session did not finish"; exit 1; }
	@! grep "^hook: .* skipped" $@.new || { echo "timers: the $* session ran without the flow's hooks"; exit 1; }
	@mv $@.new $@
	@grep "^timers:" $@

# sign-off's worst 100 ends of each check against the flow's
timer-compare-tile timer-compare-top: timer-compare-%: $(TIMERS)/%/session.log
	$(PYTHON) checks/timer_compare.py --level $* --signoff $(TIMER_INPUT)/signoff/$*/timing --flow $(TIMERS)/$*/flow \
	  --allowance $(TIMER_ALLOWANCE_$*) --out $(TIMERS)/$*

# The tile's flow report at SS without sign-off's worst setup end, and sign-off's report at SS with
# that end 10 ps worse, must each fail the comparison.
TIMERS_BAD = $(TIMERS)/bad
TIMER_BAD_SIGNOFF = $(TIMER_INPUT)/signoff/tile/timing

define timer_bad_compare
	@if $(PYTHON) checks/timer_compare.py --level tile --signoff $(2) --flow $(3) --allowance $(TIMER_ALLOWANCE_tile) \
	  --out $(TIMERS_BAD)/$(1) > $(TIMERS_BAD)/$(1).txt; then \
	  cat $(TIMERS_BAD)/$(1).txt; echo "$(1): not caught"; exit 1; \
	fi
	@if grep -q "^timers: tile func setup SS: FAIL, .*$(4)" $(TIMERS_BAD)/$(1).txt; then \
	  echo "$(1): caught: $$(grep -m1 "^timers: .*FAIL" $(TIMERS_BAD)/$(1).txt)"; \
	else \
	  cat $(TIMERS_BAD)/$(1).txt; echo "$(1): failed for another reason"; exit 1; \
	fi
endef

timer-compare-bad: $(TIMERS)/tile/session.log
	rm -rf $(TIMERS_BAD) && mkdir -p $(TIMERS_BAD)
	cp -r $(TIMERS)/tile/flow $(TIMERS_BAD)/flow
	$(PYTHON) tests/cases/timers_missing_end.py $(TIMER_BAD_SIGNOFF)/func/SS/sta.tsv $(TIMERS)/tile/flow/slow.max.tsv \
	  $(TIMERS_BAD)/flow/slow.max.tsv
	$(call timer_bad_compare,timers_missing_end,$(TIMER_BAD_SIGNOFF),$(TIMERS_BAD)/flow,missing from the flow's reports)
	for report in $(patsubst $(TIMER_BAD_SIGNOFF)/%,%,$(call timer_reports,tile)); do \
	  mkdir -p $(TIMERS_BAD)/signoff/$$(dirname $$report) && cp $(TIMER_BAD_SIGNOFF)/$$report $(TIMERS_BAD)/signoff/$$report; \
	done
	$(PYTHON) tests/cases/timers_optimistic_end.py $(TIMER_BAD_SIGNOFF)/func/SS/sta.tsv $(TIMERS_BAD)/signoff/func/SS/sta.tsv
	$(call timer_bad_compare,timers_optimistic_end,$(TIMERS_BAD)/signoff,$(TIMERS)/tile/flow,more optimistic in the flow)
