source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc box_um {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# Line l of feed f is top line 4f + l, so each line port names its tile pin. Its capture register at
# the die edge sits between the two, so the port goes straight across from that pin.
set widths {valid 1 sop 1 eop 1 error 1 empty 3 data 64}
set line_ports 0
set line_x {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^line_([a-z]+)\[([0-9]+)\]$} $name -> signal bit]} continue
    set width [dict get $widths $signal]
    set line [expr {$bit / $width}]
    set feed [expr {$line / 4}]
    set tile [$block findInst u_tile$feed]
    set term [$tile findITerm "line_$signal\[[expr {$bit - 4 * $feed * $width}]\]"]
    lassign [box_um [$term getBBox]] left bottom right top
    set x [expr {($left + $right) / 2.0}]
    set edge_y [expr {$bottom > $die_height / 2.0 ? $die_height : 0.0}]
    place_pin -pin_name $name -layer $line_pin_layer -location [list $x $edge_y] -force_to_die_boundary
    dict lappend line_x $line $x
    incr line_ports
}
puts "pins: $line_ports line ports over their tile pins"

# each line's capture stage, its gate and the gates that synthesis put below it, in a fence in the
# edge strip under its ports
set stages [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^gen_edge\\?\[([0-9]+)\\?\]\.u_edge\.} [$inst getName] -> line]} {
        dict lappend stages $line $inst
    }
}
set fenced 0
dict for {line cells} $stages {
    foreach inst $cells {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
            set load [$term getInst]
            if {[string match ICG* [[$load getMaster] getName]] && [lsearch -exact $cells $load] < 0} {
                lappend cells $load
            }
        }
    }
    set feed [expr {$line / 4}]
    lassign [box_um [[$block findInst u_tile$feed] getBBox]] - tile_y0 - tile_y1
    if {$feed < $tile_columns} {
        set y0 [expr {$tile_y1 + $tile_halo}]
        set y1 [expr {$die_height - $core_margin}]
    } else {
        set y0 $core_margin
        set y1 [expr {$tile_y0 - $tile_halo}]
    }
    set xs [dict get $line_x $line]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set x0 [expr {$centre - $edge_fence_width / 2.0}]
    set x1 [expr {$centre + $edge_fence_width / 2.0}]
    set region [odb::dbRegion_create $block line_edge_$line]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region line_edge_$line]
    foreach inst $cells {
        $group addInst $inst
        incr fenced
    }
}
puts "pins: $fenced cells of [dict size $stages] line capture stages fenced under their ports"

# clocks and resets enter the channel between columns 1 and 2, scan leaves it at the south edge
lassign [box_um [[$block findInst u_tile1] getBBox]] - - channel_x0 -
lassign [box_um [[$block findInst u_tile2] getBBox]] channel_x1 - - -
set middle [expr {($channel_x0 + $channel_x1) / 2.0}]
place_pin -pin_name clk_core -layer M7 -location [list [expr {$middle - 0.64}] $die_height] -force_to_die_boundary
place_pin -pin_name clk_line -layer M7 -location [list [expr {$middle + 0.64}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$middle - 2.4}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_line_n -layer M5 -location [list [expr {$middle + 2.4}] $die_height] -force_to_die_boundary

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:[expr {$channel_x0 + 1.0}]-[expr {$channel_x1 - 1.0}]

# output and host streams on the west edge, within the spine
lassign [box_um [[$block findInst u_tile4] getBBox]] - - - spine_y0
lassign [box_um [[$block findInst u_tile0] getBBox]] - spine_y1 - -
set_io_pin_constraint -pin_names [port_names {out_* host_*}] -region left:[expr {$spine_y0 + 0.5}]-[expr {$spine_y1 - 0.5}]

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers

write_db $::env(OUT)
