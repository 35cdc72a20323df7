source flow/views.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -pins $supply_pin_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
# The memories draw their current from the M6 pins through M5 alone, and the tile's share of the
# drop is 0.4%, so M6 runs at the M5 pitch and every M6 strap is a pin for the top's M7.
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# straps at row ends
# A rail that ends at a macro or at the core edge can run up to a pitch past the last strap of one
# net, and where a strap pair straddles a macro's halo only the strap outside it is kept. A large
# cell at such an end draws its current along the 18 nm rails from one side, so every rail end gets
# a strap of each net within 1.08 um. pdngen drops a strap that comes within about 0.18 um of one
# from another stripe set, so the added straps keep that clearance, on the M5 tracks.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set end_reach 1.08
set strap_clearance 0.18
set track 0.048

set straps {VSS {} VDD {}}
for {set centre [expr {$core_x0 + $strap_offset}]} {$centre < [$core xMax] / $dbu} {set centre [expr {$centre + $strap_pitch}]} {
    dict lappend straps VSS $centre
    dict lappend straps VDD [expr {$centre + $strap_width + $strap_spacing}]
}

proc free_strap {edge step} {
    global straps strap_width strap_clearance
    while {1} {
        set centre [expr {$edge + $strap_width / 2}]
        set clear 1
        foreach other [concat {*}[dict values $straps]] {
            if {abs($centre - $other) < $strap_width + $strap_clearance - 1e-6} { set clear 0 }
        }
        if {$clear} { return $centre }
        set edge [expr {$edge + $step}]
    }
}

set ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ends [list [expr {[$box xMin] / $dbu}] 1] [list [expr {[$box xMax] / $dbu}] -1]
}
foreach end [lsort -unique $ends] {
    lassign $end x direction
    foreach net {VDD VSS} {
        set nearest 1e9
        foreach centre [dict get $straps $net] {
            set distance [expr {$direction * ($centre - $x)}]
            if {$distance >= $strap_width / 2} { set nearest [expr {min($nearest, $distance)}] }
        }
        if {$nearest <= $end_reach} continue
        if {$direction > 0} {
            set edge [expr {$track * ceil($x / $track - 1e-6)}]
        } else {
            set edge [expr {$track * floor(($x - $strap_width) / $track + 1e-6)}]
        }
        set centre [free_strap $edge [expr {$direction * $track}]]

        # a row piece at the core's edge may leave no room inside the core for a strap
        if {$centre < $core_x0 || $centre + $strap_width > [$core xMax] / $dbu} {
            puts [format "grid: no room in the core for a %s strap at the rail end at %.3f um" $net $x]
            continue
        }
        dict lappend straps $net $centre
        add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch \
            -offset [format %.3f [expr {$centre - $core_x0}]] -number_of_straps 1 -nets $net
        puts [format "grid: %s strap at %.3f um for the rail end at %.3f um, %.3f um from the nearest" \
            $net $centre $x $nearest]
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each memory takes its whole current in at the middle of its M4 pins, where the drop peaked with
# straps 2.7 um apart, so M5 runs at 1.08 um over the memories and joins the M6 pins there.
define_pdn_grid -name memories -macro -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
write_db $::env(OUT)
