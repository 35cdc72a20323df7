source flow/views_level.tcl

# every layer that the level routes on is closed to the one above
write_abstract_lef -bloat_occupied_layers $::env(OUT)
