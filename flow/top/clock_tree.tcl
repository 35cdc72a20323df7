source flow/top/views.tcl
source flow/top/settings.tcl
source flow/top/tile_clocks.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set clocks {clk_core clk_line}

proc pin_centre {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# tile pins leave the clock nets while the builder runs, so that it balances the top's registers among
# themselves and not against the tiles' own insertion
foreach clock $clocks {
    foreach tile $tiles {
        [[$block findInst $tile] findITerm $clock] disconnect
    }
}

# register trees from the ports
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_skew $clock_skew_limit -distance_between_buffers $clock_buffer_distance -apply_ndr none

# A point in a channel, over a tile or in a counter's box has no free row, and the legalizer took such
# a buffer up to 154 um away into an edge strip (P20a). The point moves to the nearest row of the spine
# or an edge strip that spans its x, since the short rows at a channel's mouth lie under the tiles'
# halos, and then out of any box.
proc row_point {x y} {
    global block dbu
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < 100 * $dbu} continue
        if {$x * $dbu < [$box xMin] || $x * $dbu >= [$box xMax]} continue
        set y0 [expr {double([$box yMin]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        set near [expr {min(max($y, $y0), $y1)}]
        if {$best eq "" || abs($near - $y) < abs([lindex $best 1] - $y)} { set best [list $x $near] }
    }
    if {$best eq ""} { return [list $x $y] }
    lassign $best x y

    # the legalizer keeps other cells out of the counters' boxes
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set x0 [expr {double([$box xMin]) / $dbu}]
            set x1 [expr {double([$box xMax]) / $dbu}]
            set y0 [expr {double([$box yMin]) / $dbu}]
            set y1 [expr {double([$box yMax]) / $dbu}]
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set x [expr {$x - $x0 < $x1 - $x ? $x0 - 1.0 : $x1 + 1.0}]
        }
    }
    return [list $x $y]
}

# A repeater halves each run of the register trees along the spine or an edge strip that is longer than
# the builder's distance, which it gives up on where the rowless channels between the tiles lie. The runs
# across the channels stay whole.
set repeaters 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [pin_centre $driver] driver_x driver_y
    set sides {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [pin_centre $term] x y
        if {abs($y - $driver_y) > $clock_run_band || abs($x - $driver_x) <= $clock_run_limit} continue
        dict lappend sides [expr {$x > $driver_x ? "east" : "west"}] [list $term $x $y]
    }
    dict for {side sinks} $sides {
        set pins [lmap sink $sinks { string cat [[[lindex $sink 0] getInst] getName] / [[[lindex $sink 0] getMTerm] getName] }]
        set x [expr {($driver_x + [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]) / 2.0}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
        lassign [row_point $x $y] x y
        insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [get_pins $pins] -location [list $x $y] \
            -buffer_name clock_repeater_$repeaters -net_name clock_repeater_${repeaters}_net
        incr repeaters
    }
}
puts "clock: $repeaters repeaters on long runs of the register trees"

# The builder leaves a clock gate with few sinks unbuffered, and gates of the top drive sinks across
# the spine, whose clock pins then broke sign-off's 60 ps slew limit at TT (P11). The ECO stage once
# buffered them after its hold repair, and such a buffer cost three scan paths 12 ps of hold at FF.
# Sinks beyond the reach now get a buffer on each side here, ahead of balancing and repair, placed
# towards them but near enough to the gate that its own net stays within the reach.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [pin_centre $output] gate_x gate_y
    set sides {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        lassign [pin_centre $term] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) <= $clock_gate_reach} continue
        dict lappend sides [expr {$x > $gate_x ? "east" : "west"}] [list $term $x $y]
    }
    dict for {side sinks} $sides {
        set pins [lmap sink $sinks { string cat [[[lindex $sink 0] getInst] getName] / [[[lindex $sink 0] getMTerm] getName] }]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
        set distance [expr {abs($mean_x - $gate_x) + abs($mean_y - $gate_y)}]
        set share [expr {min(1.0, $clock_gate_buffer_reach / $distance)}]
        set x [expr {$gate_x + ($mean_x - $gate_x) * $share}]
        set y [expr {$gate_y + ($mean_y - $gate_y) * $share}]
        lassign [row_point $x $y] x y
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $pins] -location [list $x $y] \
            -buffer_name gate_repeater_$gate_buffers -net_name gate_repeater_${gate_buffers}_net
        incr gate_buffers
    }
}
puts "clock: $gate_buffers buffers for clock gates' sinks beyond $clock_gate_reach um"

