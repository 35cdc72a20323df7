source flow/views.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports [file rootname $::env(OUT)]

# global route, then repair on its wires
global_route -congestion_iterations 50 -verbose -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas: the kit has no antenna rules and no diode cell, so only bridges could serve
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# Fill goes in ahead of the detailed route, because the decap cells carry M1 shapes that wires
# routed before them could come too close to.
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $reports.drc.rpt -droute_time_limit $route_time_limit -verbose 1

write_db $::env(OUT)

# timing on extracted wires, once the database is written, since extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max > $reports.slack.txt
report_tns >> $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
report_clock_latency > $reports.clock.txt
foreach scene $corners {
    report_clock_latency -scenes $scene >> $reports.clock.txt
    report_clock_skew -scenes $scene >> $reports.clock.txt
}
foreach clock {clk_core clk_line} {
    foreach delay {max min} {
        set worst [lindex [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1] 0]
        puts "route: worst $delay slack $clock [format %.1f [expr {[$worst slack] * 1e12}]] ps"
    }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports.paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $reports.paths.txt
report_design_area
