source flow/views.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(IN)

set failures 0
proc fail {text} {
    global failures
    puts "ci: FAIL $text"
    incr failures
}

# every name in the constraints matches
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {warning|error} $line]} { fail "constraints: $line" }
}
source flow/wire_rc.tcl

# every endpoint and port timed
with_output_to_variable setup_log { check_setup -verbose }
if {[string trim $setup_log] ne ""} {
    fail "unconstrained: [string trim $setup_log]"
}

# macros placed inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            fail "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# every supply pin on its net, and both nets brought out to pins
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net {VDD VSS} {
    if {![llength [[$block findNet $net] getBTerms]]} { fail "supply $net has no pin" }
}

puts "ci: [llength $macros] macros, [llength [$block getInsts]] instances, $failures failures"
if {$failures} { exit 1 }