# trunk cells are fixed on the nearest site and the other cells give way
proc fix_on_site {inst x y} {
    global block dbu
    set row_y [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $row_y && $row_y < [$box yMax] && [$box xMin] <= $x * $dbu && $x * $dbu < [$box xMax]} break
    }
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set site_x [expr {[$box xMin] + round(($x * $dbu - $width / 2.0 - [$box xMin]) / $site) * $site}]

    # step east past taps and cells fixed earlier in the row
    global fixed_spans
    if {![info exists fixed_spans]} {
        set fixed_spans {}
        foreach other [$block getInsts] {
            if {[$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
            set other_box [$other getBBox]
            dict lappend fixed_spans [$other_box yMin] [list [$other_box xMin] [$other_box xMax]]
        }
    }
    set row_y0 [$box yMin]
    set spans [expr {[dict exists $fixed_spans $row_y0] ? [dict get $fixed_spans $row_y0] : {}}]
    set clear 0
    while {!$clear} {
        set clear 1
        foreach span $spans {
            lassign $span x0 x1
            if {$site_x < $x1 && $x0 < $site_x + $width} {
                set site_x [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $site)) * $site}]
                set clear 0
            }
        }
    }
    dict lappend fixed_spans $row_y0 [list $site_x [expr {$site_x + $width}]]

    $inst setOrient [$row getOrient]
    $inst setLocation $site_x $row_y0
    $inst setPlacementStatus FIRM
}

# the line trunk runs two rows above the core trunk, and repeaters four rows above the column buffers
# that share their x
# Each net is named apart from its cell, because a SPEF reader takes the inner nodes of a net named like
# an instance for pins of that instance and drops the net's parasitics.
proc trunk_buffer {clock name x y pins {lane 0}} {
    global trunk_buffer trunk_cells block
    set y [expr {$y + 0.54 * ($lane + ($clock eq "clk_line"))}]
    set inst [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $pins] -load_pins_on_diff_nets \
        -location [list $x $y] -buffer_name ${clock}_trunk_$name -net_name ${clock}_trunk_${name}_net]
    set inst [$block findInst [get_full_name $inst]]
    $inst rename ${clock}_trunk_$name
    [[$inst findITerm Y] getNet] rename ${clock}_trunk_${name}_net
    fix_on_site $inst $x $y
    lappend trunk_cells ${clock}_trunk_$name
    return ${clock}_trunk_$name
}

# one H-tree a clock, from a port buffer that drives the channel between columns 1 and 2 (it has no
# rows) down to the spine centre. Every tile pin then sees the same wire and the same four buffers,
# the centre, a repeater, a half point and the column buffer between an R0 and an MX pin. Without
# the repeaters the routed west half, which jogs round the merge logic, came 47 ps later than the east.
set spine_y [expr {([lindex [pin_centre [[$block findInst u_tile0] findITerm clk_core]] 1] +
                    [lindex [pin_centre [[$block findInst u_tile4] findITerm clk_core]] 1]) / 2.0}]
set strip_y [expr {$die_height - $core_margin - $edge_strip / 2.0}]
set trunk_cells {}
set register_roots {}
foreach clock $clocks {
    set port_net [$block findNet $clock]
    dict set register_roots $clock [lmap term [$port_net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]

    set columns {}
    foreach upper_tile {u_tile0 u_tile1 u_tile2 u_tile3} lower_tile {u_tile4 u_tile5 u_tile6 u_tile7} {
        set upper [[$block findInst $upper_tile] findITerm $clock]
        $upper connect $port_net
        [[$block findInst $lower_tile] findITerm $clock] connect $port_net
        lappend columns [list [lindex [pin_centre $upper] 0] $upper_tile/$clock $lower_tile/$clock]
    }

    set leaves {}
    foreach column $columns index {0 1 2 3} {
        lassign $column x upper lower
        lappend leaves [trunk_buffer $clock column$index $x $spine_y [list $upper $lower]]
    }
    set column_x [lmap column $columns { lindex $column 0 }]
    set centre_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]

    set repeaters {}
    foreach side {west east} first {0 2} {
        set second [expr {$first + 1}]
        set half_x [expr {([lindex $column_x $first] + [lindex $column_x $second]) / 2.0}]
        set half [trunk_buffer $clock $side $half_x $spine_y [list [lindex $leaves $first]/A [lindex $leaves $second]/A]]
        set repeat_x [expr {($half_x + $centre_x) / 2.0}]
        lappend repeaters [trunk_buffer $clock ${side}_repeat $repeat_x $spine_y [list $half/A] 2]
    }
    trunk_buffer $clock centre $centre_x $spine_y [lmap repeater $repeaters { string cat $repeater /A }]

    # The trunk centre and the register tree get a port buffer each, side by side. The channel has no
    # rows for a repeater, and one buffer driving both across it broke 100 ps of clock slew (P13).
    set port_x [lindex [pin_centre [lindex [[$block findBTerm $clock] getBPins] 0]] 0]
    set centre_pin ${clock}_trunk_centre/A
    set register_pins {}
    foreach term [$port_net getITerms] {
        set pin [string cat [[$term getInst] getName] / [[$term getMTerm] getName]]
        if {$pin ne $centre_pin} { lappend register_pins $pin }
    }
    trunk_buffer $clock port $port_x $strip_y [list $centre_pin]
    trunk_buffer $clock port_registers $port_x $strip_y $register_pins 2
}

