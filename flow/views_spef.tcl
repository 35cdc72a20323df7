source flow/views_level.tcl

# the kit's extraction rules hold one model, so the three corners' files are the same extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach spef_corner {slow typical fast} {
    write_spef $::env(OUT)_$spef_corner.spef
}
