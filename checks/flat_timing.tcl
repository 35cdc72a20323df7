source flow/views.tcl

# both levels as netlists, the tiles kept as hierarchy so that each level's parasitics find their pins
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier arb_top

# A name in either file that the netlists lack only warns, so every warning of read_spef fails the run.
proc read_parasitics {args} {
    with_output_to_variable text [list read_spef {*}$args]
    puts -nonewline $text
    if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $text line]} {
        error "flat timing: [lindex $args end] does not match the netlists: $line"
    }
}

read_parasitics $::env(TOP_SPEF)
foreach tile {0 1 2 3 4 5 6 7} {
    read_parasitics -path u_tile$tile $::env(TILE_SPEF)
}

# the registers that the top's port budgets count from, found from the top alone (checks/flat_reference.tcl)
set ::flat_port_reference [dict create]
set channel [open $::env(REFERENCE)]
foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    if {[catch {llength $line} words] || $words != 2 || [lindex $line 0] ni {clk_core clk_line}} {
        error "flat timing: unparsed line in $::env(REFERENCE): $line"
    }
    lassign $line clock name
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1 || [string match u_tile* $name]} {
        error "flat timing: the reference register $name of $clock is no register of the top in the netlists"
    }
    dict set ::flat_port_reference $clock $pin
}
close $channel
foreach clock {clk_core clk_line} {
    if {![dict exists $::flat_port_reference $clock]} { error "flat timing: $::env(REFERENCE) names no reference register for $clock" }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_sdc checks/flat_tile.sdc
set_propagated_clock [all_clocks]

# clock-path slew limits
# They are read back from the session's own constraints, so a limit counts whichever file sets it.
# CLOCK_SLEW_LIMIT replaces them for every clock.
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
    set_max_transition $::env(CLOCK_SLEW_LIMIT) -clock_path [all_clocks]
}
set written [file rootname $::env(OUT)].sdc
write_sdc $written
set channel [open $written]
set slew_limits [dict create]
foreach line [split [read $channel] "\n"] {
    if {![string match *set_max_transition* $line]} continue
    if {![regexp {^set_max_transition( -clock_path| -data_path)?( -rise| -fall)? ([0-9.]+) (.+)$} $line \
            -> path edge value objects]} {
        error "flat timing: unparsed slew limit in $written: $line"
    }
    if {$path eq " -data_path" || ![string match {\[get_clocks*} $objects]} continue
    if {![regexp {^\[get_clocks \{([^\}]+)\}\]$} $objects -> clocks]} {
        error "flat timing: unparsed slew limit in $written: $line"
    }
    set edges [expr {$edge eq "" ? {rise fall} : [string trim $edge " -"]}]
    foreach clock $clocks {
        foreach edge $edges { dict set slew_limits $clock $edge [format %g $value] }
    }
}
close $channel
foreach clock {clk_core clk_line} {
    foreach edge {rise fall} {
        if {![dict exists $slew_limits $clock $edge]} {
            error "flat timing: the constraints set no clock-path slew limit on the $edge edge of $clock"
        }
    }
}

set mode $::env(MODE)
set report [open $::env(OUT) w]
set failures 0

proc verdict {item value limit passed} {
    global report corner mode failures
    if {!$passed} { incr failures }
    set line [format "flat: %s %s %s %.1f ps limit %s %s" $corner $mode $item $value $limit [expr {$passed ? "pass" : "FAIL"}]]
    puts $line
    puts $report $line
}

proc ps {seconds} { expr {$seconds * 1e12} }

proc output_of {args} {
    with_output_to_variable text $args
    return $text
}

