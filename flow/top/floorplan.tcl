source flow/top/views.tcl
source flow/top/settings.tcl

read_verilog $::env(NETLIST)
link_design arb_top
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# tile outline from its abstract
set tile_master [[ord::get_db] findMaster arb_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# two rows of four tiles about the spine, line edges at the die edge
set row_height 0.27
set site_width 0.054
set strip [snap $edge_strip $row_height]
set spine [snap $spine_height $row_height]
# tiles start on the M5 track pitch, so that their pins stay on the top's tracks
set track_pitch 0.048
set tile_x0 [expr {ceil($core_margin / $track_pitch) * $track_pitch}]
set column_pitch [expr {ceil(($tile_width + $channel_width) / $track_pitch) * $track_pitch}]
set channel [expr {$column_pitch - $tile_width}]
set die_width [expr {ceil((2 * $tile_x0 + ($tile_columns - 1) * $column_pitch + $tile_width) / $site_width) * $site_width}]
set die_height [expr {2 * $strip + 2 * $tile_height + $spine}]
set spine_y0 [expr {$strip + $tile_height}]
set spine_y1 [expr {$spine_y0 + $spine}]
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, channels %.2f um, spine %.2f um, strips %.2f um" \
    $tile_width $tile_height $die_width $die_height $channel $spine $strip]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# feed f in column f mod 4, upper row R0 and lower row MX
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "arb_tile"} { lappend tiles [$inst getName] }
}
foreach name [lsort -dictionary $tiles] {
    regexp {u_tile([0-9]+)} $name -> feed
    set x [expr {$tile_x0 + ($feed % $tile_columns) * $column_pitch}]
    if {$feed < $tile_columns} {
        place_macro -macro_name $name -location [list $x $spine_y1] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $strip] -orientation MX -exact
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set halo [expr {round($tile_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# the timestamp counter in a box at the spine centre, so that its unpipelined fan-out reaches every tile equally
set centre [expr {$die_width / 2.0}]
set region [odb::dbRegion_create $block timestamp]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($centre - 10.0) * $dbu)}] [expr {round(($spine_y0 + $tile_halo) * $dbu)}] \
    [expr {round(($centre + 10.0) * $dbu)}] [expr {round(($spine_y1 - $tile_halo) * $dbu)}]
set group [odb::dbGroup_create $region timestamp]
foreach inst [$block getInsts] {
    if {[string match u_timestamp.* [$inst getName]]} { $group addInst $inst }
}
puts "floorplan: [llength [$group getInsts]] timestamp cells at x [format %.2f $centre]"

# channels stay plain, so their row pieces are removed before the taps go in
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    set inside_tile_rows [expr {($bottom >= $strip && $top <= $spine_y0) || ($bottom >= $spine_y1 && $top <= $die_height - $strip)}]
    if {$inside_tile_rows && [$box getDX] < $channel * $dbu} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: $removed row pieces removed from the channels"

# The global placer does not see that the channels have no rows, and the legalizer then took the cells
# that it put there up to 145 um into an edge strip, so that the vote's window counter ran through both
# strips and the spine (-13.3 ps in flat timing of P20). Hard blockages keep the placer out of them.
foreach upper {u_tile0 u_tile1 u_tile2} lower {u_tile4 u_tile5 u_tile6} {
    foreach name [list $upper $lower] {
        set box [[$block findInst $name] getBBox]
        set next [[$block findInst [string replace $name end end [expr {[string index $name end] + 1}]]] getBBox]
        odb::dbBlockage_create $block [$box xMax] [$box yMin] [$next xMin] [$box yMax]
    }
}
puts "floorplan: [llength [$block getBlockages]] channel blockages"

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $tile_halo -halo_width_y $tile_halo

write_db $::env(OUT)
