source flow/views.tcl

# the tiles by their abstract and the timing view of the same corner
read_lef $::env(TILE_VIEWS)/arb_tile.lef
read_liberty $::env(TILE_VIEWS)/arb_tile_$corner.lib
