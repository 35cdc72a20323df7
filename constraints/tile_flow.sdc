set core_period 853.3
set line_period 2560

# every input driven as the specification chooses
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] tile_common.sdc]

# the flow leaves the scan enable free, so that shift paths get hold repair too
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# After the tree the port's budget counts from the core registers' mean latency, which the crossing
# bound into line flops does not cancel. Time scan_en into those flops with both trees' latencies instead.
set_max_delay $core_period -from [get_ports scan_en] -to [get_clocks clk_line]
