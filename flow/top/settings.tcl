# floorplan
set core_margin 1.08
set edge_strip 6.0
set spine_height 30.0
set channel_width 10.0
set tile_halo 1.08
set tile_columns 4
set edge_fence_width 24.0

# power grid
set rail_layers {M1 M2}
set bump_pitch 50.0
set mesh_pitch 10.0
set mesh_width 1.6
set mesh_pair_spacing 2.4

# pins
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set line_pin_layer M5

# scan, the top's own chains on clk_core and clk_line
set top_chains {clk_core 16 clk_line 17}

# placement
set place_density 0.55
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASR* DHL* DLL*}
set signal_layers M2-M7
set clock_layers M4-M7

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_rc_layer M6
# The limit takes in the tile's own leaves, which its views put 52 to 79 ps apart at the slow corner. At
# 30 ps or less the builder gave up on balance and left the tile pins 51 ps apart, and at 75 the line
# capture registers spread over 80 ps, which their ports' hold budget cannot take.
set clock_skew_limit 40
set hold_margin 6

# Every line and host port needs 50 to 60 ps of delay at the slow corner, because its budget counts
# from the mean register, early derated, against a late derated capture. The delay cells, which the
# pattern for weak cells above bars, take that in fewer cells than buffers, and the repair may add that many.
set hold_cells {HB*xp67_ASAP7_75t_*}
set hold_buffer_percent 60

# routing
set layer_adjustment 0.25

# fill, in each flavour's implant
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
