source flow/views.tcl
source flow/$::env(LEVEL).tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc insts_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# core size from the netlist, with the scan flops' extra area counted ahead of the swap and the
# utilization taken at the routed layout
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set name [$master getName]
    foreach {plain scan} $scan_flop_swap {
        if {[string match ${plain}_* $name]} {
            set twin [$db findMaster [string map [list $plain $scan] $name]]
            set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
        }
    }
}
set core_area [expr {(($cell_area + $scan_growth) * (1.0 + $cell_growth) + $macro_area) / $utilization}]
set row_height 0.27
set site_width 0.054
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f, macros %.1f, core %.2f x %.2f um at %.0f%%" \
    $cell_area $scan_growth $macro_area $core_width $core_height [expr {100 * $utilization}]]
if {[info exists core_size]} {
    lassign $core_size core_width core_height
    puts [format "floorplan: core held at %.2f x %.2f um, %.1f%% by the same estimate" $core_width $core_height \
        [expr {100 * $core_area * $utilization / ($core_width * $core_height)}]]
}

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

# macros
proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# each line's fifo stands under its own pins on the north edge
# place_macro moves a macro to the nearest point of the 48 nm pin grid, so the fifos ask for a point
# on that grid below the core's top edge rather than one that may round up past it
set pin_grid 0.048
set slot [expr {$core_width / 4.0}]
foreach inst [insts_of fakeregfile_64x64] {
    regexp {(?:u_ingress|g_line\\?\[)([0-3])} [$inst getName] -> line
    lassign [macro_size $inst] width height
    set x [expr {$x0 + ($line + 0.5) * $slot - $width / 2.0}]
    set y [expr {floor(($y1 - $height) / $pin_grid) * $pin_grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# body buffers against the side edges from the south up, pins facing inward
lassign [insts_of fakeram_256x128] west east
lassign [macro_size $west] body_width body_height
place_macro -macro_name [$west getName] -location [list $x0 $y0] -orientation MY
place_macro -macro_name [$east getName] -location [list [expr {$x1 - $body_width}] $y0] -orientation R0

# sequence table back to back at the centre, pins facing outward
lassign [insts_of fakeram_256x64] left right
lassign [macro_size $left] table_width table_height
set centre_x [expr {($x0 + $x1) / 2.0}]
set table_y [expr {($y0 + $y1 - $table_height) / 2.0}]
place_macro -macro_name [$left getName] -location [list [expr {$centre_x - $table_width}] $table_y] -orientation R0
place_macro -macro_name [$right getName] -location [list $centre_x $table_y] -orientation MY

# south pin span between the body buffers, west to east: ts, cfg, centre, descriptor store, egress
set span_x0 [expr {$x0 + $body_width + $macro_halo}]
set span_x1 [expr {$x1 - $body_width - $macro_halo}]
set span [expr {$span_x1 - $span_x0}]
set ts_end [expr {$span_x0 + 0.2 * $span}]
set cfg_end [expr {$span_x0 + 0.45 * $span}]
set centre_end [expr {$span_x0 + 0.57 * $span}]
set descriptor [lindex [insts_of fakeram7_64x28] 0]
lassign [macro_size $descriptor] descriptor_width descriptor_height
place_macro -macro_name [$descriptor getName] -location [list [expr {$centre_end + $macro_halo}] $y0] -orientation MY
set egress_start [expr {$centre_end + $descriptor_width + 2 * $macro_halo}]

# halos, and room on the pin edge for hold buffers
set buffer_area [master_area [$db findMaster $hold_buffer]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set inputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} { incr inputs }
    }
    lassign [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] left bottom right top
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set band [expr {$hold_buffers_per_input * $inputs * $buffer_area / ($top - $bottom)}]
    if {[$inst getOrient] eq "MY"} {
        set band_box [list [expr {$right + $macro_halo}] $bottom [expr {min($x1, $right + $macro_halo + $band)}] $top]
    } else {
        set band_box [list [expr {max($x0, $left - $macro_halo - $band)}] $bottom [expr {$left - $macro_halo}] $top]
    }
    create_blockage -region $band_box -soft
    puts [format "floorplan: %s %s, %d inputs, hold band %.2f um" [$inst getName] [$inst getOrient] $inputs $band]
}

# narrow channels between macros and from macros to the core edge
set boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]
foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    foreach b [concat $boxes [list [list -1e9 $y0 $x0 $y1] [list $x1 $y0 1e9 $y1] [list $x0 -1e9 $x1 $y0] [list $x0 $y1 $x1 1e9]]] {
        lassign $b bx0 by0 bx1 by1
        set gap_x [expr {$bx0 - $ax1}]
        set gap_y [expr {$by0 - $ay1}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        if {$gap_x > 2 * $macro_halo && $gap_x < $channel_limit && $overlap_y > 0} {
            create_blockage -region [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]] -soft
            puts [format "floorplan: channel of %.2f um east of macro at %.2f %.2f" $gap_x $ax0 $ay0]
        }
        if {$gap_y > 2 * $macro_halo && $gap_y < $channel_limit && $overlap_x > 0} {
            create_blockage -region [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0] -soft
            puts [format "floorplan: channel of %.2f um north of macro at %.2f %.2f" $gap_y $ax0 $ay0]
        }
    }
}

# rows, taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: lines on the north edge over their own fifo, the rest on the south edge
lassign $pin_layers horizontal_layer vertical_layer
for {set line 0} {$line < 4} {incr line} {
    set names [list "line_valid\[$line\]" "line_sop\[$line\]" "line_eop\[$line\]" "line_error\[$line\]"]
    for {set bit [expr {3 * $line}]} {$bit < 3 * $line + 3} {incr bit} { lappend names "line_empty\[$bit\]" }
    for {set bit [expr {64 * $line}]} {$bit < 64 * $line + 64} {incr bit} { lappend names "line_data\[$bit\]" }
    set_io_pin_constraint -pin_names $names \
        -region top:[expr {$x0 + $line * $slot + 1.0}]-[expr {$x0 + ($line + 1) * $slot - 1.0}]
}
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}
set_io_pin_constraint -pin_names [port_names ts_value*] -region bottom:$span_x0-$ts_end
set_io_pin_constraint -pin_names [port_names {cfg_*}] -region bottom:$ts_end-$cfg_end
set_io_pin_constraint -pin_names [port_names {rst_* scan_* vote_healthy* stat_*}] -region bottom:$cfg_end-$centre_end
set_io_pin_constraint -pin_names [port_names {egr_*}] -region bottom:$egress_start-$span_x1

# clock pins at the middle of the south edge
set middle [expr {($x0 + $x1) / 2.0}]
place_pin -pin_name clk_core -layer $vertical_layer -location [list [expr {$middle - 0.48}] 0.1] -force_to_die_boundary
place_pin -pin_name clk_line -layer $vertical_layer -location [list [expr {$middle + 0.48}] 0.1] -force_to_die_boundary
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer

write_db $::env(OUT)
