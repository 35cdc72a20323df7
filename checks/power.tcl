if {$::env(LEVEL) eq "top"} {
    source flow/top/views.tcl
    source flow/top/settings.tcl
    read_db $::env(IN)
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
} else {
    source flow/views.tcl
    source flow/$::env(LEVEL).tcl
    read_db $::env(IN)
    read_sdc $::env(SDC)
    source flow/wire_rc.tcl
}
# the routed level's extracted parasitics where given, else wires estimated from placement
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set net_count [llength [get_nets *]]
set_cmd_units -time ns

# inputs with no activity of their own are held, as scan_en is in the functional runs
set_power_activity -input -density 0 -duty 0

# one report for each activity file, each of which sets the same pins
foreach file $::env(ACTIVITY) {
    set stream [open $file]
    set annotated 0
    set missing 0
    while {[gets $stream line] >= 0} {
        lassign [split $line " "] kind name duty density
        if {$kind eq "port"} {
            set objects [get_ports -quiet $name]
        } else {
            set objects [get_pins -quiet $name]
        }
        if {[llength $objects] == 0} {
            incr missing
            continue
        }
        if {$kind eq "port"} {
            set_power_activity -input_ports $objects -density $density -duty $duty
        } else {
            set_power_activity -pins $objects -density $density -duty $duty
        }
        incr annotated
    }
    close $stream
    set report [file rootname $file].power
    report_power -digits 6 > $report
    report_parasitic_annotation >> $report
    set stream [open $report a]
    puts $stream "annotated $annotated not found $missing"
    puts $stream "parasitics $parasitics"
    puts $stream "nets $net_count"

    # spare cells, also listed one by one
    # Their open outputs have no wire, so they count among the drivers without parasitics.
    set spares [get_cells -quiet spare_*]
    set spare_area 0.0
    set open_outputs 0
    foreach cell $spares {
        set spare_area [expr {$spare_area + [get_property [get_property $cell liberty_cell] area]}]
        foreach term [[[ord::get_db_block] findInst [get_full_name $cell]] getITerms] {
            if {![$term isOutputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} { incr open_outputs }
        }
    }
    puts $stream [format "spare cells %d area %.4f open outputs %d" [llength $spares] $spare_area $open_outputs]
    close $stream
    if {[llength $spares] > 0} {
        report_power -instances $spares -digits 6 >> $report
    }
}
