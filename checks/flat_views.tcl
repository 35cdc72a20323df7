source flow/top/settings.tcl
read_db $::env(IN)

# the top's netlist without fill, its tiles left as instances of arb_tile
write_verilog -remove_cells $fill_cells $::env(OUT).v

# the top's own wires, over and between the tiles
set platform $::env(FLOW_HOME)/platforms/asap7
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
