# arrival of each clock at the eight tile pins and the top's own registers: late values are the slow
# corner's, early the fast one's
proc report_tile_clocks {stage file} {
    set report [open $file w]
    foreach clock {clk_core clk_line} {
        set early {}
        set late {}
        foreach pin [get_pins u_tile*/$clock] {
            set arrival_min [get_property $pin arrival_min_rise]
            set arrival_max [get_property $pin arrival_max_rise]
            lappend early $arrival_min
            lappend late $arrival_max
            puts $report [format "%-20s %8.1f %8.1f" [get_full_name $pin] $arrival_min $arrival_max]
        }
        set late_min [tcl::mathfunc::min {*}$late]
        set late_max [tcl::mathfunc::max {*}$late]
        set early_min [tcl::mathfunc::min {*}$early]
        set early_max [tcl::mathfunc::max {*}$early]
        puts [format "%s: %s at the tile pins, late %.1f to %.1f ps (spread %.1f), early %.1f to %.1f ps (spread %.1f)" \
            $stage $clock $late_min $late_max [expr {$late_max - $late_min}] $early_min $early_max [expr {$early_max - $early_min}]]
    }
    foreach clock {clk_core clk_line} {
        set early {}
        set late {}
        foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
            if {[string match u_tile* [get_full_name $pin]]} continue
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
        puts [format "%s: %s at the top's %d registers, late %.1f to %.1f ps, early %.1f to %.1f ps" $stage $clock [llength $late] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
    close $report
}
