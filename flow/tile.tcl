# floorplan
set utilization 0.53
# the clock tree, hold buffers, repair and taps add about 11% to the synthesized cell area
set cell_growth 0.11
set aspect_ratio 1.5
set core_margin 1.08
set macro_halo 1.08
set channel_limit 12.0
set hold_buffers_per_input 5
set hold_buffer BUFx2_ASAP7_75t_R
set pin_layers {M4 M5}

# pin groups, west to east
set north_groups {line0 line1 line2 line3}
set south_groups {ts cfg centre egress}

# power grid
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set supply_pin_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# wire estimates, from the layers that most of each kind of net will take
set signal_rc_layers {M3 M4}
set clock_rc_layer M5

# spare cells
# Every logic cell lies within reach of a group. The grid's pitch equals the reach, so a slot's corner
# lies 21 um from its centre, which leaves room for moving each group onto the logic and off the memories.
set spare_reach 30.0
set spare_pitch 30.0

# placement
set place_density 0.62
set scan_flop_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASR* DHL* DLL*}
set slvt_limit 0.28

# clock tree
# SLVT buffers, the largest at the roots: LVT BUFx12 alone put clk_core registers 38 to 51 ps later at SS
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_skew_limit 40
set clock_slew_limit 40
set hold_margin 6
# Setup repair ahead of detailed routing keeps 30 ps in hand. Aimed at zero, the tile's margin at
# sign-off followed how far the scan enable's at-speed paths, which only the flow times, missed
# after placement, since their repair resizes cells across the whole die.
set setup_margin 30

# routing and fill
set route_time_limit 1800
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
