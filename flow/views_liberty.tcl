source flow/views_level.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(OUT)