# parasitics on every net with a load; the adders' unused carry outputs and unread memory outputs drive nothing
set missing 0
foreach line [split [output_of report_parasitic_annotation -report_unannotated] "\n"] {
    set name [string trim $line]
    if {[llength $name] != 1 || [string match *drivers* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr missing
        puts $report "no parasitics: $name"
    }
}
if {$missing} { error "flat timing: $missing loaded nets without parasitics" }
puts $report "parasitics: every loaded net annotated, the top from $::env(TOP_SPEF), tiles u_tile0 to u_tile7 from $::env(TILE_SPEF)\n"

# worst setup and hold overall, between registers, and of the paths from one level into the other
proc split_by_level {pins} {
    set top {}
    set tiles {}
    foreach pin $pins {
        if {[string match u_tile* [get_full_name $pin]]} { lappend tiles $pin } else { lappend top $pin }
    }
    list $top $tiles
}

set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
lassign [split_by_level $register_clocks] top_clocks tile_clocks
lassign [split_by_level $register_data] top_data tile_data
set crossings [list into_tiles [concat $top_clocks [all_inputs]] $tile_data \
    from_tiles $tile_clocks [concat $top_data [all_outputs]]]

foreach {delay item} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if {$worst eq ""} { error "flat timing: no $item path" }
    set slack [ps [$worst slack]]
    verdict ${item}_slack $slack 0 [expr {$slack >= 0}]
    puts $report [output_of report_checks -path_delay $delay -format full_clock_expanded -digits 1]

    set internal [lindex [find_timing_paths -path_delay $delay -from $register_clocks -to $register_data -sort_by_slack] 0]
    set slack [ps [$internal slack]]
    verdict register_${item}_slack $slack 0 [expr {$slack >= 0}]
    puts $report [output_of report_checks -path_delay $delay -from $register_clocks -to $register_data \
        -format full_clock_expanded -digits 1]

    foreach {direction from to} $crossings {
        set path [lindex [find_timing_paths -path_delay $delay -from $from -to $to -sort_by_slack] 0]
        if {$path eq ""} { error "flat timing: no $item path $direction" }
        set slack [ps [$path slack]]
        verdict ${direction}_${item}_slack $slack 0 [expr {$slack >= 0}]
        puts $report [output_of report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded -digits 1]
        puts $report [output_of report_checks -path_delay $delay -from $from -to $to -group_path_count 10 \
            -endpoint_path_count 1 -format end -digits 1]
    }
}

# insertion and skew of each clock through both levels, registers apart from memories
# A clock pin's latency is taken midway between its early and late arrival, which leaves out the 5% derates.
proc latency_range {clock kind pins} {
    global report
    set latencies {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend latencies [list [expr {($late + $early) / 2}] $late $early [get_full_name $pin]]
    }
    set latencies [lsort -real -index 0 $latencies]
    set first [lindex $latencies 0]
    set last [lindex $latencies end]
    set late [lmap entry $latencies { lindex $entry 1 }]
    set early [lmap entry $latencies { lindex $entry 2 }]
    puts $report [format "%s %s: %d clock pins, latency %.1f to %.1f ps (late %.1f to %.1f, early %.1f to %.1f)" \
        $clock $kind [llength $pins] [lindex $first 0] [lindex $last 0] [tcl::mathfunc::min {*}$late] \
        [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    puts $report "  earliest [lindex $first 3]\n  latest [lindex $last 3]"
    list [lindex $first 0] [lindex $last 0]
}

proc mean_latency {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    expr {$sum / [llength $pins]}
}

# Idle spare cells (spare_gNN_ROLE) hold their clock pins on their group's tie net. They take no
# clock, so their clock inputs are counted apart.
proc idle_spare_pin {name} {
    if {![string match spare_g* [lindex [split $name /] end-1]]} { return 0 }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]}
}

