source flow/top/views.tcl
read_db $::env(IN)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)
file mkdir $out
set voltage 0.7

# Sheet (ohm/sq) and cut (ohm) resistances of ASAP7 as sign-off's drop analysis applies them. The technology
# LEF carries none, and the timer's per-length values are not what the solver reads.
set resistances {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}

# LAYER_SCALE (layer factor ...) lowers chosen layers' resistance to find where the drop accrues
set scale [expr {[info exists ::env(LAYER_SCALE)] ? $::env(LAYER_SCALE) : {}}]
dict for {layer ohms} $resistances {
    if {[dict exists $scale $layer]} { set ohms [expr {$ohms * [dict get $scale $layer]}] }
    [$tech findLayer $layer] setResistance $ohms
}
if {$scale ne ""} { puts "ir: layer study, resistance scaled by $scale" }

# tile power map
set map [dict create]
set stream [open $::env(TILE_MAP)]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line ,] net y_low y_high x_low x_high watts
    dict lappend map $net [list [expr {$y_low + $y_high}] [expr {($x_low + $x_high) / 2.0}] $watts]
}
close $stream
foreach net {VDD VSS} {
    if {![dict exists $map $net]} {
        puts "ir: FAIL no $net rows in $::env(TILE_MAP)"
        exit 1
    }
}

# V6 cuts of each supply net, where the tiles' M6 pins take their current from the M7 straps
set cuts [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] ne "M6"} continue
            dict lappend cuts $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

# segments of every tile stripe, split halfway between its V6 cuts
set segments {}
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "arb_tile"} { lappend tiles $inst }
}
if {[llength $tiles] == 0} {
    puts "ir: FAIL no arb_tile instance in $::env(IN)"
    exit 1
}
foreach inst $tiles {
    set name [$inst getName]
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        puts "ir: FAIL $name has orientation $orient"
        exit 1
    }
    foreach net {VDD VSS} {
        set stripes {}
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                set local_low [$box yMin]
                set local_high [$box yMax]
                set map_key [expr {$local_low + $local_high}]
                if {$orient eq "MX"} {
                    lassign [list [expr {$height - $local_high}] [expr {$height - $local_low}]] local_low local_high
                }
                lappend stripes [list [expr {$x0 + [$box xMin]}] [expr {$y0 + $local_low}] \
                    [expr {$x0 + [$box xMax]}] [expr {$y0 + $local_high}] $map_key]
            }
        }

        # map rows join a stripe by the sum of its edges in the tile's own coordinates
        set rows [dict create]
        foreach row [dict get $map $net] {
            lassign $row y_sum x_centre watts
            dict lappend rows [expr {round($y_sum * $dbu)}] [list [expr {$x0 + round($x_centre * $dbu)}] $watts]
        }

        set tile_cuts {}
        set box [$inst getBBox]
        foreach cut [dict get $cuts $net] {
            lassign $cut x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { lappend tile_cuts $cut }
        }

        set tile_watts 0.0
        set stripe_index 0
        foreach stripe $stripes {
            lassign $stripe left bottom right top key
            set xs {}
            foreach cut $tile_cuts {
                lassign $cut x y
                if {$y > $bottom && $y < $top && $x > $left && $x < $right} { lappend xs $x }
            }
            set xs [lsort -integer -unique $xs]
            if {[llength $xs] == 0} {
                puts "ir: FAIL $name $net stripe at y [expr {$bottom / double($dbu)}] has no V6 cut"
                exit 1
            }
            set edges [list $left]
            foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
                lappend edges [expr {($a + $b) / 2}]
            }
            lappend edges $right
            set powers [lrepeat [llength $xs] 0.0]
            if {[dict exists $rows $key]} {
                foreach bin [dict get $rows $key] {
                    lassign $bin x watts
                    set k 0
                    while {$k < [llength $xs] - 1 && $x >= [lindex $edges [expr {$k + 1}]]} { incr k }
                    lset powers $k [expr {[lindex $powers $k] + $watts}]
                    set tile_watts [expr {$tile_watts + $watts}]
                }
            }
            for {set k 0} {$k < [llength $xs]} {incr k} {
                lappend segments [list $net ${name}_${net}_${stripe_index}_$k [lindex $edges $k] $bottom \
                    [lindex $edges [expr {$k + 1}]] $top [lindex $powers $k]]
            }
            incr stripe_index
        }
        dict set tile_total $name $net $tile_watts
    }
}

# check that the whole map went to the segments
foreach net {VDD VSS} {
    set expected 0.0
    foreach row [dict get $map $net] { set expected [expr {$expected + [lindex $row 2]}] }
    dict for {name nets} $tile_total {
        set placed [dict get $nets $net]
        if {abs($placed - $expected) > 1e-6 * $expected} {
            puts [format "ir: FAIL %s %s takes %.4f mW of the map's %.4f mW" $name $net [expr {$placed * 1e3}] [expr {$expected * 1e3}]]
            exit 1
        }
    }
}

# sink macros, one for each net and segment size
set lef_file $out/ir_sinks.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
set masters [dict create]
foreach segment $segments {
    lassign $segment net name left bottom right top
    set size [list [expr {$right - $left}] [expr {$top - $bottom}]]
    set macro ir_sink_${net}_[join $size x]
    if {[dict exists $masters $macro]} continue
    dict set masters $macro 1
    lassign [lmap value $size {format %.3f [expr {$value / double($dbu)}]}] width height
    puts $lef "MACRO $macro\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $lef "    PORT\n      LAYER M6 ;\n        RECT 0 0 $width $height ;\n    END\n  END $net\nEND $macro"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $lef_file

# tiles out, sinks in
# the clock trunks into the tiles are held against edits, which would stop the tiles' removal
foreach inst $tiles {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
set sink_count 0
foreach segment $segments {
    lassign $segment net name left bottom right top watts
    set macro ir_sink_${net}_[expr {$right - $left}]x[expr {$top - $bottom}]
    set sink [odb::dbInst_create $block [[ord::get_db] findMaster $macro] $name]
    $sink setLocation $left $bottom
    $sink setPlacementStatus FIRM
    [$sink findITerm $net] connect [$block findNet $net]
    set_pdnsim_inst_power -inst $name -power $watts
    incr sink_count
}
puts "ir: [llength $tiles] tiles replaced by $sink_count sinks in [dict size $masters] sizes"

# the top's own cells at their listed power
set listed 0
set stream [open $::env(TOP_CELLS)]
while {[gets $stream line] >= 0} {
    lassign $line name watts
    if {[$block findInst $name] eq "NULL"} {
        puts "ir: FAIL $name of $::env(TOP_CELLS) is not in the top"
        exit 1
    }
    set_pdnsim_inst_power -inst $name -power $watts
    incr listed
}
close $stream
set unlisted [expr {[llength [$block getInsts]] - $sink_count - $listed}]
puts "ir: $listed top cells at their listed power, $unlisted at the timer's"

# feed points from the sign-off configuration
set stream [open $::env(SOURCES)]
set text [read $stream]
close $stream
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> points]} {
        puts "ir: FAIL no $net sources in $::env(SOURCES)"
        exit 1
    }
    set file [open $out/$net.vsrc w]
    foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
        puts $file "$x, $y, 1.6, [expr {$net eq "VDD" ? $voltage : 0.0}]"
    }
    close $file
}

foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
        -enable_em -em_outfile $out/$net.current.csv
}
puts "ir: done"
