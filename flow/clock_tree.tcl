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

# Each memory takes its own buffer at its clock pin, because a memory's clock pin loads a net like a
# few dozen flops. The buffer is fed from whichever net of the memory's own branch, among those whose
# drivers lie nearest the pin, brings the pin closest to the median register of that branch. Picked by
# distance alone, a FIFO read clock hung on a driver 100 um away and arrived 60 ps after its registers.
proc branch_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach term [[lindex $nets $index] getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
    return $nets
}

proc late_arrival {term} {
    get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise
}

set clock_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set memory_tries 8
estimate_parasitics -placement
set count 0
foreach entry $memory_clocks {
    lassign $entry term old_net registers
    lassign [$term getAvgXY] found pin_x pin_y

    set arrivals {}
    foreach sink $registers { lappend arrivals [late_arrival $sink] }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    set candidates {}
    foreach net [branch_nets $old_net] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] x y
            lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
        }
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$memory_tries - 1}]]

    set buffer [odb::dbInst_create $block $clock_master memory_clock_buffer_$count]
    set net [odb::dbNet_create $block memory_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $term connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED

    set best [list 1e18 $old_net 0 0]
    if {$target ne ""} {
        foreach candidate $candidates {
            lassign $candidate distance parent
            [$buffer findITerm A] connect $parent
            estimate_parasitics -placement
            set arrival [late_arrival $term]
            if {abs($arrival - $target) < [lindex $best 0]} {
                set best [list [expr {abs($arrival - $target)}] $parent $arrival $distance]
            }
            [$buffer findITerm A] disconnect
        }
    }
    lassign $best error parent arrival distance
    [$buffer findITerm A] connect $parent
    puts [format "clock: %s/%s behind %s on %s (%.1f um), %.1f ps late against %.1f ps" \
        [[$term getInst] getName] [[$term getMTerm] getName] [$buffer getName] [$parent getName] \
        [expr {$distance / 1000.0}] $arrival $target]
    incr count
}
global_connect

# The roots of the trees and the root gates draw the largest currents of the tile. At a row end beside
# a memory the rails are fed from one side only, and the drop there broke the tile's share of 0.4%,
# so each of these cells is moved at least two strap pitches into its row.
set row_end_gap 5.4
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_0_* $name] && ![string match *_gate.u_icg $name]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] != [$box yMin] || [$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} continue
        set gap [expr {round($row_end_gap * [$block getDbUnitsPerMicron])}]
        set x [$box xMin]
        if {$x - [$row_box xMin] < $gap} { set x [expr {[$row_box xMin] + $gap}] }
        if {[$row_box xMax] - [$box xMax] < $gap} { set x [expr {[$row_box xMax] - $gap - [$box dx]}] }
        set shift [expr {($x - [$box xMin]) / double([$block getDbUnitsPerMicron])}]
        if {$shift != 0} {
            $inst setLocation $x [$box yMin]
            puts "clock: $name moved [format %.2f $shift] um away from a row end"
        }
        break
    }
}

detailed_placement

# port budgets now follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_design
set_opt_config -close_reachable 1 -effort high
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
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

# pin-to-leaf insertion, the midpoint of early and late arrival so that derates drop out
proc clock_leaves {clock} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $clock] getNet]]
    set leaves {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach term [[lindex $nets $index] getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {([string match ICG* $master] && $pin eq "CLK") || ([string match BUF* $master] && $pin eq "A")} {
                set output [[$inst findITerm [expr {$pin eq "CLK" ? "GCLK" : "Y"}]] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } else {
                lappend leaves [$inst getName]/$pin
            }
        }
    }
    return $leaves
}

proc leaf_insertion {clock scene} {
    set values {}
    foreach leaf [clock_leaves $clock] {
        sta::redirect_string_begin
        report_arrival -scene $scene [get_pins $leaf]
        set text [sta::redirect_string_end]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "clock: no rising arrival of $clock at $leaf"
        }
        lappend values [list [expr {($early + $late) / 2.0}] $leaf]
    }
    return [lsort -real -index 0 $values]
}

foreach scene $corners {
    foreach clock {clk_core clk_line} {
        set values [leaf_insertion $clock $scene]
        lassign [lindex $values 0] first first_leaf
        lassign [lindex $values end] last last_leaf
        set line [format "clock: %s %s insertion %.1f to %.1f ps, spread %.1f ps over %d leaves (latest %s)" \
            $scene $clock $first $last [expr {$last - $first}] [llength $values] $last_leaf]
        puts $line
        set file [open $reports.clock.txt a]
        puts $file $line
        close $file
    }
}

# root gate enables, launched from the ungated branch
foreach gate [get_cells -hierarchical {u_tile_root_gate.u_icg g_gate*.u_line_core_gate.u_icg g_gate*.u_line_gate.u_icg}] {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins [get_full_name $gate]/ENA]] 0]
    puts [format "clock: enable of %s: setup slack %.1f ps from %s" [get_full_name $gate] \
        [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]]]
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
