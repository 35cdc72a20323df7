source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# bumps on a 50 um grid centred on the die, VDD and VSS in a checkerboard
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# each bump column and row has a VDD and VSS pair of mesh straps centred on it
set pair_offset [expr {($mesh_width + $mesh_pair_spacing) / 2.0}]
set mesh_x_offset [expr {fmod($bump_x0 - $pair_offset - $mesh_width / 2.0 - $core_x0, $mesh_pitch)}]
set mesh_y_offset [expr {fmod($bump_y0 - $pair_offset - $mesh_width / 2.0 - $core_y0, $mesh_pitch)}]

# rails and straps in the spine and strips, M7 over the die, M8 and M9 mesh
define_pdn_grid -name core -pins M9 -starts_with POWER
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_pair_spacing -pitch $mesh_pitch -offset $mesh_y_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_pair_spacing -pitch $mesh_pitch -offset $mesh_x_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# closer cuts break the via spacing rules of M6 to M7 and M8 to M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles join the M7 straps from their M6 supply pins
define_pdn_grid -name tiles -macro -cells arb_tile -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# feed points: each bump's footprint on the M9 straps of its own net
set footprint 8.0
set sources [dict create VDD {} VSS {}]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set x [expr {$bump_x0 + $i * $bump_pitch}]
        set y [expr {$bump_y0 + $j * $bump_pitch}]
        set first [expr {$net eq "VDD" ? $mesh_x_offset : $mesh_x_offset + $mesh_width + $mesh_pair_spacing}]
        for {set strap [expr {$core_x0 + $first + $mesh_width / 2.0}]} {$strap < $die_width} {set strap [expr {$strap + $mesh_pitch}]} {
            if {abs($strap - $x) <= $footprint} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap $y]
            }
        }
    }
}
set bumps [file join [file dirname $::env(OUT)] bumps.toml]
set toml [open $bumps w]
puts $toml "\[power\]"
dict for {net points} $sources {
    puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml
puts "grid: $columns x $rows bumps from [format %.2f $bump_x0] [format %.2f $bump_y0], sources in $bumps"

write_db $::env(OUT)
