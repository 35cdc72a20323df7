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

# Feed points are each bump's footprint on the M9 straps of its net, for the 895.590 x 330.750 um die.
# flow/top/power_grid.tcl writes them to build/top/bumps.toml, and they are copied here from there.
[power]
sources.VDD = [
    ["M9", 41.545, 40.375], ["M9", 46.545, 40.375], ["M9", 51.545, 40.375], ["M9", 41.545, 140.375],
    ["M9", 46.545, 140.375], ["M9", 51.545, 140.375], ["M9", 41.545, 240.375], ["M9", 46.545, 240.375],
    ["M9", 51.545, 240.375], ["M9", 91.545, 90.375], ["M9", 96.545, 90.375], ["M9", 101.545, 90.375],
    ["M9", 91.545, 190.375], ["M9", 96.545, 190.375], ["M9", 101.545, 190.375], ["M9", 91.545, 290.375],
    ["M9", 96.545, 290.375], ["M9", 101.545, 290.375], ["M9", 141.545, 40.375], ["M9", 146.545, 40.375],
    ["M9", 151.545, 40.375], ["M9", 141.545, 140.375], ["M9", 146.545, 140.375], ["M9", 151.545, 140.375],
    ["M9", 141.545, 240.375], ["M9", 146.545, 240.375], ["M9", 151.545, 240.375], ["M9", 191.545, 90.375],
    ["M9", 196.545, 90.375], ["M9", 201.545, 90.375], ["M9", 191.545, 190.375], ["M9", 196.545, 190.375],
    ["M9", 201.545, 190.375], ["M9", 191.545, 290.375], ["M9", 196.545, 290.375], ["M9", 201.545, 290.375],
    ["M9", 241.545, 40.375], ["M9", 246.545, 40.375], ["M9", 251.545, 40.375], ["M9", 241.545, 140.375],
    ["M9", 246.545, 140.375], ["M9", 251.545, 140.375], ["M9", 241.545, 240.375], ["M9", 246.545, 240.375],
    ["M9", 251.545, 240.375], ["M9", 291.545, 90.375], ["M9", 296.545, 90.375], ["M9", 301.545, 90.375],
    ["M9", 291.545, 190.375], ["M9", 296.545, 190.375], ["M9", 301.545, 190.375], ["M9", 291.545, 290.375],
    ["M9", 296.545, 290.375], ["M9", 301.545, 290.375], ["M9", 341.545, 40.375], ["M9", 346.545, 40.375],
    ["M9", 351.545, 40.375], ["M9", 341.545, 140.375], ["M9", 346.545, 140.375], ["M9", 351.545, 140.375],
    ["M9", 341.545, 240.375], ["M9", 346.545, 240.375], ["M9", 351.545, 240.375], ["M9", 391.545, 90.375],
    ["M9", 396.545, 90.375], ["M9", 401.545, 90.375], ["M9", 391.545, 190.375], ["M9", 396.545, 190.375],
    ["M9", 401.545, 190.375], ["M9", 391.545, 290.375], ["M9", 396.545, 290.375], ["M9", 401.545, 290.375],
    ["M9", 441.545, 40.375], ["M9", 446.545, 40.375], ["M9", 451.545, 40.375], ["M9", 441.545, 140.375],
    ["M9", 446.545, 140.375], ["M9", 451.545, 140.375], ["M9", 441.545, 240.375], ["M9", 446.545, 240.375],
    ["M9", 451.545, 240.375], ["M9", 491.545, 90.375], ["M9", 496.545, 90.375], ["M9", 501.545, 90.375],
    ["M9", 491.545, 190.375], ["M9", 496.545, 190.375], ["M9", 501.545, 190.375], ["M9", 491.545, 290.375],
    ["M9", 496.545, 290.375], ["M9", 501.545, 290.375], ["M9", 541.545, 40.375], ["M9", 546.545, 40.375],
    ["M9", 551.545, 40.375], ["M9", 541.545, 140.375], ["M9", 546.545, 140.375], ["M9", 551.545, 140.375],
    ["M9", 541.545, 240.375], ["M9", 546.545, 240.375], ["M9", 551.545, 240.375], ["M9", 591.545, 90.375],
    ["M9", 596.545, 90.375], ["M9", 601.545, 90.375], ["M9", 591.545, 190.375], ["M9", 596.545, 190.375],
    ["M9", 601.545, 190.375], ["M9", 591.545, 290.375], ["M9", 596.545, 290.375], ["M9", 601.545, 290.375],
    ["M9", 641.545, 40.375], ["M9", 646.545, 40.375], ["M9", 651.545, 40.375], ["M9", 641.545, 140.375],
    ["M9", 646.545, 140.375], ["M9", 651.545, 140.375], ["M9", 641.545, 240.375], ["M9", 646.545, 240.375],
    ["M9", 651.545, 240.375], ["M9", 691.545, 90.375], ["M9", 696.545, 90.375], ["M9", 701.545, 90.375],
    ["M9", 691.545, 190.375], ["M9", 696.545, 190.375], ["M9", 701.545, 190.375], ["M9", 691.545, 290.375],
    ["M9", 696.545, 290.375], ["M9", 701.545, 290.375], ["M9", 741.545, 40.375], ["M9", 746.545, 40.375],
    ["M9", 751.545, 40.375], ["M9", 741.545, 140.375], ["M9", 746.545, 140.375], ["M9", 751.545, 140.375],
    ["M9", 741.545, 240.375], ["M9", 746.545, 240.375], ["M9", 751.545, 240.375], ["M9", 791.545, 90.375],
    ["M9", 796.545, 90.375], ["M9", 801.545, 90.375], ["M9", 791.545, 190.375], ["M9", 796.545, 190.375],
    ["M9", 801.545, 190.375], ["M9", 791.545, 290.375], ["M9", 796.545, 290.375], ["M9", 801.545, 290.375],
    ["M9", 841.545, 40.375], ["M9", 846.545, 40.375], ["M9", 851.545, 40.375], ["M9", 841.545, 140.375],
    ["M9", 846.545, 140.375], ["M9", 851.545, 140.375], ["M9", 841.545, 240.375], ["M9", 846.545, 240.375],
    ["M9", 851.545, 240.375]
]
sources.VSS = [
    ["M9", 44.045, 90.375], ["M9", 49.045, 90.375], ["M9", 54.045, 90.375], ["M9", 44.045, 190.375],
    ["M9", 49.045, 190.375], ["M9", 54.045, 190.375], ["M9", 44.045, 290.375], ["M9", 49.045, 290.375],
    ["M9", 54.045, 290.375], ["M9", 94.045, 40.375], ["M9", 99.045, 40.375], ["M9", 104.045, 40.375],
    ["M9", 94.045, 140.375], ["M9", 99.045, 140.375], ["M9", 104.045, 140.375], ["M9", 94.045, 240.375],
    ["M9", 99.045, 240.375], ["M9", 104.045, 240.375], ["M9", 144.045, 90.375], ["M9", 149.045, 90.375],
    ["M9", 154.045, 90.375], ["M9", 144.045, 190.375], ["M9", 149.045, 190.375], ["M9", 154.045, 190.375],
    ["M9", 144.045, 290.375], ["M9", 149.045, 290.375], ["M9", 154.045, 290.375], ["M9", 194.045, 40.375],
    ["M9", 199.045, 40.375], ["M9", 204.045, 40.375], ["M9", 194.045, 140.375], ["M9", 199.045, 140.375],
    ["M9", 204.045, 140.375], ["M9", 194.045, 240.375], ["M9", 199.045, 240.375], ["M9", 204.045, 240.375],
    ["M9", 244.045, 90.375], ["M9", 249.045, 90.375], ["M9", 254.045, 90.375], ["M9", 244.045, 190.375],
    ["M9", 249.045, 190.375], ["M9", 254.045, 190.375], ["M9", 244.045, 290.375], ["M9", 249.045, 290.375],
    ["M9", 254.045, 290.375], ["M9", 294.045, 40.375], ["M9", 299.045, 40.375], ["M9", 304.045, 40.375],
    ["M9", 294.045, 140.375], ["M9", 299.045, 140.375], ["M9", 304.045, 140.375], ["M9", 294.045, 240.375],
    ["M9", 299.045, 240.375], ["M9", 304.045, 240.375], ["M9", 344.045, 90.375], ["M9", 349.045, 90.375],
    ["M9", 354.045, 90.375], ["M9", 344.045, 190.375], ["M9", 349.045, 190.375], ["M9", 354.045, 190.375],
    ["M9", 344.045, 290.375], ["M9", 349.045, 290.375], ["M9", 354.045, 290.375], ["M9", 394.045, 40.375],
    ["M9", 399.045, 40.375], ["M9", 404.045, 40.375], ["M9", 394.045, 140.375], ["M9", 399.045, 140.375],
    ["M9", 404.045, 140.375], ["M9", 394.045, 240.375], ["M9", 399.045, 240.375], ["M9", 404.045, 240.375],
    ["M9", 444.045, 90.375], ["M9", 449.045, 90.375], ["M9", 454.045, 90.375], ["M9", 444.045, 190.375],
    ["M9", 449.045, 190.375], ["M9", 454.045, 190.375], ["M9", 444.045, 290.375], ["M9", 449.045, 290.375],
    ["M9", 454.045, 290.375], ["M9", 494.045, 40.375], ["M9", 499.045, 40.375], ["M9", 504.045, 40.375],
    ["M9", 494.045, 140.375], ["M9", 499.045, 140.375], ["M9", 504.045, 140.375], ["M9", 494.045, 240.375],
    ["M9", 499.045, 240.375], ["M9", 504.045, 240.375], ["M9", 544.045, 90.375], ["M9", 549.045, 90.375],
    ["M9", 554.045, 90.375], ["M9", 544.045, 190.375], ["M9", 549.045, 190.375], ["M9", 554.045, 190.375],
    ["M9", 544.045, 290.375], ["M9", 549.045, 290.375], ["M9", 554.045, 290.375], ["M9", 594.045, 40.375],
    ["M9", 599.045, 40.375], ["M9", 604.045, 40.375], ["M9", 594.045, 140.375], ["M9", 599.045, 140.375],
    ["M9", 604.045, 140.375], ["M9", 594.045, 240.375], ["M9", 599.045, 240.375], ["M9", 604.045, 240.375],
    ["M9", 644.045, 90.375], ["M9", 649.045, 90.375], ["M9", 654.045, 90.375], ["M9", 644.045, 190.375],
    ["M9", 649.045, 190.375], ["M9", 654.045, 190.375], ["M9", 644.045, 290.375], ["M9", 649.045, 290.375],
    ["M9", 654.045, 290.375], ["M9", 694.045, 40.375], ["M9", 699.045, 40.375], ["M9", 704.045, 40.375],
    ["M9", 694.045, 140.375], ["M9", 699.045, 140.375], ["M9", 704.045, 140.375], ["M9", 694.045, 240.375],
    ["M9", 699.045, 240.375], ["M9", 704.045, 240.375], ["M9", 744.045, 90.375], ["M9", 749.045, 90.375],
    ["M9", 754.045, 90.375], ["M9", 744.045, 190.375], ["M9", 749.045, 190.375], ["M9", 754.045, 190.375],
    ["M9", 744.045, 290.375], ["M9", 749.045, 290.375], ["M9", 754.045, 290.375], ["M9", 794.045, 40.375],
    ["M9", 799.045, 40.375], ["M9", 804.045, 40.375], ["M9", 794.045, 140.375], ["M9", 799.045, 140.375],
    ["M9", 804.045, 140.375], ["M9", 794.045, 240.375], ["M9", 799.045, 240.375], ["M9", 804.045, 240.375],
    ["M9", 844.045, 90.375], ["M9", 849.045, 90.375], ["M9", 854.045, 90.375], ["M9", 844.045, 190.375],
    ["M9", 849.045, 190.375], ["M9", 854.045, 190.375], ["M9", 844.045, 290.375], ["M9", 849.045, 290.375],
    ["M9", 854.045, 290.375]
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
