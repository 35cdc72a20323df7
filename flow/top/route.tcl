source flow/top/views.tcl
source flow/top/settings.tcl
source flow/top/tile_clocks.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
run_hook timer_inputs
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file rootname $::env(OUT)]

# the trunks keep to M6 and M7, whose resistance the tree was built for, so that the tiles stay matched
set trunks {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set master [[$term getInst] getMaster]
        if {![$master isBlock] && ![string match BUF* [$master getName]]} { set trunk 0 }
    }
    if {$trunk} { lappend trunks [$net getName] }
}
set trunk_layers M6-M7
run_hook top_route_trunks
puts "route: [llength $trunks] clock trunk nets"

# global route, signals up to M7 with M8 and M9 left to the grid
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $reports.congestion.rpt -verbose
repair_antennas

# repair on the routed estimates
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
set_opt_config -close_reachable 1 -effort high
repair_timing -setup -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental

# detailed route, then the trunk sides trimmed, the routed trees evened out and timing repaired on
# extracted parasitics, each with the changed nets routed again. The trees go before the timing
# repair, since their rounds are judged by setup alone.
set extraction "-ext_model_file $platform/rcx_patterns.rules"
detailed_route -output_drc $reports.drc.rpt -verbose 0
source flow/top/clock_trim.tcl
run_hook top_route_repair
check_antennas -report_file $reports.antenna.rpt

# fill every row gap, then the database as routed
filler_placement $fill_cells
global_connect
check_placement
write_db $::env(OUT)

# timing on extracted parasitics, after the database is written because extraction drops the router's patches
extract_parasitics {*}$extraction
report_worst_slack -max > $reports.slack.txt
report_tns >> $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
foreach clock {clk_core clk_line} {
    foreach delay {max min} {
        set worst [lindex [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1] 0]
        puts "route: worst $delay slack $clock [format %.1f [expr {[$worst slack] * 1e12}]] ps"
    }
}
puts "route: total negative slack [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports.paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $reports.paths.txt
report_tile_clocks route $reports.tiles.txt

# insertion and skew through both levels, the tiles' own trees taken from their views
file delete $reports.clock.txt
foreach scene $corners {
    report_clock_latency -include_internal_latency -scenes $scene >> $reports.clock.txt
}
report_design_area
