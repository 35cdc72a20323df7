set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# earliest and latest leaf of a tile clock pin from its timing view, rise tables at the given slew
proc tile_leaf_range {corner clock slew} {
    set file [open $::env(TILE_VIEWS)/arb_tile_$corner.lib]
    set text [read $file]
    close $file
    set templates {}
    foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} { error "tile view $corner has no pin $clock" }
    set end [string first "pin(" $text [expr {$start + 5}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set range {}
    foreach side {min max} {
        set pattern "timing_type : ${side}_clock_tree_path;"
        append pattern {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
        if {![regexp $pattern $body - template values]} {
            error "tile view $corner gives no ${side}_clock_tree_path for $clock"
        }
        lappend range [interpolate [dict get $templates $template] [split $values ,] $slew]
    }
    return $range
}

proc interpolate {index values x} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index $i+1]} {incr i} {}
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# midpoint of the early and late rising arrival at a pin in one corner
proc clock_midpoint {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2.0}
}

# a tile's mean leaf is its pin arrival plus the mean of its earliest and latest leaf. The slow corner
# takes the pin's largest slew and the fast one its smallest.
proc tile_clock_figures {clock corner} {
    global tiles
    set arrivals {}
    set slews {}
    foreach tile $tiles {
        set pin [get_pins $tile/$clock]
        lappend arrivals [clock_midpoint $pin $corner]
        lappend slews [get_property $pin [expr {$corner eq "fast" ? "slew_min_rise" : "slew_max_rise"}]]
    }
    set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
    lassign [tile_leaf_range $corner $clock $slew] leaf_min leaf_max
    set leaf_mean [expr {$pin_mean + ($leaf_min + $leaf_max) / 2.0}]
    dict create arrivals $arrivals pin_mean $pin_mean leaf_min $leaf_min leaf_max $leaf_max leaf_mean $leaf_mean
}

# midpoints at the tile pins, the tiles' mean leaf and the top's own registers, corner by corner
proc report_tile_clocks {stage file} {
    global tiles corners
    set report [open $file w]
    foreach clock {clk_core clk_line} {
        foreach corner $corners {
            set tile [tile_clock_figures $clock $corner]
            set arrivals [dict get $tile arrivals]
            foreach name $tiles arrival $arrivals {
                puts $report [format "%-8s %-8s %-8s %8.1f" $clock $corner $name $arrival]
            }
            set first [tcl::mathfunc::min {*}$arrivals]
            set last [tcl::mathfunc::max {*}$arrivals]
            puts [format "%s: %s %s tile pins %.1f to %.1f ps (spread %.1f), tile leaves %.1f to %.1f ps, mean leaf %.1f ps" \
                $stage $clock $corner $first $last [expr {$last - $first}] [expr {$first + [dict get $tile leaf_min]}] \
                [expr {$last + [dict get $tile leaf_max]}] [dict get $tile leaf_mean]]

            set registers {}
            foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
                if {[string match u_tile* [get_full_name $pin]]} continue
                lappend registers [clock_midpoint $pin $corner]
            }
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            puts [format "%s: %s %s top's %d registers %.1f to %.1f ps, mean %.1f ps (%+.1f from the tiles' mean leaf)" \
                $stage $clock $corner [llength $registers] [tcl::mathfunc::min {*}$registers] \
                [tcl::mathfunc::max {*}$registers] $mean [expr {$mean - [dict get $tile leaf_mean]}]]
        }
    }
    close $report
}