# every clock input of a register, clock gate or memory, found by the cells and not by the clocks
set clock_inputs [dict create]
set spare_inputs 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[idle_spare_pin $name]} {
        incr spare_inputs
        continue
    }
    dict set clock_inputs $name "register clock pins"
}
set memory_filter [join [lmap macro $macros { string cat "ref_name == " $macro }] " || "]
foreach {filter kind} [list "ref_name =~ ICG*" "clock gate inputs" $memory_filter "memory clock pins"] {
    set clock_ports [dict create]
    foreach cell [get_cells -hierarchical -filter $filter] {
        set ref [get_property $cell ref_name]
        if {![dict exists $clock_ports $ref]} {
            set ports [lmap port [get_lib_pins -quiet */$ref/*] {
                if {[get_property $port direction] ne "input" || ![get_property $port is_clock]} continue
                get_property $port name
            }]
            if {![llength $ports]} { error "flat timing: $ref has no clock input in its library" }
            dict set clock_ports $ref [lsort -unique $ports]
        }
        foreach port [dict get $clock_ports $ref] {
            set name [get_full_name $cell]/$port
            if {[idle_spare_pin $name]} {
                incr spare_inputs
                continue
            }
            dict set clock_inputs $name $kind
        }
    }
}
set judged [dict create]

set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
foreach clock {clk_core clk_line} {
    set top_registers {}
    set tile_registers {}
    set memories {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macros} {
            lappend memories $pin
            continue
        }
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
        if {[string match u_tile* [get_full_name $pin]]} {
            lappend tile_registers $pin
        } else {
            lappend top_registers $pin
        }
    }
    if {![llength $top_registers] || ![llength $tile_registers]} { error "flat timing: $clock misses the registers of a level" }

    # memory clock pins are leaves too, so they count in insertion and skew
    lassign [latency_range $clock leaves [concat $top_registers $tile_registers $memories]] first last
    verdict ${clock}_insertion $last $insertion_limit [expr {$last <= $insertion_limit}]
    verdict ${clock}_skew [expr {$last - $first}] $skew_limit [expr {$last - $first <= $skew_limit}]
    latency_range $clock "top registers" $top_registers
    latency_range $clock "tile registers" $tile_registers
    if {[llength $memories]} { latency_range $clock memories $memories }

    # The top's port budgets count from the register nearest the mean of the top's own registers, as
    # in the top's sign-off, and the offset of that mean from the whole chip's mean is reported.
    set top_mean [mean_latency $top_registers]
    set chip_mean [mean_latency [concat $top_registers $tile_registers]]
    set line [format "flat: %s %s %s_reference_offset %.1f ps (top registers' mean %.1f, chip mean %.1f)" \
        $corner $mode $clock [expr {$top_mean - $chip_mean}] $top_mean $chip_mean]
    puts $line
    puts $report $line

    # the register that the port budgets count from, and the one nearest the chip's mean
    set reference [dict get $::flat_port_reference $clock]
    puts $report [format "%s port budgets count from %s, late %.1f ps, early %.1f ps" $clock [get_full_name $reference] \
        [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
    set chip_reference [at_mean_arrival $clock]
    if {"-reference_pin" ni $chip_reference} { error "flat timing: $clock has no register nearest the chip's mean" }
    puts $report "$clock register nearest the chip's mean: [get_full_name [lindex $chip_reference end]]"

    # the top's tree to each tile
    foreach tile {0 1 2 3 4 5 6 7} {
        set pin [get_pins u_tile$tile/$clock]
        puts $report [format "%s u_tile%d pin: late %.1f ps, early %.1f ps" $clock $tile \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }

    # slew at every pin of the tree, from the port through buffers and gates to the clock pins of
    # registers, memories and tiles, each edge against its own limit
    set tree_pins [get_pins u_tile*/$clock]
    foreach pin [get_fanout -from [get_ports $clock] -flat -trace_arcs all] {
        if {[sta::is_clock $pin]} { lappend tree_pins $pin }
    }
    set kinds [dict create]
    set tiles_reached [dict create]
    set over 0
    set least {}
    foreach pin $tree_pins {
        set name [get_full_name $pin]
        dict set judged $name 1
        set level top
        if {[regexp {^u_tile([0-9])/.+/} $name -> tile]} {
            set level tiles
            dict set tiles_reached $tile 1
        }
        if {[get_property $pin is_hierarchical]} {
            set kind "tile clock pins"
        } elseif {[dict exists $clock_inputs $name]} {
            set kind [dict get $clock_inputs $name]
        } elseif {$name eq $clock} {
            set kind port
        } elseif {[set cell [get_cells -quiet -of_objects $pin]] eq ""} {
            error "flat timing: $name on the tree of $clock belongs to no cell"
        } elseif {[get_property $cell is_clock_gate]} {
            set kind "clock gate outputs"
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind "buffer and inverter pins"
        } else {
            set kind "pins of other cells"
            puts $report "$clock tree pin of [get_property $cell ref_name]: $name"
        }
        dict incr kinds "$level $kind"
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
                error "flat timing: no $edge slew at $name on the tree of $clock"
            }
            set limit [dict get $slew_limits $clock $edge]
            if {$slew > $limit && [incr over] <= 20} {
                puts $report [format "%s over its clock-path slew limit: %s %s %.1f ps" $clock $name $edge $slew]
            }
            if {![llength $least] || $limit - $slew < [lindex $least 0]} {
                set least [list [expr {$limit - $slew}] $slew $limit $edge $name]
            }
        }
    }
    if {![llength $least]} { error "flat timing: $clock has no tree" }
    foreach tile {0 1 2 3 4 5 6 7} {
        if {![dict exists $tiles_reached $tile]} { error "flat timing: the tree of $clock reaches nothing inside u_tile$tile" }
    }
    lassign $least margin slew limit edge name
    puts $report [format "%s clock slew judged at %d pins of the tree, %d edges over the limit, nearest the limit %.1f ps (%s) at %s" \
        $clock [llength $tree_pins] $over $slew $edge $name]
    dict for {kind count} $kinds { puts $report "  $kind: $count" }
    verdict ${clock}_clock_slew $slew $limit [expr {!$over}]
    puts $report ""
}

# a clock input that neither tree reaches would go unjudged
set unreached 0
foreach name [dict keys $clock_inputs] {
    if {![dict exists $judged $name] && [incr unreached] <= 20} { puts $report "on no clock tree: $name" }
}
if {$unreached} { error "flat timing: $unreached clock inputs of registers, clock gates and memories lie on no clock tree" }
puts $report "every one of [dict size $clock_inputs] clock inputs of registers, clock gates and memories lies on a judged tree"
puts $report "$spare_inputs clock inputs of idle spares left out (spare, no clock, in no chain)\n"

# scan_en, which neither mode times: it must reach every test enable within the shift period
# less a setup allowance. Its case value is taken off last, since that changes every path above.
if {$mode eq "shift"} {
    set scan_en_limit $::env(SCAN_EN_LIMIT)
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock clk_core [get_ports scan_en]
    set enables 0
    set enable_pins {}
    set tied 0
    set latest 0.0
    set latest_pin ""
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ ICG*"] {
        set pin [get_pins -quiet [get_full_name $cell]/SE]
        if {$pin eq ""} { error "flat timing: [get_full_name $cell] has no SE pin" }
        set net [get_nets -quiet -of_objects $pin]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            incr tied
            continue
        }
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {![string is double -strict $arrival] || $arrival > 1e6 || $arrival < 0} {
            error "flat timing: scan_en has no arrival at [get_full_name $pin]"
        }
        incr enables
        lappend enable_pins $pin
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    if {!$enables} { error "flat timing: scan_en reaches no test enable" }
    puts $report "scan_en reaches $enables test enables of scan flops and clock gates ($tied tied off), latest at $latest_pin"
    verdict scan_en_arrival $latest $scan_en_limit [expr {$latest <= $scan_en_limit}]

    # hold at the same pins
    # A change comes SCAN_EN_AFTER after the edge at the clock ports. The port gets a minimum delay on
    # both clocks, and the hold false paths between the clocks leave each pin checked against its own
    # clock's edge only. Both clocks run in phase in the shift mode.
    # The delay above is removed first, because a minimum delay set over it was seen to move its maximum
    # instead, and the port's arrival is read back to make sure.
    set scan_en_after $::env(SCAN_EN_AFTER)
    unset_input_delay -clock clk_core [get_ports scan_en]
    set_input_delay -min $scan_en_after -clock clk_core [get_ports scan_en]
    set_input_delay -min $scan_en_after -clock clk_line -add_delay [get_ports scan_en]
    foreach edge {rise fall} {
        set arrival [get_property [get_ports scan_en] arrival_min_$edge]
        if {![string is double -strict $arrival] || abs($arrival - $scan_en_after) > 0.1} {
            error "flat timing: scan_en arrives at $arrival ps, not $scan_en_after ps"
        }
    }
    set checked [dict create]
    set worst [dict create]
    set unchecked 0
    foreach pin $enable_pins {
        set cell [get_cells -of_objects $pin]
        set clock_pin [get_pins [get_full_name $cell]/CLK]
        set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
        set slack [get_property $pin slack_min]
        if {[llength $clocks] != 1 || ![string is double -strict $slack] || $slack > 1e6} {
            if {[incr unchecked] <= 20} { puts $report "scan_en has no hold check at [get_full_name $pin] (clocks: $clocks)" }
            continue
        }
        set group "[lindex $clocks 0] [expr {[string match ICG* [get_property $cell ref_name]] ? "clock gates" : "scan flops"}]"
        dict incr checked $group
        if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $slack [get_full_name $pin]]
        }
    }
    puts $report [format "scan_en changes %s ps after the edge of each pin's own clock at its port" $scan_en_after]
    set worst_slack 1e30
    foreach group [lsort [dict keys $worst]] {
        lassign [dict get $worst $group] slack name
        puts $report [format "%s: hold checked at %d test enables, worst %.1f ps at %s, earliest change %.1f ps" \
            $group [dict get $checked $group] $slack $name [expr {$scan_en_after - $slack}]]
        puts $report [output_of report_checks -path_delay min -from [get_ports scan_en] -to [get_pins $name] \
            -format full_clock_expanded -digits 1]
        set worst_slack [expr {min($worst_slack, $slack)}]
    }
    if {![dict size $worst]} { error "flat timing: scan_en has no hold check at any test enable" }
    set line [format "flat: %s %s scan_en_hold_pins %d of %d test enables checked (%d tied off)" \
        $corner $mode [expr {$enables - $unchecked}] $enables $tied]
    puts $line
    puts $report $line
    set worst_pin [lindex [lsort -real -index 0 [dict values $worst]] 0 1]
    set line [format "flat: %s %s scan_en_earliest_change %.1f ps after the edge, at %s" $corner $mode \
        [expr {$scan_en_after - $worst_slack}] $worst_pin]
    puts $line
    puts $report $line
    verdict scan_en_hold_slack $worst_slack 0 [expr {$worst_slack >= 0 && !$unchecked}]
}

set line "flat: $corner $mode finished with $failures failures"
puts $line
puts $report $line
close $report
