source flow/views.tcl
read_db $::env(IN)

# the copy for the equivalence check lacks the ports that the reference leaves out
set block [ord::get_db_block]
foreach pattern $::env(REMOVE_PORTS) {
    foreach port [$block getBTerms] {
        if {[string match $pattern [$port getName]]} { odb::dbBTerm_destroy $port }
    }
}
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(OUT)