# wide and spaced trunk wires
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
foreach cell $trunk_cells {
    assign_ndr -ndr clock_trunk -net ${cell}_net
}

# The register trees' long nets get the trunk rule too. Their neighbours in the spine doubled the
# capacitance that sign-off extracted on such a net, and its slew with it (P13).
set spaced 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    set driver {}
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [pin_centre $term] } else { lappend sinks [pin_centre $term] }
    }
    if {$driver eq ""} continue
    set reach 0.0
    foreach sink $sinks {
        set reach [expr {max($reach, abs([lindex $sink 0] - [lindex $driver 0]) + abs([lindex $sink 1] - [lindex $driver 1]))}]
    }
    if {$reach > $clock_spacing_reach} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr spaced
    }
}
puts "clock: $spaced register tree nets spaced"
detailed_placement
puts "clock: [llength $trunk_cells] trunk buffers fixed"

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A chain of BUFx4 cells balances each register tree against the tiles' mean leaf at the slow corner,
# where insertion and skew bind, less the delay that routing adds to that register tree against the
# tiles, and a buffer is kept only while it brings the slow corner closer. Where the registers come
# earlier, the chain delays the register tree, and the fast corner then lands earlier than the tiles,
# which costs no budget. Where they come later, the chain delays the tiles' trunk at its port buffer
# instead. That is clk_line: its register tree serves the line-edge registers in both edge strips, and
# its depth sets it about 100 ps after the tiles' mean leaf. A tree for each strip from its own root,
# tried at the placement estimate of P15, came no earlier (north 515 to 565 ps, south 475 to 570 ps,
# against the single tree's 502 to 579 ps), so the tiles' leaves are moved into the registers' range.
# The skew through both levels is then the register tree's own spread.
set chain_cells {}
foreach clock $clocks {
    set needs [lmap corner $corners {
        expr {[dict get [tile_clock_figures $clock $corner] leaf_mean] - [mean_clock_arrival $clock $corner]}
    }]
    set slow [lsearch $corners slow]
    set target [expr {[lindex $needs $slow] - [dict get $chain_routing_delay $clock]}]
    if {$target >= 0} {
        set chain_pins [dict get $register_roots $clock]
        set probe [lindex $chain_pins 0]
        set chain_name ${clock}_balance
        set delayed "register tree"
    } else {
        set chain_pins [list ${clock}_trunk_port/A]
        set probe u_tile0/$clock
        set chain_name ${clock}_trunk_delay
        set delayed "tiles' trunk"
    }
    set aim [expr {abs($target)}]
    set start [lmap corner $corners { clock_midpoint [get_pins $probe] $corner }]
    lassign [pin_centre [[$block findInst [file dirname [lindex $chain_pins 0]]] findITerm A]] x y
    set worst $aim
    set added 0
    while {$aim > 0 && $added < $chain_limit} {
        set name $chain_name$added
        set inst [insert_buffer -buffer_cell $chain_buffer -load_pins [get_pins $chain_pins] -load_pins_on_diff_nets \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        set inst [$block findInst [get_full_name $inst]]
        $inst rename $name
        [[$inst findITerm Y] getNet] rename ${name}_net
        fix_on_site $inst [expr {$x - 0.6 * ($added + 1)}] [expr {$y + 0.27}]
        estimate_parasitics -placement
        set now [lmap corner $corners { clock_midpoint [get_pins $probe] $corner }]
        set left [expr {abs($aim - ([lindex $now $slow] - [lindex $start $slow]))}]
        if {$left >= $worst} {
            remove_buffers [list $name]
            break
        }
        set worst $left
        set chain_pins [list $name/A]
        lappend chain_cells $name
        incr added
    }
    puts [format "clock: %s %d balance buffers on the %s for %s ps (slow aim %+.1f), %.1f ps left" $clock $added \
        $delayed [join [lmap need $needs { format %+.1f $need }] /] $target $worst]
}

# useful skew for the output stage and the host's reply entries
# out_ready's budget counts from the late clock of the register nearest the mean arrival at the top's
# registers, and its capture from the output stage's early clock, 88 ps apart after routing. The eight
# packers' beat buses and the registered take hold the stage about 300 um from the west edge, so out_ready
# crosses that distance and missed setup by 11 ps after the ECO stage, while the stage's outputs to the
# pins, which no repair had worked on, kept 6 ps (P19 trials). Each leaf net of such a group gets a
# clock_lag_buffer for the group's registers, a level at a time, until the group's mean arrival at the
# slow corner is its lag after the mean of all the top's registers or clock_lag_levels are in, and the
# repairs below then work on the outputs. The host's reply entries take the tiles' cfg_rdata and cfg_ack
# from up to 600 um away, and the tiles of the 53% outline drive them 27 ps later and 20 ps further
# (-37.9 ps after the ECO stage in P20b). A buffer that takes a leaf net's latest register past
# clock_lag_ceiling after that mean is taken out again, since the early leaf nets bound out_ready and
# the late ones bound the skew through both levels (one level on every leaf net gave 102.5 ps in P19).
proc group_mean {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_midpoint [get_pins $pin] slow]}] }
    expr {$sum / [llength $pins]}
}
set register_mean [mean_clock_arrival clk_core slow]
foreach {pattern lag} $clock_lags {
    set group_nets {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set term [$inst findITerm CLK]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        dict lappend group_nets [[$term getNet] getName] "[$inst getName]/CLK"
    }
    if {[dict size $group_nets] == 0} { error "clock: no registers of $pattern" }
    set group_pins [concat {*}[dict values $group_nets]]
    set target [expr {$register_mean + $lag}]
    set start [group_mean $group_pins]
    set levels 0
    set group_buffers {}
    while {[group_mean $group_pins] < $target && $levels < $clock_lag_levels} {
        dict for {net pins} $group_nets {
            set xs {}
            set ys {}
            foreach pin $pins {
                lassign [pin_centre [[$block findInst [file dirname $pin]] findITerm CLK]] x y
                lappend xs $x
                lappend ys $y
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            lassign [row_point $x $y] x y
            set name clock_lag_[expr {[llength $chain_cells] + [llength $group_buffers]}]
            set inst [insert_buffer -buffer_cell $clock_lag_buffer -load_pins [get_pins $pins] -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net]
            set inst [$block findInst [get_full_name $inst]]
            $inst rename $name
            [[$inst findITerm Y] getNet] rename ${name}_net
            lappend group_buffers $name
        }
        incr levels
        estimate_parasitics -placement
    }
    set removed {}
    foreach name $group_buffers {
        set latest [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets ${name}_net] -filter "direction == input"] {
            clock_midpoint $pin slow
        }]]
        if {$latest > $register_mean + $clock_lag_ceiling} { lappend removed $name }
    }
    if {[llength $removed] > 0} {
        remove_buffers {*}$removed
        estimate_parasitics -placement
    }
    foreach name $group_buffers {
        if {$name ni $removed} { lappend chain_cells $name }
    }
    set arrivals [lmap pin $group_pins { clock_midpoint [get_pins $pin] slow }]
    puts [format "clock: %s %d registers on %d leaf nets, %d lag levels, %d buffers over the ceiling taken out, slow mean %.1f to %.1f ps against %.1f, latest %.1f ps" \
        $pattern [llength $group_pins] [dict size $group_nets] $levels [llength $removed] $start [group_mean $group_pins] \
        $target [tcl::mathfunc::max {*}$arrivals]]
}

