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

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the register nearest the mean clock arrival at the top's own registers. Flat
# timing reads both levels as one netlist, in which that register would be sought among the tiles'
# registers too, so it finds the top's register from the top alone, as the top's sign-off does, and
# names it in flat_port_reference.
if {[info exists ::flat_port_reference]} {
    set core [list -clock clk_core -reference_pin [dict get $::flat_port_reference clk_core]]
    set line [list -clock clk_line -reference_pin [dict get $::flat_port_reference clk_line]]
} else {
    set core [at_mean_arrival clk_core]
    set line [at_mean_arrival clk_line]
}

# line interface
# Each input interface has one delay, which holds for the hold check as for the setup check. A -min of 0
# would ask for 1 ns of hold padding on every line port.
set line_inputs [get_ports {line_valid* line_sop* line_eop* line_error* line_empty* line_data*}]
set_input_delay {*}$line -max 1020 $line_inputs
set_input_delay {*}$line -min 1020 $line_inputs

# host stream
set host_inputs [get_ports {host_valid host_last host_data*}]
set_input_delay {*}$core -max 430 $host_inputs
set_input_delay {*}$core -min 430 $host_inputs

# output stream
set_input_delay {*}$core -max 380 [get_ports out_ready]
set_input_delay {*}$core -min 380 [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data* out_last out_error out_words* out_empty* out_feed* out_reply out_session*}]
set_output_delay {*}$core -max 380 $out_outputs
set_output_delay {*}$core -min 0 $out_outputs

# scan, even chains on clk_core and odd chains on clk_line, the top's own chains 16 and 17 among them
for {set chain 0} {$chain < 18} {incr chain} {
    set clock [expr {$chain % 2 ? $line : $core}]
    set_input_delay {*}$clock -max 400 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max 500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# resets
# the resets are asynchronous at the ports and reach only the first synchronizer stages; one core period bounds them
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_line_n}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_core_n rst_line_n}]
