if {$::env(LEVEL) eq "top"} {
    source flow/top/views.tcl
    source flow/top/settings.tcl
} else {
    source flow/views.tcl
    source flow/$::env(LEVEL).tcl
}
read_db $::env(IN)
set_dont_use $dont_use
if {$::env(LEVEL) eq "top"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_rc_layer
    set hold_args [list -max_buffer_percent $hold_buffer_percent]
} else {
    source flow/wire_rc.tcl
    set hold_args {}
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports [file rootname $::env(OUT)]
set rules $platform/rcx_patterns.rules
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set started [clock milliseconds]

# one summary line a corner
proc summarize {stage} {
    global corners setup_margin hold_margin reports
    set counts {setup 0 hold 0 slew 0 capacitance 0}
    foreach corner $corners {
        set line "eco: $stage $corner"
        foreach {delay check margin} [list max setup $setup_margin min hold $hold_margin] {
            set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
            set ends {}
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
                dict set ends [get_full_name [get_property $path endpoint]] 1
            }
            append line [format ", %s %.1f ps with %d ends under %s ps" $check [get_property $worst slack] [dict size $ends] $margin]
            dict incr counts $check [dict size $ends]
        }

        set limits $reports.$stage.$corner.limits.txt
        report_check_types -scenes $corner -max_slew -max_capacitance -violators > $limits
        set section ""
        set over {slew 0 capacitance 0}
        set file [open $limits]
        foreach text [split [read $file] \n] {
            if {[regexp {^max (slew|capacitance)$} $text -> kind]} { set section $kind }
            if {[string match "*(VIOLATED)" $text]} {
                if {$section eq ""} { error "eco: limit report line outside a section: $text" }
                dict incr over $section
            }
        }
        close $file
        append line [format ", %d pins over the slew limit, %d over the load limit" [dict get $over slew] [dict get $over capacitance]]
        dict incr counts slew [dict get $over slew]
        dict incr counts capacitance [dict get $over capacitance]
        puts $line
    }
    return $counts
}

# cells with their signal nets
proc inventory {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set pins [[$term getMTerm] getName] [$net getName]
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
    }
    return $cells
}

# signal nets left without wires
proc count_unrouted {} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    return $unrouted
}

# Sinks of a clock gate that lie far from it, where the tree builder gave the gate's few sinks no
# buffer. Sign-off holds a clock pin's slew at the typical corner to 60 ps, which a gate of the top
# reaching over 150 um of wire broke by 40 ps (P11), so such sinks get a buffer of their own. The
# tile's gates stay within reach of their sinks.
set gate_reach [expr {$::env(LEVEL) eq "top" ? 40.0 : 1e9}]
set gate_reach_buffer [lindex $clock_buffers 0]
proc far_gate_sinks {} {
    global gate_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] gate_x gate_y
        set far {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            lassign [[$term getInst] getLocation] x y
            if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) > $gate_reach} { lappend far $term }
        }
        if {[llength $far]} { lappend found [list $net $far] }
    }
    return $found
}

# Register clock pins over the slew that sign-off allows at TT, 60 ps, a corner that this stage does
# not load. A leaf of the top's register tree read 71.4 ps at SS and 61.8 ps at TT (first run of P17),
# so a clock buffer whose flip-flops or clock gates pass 65 ps at SS is swapped for the next larger
# one. Buffers, memories and tiles on the net are not counted.
set clock_pin_slew 65.0
proc slow_clock_drivers {} {
    global clock_pin_slew
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst 0.0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                continue
            }
            if {[[$term getMTerm] getName] ne "CLK" || [[[$term getInst] getMaster] isBlock]} continue
            set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$driver ne "" && $worst > $clock_pin_slew} { lappend found [list $driver $worst] }
    }
    return $found
}

# Clock buffer inputs over sign-off's clock-path slew limit at SS, each with its driver. A run of the
# top's clk_line tree from the spine over a tile to an edge strip, 215 um from the root's BUFx24, read
# 108 ps there (P19 trials), and no larger buffer exists. Where the driver has other loads, the slow
# inputs get a buffer of their own in the driver's row. Where they are its only loads, the run itself is
# too long (113.8 ps over 180 um from the spine's bottom row to the north strip, P20d), and the buffer
# stands where the driver's rows end towards the inputs, so that the run without rows is all it drives.
set clock_path_slew 98.0
proc slow_clock_inputs {} {
    global clock_path_slew
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set slow {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                continue
            }
            if {![string match BUF* [[[$term getInst] getMaster] getName]]} continue
            set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            if {[get_property $pin slew_max] > $clock_path_slew} { lappend slow $term }
        }
        if {$driver ne "" && [llength $slow] > 0} {
            lappend found [list $net $driver $slow [expr {[llength $slow] == [llength [$net getITerms]] - 1}]]
        }
    }
    return $found
}

