source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Each tile draws an estimated full-load power, 1.6 W/mm2 over its outline, the upper end of the design
# estimate, until the routed tile has a power report of its own. The top's cells take their power from the timer's activity.
set tile_power_density 1.6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "arb_tile"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu * 1e-6}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power_density * $area}]
}

# sources at the bumps' feed points on the M9 straps
set vsrc [file rootname $::env(OUT)].vsrc
set feed [open $::env(BUMPS)]
set sources [dict create]
while {[gets $feed line] >= 0} {
    if {![regexp {^sources\.(\w+) = (.*)$} $line -> net points]} continue
    dict set sources $net [regexp -all -inline {[0-9.]+, [0-9.]+} $points]
}
close $feed

set voltage 0.7
set report [open $::env(OUT) w]
foreach net {VDD VSS} {
    set file [open $vsrc.$net w]
    foreach point [dict get $sources $net] {
        puts $file "$point, 1.6, [expr {$net eq "VDD" ? $voltage : 0.0}]"
    }
    close $file
    analyze_power_grid -net $net -vsrc $vsrc.$net -voltage_file [file rootname $::env(OUT)].$net.csv
    set worst 0.0
    set csv [open [file rootname $::env(OUT)].$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set value [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $voltage - $value : $value}]
        if {$drop > $worst} { set worst $drop }
    }
    close $csv
    puts $report [format "%s worst drop %.2f mV, %.3f%% of %.2f V" $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $voltage}] $voltage]
    puts [format "ir: %s worst drop %.2f mV, %.3f%%" $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $voltage}]]
}
close $report
