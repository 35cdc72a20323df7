source flow/views.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source flow/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(OUT)
