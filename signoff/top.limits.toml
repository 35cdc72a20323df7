kind = "block"
kit = "asap7"
cells = 28000

[limits]
# share of 3% at 1.25 times full load (2.4% at the full-load workload), with 0.4% in the tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8533
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.077]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "clk_line"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.077]

# one input delay for each interface, which SDC applies to both the setup and the hold check
[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [1.02, 1.02]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.43, 0.43]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.38, 0.38]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.38]

# workload run: one word per line cycle on all 32 lines, minimum-size frames
[[goal]]
figure = "bench_offered_load_pct"
min = 100

[[goal]]
figure = "bench_delivered_pct"
min = 100

# outline: two rows of four tiles of at most 31,800 um2 at the tile's 3:2 (217.9 x 146.0 um), 10.03 um
# channels, 29.97 um spine
[[goal]]
figure = "die_area_um2"
max = 301700
