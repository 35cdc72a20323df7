include = "signoff/top.limits.toml"
design = "design.json"

# the ECO stage reads the parasitics of a partial run on the routed layout (-D layout=route)
[vars]
layout = "final"

[files]
synth = "build/top/synth.v"
def = "build/top/$layout.def"
gds = "build/top/final.gds"

[[macro]]
name = "arb_tile"
lef = "build/tile/views/arb_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/arb_tile_slow.lib", typical = "build/tile/views/arb_tile_typical.lib", fast = "build/tile/views/arb_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
lib = { slow = "build/memory_views/fakeram_256x128.lib", typical = "build/memory_views/fakeram_256x128.lib", fast = "build/memory_views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
lib = { slow = "build/memory_views/fakeram_256x64.lib", typical = "build/memory_views/fakeram_256x64.lib", fast = "build/memory_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]
lib = { slow = "build/memory_views/fakeram7_64x28.lib", typical = "build/memory_views/fakeram7_64x28.lib", fast = "build/memory_views/fakeram7_64x28.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]
lib = { slow = "build/memory_views/fakeregfile_64x64.lib", typical = "build/memory_views/fakeregfile_64x64.lib", fast = "build/memory_views/fakeregfile_64x64.lib" }

# Feed points are each bump's footprint on the M9 straps of its net, for the 873.882 x 323.730 um die.
# flow/top/power_grid.tcl writes them to build/top/bumps.toml, and they are copied here from there.
[power]
sources.VDD = [
    ["M9", 30.691, 36.865], ["M9", 35.691, 36.865], ["M9", 40.691, 36.865], ["M9", 30.691, 136.865],
    ["M9", 35.691, 136.865], ["M9", 40.691, 136.865], ["M9", 30.691, 236.865], ["M9", 35.691, 236.865],
    ["M9", 40.691, 236.865], ["M9", 80.691, 86.865], ["M9", 85.691, 86.865], ["M9", 90.691, 86.865],
    ["M9", 80.691, 186.865], ["M9", 85.691, 186.865], ["M9", 90.691, 186.865], ["M9", 80.691, 286.865],
    ["M9", 85.691, 286.865], ["M9", 90.691, 286.865], ["M9", 130.691, 36.865], ["M9", 135.691, 36.865],
    ["M9", 140.691, 36.865], ["M9", 130.691, 136.865], ["M9", 135.691, 136.865], ["M9", 140.691, 136.865],
    ["M9", 130.691, 236.865], ["M9", 135.691, 236.865], ["M9", 140.691, 236.865], ["M9", 180.691, 86.865],
    ["M9", 185.691, 86.865], ["M9", 190.691, 86.865], ["M9", 180.691, 186.865], ["M9", 185.691, 186.865],
    ["M9", 190.691, 186.865], ["M9", 180.691, 286.865], ["M9", 185.691, 286.865], ["M9", 190.691, 286.865],
    ["M9", 230.691, 36.865], ["M9", 235.691, 36.865], ["M9", 240.691, 36.865], ["M9", 230.691, 136.865],
    ["M9", 235.691, 136.865], ["M9", 240.691, 136.865], ["M9", 230.691, 236.865], ["M9", 235.691, 236.865],
    ["M9", 240.691, 236.865], ["M9", 280.691, 86.865], ["M9", 285.691, 86.865], ["M9", 290.691, 86.865],
    ["M9", 280.691, 186.865], ["M9", 285.691, 186.865], ["M9", 290.691, 186.865], ["M9", 280.691, 286.865],
    ["M9", 285.691, 286.865], ["M9", 290.691, 286.865], ["M9", 330.691, 36.865], ["M9", 335.691, 36.865],
    ["M9", 340.691, 36.865], ["M9", 330.691, 136.865], ["M9", 335.691, 136.865], ["M9", 340.691, 136.865],
    ["M9", 330.691, 236.865], ["M9", 335.691, 236.865], ["M9", 340.691, 236.865], ["M9", 380.691, 86.865],
    ["M9", 385.691, 86.865], ["M9", 390.691, 86.865], ["M9", 380.691, 186.865], ["M9", 385.691, 186.865],
    ["M9", 390.691, 186.865], ["M9", 380.691, 286.865], ["M9", 385.691, 286.865], ["M9", 390.691, 286.865],
    ["M9", 430.691, 36.865], ["M9", 435.691, 36.865], ["M9", 440.691, 36.865], ["M9", 430.691, 136.865],
    ["M9", 435.691, 136.865], ["M9", 440.691, 136.865], ["M9", 430.691, 236.865], ["M9", 435.691, 236.865],
    ["M9", 440.691, 236.865], ["M9", 480.691, 86.865], ["M9", 485.691, 86.865], ["M9", 490.691, 86.865],
    ["M9", 480.691, 186.865], ["M9", 485.691, 186.865], ["M9", 490.691, 186.865], ["M9", 480.691, 286.865],
    ["M9", 485.691, 286.865], ["M9", 490.691, 286.865], ["M9", 530.691, 36.865], ["M9", 535.691, 36.865],
    ["M9", 540.691, 36.865], ["M9", 530.691, 136.865], ["M9", 535.691, 136.865], ["M9", 540.691, 136.865],
    ["M9", 530.691, 236.865], ["M9", 535.691, 236.865], ["M9", 540.691, 236.865], ["M9", 580.691, 86.865],
    ["M9", 585.691, 86.865], ["M9", 590.691, 86.865], ["M9", 580.691, 186.865], ["M9", 585.691, 186.865],
    ["M9", 590.691, 186.865], ["M9", 580.691, 286.865], ["M9", 585.691, 286.865], ["M9", 590.691, 286.865],
    ["M9", 630.691, 36.865], ["M9", 635.691, 36.865], ["M9", 640.691, 36.865], ["M9", 630.691, 136.865],
    ["M9", 635.691, 136.865], ["M9", 640.691, 136.865], ["M9", 630.691, 236.865], ["M9", 635.691, 236.865],
    ["M9", 640.691, 236.865], ["M9", 680.691, 86.865], ["M9", 685.691, 86.865], ["M9", 690.691, 86.865],
    ["M9", 680.691, 186.865], ["M9", 685.691, 186.865], ["M9", 690.691, 186.865], ["M9", 680.691, 286.865],
    ["M9", 685.691, 286.865], ["M9", 690.691, 286.865], ["M9", 730.691, 36.865], ["M9", 735.691, 36.865],
    ["M9", 740.691, 36.865], ["M9", 730.691, 136.865], ["M9", 735.691, 136.865], ["M9", 740.691, 136.865],
    ["M9", 730.691, 236.865], ["M9", 735.691, 236.865], ["M9", 740.691, 236.865], ["M9", 780.691, 86.865],
    ["M9", 785.691, 86.865], ["M9", 790.691, 86.865], ["M9", 780.691, 186.865], ["M9", 785.691, 186.865],
    ["M9", 790.691, 186.865], ["M9", 780.691, 286.865], ["M9", 785.691, 286.865], ["M9", 790.691, 286.865],
    ["M9", 830.691, 36.865], ["M9", 835.691, 36.865], ["M9", 840.691, 36.865], ["M9", 830.691, 136.865],
    ["M9", 835.691, 136.865], ["M9", 840.691, 136.865], ["M9", 830.691, 236.865], ["M9", 835.691, 236.865],
    ["M9", 840.691, 236.865],
]
sources.VSS = [
    ["M9", 33.191, 86.865], ["M9", 38.191, 86.865], ["M9", 43.191, 86.865], ["M9", 33.191, 186.865],
    ["M9", 38.191, 186.865], ["M9", 43.191, 186.865], ["M9", 33.191, 286.865], ["M9", 38.191, 286.865],
    ["M9", 43.191, 286.865], ["M9", 83.191, 36.865], ["M9", 88.191, 36.865], ["M9", 93.191, 36.865],
    ["M9", 83.191, 136.865], ["M9", 88.191, 136.865], ["M9", 93.191, 136.865], ["M9", 83.191, 236.865],
    ["M9", 88.191, 236.865], ["M9", 93.191, 236.865], ["M9", 133.191, 86.865], ["M9", 138.191, 86.865],
    ["M9", 143.191, 86.865], ["M9", 133.191, 186.865], ["M9", 138.191, 186.865], ["M9", 143.191, 186.865],
    ["M9", 133.191, 286.865], ["M9", 138.191, 286.865], ["M9", 143.191, 286.865], ["M9", 183.191, 36.865],
    ["M9", 188.191, 36.865], ["M9", 193.191, 36.865], ["M9", 183.191, 136.865], ["M9", 188.191, 136.865],
    ["M9", 193.191, 136.865], ["M9", 183.191, 236.865], ["M9", 188.191, 236.865], ["M9", 193.191, 236.865],
    ["M9", 233.191, 86.865], ["M9", 238.191, 86.865], ["M9", 243.191, 86.865], ["M9", 233.191, 186.865],
    ["M9", 238.191, 186.865], ["M9", 243.191, 186.865], ["M9", 233.191, 286.865], ["M9", 238.191, 286.865],
    ["M9", 243.191, 286.865], ["M9", 283.191, 36.865], ["M9", 288.191, 36.865], ["M9", 293.191, 36.865],
    ["M9", 283.191, 136.865], ["M9", 288.191, 136.865], ["M9", 293.191, 136.865], ["M9", 283.191, 236.865],
    ["M9", 288.191, 236.865], ["M9", 293.191, 236.865], ["M9", 333.191, 86.865], ["M9", 338.191, 86.865],
    ["M9", 343.191, 86.865], ["M9", 333.191, 186.865], ["M9", 338.191, 186.865], ["M9", 343.191, 186.865],
    ["M9", 333.191, 286.865], ["M9", 338.191, 286.865], ["M9", 343.191, 286.865], ["M9", 383.191, 36.865],
    ["M9", 388.191, 36.865], ["M9", 393.191, 36.865], ["M9", 383.191, 136.865], ["M9", 388.191, 136.865],
    ["M9", 393.191, 136.865], ["M9", 383.191, 236.865], ["M9", 388.191, 236.865], ["M9", 393.191, 236.865],
    ["M9", 433.191, 86.865], ["M9", 438.191, 86.865], ["M9", 443.191, 86.865], ["M9", 433.191, 186.865],
    ["M9", 438.191, 186.865], ["M9", 443.191, 186.865], ["M9", 433.191, 286.865], ["M9", 438.191, 286.865],
    ["M9", 443.191, 286.865], ["M9", 483.191, 36.865], ["M9", 488.191, 36.865], ["M9", 493.191, 36.865],
    ["M9", 483.191, 136.865], ["M9", 488.191, 136.865], ["M9", 493.191, 136.865], ["M9", 483.191, 236.865],
    ["M9", 488.191, 236.865], ["M9", 493.191, 236.865], ["M9", 533.191, 86.865], ["M9", 538.191, 86.865],
    ["M9", 543.191, 86.865], ["M9", 533.191, 186.865], ["M9", 538.191, 186.865], ["M9", 543.191, 186.865],
    ["M9", 533.191, 286.865], ["M9", 538.191, 286.865], ["M9", 543.191, 286.865], ["M9", 583.191, 36.865],
    ["M9", 588.191, 36.865], ["M9", 593.191, 36.865], ["M9", 583.191, 136.865], ["M9", 588.191, 136.865],
    ["M9", 593.191, 136.865], ["M9", 583.191, 236.865], ["M9", 588.191, 236.865], ["M9", 593.191, 236.865],
    ["M9", 633.191, 86.865], ["M9", 638.191, 86.865], ["M9", 643.191, 86.865], ["M9", 633.191, 186.865],
    ["M9", 638.191, 186.865], ["M9", 643.191, 186.865], ["M9", 633.191, 286.865], ["M9", 638.191, 286.865],
    ["M9", 643.191, 286.865], ["M9", 683.191, 36.865], ["M9", 688.191, 36.865], ["M9", 693.191, 36.865],
    ["M9", 683.191, 136.865], ["M9", 688.191, 136.865], ["M9", 693.191, 136.865], ["M9", 683.191, 236.865],
    ["M9", 688.191, 236.865], ["M9", 693.191, 236.865], ["M9", 733.191, 86.865], ["M9", 738.191, 86.865],
    ["M9", 743.191, 86.865], ["M9", 733.191, 186.865], ["M9", 738.191, 186.865], ["M9", 743.191, 186.865],
    ["M9", 733.191, 286.865], ["M9", 738.191, 286.865], ["M9", 743.191, 286.865], ["M9", 783.191, 36.865],
    ["M9", 788.191, 36.865], ["M9", 793.191, 36.865], ["M9", 783.191, 136.865], ["M9", 788.191, 136.865],
    ["M9", 793.191, 136.865], ["M9", 783.191, 236.865], ["M9", 788.191, 236.865], ["M9", 793.191, 236.865],
    ["M9", 833.191, 86.865], ["M9", 838.191, 86.865], ["M9", 843.191, 86.865], ["M9", 833.191, 186.865],
    ["M9", 838.191, 186.865], ["M9", 843.191, 186.865], ["M9", 833.191, 286.865], ["M9", 838.191, 286.865],
    ["M9", 843.191, 286.865],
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
reason = "at the top, rst_core_n passes a three-stage synchronizer into clk_core and rst_line_n one into clk_line, and the tiles synchronize both port resets into both domains themselves"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_line_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are part of the chains and take their scan inputs"
