source flow/views.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source flow/wire_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# The tree builder gives memories a macro tree of their own, which clocks them well ahead of their
# registers and costs hold buffers on every input. Their clock pins leave the net while the tree is
# built, and each one joins the nearest leaf of the registers that shared its net.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {![string match *clk [[$term getMTerm] getName]]} continue
        set net [$term getNet]
        set registers {}
        foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]] || ![$sink isInputSignal]} continue
            lappend registers $sink
        }
        lappend memory_clocks [list $term $net $registers]
        $term disconnect
    }
}

# tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_skew $clock_skew_limit -max_sink_slew $clock_slew_limit -apply_ndr none

# Each memory takes its own buffer, fed from the net ahead of the nearest register leaf, because a
# memory's clock pin loads a leaf like a few dozen flops and would arrive late with a slow edge.
set clock_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set count 0
foreach entry $memory_clocks {
    lassign $entry term old_net registers
    lassign [$term getAvgXY] found pin_x pin_y
    set parent $old_net
    set best_distance 1e18
    foreach sink $registers {
        foreach driver [[$sink getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set input [[$driver getInst] findITerm A]
                set parent [expr {$input eq "NULL" ? [$driver getNet] : [$input getNet]}]
                set best_distance $distance
            }
        }
    }
    set buffer [odb::dbInst_create $block $clock_master memory_clock_buffer_$count]
    set net [odb::dbNet_create $block memory_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $term connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "clock: [[$term getInst] getName]/[[$term getMTerm] getName] behind [$buffer getName] on [$parent getName]"
    incr count
}
global_connect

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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement

# reports
set reports [file rootname $::env(OUT)]
estimate_parasitics -placement
report_clock_latency > $reports.clock.txt
foreach scene $corners {
    report_clock_latency -scenes $scene >> $reports.clock.txt
    report_clock_skew -scenes $scene >> $reports.clock.txt
    report_clock_skew -hold -scenes $scene >> $reports.clock.txt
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
