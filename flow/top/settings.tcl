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
# M8 and M9 straps may be at most 2.0 um wide and need 1.0 um beside a long edge, so the mesh
# doubles its straps rather than their width: 3.0 um of each net in every 10 um
set mesh_pitch 5.0
set mesh_width 1.5
set mesh_pair_spacing 1.0

# pins
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set line_pin_layer M5

# scan, the top's own chains on clk_core and clk_line
set top_chains {clk_core 16 clk_line 17}

# spare cells
# groups evenly along the spine and both edge strips, whose line-edge registers they serve, with a slot's
# corner 42 um from its centre in the spine (half of 79 um along it and half its height); a named unit
# takes the group within a quarter pitch of its centroid, or one more there
set spare_reach 45.0
set spare_pitch 80.0
set spare_units {merge u_arbiter.* vote u_vote.* decoder u_host.*}

# placement
set place_density 0.55
# registers of a counter kept in one box, and the share of that box that they and their carry logic fill
set counters {reply_drops u_host.reply_drops*}
set counter_fill 0.15
# registers clocked later than the mean arrival of the top's registers at the slow corner, by at most
# clock_lag_levels delay cells on their leaf nets: pattern and lag in ps
set clock_lags {
    u_arbiter.* 40.0
    u_host.entry_data* 30.0
}
set clock_lag_levels 1
set clock_lag_ceiling 40.0
set clock_lag_buffer BUFx12_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASR* DHL* DLL*}
set signal_layers M2-M7
set clock_layers M4-M7

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_rc_layer M6
set clock_skew_limit 40
set clock_buffer_distance 80
set clock_spacing_reach 60
set clock_run_limit 90
set clock_run_band 20
# distance from a clock gate beyond which its sinks get a buffer of their own, and how far from the
# gate that buffer stands at most
set clock_gate_reach 40.0
set clock_gate_buffer_reach 20.0
set trunk_buffer BUFx24_ASAP7_75t_L
# The width tables of M4 to M7 hold no double width (M6 and M7 go from 0.032 um to 0.16 um), and the
# router draws a rule of another width at the least width and drops its spacing as well. The trunks
# keep the least width so that the double spacing holds beside the merge logic.
set trunk_width {M4:M7 *1}
set trunk_spacing {M4:M7 *2}
# a BUFx4 adds about 25 ps at the slow corner, which sets the step of the balance between the
# register trees and the tiles' mean leaf
set chain_buffer BUFx4_ASAP7_75t_L
set chain_limit 24
# Routing moves each register tree against the tiles by its own amount, from the placement estimate to
# sign-off's parasitics. On the top rebuilt for 100 ps of clock slew clk_core came 7 ps later and clk_line
# 28 ps earlier. The 53% tile's leaves come later in flat timing than its timing view gives, and clk_core's
# register tree stood 22 ps before the tiles' mean at SS and 42 ps at FF (98.4 ps of skew at FF, P20), so
# the chain now aims 15 ps past the mean.
set chain_routing_delay {clk_core -15 clk_line -28}
# delay cells that even out the routed trunk sides, tried in turn at both corners
set trim_cells {BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set trim_tolerance 3.0
set trim_rounds 3
set hold_margin 6

# hold repair may use the kit's delay cells, which the pattern for weak cells above bars, because they
# take a hold miss in fewer cells than buffers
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
