source flow/views.tcl

# the tiles by their abstract and the timing view of each loaded corner
read_lef $::env(TILE_VIEWS)/arb_tile.lef
if {[info exists corners]} {
    foreach tile_corner $corners {
        read_liberty -corner $tile_corner $::env(TILE_VIEWS)/arb_tile_$tile_corner.lib
    }
} else {
    read_liberty $::env(TILE_VIEWS)/arb_tile_$corner.lib
}

# steps that need the router's own commands stand in the hooks folder, and a run without it skips them
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        puts "hook: $name skipped, no hooks folder"
        return
    }
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {![file exists $file]} {
        puts "hook: $name skipped, no $file"
        return
    }
    uplevel #0 [list source $file]
}
