source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_line -period $line_period [get_ports clk_line]
set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -setup 77 [get_clocks clk_line]
set_clock_uncertainty -hold 8 [all_clocks]

# clock edges at every pin of the trees
set_max_transition 100 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28 */fakeregfile_64x64}]

# loads
set_load 10 [all_outputs]

set core [at_mean_arrival clk_core]
set line [at_mean_arrival clk_line]

# line interface: clock-to-output of the top's capture register at the die edge and the wire to the
# tile, held at the top ports' 1020 ps plus 60 ps (specification, Tile port budgets)
set line_inputs [get_ports {line_valid* line_sop* line_eop* line_error* line_empty* line_data*}]
set_input_delay {*}$line -max 1080 $line_inputs
set_input_delay {*}$line -min 0 $line_inputs

# egress, from a tile register to the first spine register
set_input_delay {*}$core -max 400 [get_ports egr_ready]
set_input_delay {*}$core -min 0 [get_ports egr_ready]
set egress_outputs [get_ports {egr_valid egr_data* egr_first egr_last egr_empty* egr_error egr_session*}]
set_output_delay {*}$core -max 500 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# configuration bus, driven from the spine's last stage
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max 400 $cfg_inputs
set_input_delay {*}$core -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata* cfg_error}]
set_output_delay {*}$core -max 500 $cfg_outputs
set_output_delay {*}$core -min 0 $cfg_outputs

# timestamp, unpipelined from the counter at the spine centre
set_input_delay {*}$core -max 550 [get_ports ts_value*]
set_input_delay {*}$core -min 0 [get_ports ts_value*]

# statistics and vote
set_input_delay {*}$core -max 400 [get_ports vote_healthy*]
set_input_delay {*}$core -min 0 [get_ports vote_healthy*]
set stat_outputs [get_ports {stat_loss* stat_mismatch* stat_active}]
set_output_delay {*}$core -max 500 $stat_outputs
set_output_delay {*}$core -min 0 $stat_outputs

# scan, chain 0 on clk_core and chain 1 on clk_line
set_input_delay {*}$core -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$line -max 400 [get_ports {scan_in[1]}]
set_input_delay {*}$line -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$line -max 500 [get_ports {scan_out[1]}]
set_output_delay {*}$line -min 0 [get_ports {scan_out[1]}]

# resets
set_input_delay {*}$core 0 [get_ports {rst_core_n rst_line_n}]
# the resets are asynchronous at the ports and reach only the first synchronizer stages; one core period bounds them
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_line_n}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_core_n rst_line_n}]

# clock crossings
# Gray pointers and the activity flags cross through two-stage synchronizers, and one core period keeps a pointer's bits within one sample of each other
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_line]
# a synchronizer's first stage may take either value, so a crossing has no hold check
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_line]
