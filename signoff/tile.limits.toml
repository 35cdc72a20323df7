kind = "block"
kit = "asap7"
cells = 52000

[limits]
# share of 3% at 1.25 times full load (2.4% at the full-load workload), with 2.0% at the top
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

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

# outline: 3:2 at 53% utilization of the mended RTL (a 213.46 x 142.29 um core, 31,147 um2 die),
# with 2% more for the RTL that a further mend adds
[[goal]]
figure = "die_area_um2"
max = 31800
