source flow/views.tcl
read_db $::env(IN)

# one flop loses its ground connection
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} break
}
[$inst findITerm VSS] disconnect
write_db $::env(OUT)
