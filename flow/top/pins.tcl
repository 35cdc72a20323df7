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

# the tile pin that a port feeds, through the port's buffer
proc tile_pin_of {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set next ""
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[[$inst getMaster] getName] eq "arb_tile"} { return $term }
            if {[$term isInputSignal]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set next [$output getNet] }
                }
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# each line port on the die edge straight across from its tile pin
set line_ports 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match line_* $name]} continue
    set term [tile_pin_of [$port getNet]]
    if {$term eq ""} { error "pins: $name reaches no tile" }
    lassign [box_um [$term getBBox]] left bottom right top
    set edge_y [expr {$bottom > $die_height / 2.0 ? $die_height : 0.0}]
    place_pin -pin_name $name -layer $line_pin_layer -location [list [expr {($left + $right) / 2.0}] $edge_y] -force_to_die_boundary
    incr line_ports
}
puts "pins: $line_ports line ports over their tile pins"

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
