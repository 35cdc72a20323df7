# cells of each unit, from a synthesis that keeps the units whole; the layout's synthesis is flat
UNIT_SCRIPT = tools/unit_cells.tcl
UNITS_tile = line_ingress seq_engine seq_table body_buffer line_stats tile_config
UNITS_top = line_edge merge_spine merge_packer merge_arbiter timestamp health_vote host_decoder

.PHONY: unit-cells unit-cells-bad
unit-cells: $(BUILD)/units/tile/unit_cells.txt $(BUILD)/units/top/unit_cells.txt
	@$(PYTHON) checks/unit_cells.py $^ line_edge=32

$(BUILD)/units/tile/unit_cells.txt: $(RTL_tile) constraints/tile_flow.sdc $(UNIT_SCRIPT)
	mkdir -p $(@D)
	TOP=arb_tile OUT=$(@D) THREADS=$(THREADS) DONT_USE='$(SYNTH_DONT_USE)' MACROS='$(MACROS)' \
	UNITS='$(UNITS_tile)' RTL='$(RTL_tile)' SDC=constraints/tile_flow.sdc $(SYNTH) $(UNIT_SCRIPT) > $(@D)/synth.log 2>&1
$(BUILD)/units/top/unit_cells.txt: $(TOP_RTL) rtl/arb_tile.sv constraints/top_flow.sdc $(UNIT_SCRIPT)
	mkdir -p $(@D)
	TOP=arb_top OUT=$(@D) THREADS=$(THREADS) DONT_USE='$(SYNTH_DONT_USE)' MACROS= BLACKBOXES=arb_tile \
	UNITS='$(UNITS_top)' RTL='$(TOP_RTL) rtl/arb_tile.sv' SDC=constraints/top_flow.sdc $(SYNTH) $(UNIT_SCRIPT) > $(@D)/synth.log 2>&1

# a report whose units do not add up to its total must fail
unit-cells-bad:
	! $(PYTHON) checks/unit_cells.py tests/cases/unit_cells_bad.txt
