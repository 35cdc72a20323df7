include = "signoff/top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "arb_tile"
lef = "build/tile/views/arb_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/arb_tile_slow.lib", typical = "build/tile/views/arb_tile_typical.lib", fast = "build/tile/views/arb_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Feed points are each bump's footprint on the M9 straps of its net, for the 873.882 x 323.730 um die.
# flow/top/power_grid.tcl writes them to build/top/bumps.toml, and they are copied here from there.
[power]
sources.VDD = [
    ["M9", 34.941, 36.865], ["M9", 44.941, 36.865], ["M9", 34.941, 136.865], ["M9", 44.941, 136.865],
    ["M9", 34.941, 236.865], ["M9", 44.941, 236.865], ["M9", 84.941, 86.865], ["M9", 94.941, 86.865],
    ["M9", 84.941, 186.865], ["M9", 94.941, 186.865], ["M9", 84.941, 286.865], ["M9", 94.941, 286.865],
    ["M9", 134.941, 36.865], ["M9", 144.941, 36.865], ["M9", 134.941, 136.865], ["M9", 144.941, 136.865],
    ["M9", 134.941, 236.865], ["M9", 144.941, 236.865], ["M9", 184.941, 86.865], ["M9", 194.941, 86.865],
    ["M9", 184.941, 186.865], ["M9", 194.941, 186.865], ["M9", 184.941, 286.865], ["M9", 194.941, 286.865],
    ["M9", 234.941, 36.865], ["M9", 244.941, 36.865], ["M9", 234.941, 136.865], ["M9", 244.941, 136.865],
    ["M9", 234.941, 236.865], ["M9", 244.941, 236.865], ["M9", 284.941, 86.865], ["M9", 294.941, 86.865],
    ["M9", 284.941, 186.865], ["M9", 294.941, 186.865], ["M9", 284.941, 286.865], ["M9", 294.941, 286.865],
    ["M9", 334.941, 36.865], ["M9", 344.941, 36.865], ["M9", 334.941, 136.865], ["M9", 344.941, 136.865],
    ["M9", 334.941, 236.865], ["M9", 344.941, 236.865], ["M9", 384.941, 86.865], ["M9", 394.941, 86.865],
    ["M9", 384.941, 186.865], ["M9", 394.941, 186.865], ["M9", 384.941, 286.865], ["M9", 394.941, 286.865],
    ["M9", 434.941, 36.865], ["M9", 444.941, 36.865], ["M9", 434.941, 136.865], ["M9", 444.941, 136.865],
    ["M9", 434.941, 236.865], ["M9", 444.941, 236.865], ["M9", 484.941, 86.865], ["M9", 494.941, 86.865],
    ["M9", 484.941, 186.865], ["M9", 494.941, 186.865], ["M9", 484.941, 286.865], ["M9", 494.941, 286.865],
    ["M9", 534.941, 36.865], ["M9", 544.941, 36.865], ["M9", 534.941, 136.865], ["M9", 544.941, 136.865],
    ["M9", 534.941, 236.865], ["M9", 544.941, 236.865], ["M9", 584.941, 86.865], ["M9", 594.941, 86.865],
    ["M9", 584.941, 186.865], ["M9", 594.941, 186.865], ["M9", 584.941, 286.865], ["M9", 594.941, 286.865],
    ["M9", 634.941, 36.865], ["M9", 644.941, 36.865], ["M9", 634.941, 136.865], ["M9", 644.941, 136.865],
    ["M9", 634.941, 236.865], ["M9", 644.941, 236.865], ["M9", 684.941, 86.865], ["M9", 694.941, 86.865],
    ["M9", 684.941, 186.865], ["M9", 694.941, 186.865], ["M9", 684.941, 286.865], ["M9", 694.941, 286.865],
    ["M9", 734.941, 36.865], ["M9", 744.941, 36.865], ["M9", 734.941, 136.865], ["M9", 744.941, 136.865],
    ["M9", 734.941, 236.865], ["M9", 744.941, 236.865], ["M9", 784.941, 86.865], ["M9", 794.941, 86.865],
    ["M9", 784.941, 186.865], ["M9", 794.941, 186.865], ["M9", 784.941, 286.865], ["M9", 794.941, 286.865],
    ["M9", 834.941, 36.865], ["M9", 844.941, 36.865], ["M9", 834.941, 136.865], ["M9", 844.941, 136.865],
    ["M9", 834.941, 236.865], ["M9", 844.941, 236.865],
]
sources.VSS = [
    ["M9", 28.941, 86.865], ["M9", 38.941, 86.865], ["M9", 28.941, 186.865], ["M9", 38.941, 186.865],
    ["M9", 28.941, 286.865], ["M9", 38.941, 286.865], ["M9", 78.941, 36.865], ["M9", 88.941, 36.865],
    ["M9", 78.941, 136.865], ["M9", 88.941, 136.865], ["M9", 78.941, 236.865], ["M9", 88.941, 236.865],
    ["M9", 128.941, 86.865], ["M9", 138.941, 86.865], ["M9", 128.941, 186.865], ["M9", 138.941, 186.865],
    ["M9", 128.941, 286.865], ["M9", 138.941, 286.865], ["M9", 178.941, 36.865], ["M9", 188.941, 36.865],
    ["M9", 178.941, 136.865], ["M9", 188.941, 136.865], ["M9", 178.941, 236.865], ["M9", 188.941, 236.865],
    ["M9", 228.941, 86.865], ["M9", 238.941, 86.865], ["M9", 228.941, 186.865], ["M9", 238.941, 186.865],
    ["M9", 228.941, 286.865], ["M9", 238.941, 286.865], ["M9", 278.941, 36.865], ["M9", 288.941, 36.865],
    ["M9", 278.941, 136.865], ["M9", 288.941, 136.865], ["M9", 278.941, 236.865], ["M9", 288.941, 236.865],
    ["M9", 328.941, 86.865], ["M9", 338.941, 86.865], ["M9", 328.941, 186.865], ["M9", 338.941, 186.865],
    ["M9", 328.941, 286.865], ["M9", 338.941, 286.865], ["M9", 378.941, 36.865], ["M9", 388.941, 36.865],
    ["M9", 378.941, 136.865], ["M9", 388.941, 136.865], ["M9", 378.941, 236.865], ["M9", 388.941, 236.865],
    ["M9", 428.941, 86.865], ["M9", 438.941, 86.865], ["M9", 428.941, 186.865], ["M9", 438.941, 186.865],
    ["M9", 428.941, 286.865], ["M9", 438.941, 286.865], ["M9", 478.941, 36.865], ["M9", 488.941, 36.865],
    ["M9", 478.941, 136.865], ["M9", 488.941, 136.865], ["M9", 478.941, 236.865], ["M9", 488.941, 236.865],
    ["M9", 528.941, 86.865], ["M9", 538.941, 86.865], ["M9", 528.941, 186.865], ["M9", 538.941, 186.865],
    ["M9", 528.941, 286.865], ["M9", 538.941, 286.865], ["M9", 578.941, 36.865], ["M9", 588.941, 36.865],
    ["M9", 578.941, 136.865], ["M9", 588.941, 136.865], ["M9", 578.941, 236.865], ["M9", 588.941, 236.865],
    ["M9", 628.941, 86.865], ["M9", 638.941, 86.865], ["M9", 628.941, 186.865], ["M9", 638.941, 186.865],
    ["M9", 628.941, 286.865], ["M9", 638.941, 286.865], ["M9", 678.941, 36.865], ["M9", 688.941, 36.865],
    ["M9", 678.941, 136.865], ["M9", 688.941, 136.865], ["M9", 678.941, 236.865], ["M9", 688.941, 236.865],
    ["M9", 728.941, 86.865], ["M9", 738.941, 86.865], ["M9", 728.941, 186.865], ["M9", 738.941, 186.865],
    ["M9", 728.941, 286.865], ["M9", 738.941, 286.865], ["M9", 778.941, 36.865], ["M9", 788.941, 36.865],
    ["M9", 778.941, 136.865], ["M9", 788.941, 136.865], ["M9", 778.941, 236.865], ["M9", 788.941, 236.865],
    ["M9", 828.941, 86.865], ["M9", 838.941, 86.865], ["M9", 828.941, 186.865], ["M9", 838.941, 186.865],
    ["M9", 828.941, 286.865], ["M9", 838.941, 286.865],
]

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

# The shift mode keeps the functional port budgets, and the scan ports take the tile's. Every input
# is driven by BUFx8_ASAP7_75t_R and every output carries 10 fF, as the specification chooses.
[[timing.port]]
name = "line_*"
modes = ["shift"]
input_ns = [1.02, 1.02]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.43, 0.43]

[[timing.port]]
name = "out_ready"
modes = ["shift"]
input_ns = [0.38, 0.38]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs feed only the scan inputs of flops, which scan_en at 0 holds on their functional inputs in this mode"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_line_n"]
to = ["u_tile*.rst_core_n", "u_tile*.rst_line_n"]
modes = ["func"]
reason = "each tile takes the port resets raw and synchronizes them itself, three stages in each domain, which the tile's own crossings check holds"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_line_n"]
modes = ["func"]
reason = "each port reset passes a three-stage synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_line_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are part of the chains and take their scan inputs"