# routed parasitics
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS typical TT fast FF} $corner].spef
    }
} else {
    extract_parasitics -for_timing -ext_model_file $rules
}

# constraints after the parasitics, so that the port budgets pick their reference registers on the wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
run_hook timer_inputs
set before_counts [summarize before]
set far_gates [far_gate_sinks]
puts "eco: [llength $far_gates] clock gates reach sinks over $gate_reach um away"
dict set before_counts reach [llength $far_gates]
set slow_clocks [slow_clock_drivers]
puts "eco: [llength $slow_clocks] clock drivers with sinks over $clock_pin_slew ps of slew"
dict set before_counts clock_slew [llength $slow_clocks]
set slow_inputs [slow_clock_inputs]
puts "eco: [llength $slow_inputs] clock nets with buffer inputs over $clock_path_slew ps of slew"
dict set before_counts clock_input_slew [llength $slow_inputs]

if {[tcl::mathop::+ {*}[dict values $before_counts]] == 0} {
    set unrouted [count_unrouted]
    if {$unrouted > 0} { error "eco: the routed database has $unrouted unrouted nets" }
    file copy -force $::env(IN) $::env(OUT)
    puts "eco: nothing under the margins, routed database passed on unchanged"
    summarize after
    puts [format "eco: done in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
    exit
}

# Clock nets and their drivers are held while repair runs, so that the trees and the top's trunk
# layers stay as the route stage left them.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set objects [list $net]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { lappend objects [$term getInst] }
    }
    foreach object $objects {
        if {![$object isDoNotTouch]} {
            $object setDoNotTouch 1
            lappend held $object
        }
    }
}

# repair
remove_fillers
set before [inventory]
global_route -start_incremental

# the next larger clock buffer for each slow clock net, or a note where there is none
set resized_clocks 0
foreach entry $slow_clocks {
    lassign $entry driver worst
    set master [[$driver getMaster] getName]
    set next [lindex $clock_buffers [expr {[lsearch -exact $clock_buffers $master] + 1}]]
    if {[lsearch -exact $clock_buffers $master] < 0 || $next eq ""} {
        puts [format "eco: %s (%s) drives %.1f ps of clock slew and has no larger clock buffer" [$driver getName] $master $worst]
        continue
    }
    set held_driver [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster $next]
    $driver setDoNotTouch $held_driver
    puts [format "eco: %s from %s to %s for %.1f ps of clock slew" [$driver getName] $master $next $worst]
    incr resized_clocks
}

