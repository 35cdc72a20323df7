source flow/views.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# netlist without fill, and the constraints as they resolve on this layout
write_verilog -remove_cells $fill_cells $::env(OUT).v
write_sdc $::env(OUT).sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
