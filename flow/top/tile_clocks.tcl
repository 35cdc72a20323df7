# arrival of each clock at the eight tile pins: late values are the slow corner's, early the fast one's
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
    close $report
}
