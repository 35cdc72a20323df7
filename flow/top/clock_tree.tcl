source flow/top/views.tcl
source flow/top/settings.tcl
source flow/top/tile_clocks.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the trunks run along the spine on M6, which the platform's averages make far more resistive
set_wire_rc -clock -layer $clock_rc_layer

# One tree for each clock from the channel mouth at the spine centre. The tiles' timing views give
# their own insertion delay, so the tree balances a tile pin against the top's registers by it.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_skew $clock_skew_limit -apply_ndr none
detailed_placement

# port budgets now follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_design
set_opt_config -close_reachable 1 -effort high
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement

# insertion at the tile pins
estimate_parasitics -placement
set reports [file rootname $::env(OUT)]
report_tile_clocks clock $reports.tiles.txt

# reports
report_clock_latency -include_internal_latency > $reports.clock.txt
foreach scene $corners {
    report_clock_latency -include_internal_latency -scenes $scene >> $reports.clock.txt
    report_clock_skew -include_internal_latency -scenes $scene >> $reports.clock.txt
    report_clock_skew -hold -include_internal_latency -scenes $scene >> $reports.clock.txt
}
report_worst_slack -max > $reports.slack.txt
report_tns >> $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
foreach clock {clk_core clk_line} {
    foreach delay {max min} {
        set worst [lindex [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1] 0]
        puts "clock: worst $delay slack $clock [format %.1f [expr {[$worst slack] * 1e12}]] ps"
    }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports.paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $reports.paths.txt
report_design_area
write_db $::env(OUT)
