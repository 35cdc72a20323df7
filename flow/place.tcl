source flow/views.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source flow/wire_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer on every port, then electrical repair, the scan enable's tree among it
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# setup, closing every end within reach rather than only the worst
estimate_parasitics -placement
set_opt_config -close_reachable 1 -effort high
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement

# reports
set reports [file rootname $::env(OUT)]
estimate_parasitics -placement
report_worst_slack -max > $reports.slack.txt
report_tns >> $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
foreach clock {clk_core clk_line} {
    set worst [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
    puts "place: worst slack $clock [format %.1f [expr {[$worst slack] * 1e12}]] ps"
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports.paths.txt
report_design_area

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "place: %d SLVT of %d cells (%.1f%%, limit %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]

# congestion from a global route of the placed cells
global_route -allow_congestion -verbose -congestion_report_file $reports.congestion.rpt
write_db $::env(OUT)