# the chain sits beside its root, which may be a row edge, so the legalizer gets to move it
foreach name $chain_cells { [$block findInst $name] setPlacementStatus PLACED }
detailed_placement
set_dont_touch [get_cells [concat $trunk_cells $chain_cells]]
set_dont_touch [get_nets [lmap cell [concat $trunk_cells $chain_cells] { string cat $cell _net }]]
estimate_parasitics -placement

# repair at both corners
repair_design
set_opt_config -close_reachable 1 -effort high
repair_timing -setup -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement

# reports
estimate_parasitics -placement
set reports [file rootname $::env(OUT)]
report_tile_clocks clock $reports.tiles.txt
report_clock_latency -include_internal_latency > $reports.clock.txt
foreach scene $corners {
    report_clock_latency -include_internal_latency -scenes $scene >> $reports.clock.txt
    report_clock_skew -include_internal_latency -scenes $scene >> $reports.clock.txt
    report_clock_skew -hold -include_internal_latency -scenes $scene >> $reports.clock.txt
}
report_worst_slack -max > $reports.slack.txt
report_tns >> $reports.slack.txt
report_worst_slack -min >> $reports.slack.txt
foreach clock $clocks {
    foreach delay {max min} {
        set worst [lindex [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1] 0]
        puts "clock: worst $delay slack $clock [format %.1f [expr {[$worst slack] * 1e12}]] ps"
    }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports.paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $reports.paths.txt
report_design_area
write_db $::env(OUT)
