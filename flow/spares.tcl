if {$::env(LEVEL) eq "top"} {
    source flow/top/views.tcl
    source flow/top/settings.tcl
} else {
    source flow/views.tcl
    source flow/$::env(LEVEL).tcl
}
read_db $::env(IN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flop_masters {DFF* SDF*}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# group content
set roles {}
set file [open flow/spare_group.txt]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2} { error "spares: unparsed line in the group table: $line" }
    lassign $line role name
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: the group table names $name, which no library holds" }
    if {[dict exists $roles $role]} { error "spares: role $role stands twice in the group table" }
    dict set roles $role $master
}
close $file
foreach role {tielo tiehi} {
    if {![dict exists $roles $role]} { error "spares: the group table has no $role" }
}

# logic cells by their centres
proc is_logic {master} {
    expr {![$master isBlock] && ([$master getType] eq "CORE" || [string match CORE_TIE* [$master getType]])}
}
set logic {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} continue
    set box [$inst getBBox]
    lappend logic [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [string map {\\ {}} [$inst getName]]]
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {![llength $logic]} { error "spares: the database holds no placed logic" }

# the cluster a group takes, in rows of about equal width
set cluster_rows 4
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set group_width 0.0
set group_area 0.0
dict for {role master} $roles {
    set group_width [expr {$group_width + [microns [$master getWidth]]}]
    set group_area [expr {$group_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set half_width [expr {$group_width / $cluster_rows / 2.0 + 0.5}]
set half_height [expr {$cluster_rows * $row_height / 2.0}]

# row pieces by row index, for the free standard-cell area
set core [$block getCoreArea]
set row_base [microns [$core yMin]]
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {int(round(([microns [$box yMin]] - $row_base) / $row_height))}]
    dict lappend row_pieces $index [list [microns [$box xMin]] [microns [$box xMax]] $row]
}

# memories and tiles with their halos, and every placement blockage
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} { set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] }
    lassign $margins left bottom right top
    lappend obstacles [list [microns [expr {[$box xMin] - $left}]] [microns [expr {[$box yMin] - $bottom}]] \
        [microns [expr {[$box xMax] + $right}]] [microns [expr {[$box yMax] + $top}]]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_free {x y} {
    global obstacles row_pieces row_base row_height half_width half_height
    set x0 [expr {$x - $half_width}]
    set x1 [expr {$x + $half_width}]
    set y0 [expr {$y - $half_height}]
    set y1 [expr {$y + $half_height}]
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    set first [expr {int(floor(($y0 - $row_base) / $row_height))}]
    set last [expr {int(ceil(($y1 - $row_base) / $row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        if {![dict exists $row_pieces $index]} { return 0 }
        set inside 0
        foreach piece [dict get $row_pieces $index] {
            if {[lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1]} { set inside 1; break }
        }
        if {!$inside} { return 0 }
    }
    return 1
}

# the nearest point whose cluster fits the free standard-cell area, searched in square rings
proc free_spot {x y limit} {
    if {[is_free $x $y]} { return [list $x $y] }
    set step 0.5
    for {set ring 1} {$ring * $step <= $limit} {incr ring} {
        set best {}
        set nearest 1e9
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set cx [expr {$x + $dx * $step}]
                set cy [expr {$y + $dy * $step}]
                set distance [expr {hypot($cx - $x, $cy - $y)}]
                if {$distance < $nearest && [is_free $cx $cy]} {
                    set nearest $distance
                    set best [list $cx $cy]
                }
            }
        }
        if {[llength $best]} { return $best }
    }
    return ""
}

proc centroid {cells} {
    set sx 0.0
    set sy 0.0
    foreach cell $cells {
        set sx [expr {$sx + [lindex $cell 0]}]
        set sy [expr {$sy + [lindex $cell 1]}]
    }
    list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]
}

# bands of rows without a gap, each with a grid of slots at about the pitch
set bands {}
set indices [lsort -integer [dict keys $row_pieces]]
set start [lindex $indices 0]
set previous $start
foreach index [concat [lrange $indices 1 end] [list {}]] {
    if {$index ne "" && $index == $previous + 1} {
        set previous $index
        continue
    }
    set x0 1e9
    set x1 -1e9
    for {set row $start} {$row <= $previous} {incr row} {
        foreach piece [dict get $row_pieces $row] {
            set x0 [expr {min($x0, [lindex $piece 0])}]
            set x1 [expr {max($x1, [lindex $piece 1])}]
        }
    }
    lappend bands [list $x0 [expr {$row_base + $start * $row_height}] $x1 [expr {$row_base + ($previous + 1) * $row_height}]]
    set start $index
    set previous $index
}

# Global placement leaves a few cells off the rows, in the top's channels, and detailed placement takes
# them to the nearest band, so they count at the nearest point of that band.
set logic [lmap cell $logic {
    lassign $cell x y name
    set nearest {}
    set distance 1e9
    foreach band $bands {
        lassign $band bx0 by0 bx1 by1
        set cx [expr {min(max($x, $bx0), $bx1)}]
        set cy [expr {min(max($y, $by0), $by1)}]
        if {hypot($cx - $x, $cy - $y) < $distance} {
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            set nearest [list $cx $cy $name]
        }
    }
    set nearest
}]

# Repair and the clock tree add cells after this stage, anywhere in the rows, so the rows themselves
# are sampled too, every 2 um along them and every fourth row.
set samples {}
dict for {index pieces} $row_pieces {
    if {$index % 4} continue
    set y [expr {$row_base + ($index + 0.5) * $row_height}]
    foreach piece $pieces {
        lassign $piece x0 x1
        for {set x [expr {$x0 + 1.0}]} {$x < $x1} {set x [expr {$x + 2.0}]} { lappend samples [list $x $y row] }
    }
}

# A point in each slot. A band of one row of slots (the top's spine and strips) keeps its points evenly
# spaced at its middle height. In a taller band (the tile's core) a point goes to the centroid of its
# slot's logic where the slot holds at least as many logic cells as a group, else to the centroid of its rows.
set targets {}
foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    set columns [expr {max(1, int(ceil(($bx1 - $bx0) / $spare_pitch)))}]
    set rows [expr {max(1, int(ceil(($by1 - $by0) / $spare_pitch)))}]
    set slot_width [expr {($bx1 - $bx0) / $columns}]
    set slot_height [expr {($by1 - $by0) / $rows}]
    set slots {}
    foreach point [concat $logic $samples] {
        lassign $point x y name
        if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1} continue
        set column [expr {min($columns - 1, int(($x - $bx0) / $slot_width))}]
        set row [expr {min($rows - 1, int(($y - $by0) / $slot_height))}]
        dict lappend slots [list $row $column [expr {$name eq "row"}]] $point
    }
    foreach key [lsort -dictionary [dict keys $slots]] {
        lassign $key row column sampled
        set points [dict get $slots $key]
        if {$rows == 1} {
            if {$sampled} { lappend targets [list [expr {$bx0 + ($column + 0.5) * $slot_width}] [expr {($by0 + $by1) / 2.0}] {}] }
        } elseif {!$sampled && [llength $points] >= [dict size $roles]} {
            lappend targets [list {*}[centroid $points] {}]
        } elseif {$sampled && (![dict exists $slots [list $row $column 0]] ||
                [llength [dict get $slots [list $row $column 0]]] < [dict size $roles])} {
            lappend targets [list {*}[centroid $points] {}]
        }
    }
}

