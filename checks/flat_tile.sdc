# The top's constraints time each tile by its view, so they carry none of the tile's own exceptions.
# These repeat the tile's, with the periods of the mode read before them.

# the memories have a typical view only, so they get twice the cells' derate
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# clock crossings
# Gray pointers and the activity flags cross through two-stage synchronizers, and one core period keeps a pointer's bits within one sample of each other
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_line]
# a synchronizer's first stage may take either value, so a crossing has no hold check
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_line]

# resets
# Each level bounds its own reset wires by one core period, the top from the port to a tile pin and the
# tile from its pin to the first synchronizer stages, so a reset path through both levels has two. The
# minimum reset length keeps 3.5 ns beyond what it counts, which covers them.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports {rst_core_n rst_line_n}] \
    -through [get_pins {u_tile*/rst_core_n u_tile*/rst_line_n}]
