source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a flop whose data comes from a port, through buffers only, is a synchronizer's first stage
proc takes_port {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# chain 16 holds every top flop, all on clk_core, in 10 um bands of alternating direction
set band [expr {10 * $dbu}]
set ordered {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]

# The reset synchronizer's first stage samples rst_core_n, which the crossing check forbids as a
# chain's last flop; such a flop moves to the front of the chain.
while {[takes_port [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
}

set index $top_chain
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
puts "scan: chain $index on clk_core, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"

write_db $::env(OUT)