# each named unit, in every band that holds a tenth of its cells, is served by a point within a quarter
# pitch of its centroid there, or else gets one more point at that centroid
if {[info exists spare_units]} {
    foreach {unit pattern} $spare_units {
        set members [lmap cell $logic { if {![string match $pattern [lindex $cell 2]]} continue; set cell }]
        if {![llength $members]} { error "spares: no cell matches $pattern of unit $unit" }
        foreach band $bands {
            lassign $band bx0 by0 bx1 by1
            set inside [lmap cell $members {
                lassign $cell x y
                if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1} continue
                set cell
            }]
            if {[llength $inside] < 0.1 * [llength $members]} continue
            lassign [centroid $inside] ux uy
            set nearest -1
            set distance 1e9
            for {set index 0} {$index < [llength $targets]} {incr index} {
                lassign [lindex $targets $index] tx ty
                if {hypot($tx - $ux, $ty - $uy) < $distance} {
                    set distance [expr {hypot($tx - $ux, $ty - $uy)}]
                    set nearest $index
                }
            }
            if {$distance <= $spare_pitch / 4.0} {
                lset targets $nearest 2 [string trim "[lindex $targets $nearest 2] $unit"]
            } else {
                lappend targets [list $ux $uy $unit]
            }
        }
    }
}

