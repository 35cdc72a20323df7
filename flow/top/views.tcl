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
