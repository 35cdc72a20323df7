source flow/views.tcl
read_db $::env(IN)

# placement fences have done their work by now, and the placement checker stops with a range
# error on a database that keeps them
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

write_def $::env(OUT)