# onto free standard-cell area
set placed {}
foreach target $targets {
    lassign $target x y unit
    set spot [free_spot $x $y $spare_pitch]
    if {$spot eq ""} { error "spares: no free standard-cell area within $spare_pitch um of [format "%.1f %.1f" $x $y]" }
    lappend placed [list {*}$spot $unit]
}

# logic or rows beyond reach get a group at the centroid of the uncovered points around the farthest one
proc nearest_distances {cells points} {
    set result {}
    foreach cell $cells {
        lassign $cell x y
        set best 1e9
        foreach point $points {
            set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$distance < $best} { set best $distance }
        }
        lappend result [list $best {*}$cell]
    }
    lsort -real -decreasing -index 0 $result
}
set added 0
while 1 {
    set distances [nearest_distances [concat $logic $samples] $placed]
    lassign [lindex $distances 0] worst wx wy wname
    if {$worst <= $spare_reach} break
    set near [lmap entry $distances {
        lassign $entry distance x y
        if {$distance <= $spare_reach || hypot($x - $wx, $y - $wy) > $spare_reach / 2.0} continue
        list $x $y
    }]
    set spot [free_spot {*}[centroid $near] $spare_reach]
    if {$spot eq "" || [incr added] > 20} {
        error "spares: [format "%s at %.1f %.1f um" $wname $wx $wy] stays [format %.1f $worst] um from every group"
    }
    lappend placed [list {*}$spot ""]
    puts [format "spare group added at %.2f %.2f um for %d points beyond reach around %s at %.2f %.2f um" {*}$spot \
        [llength $near] $wname $wx $wy]
}
if {[llength $placed] > 100} { error "spares: [llength $placed] groups, more than two digits can number" }

# number the groups by rows of slots from the south, each row from the west
proc slot_row {y} {
    global bands spare_pitch
    set key 0
    foreach band $bands {
        lassign $band bx0 by0 bx1 by1
        set rows [expr {max(1, int(ceil(($by1 - $by0) / $spare_pitch)))}]
        if {$y <= $by1} { return [expr {$key + min($rows - 1, int(max(0.0, $y - $by0) / (($by1 - $by0) / $rows)))}] }
        incr key $rows
    }
    return $key
}
set placed [lsort -real -index 0 $placed]
set placed [lmap point $placed { list [slot_row [lindex $point 1]] {*}$point }]
set placed [lmap point [lsort -integer -index 0 $placed] { lrange $point 1 end }]

# the cluster's rows, widest cells first, each to the row that is narrowest so far
set ordered [lsort -decreasing -real -index 1 [lmap {role master} $roles { list $role [microns [$master getWidth]] }]]
set cluster [lrepeat $cluster_rows {}]
set widths [lrepeat $cluster_rows 0.0]
foreach entry $ordered {
    set row 0
    for {set index 1} {$index < $cluster_rows} {incr index} {
        if {[lindex $widths $index] < [lindex $widths $row]} { set row $index }
    }
    lset cluster $row [concat [lindex $cluster $row] [list [lindex $entry 0]]]
    lset widths $row [expr {[lindex $widths $row] + [lindex $entry 1]}]
}

