source flow/views.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# electrical repair, the scan enable's tree among it, then setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement

set reports [file rootname $::env(OUT)]
estimate_parasitics -placement
report_worst_slack -max > $reports.slack.txt
foreach clock {clk_core clk_line} {
    set worst [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
    puts "place: worst slack $clock [format %.1f [expr {[$worst slack] * 1e12}]] ps"
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports.paths.txt
report_design_area
write_db $::env(OUT)
