source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a flop whose data comes from a reset port, through buffers only, is a synchronizer's first stage
proc takes_reset {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[string match rst_* [$port getName]]} { return 1 }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# the clock port behind a flop, through the clock gates and buffers ahead of it
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    error "scan: no clock port behind [$flop getName]"
}

# flops by clock, in 10 um bands of alternating direction
set band [expr {10 * $dbu}]
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    dict lappend flops [clock_port $inst] [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

foreach {clock index} $top_chains {
    set chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] { lindex $entry 2 }]

    # The reset synchronizers' first stages sample a reset port, which the crossing check forbids as a
    # chain's last flop; such a flop moves to the front of the chain.
    while {[takes_reset [lindex $chain end]]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    set previous [$block findNet "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # the port keeps the buffer that synthesis gave it, which now takes the last flop in place of a tie cell
    set port [$block findBTerm "scan_out\[$index\]"]
    set buffer [lindex [lmap term [[$port getNet] getITerms] { if {![$term isOutputSignal]} continue; $term getInst }] 0]
    set input [$buffer findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $previous
    if {[llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
    }
    puts "scan: chain $index on $clock, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

write_db $::env(OUT)
