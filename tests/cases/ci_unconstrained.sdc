source constraints/tile_flow.sdc

# the egress valid loses its output delay, so its path ends nowhere
unset_output_delay -clock clk_core [get_ports egr_valid]