proc row_at {index x} {
    global row_pieces
    foreach piece [dict get $row_pieces $index] {
        if {[lindex $piece 0] <= $x && $x <= [lindex $piece 1]} { return [lindex $piece 2] }
    }
    error "spares: no row piece at row $index, x $x"
}

# cells, tie nets and connections
set spare_cells 0
set spare_flops 0
set number 0
foreach entry $placed {
    lassign $entry x y unit
    set prefix [format spare_g%02d $number]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    set first_row [expr {int(round(($y - $half_height - $row_base) / $row_height))}]
    for {set row 0} {$row < $cluster_rows} {incr row} {
        set index [expr {$first_row + $row}]
        set cursor [expr {$x - [lindex $widths $row] / 2.0}]
        set dbrow [row_at $index $x]
        set site_width [[$dbrow getSite] getWidth]
        foreach role [lindex $cluster $row] {
            set master [dict get $roles $role]
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            if {$inst eq "NULL"} { error "spares: ${prefix}_$role exists already" }
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {$role eq "tielo"} { $term connect $low }
                    if {$role eq "tiehi"} { $term connect $high }
                    continue
                }
                $term connect [expr {[$mterm getName] in {SETN RESETN} ? $high : $low}]
            }
            set left [expr {int(round($cursor * $dbu / $site_width)) * $site_width}]
            $inst setOrient [$dbrow getOrient]
            $inst setLocation $left [[$dbrow getBBox] yMin]
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [microns [$master getWidth]]}]
            set flop 0
            foreach pattern $flop_masters {
                if {[string match $pattern [$master getName]]} { set flop 1 }
            }
            if {$flop} {
                incr spare_flops
            } else {
                $inst setDoNotTouch 1
            }
            incr spare_cells
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    # Legalization keeps cells outside a fence's group out of the fence, so a group whose centre falls in
    # one joins it.
    set fence ""
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[microns [$box xMin]] <= $x && $x <= [microns [$box xMax]] && [microns [$box yMin]] <= $y && $y <= [microns [$box yMax]]} {
                set fence [lindex [$region getGroups] 0]
            }
        }
    }
    if {$fence ne ""} {
        foreach inst [$block getInsts] {
            if {[string match ${prefix}_* [$inst getName]]} { $fence addInst $inst }
        }
    }

    # the unit with the most cells around the group
    set count 0
    set owners {}
    foreach cell $logic {
        lassign $cell cx cy name
        if {hypot($cx - $x, $cy - $y) > $spare_pitch / 2.0} continue
        incr count
        dict incr owners [lindex [split $name .] 0]
    }
    set owner ""
    if {[dict size $owners]} {
        set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $owners] 0]
    }
    set line [format "spare group %s at %.2f %.2f um, %d logic cells within %.1f um, mostly of %s" \
        $prefix $x $y $count [expr {$spare_pitch / 2.0}] $owner]
    if {$unit ne ""} { append line ", for $unit" }
    if {$fence ne ""} { append line ", in fence [$fence getName]" }
    puts $line
    incr number
}
global_connect

# every spare on both supplies
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} { error "spares: [$inst getName]/[[$term getMTerm] getName] is on no supply" }
    }
}

# summary
lassign [lindex [nearest_distances $logic $placed] 0] worst wx wy wname
set cells [expr {[llength $logic] + $spare_cells}]
set area [expr {$logic_area + $number * $group_area}]
puts [format "spares: %d groups of %d cells (%d for points beyond reach), %d cells with %d flip-flops, %.1f%% of %d cells\
 and %.1f%% of %.0f um2; worst logic cell %.1f um from a group (reach %.0f um), %s" $number [dict size $roles] $added \
    $spare_cells $spare_flops [expr {100.0 * $spare_cells / $cells}] $cells [expr {100.0 * $number * $group_area / $area}] \
    $area $worst $spare_reach $wname]

write_db $::env(OUT)
