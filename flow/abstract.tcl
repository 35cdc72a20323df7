source flow/views.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(IN)

# every layer that the block routes on is closed to the level above
write_abstract_lef -bloat_occupied_layers $::env(OUT)
