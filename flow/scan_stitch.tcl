source flow/views.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(IN)

set block [ord::get_db_block]

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set term [$inst findITerm $input]
        if {$term eq "NULL"} { return "" }
        set net [$term getNet]
    }
    return ""
}

# a synchronizer's first stage takes its data from the other clock or from a port
proc first_stage {flop domain} {
    # the synchronizer wrappers name their stages, and an inverter ahead of a gate hides the source
    if {[string match {*sync*.stage\[0\]*} [string map {\\ {}} [$flop getName]]]} { return 1 }
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [expr {[clock_root [[$inst findITerm CLK] getNet]] ne $domain}]
        }
        set inputs [lmap term [$inst getITerms] { if {![$term isInputSignal]} continue; set term }]
        if {[llength $inputs] != 1} {
            foreach term $inputs {
                set source [driver_of [$term getNet]]
                if {$source eq "" && [llength [[$term getNet] getBTerms]]} { return 1 }
                if {$source ne "" && [string match SDFH* [[[$source getInst] getMaster] getName]] &&
                    [clock_root [[[$source getInst] findITerm CLK] getNet]] ne $domain} { return 1 }
            }
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# one chain for each clock, in rows of alternating direction
set chains {clk_core 0 clk_line 1}
set flops [dict create clk_core {} clk_line {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains $domain]} { error "scan: [$inst getName] has no clock port behind it" }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $x $y $inst]
}
set band [expr {10 * [$block getDbUnitsPerMicron]}]
dict for {domain index} $chains {
    set ordered {}
    foreach entry [dict get $flops $domain] {
        lassign $entry x y inst
        set row [expr {$y / $band}]
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
    while {[first_stage [lindex $chain end] $domain]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    set previous [$block findNet "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && ![llength [$tie getBTerms]]} {
        foreach term [$tie getITerms] { odb::dbInst_destroy [$term getInst] }
        odb::dbNet_destroy $tie
    }
    puts "scan: chain $index on $domain, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

write_db $::env(OUT)
