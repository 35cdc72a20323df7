source flow/views_level.tcl

write_verilog -remove_cells $fill_cells $::env(OUT)
