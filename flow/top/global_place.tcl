source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# counters in boxes
# A counter's carry runs through all its bits, while the reads that share them pull each bit towards
# its own reply word. One placement spread reply_drops over 140 um of the spine, and its increment
# missed setup by 100 ps after the tree. Each counter gets a box at its bits' mean place, and the
# placement runs again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name pattern} $counters {
    set registers {}
    set area 0.0
    set x 0.0
    set y 0.0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lappend registers $inst
        set box [$inst getBBox]
        set area [expr {$area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    if {[llength $registers] == 0} { error "global_place: no registers of $name ($pattern)" }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    set half [expr {sqrt($area / $counter_fill) / 2.0}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
        { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers { $group addInst $inst }
    puts [format "global_place: %d registers of %s in a %.1f um box at %.2f %.2f" [llength $registers] $name \
        [expr {2 * $half}] $x $y]
}
global_placement -timing_driven -density $place_density
write_db $::env(OUT)
