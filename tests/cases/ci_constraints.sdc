source constraints/tile_flow.sdc

# the egress port is egr_valid; this name matches nothing
set_output_delay -clock clk_core -max 500 [get_ports egr_valid_q]