# A buffer for each slow clock buffer input, halfway to the inputs in x, so that a long run is cut in
# two (at the inputs' own x its input took the whole run, 101.8 ps, P20c). With no other loads it moves
# from the driver's row towards the inputs along the rows that span its x, up to the last one.
set split_clocks 0
foreach entry $slow_inputs {
    lassign $entry net driver terms alone
    set dbu [$block getDbUnitsPerMicron]
    lassign [$driver getLocation] driver_x y
    set input_y [expr {[tcl::mathop::+ {*}[lmap term $terms { lindex [[$term getInst] getLocation] 1 }]] / double([llength $terms])}]
    set x [expr {[tcl::mathop::+ {*}[lmap term $terms { lindex [[$term getInst] getLocation] 0 }]] / double([llength $terms])}]
    set x [expr {($x + $driver_x) / 2.0}]
    if {$alone} {
        set rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$x < [$box xMin] || $x >= [$box xMax]} continue
            if {($input_y - $y) * ([$box yMin] - $y) < 0} continue
            lappend rows [list [expr {abs([$box yMin] - $y)}] [$box yMin]]
        }
        set reach 0
        foreach row [lsort -real -index 0 $rows] {
            lassign $row distance row_y
            if {$distance - $reach > [[$driver getMaster] getHeight]} break
            set reach $distance
            set last_y $row_y
        }
        if {[info exists last_y]} { set y $last_y }
        unset -nocomplain last_y
    }
    set pins [lmap term $terms { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    set name eco_clock_split_$split_clocks
    set released [list $net {*}[lmap term $terms { $term getInst }]]
    set holds [lmap object $released { $object isDoNotTouch }]
    foreach object $released { $object setDoNotTouch 0 }
    insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [get_pins $pins] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    foreach object $released hold $holds { $object setDoNotTouch $hold }
    puts [format "eco: %s drives %s alone from %s at %.1f %.1f um" $name [join $pins] [$driver getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr split_clocks
}
if {[dict get $before_counts slew] + [dict get $before_counts capacitance] > 0} {
    repair_design
}
if {[dict get $before_counts setup] > 0 || $resized_clocks + $split_clocks > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if {[dict get $before_counts hold] > 0 || $resized_clocks + $split_clocks > 0} {
    if {$::env(LEVEL) eq "top"} { unset_dont_use [get_lib_cells $hold_cells] }
    repair_timing -hold -hold_margin $hold_margin {*}$hold_args
}
foreach object $held {
    $object setDoNotTouch 0
}

# a buffer at the centre of each gate's far sinks
set reach_count 0
foreach entry $far_gates {
    lassign $entry net terms
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [[$term getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    set pins [lmap term $terms { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    set name eco_clock_$reach_count
    insert_buffer -buffer_cell $gate_reach_buffer -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    incr reach_count
}

# legalize around the unchanged cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set old [dict get $before $name]
    if {[lindex $old 0] eq [[$inst getMaster] getName] && [lrange $old 1 3] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# touched nets lose their wires
set after [inventory]
set touched {}
set added 0
set resized 0
set moved 0
set removed 0
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        incr added
        foreach net [dict values [lindex $entry 4]] { dict set touched $net 1 }
        continue
    }
    set old [dict get $before $name]
    if {[lrange $old 0 3] ne [lrange $entry 0 3]} {
        if {[lindex $old 0] ne [lindex $entry 0]} { incr resized } else { incr moved }
        foreach net [concat [dict values [lindex $old 4]] [dict values [lindex $entry 4]]] { dict set touched $net 1 }
        continue
    }
    set old_pins [lindex $old 4]
    set new_pins [lindex $entry 4]
    foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
        set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
        if {$old_net eq $new_net} continue
        if {$old_net ne ""} { dict set touched $old_net 1 }
        if {$new_net ne ""} { dict set touched $new_net 1 }
    }
}
dict for {name entry} $before {
    if {[dict exists $after $name]} continue
    incr removed
    foreach net [dict values [lindex $entry 4]] { dict set touched $net 1 }
}

set rerouted 0
set listing [open $reports.nets.txt w]
dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr rerouted
    puts $listing $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $listing
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, $rerouted nets to route again"

# Fill goes back ahead of the detailed route, as in the tile's route stage, because the decap
# cells carry M1 shapes that wires routed before them could come too close to.
filler_placement $fill_cells
global_connect
global_route -end_incremental

# The router can stop on a pin that it finds no access to (DRT-1231), on nets that were not touched.
# The nets and pins that the message names lose their wires too, and the route runs once more.
proc route_changes {} {
    global reports
    detailed_route -output_drc $reports.drc.rpt -verbose 1
}
if {[catch route_changes message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set blocked 0
    foreach word [regexp -all -inline {[^\s'"(),]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL"} {
            set term [$block findITerm $word]
            if {$term ne "NULL"} { set net [$term getNet] }
        }
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr blocked
    }
    if {$blocked == 0} { error "eco: DRT-1231 names no routed net: $message" }
    puts "eco: DRT-1231, $blocked more nets to route again"
    route_changes
}
check_placement

# route checks
set violations [drt::detailed_route_num_drvs]
drt::check_drc -output_file $reports.check_drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]
set unrouted [count_unrouted]
puts "eco: $violations router violations, $markers from check_drc, $unrouted unrouted nets, [check_antennas] antenna violations"
if {$violations + $markers + $unrouted > 0} {
    write_db $reports.rejected.odb
    error "eco: routing left $violations router violations, $markers from check_drc and $unrouted unrouted nets"
}
write_db $::env(OUT)

# timing afresh, after the database is written, since extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $rules
summarize after
puts "eco: after, [llength [slow_clock_drivers]] clock drivers with sinks over $clock_pin_slew ps of slew"
puts "eco: after, [llength [slow_clock_inputs]] clock nets with buffer inputs over $clock_path_slew ps of slew"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports.paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $reports.paths.txt
report_design_area
puts [format "eco: done in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
