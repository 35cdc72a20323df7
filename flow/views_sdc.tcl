source flow/views_level.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the constraints as they resolve on this layout, port budgets from the placed clock leaves
write_sdc $::env(OUT)
