# spare groups of both levels, read from the final layouts in BUILD, which stay as they are
# Every output goes to SPARES_OUT, so that a layout of another folder can be checked where it lies.
SPARES_OUT ?= $(BUILD)
SPARE_GROUP ?= flow/spare_group.txt
SPARES_TILE_LIMIT ?= 30
SPARES_TOP_LIMIT ?= 45
SPARES_TILE_NETLIST ?= $(BUILD)/tile/views/arb_tile.v
SPARES_BAD = $(SPARES_OUT)/spares_bad

spares_check = $(PYTHON) checks/spares_check.py --groups $(SPARE_GROUP) --lef-dir $(ASAP7_LEF)
spares_tile = --level tile --def $(1) --netlist $(SPARES_TILE_NETLIST) --limit $(SPARES_TILE_LIMIT)
SPARES_TOP = --level top --def $(BUILD)/top/final.def --netlist $(SPARES_OUT)/top/spares.v --limit $(SPARES_TOP_LIMIT) \
	--lef $(BUILD)/tile/views/arb_tile.lef

.PHONY: spares-check spares-check-bad spares-picture

# The top's flow keeps no netlist, so the top's is written here from its final database, as for hand-off.
# Both levels are checked even when one fails.
spares-check:
	@mkdir -p $(SPARES_OUT)/tile $(SPARES_OUT)/top
	@rm -f $(SPARES_OUT)/top/spares.v
	-LEVEL=top TOP=arb_top TILE_VIEWS=$(BUILD)/tile/views IN=$(BUILD)/top/final.odb OUT=$(SPARES_OUT)/top/spares.v \
	  $(PNR) flow/views_netlist.tcl > $(SPARES_OUT)/top/spares.v.log 2>&1
	@failed=0; \
	$(spares_check) $(call spares_tile,$(BUILD)/tile/final.def) > $(SPARES_OUT)/tile/spares.txt 2>&1 || failed=1; \
	$(spares_check) $(SPARES_TOP) > $(SPARES_OUT)/top/spares.txt 2>&1 || failed=1; \
	cat $(SPARES_OUT)/tile/spares.txt $(SPARES_OUT)/top/spares.txt; exit $$failed

# copies of the tile's final DEF, one without a spare gate and one with a gate's input off its tie net
spares-check-bad: BAD = $(SPARES_BAD)
spares-check-bad:
	@mkdir -p $(SPARES_BAD)
	$(PYTHON) tests/cases/spares_bad.py $(BUILD)/tile/final.def $(SPARES_BAD)
	$(call caught_on_bad_input,spare_removed,$(spares_check) $(call spares_tile,$(SPARES_BAD)/spare_removed.def),.*missing from the DEF)
	$(call caught_on_bad_input,input_open,$(spares_check) $(call spares_tile,$(SPARES_BAD)/input_open.def),.*input .* open)

# each level with its groups, their reach and the logic beyond it
spares-picture:
	@mkdir -p $(SPARES_OUT)/tile $(SPARES_OUT)/top
	$(PYTHON) checks/spares_picture.py --def $(BUILD)/tile/final.def --lef-dir $(ASAP7_LEF) \
	  --limit $(SPARES_TILE_LIMIT) --out $(SPARES_OUT)/tile/spares.png
	$(PYTHON) checks/spares_picture.py --def $(BUILD)/top/final.def --lef-dir $(ASAP7_LEF) --lef $(BUILD)/tile/views/arb_tile.lef \
	  --limit $(SPARES_TOP_LIMIT) --out $(SPARES_OUT)/top/spares.png
