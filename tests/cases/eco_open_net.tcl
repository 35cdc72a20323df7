source flow/views.tcl
read_db $::env(IN)

# the first routed signal net between cells loses its wire
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 2} continue
    odb::dbWire_destroy [$net getWire]
    puts "case: wire of [$net getName] removed"
    break
}
write_db $::env(OUT)
