source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers, electrical repair with the scan enable's tree, then setup
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# worst paths by clock and across the die to the tiles
set reports [file rootname $::env(OUT)]
estimate_parasitics -placement
report_worst_slack -max > $reports.slack.txt
foreach clock {clk_core clk_line} {
    set worst [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
    puts "place: worst slack $clock [format %.1f [expr {[$worst slack] * 1e12}]] ps"
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports.paths.txt
set tile_inputs [get_pins -of_objects [get_cells u_tile*] -filter "direction == input"]
set tile_outputs [get_pins -of_objects [get_cells u_tile*] -filter "direction == output"]
report_checks -path_delay max -to $tile_inputs -group_path_count 20 -fields {fanout cap slew} > $reports.into_tiles.txt
report_checks -path_delay max -from $tile_outputs -group_path_count 20 -fields {fanout cap slew} > $reports.from_tiles.txt
report_design_area

# congestion of a trial route
run_hook top_place_routability
write_db $::env(OUT)
