set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trim_sides {west {u_tile0 u_tile1 u_tile4 u_tile5} east {u_tile2 u_tile3 u_tile6 u_tile7}}

# the hook may add options that the timer needs to see the extraction
set trim_extraction $extraction
run_hook top_route_trim

# latest tile pin of each side, clock and corner, on extracted parasitics
proc side_arrivals {} {
    global trim_sides corners trim_extraction
    extract_parasitics {*}$trim_extraction
    set arrivals {}
    foreach clock {clk_core clk_line} {
        foreach corner $corners {
            foreach {side side_tiles} $trim_sides {
                set pins [lmap tile $side_tiles { clock_midpoint [get_pins $tile/$clock] $corner }]
                dict set arrivals $clock $corner $side [list [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
            }
        }
    }
    return $arrivals
}

proc spread {arrivals clock corner} {
    set pins [concat {*}[dict values [dict get $arrivals $clock $corner]]]
    expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}
}

# worst gap between the sides' latest tile pins over the corners
proc gap {clock} {
    global corners trim_sides
    set worst 0.0
    foreach corner $corners {
        set latest {}
        foreach {side side_tiles} $trim_sides {
            lappend latest [tcl::mathfunc::max {*}[lmap tile $side_tiles { clock_midpoint [get_pins $tile/$clock] $corner }]]
        }
        set worst [expr {max($worst, abs([lindex $latest 0] - [lindex $latest 1]))}]
    }
    return $worst
}

proc best_trim_cell {clock side} {
    global trim_cells
    set inst [get_cells ${clock}_trim_$side]
    set best {}
    foreach cell $trim_cells {
        replace_cell $inst $cell
        set score [gap $clock]
        if {$best eq "" || $score < [lindex $best 1]} { set best [list $cell $score] }
    }
    replace_cell $inst [lindex $best 0]
    return $best
}

# new cells are legalized and every net of a moved cell loses its wire, so that the router wires
# them again without a stale segment left at the old pin
proc route_again {nets} {
    global block reports
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getLocation]} continue
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} { lappend nets [[$term getNet] getName] }
        }
    }
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports.trim.drc.rpt -verbose 0
    global_route -start_incremental

    set violations [drt::detailed_route_num_drvs]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
    }
    puts "route: trim rerouted [llength [lsort -unique $nets]] nets, $violations violations, $unrouted unrouted nets"
    if {$violations > 0 || $unrouted > 0} { error "route: trim left $violations violations and $unrouted unrouted nets" }
}

# The early side gets a delay cell between its repeater and half buffer. Each round sets the cell to
# the candidate that leaves the smallest gap at both corners, routes it and measures again, because
# the repeater's wire is only priced again once it is routed to the new cell.
set start [side_arrivals]
set arrivals $start
global_route -start_incremental
for {set round 1} {$round <= $trim_rounds} {incr round} {
    set touched {}
    foreach clock {clk_core clk_line} {
        set side ""
        foreach candidate {west east} {
            if {[llength [get_cells -quiet ${clock}_trim_$candidate]]} { set side $candidate }
        }
        if {[gap $clock] <= $trim_tolerance} continue

        if {$side eq ""} {
            set slow [dict get $arrivals $clock [lindex $corners 0]]
            set side [expr {[lindex [dict get $slow west] 1] < [lindex [dict get $slow east] 1] ? "west" : "east"}]
            set half [$block findInst ${clock}_trunk_$side]
            set feed [[[$half findITerm A] getNet] getName]
            unset_dont_touch [get_cells ${clock}_trunk_$side]
            unset_dont_touch [get_nets $feed]
            lassign [$half getLocation] x y
            set x [expr {$x / double($dbu) + ($side eq "west" ? 3.0 : -3.0)}]
            # the net must not share the cell's name, or a SPEF reader takes its inner nodes for pins of the cell
            set inst [insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins [get_pins ${clock}_trunk_$side/A] \
                -location [list $x [expr {$y / double($dbu)}]] -buffer_name ${clock}_trim_$side -net_name ${clock}_trim_${side}_net]
            set inst [$block findInst [get_full_name $inst]]
            $inst rename ${clock}_trim_$side
            [[$inst findITerm Y] getNet] rename ${clock}_trim_${side}_net
            set_dont_touch [get_cells ${clock}_trunk_$side]
            set_dont_touch [get_nets $feed]
        }

        # a routed cell is only swapped for a clear gain, because two candidates within a picosecond
        # of each other would take turns from round to round
        set inst [$block findInst ${clock}_trim_$side]
        set was [[$inst getMaster] getName]
        set current [gap $clock]
        lassign [best_trim_cell $clock $side] cell score
        if {$round > 1 && ($cell eq $was || $score > $current - 1.0)} {
            replace_cell [get_cells ${clock}_trim_$side] $was
            continue
        }
        puts [format "route: trim %s round %d, %s side %s, gap %.1f ps before routing" $clock $round $side $cell $score]
        lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    }
    if {![llength $touched]} break
    route_again $touched
    set arrivals [side_arrivals]
}
global_route -end_incremental
set_dont_touch [get_cells -quiet *_trim_*]
set_dont_touch [get_nets -quiet *_trim_*]

proc pin_range {arrivals clock corner} {
    set pins [concat {*}[dict values [dict get $arrivals $clock $corner]]]
    format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]
}
foreach clock {clk_core clk_line} {
    foreach corner $corners {
        puts [format "route: trim %s %s tile pins %s, spread %.1f ps, before trim %s, spread %.1f ps" $clock $corner \
            [pin_range $arrivals $clock $corner] [spread $arrivals $clock $corner] \
            [pin_range $start $clock $corner] [spread $start $clock $corner]]
    }
}
