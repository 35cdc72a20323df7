# spare groups of both levels, read from the final layouts in BUILD, which stay as they are
# Every output goes to SPARES_OUT, so that a layout of another folder can be checked where it lies.
SPARES_OUT ?= $(BUILD)
SPARE_GROUP ?= flow/spare_group.txt
SPARES_TILE_LIMIT ?= 30
SPARES_TOP_LIMIT ?= 45
SPARES_TILE_NETLIST ?= $(BUILD)/tile/views/arb_tile.v
SPARES_BAD = $(SPARES_OUT)/spares_bad

# A layout changed in metal lists the spares that it took as logic (release 1.4's change stage
# writes change.spares.tsv), and its check is given that table here.
SPARES_TILE_TAKEN ?=
SPARES_TOP_TAKEN ?=

spares_check = $(PYTHON) checks/spares_check.py --groups $(SPARE_GROUP) --lef-dir $(ASAP7_LEF)
spares_tile = --level tile --def $(1) --netlist $(SPARES_TILE_NETLIST) --limit $(SPARES_TILE_LIMIT)
SPARES_TOP = --level top --def $(BUILD)/top/final.def --netlist $(SPARES_OUT)/top/spares.v --limit $(SPARES_TOP_LIMIT) \
	--lef $(BUILD)/tile/views/arb_tile.lef
spares_taken = $(if $(1),--taken $(1))
spares_no_table = $(if $($(2)),$(if $(wildcard $($(2))),,echo "spares: $(1) FAIL no table of spares taken $($(2)); \
	a layout made without the change stage is checked with $(2)=";))

.PHONY: spares-check spares-check-bad spares-picture

# The top's flow keeps no netlist, so the top's is written here from its final database, as for hand-off.
# Both levels are checked even when one fails.
spares-check:
	@mkdir -p $(SPARES_OUT)/tile $(SPARES_OUT)/top
	@rm -f $(SPARES_OUT)/top/spares.v
	-LEVEL=top TOP=arb_top TILE_VIEWS=$(BUILD)/tile/views IN=$(BUILD)/top/final.odb OUT=$(SPARES_OUT)/top/spares.v \
	  $(PNR) flow/views_netlist.tcl > $(SPARES_OUT)/top/spares.v.log 2>&1
	@failed=0; \
	$(spares_check) $(call spares_tile,$(BUILD)/tile/final.def) $(call spares_taken,$(SPARES_TILE_TAKEN)) \
	  > $(SPARES_OUT)/tile/spares.txt 2>&1 || failed=1; \
	$(spares_check) $(SPARES_TOP) $(call spares_taken,$(SPARES_TOP_TAKEN)) > $(SPARES_OUT)/top/spares.txt 2>&1 || failed=1; \
	cat $(SPARES_OUT)/tile/spares.txt $(SPARES_OUT)/top/spares.txt; \
	$(call spares_no_table,tile,SPARES_TILE_TAKEN) $(call spares_no_table,top,SPARES_TOP_TAKEN) exit $$failed

# copies of the tile's final DEF, one without a spare gate and one with a gate's input off its tie net,
# both with the tile's table of spares taken, and the tile's own DEF with a table that takes a gate
# still tied
spares-check-bad: BAD = $(SPARES_BAD)
spares-check-bad:
	@mkdir -p $(SPARES_BAD)
	$(PYTHON) tests/cases/spares_bad.py $(BUILD)/tile/final.def $(SPARES_BAD) --lef-dir $(ASAP7_LEF) $(call spares_taken,$(SPARES_TILE_TAKEN))
	$(call caught_on_bad_input,spare_removed,$(spares_check) $(call spares_tile,$(SPARES_BAD)/spare_removed.def) \
	  $(call spares_taken,$(SPARES_TILE_TAKEN)),.*missing from the DEF)
	$(call caught_on_bad_input,input_open,$(spares_check) $(call spares_tile,$(SPARES_BAD)/input_open.def) \
	  $(call spares_taken,$(SPARES_TILE_TAKEN)),.*input .* open)
	$(call caught_on_bad_input,taken_tied,$(spares_check) $(call spares_tile,$(BUILD)/tile/final.def) \
	  --taken $(SPARES_BAD)/taken_tied.tsv,.*taken in the table. but its inputs are still tied)

# each level with its groups, their reach and the logic beyond it
spares-picture:
	@mkdir -p $(SPARES_OUT)/tile $(SPARES_OUT)/top
	$(PYTHON) checks/spares_picture.py --def $(BUILD)/tile/final.def --lef-dir $(ASAP7_LEF) \
	  --limit $(SPARES_TILE_LIMIT) --out $(SPARES_OUT)/tile/spares.png
	$(PYTHON) checks/spares_picture.py --def $(BUILD)/top/final.def --lef-dir $(ASAP7_LEF) --lef $(BUILD)/tile/views/arb_tile.lef \
	  --limit $(SPARES_TOP_LIMIT) --out $(SPARES_OUT)/top/spares.png
