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

# Feed points are each bump's footprint on the M9 straps of its net, for the 840.6 x 312.9 um die.
# flow/top/power_grid.tcl writes them to build/top/bumps.toml, and they are copied here from there.
[power]
sources.VDD = [
    ["M9", 43.309, 31.465], ["M9", 53.309, 31.465], ["M9", 43.309, 131.465], ["M9", 53.309, 131.465],
    ["M9", 43.309, 231.465], ["M9", 53.309, 231.465], ["M9", 93.309, 81.465], ["M9", 103.309, 81.465],
    ["M9", 93.309, 181.465], ["M9", 103.309, 181.465], ["M9", 93.309, 281.465], ["M9", 103.309, 281.465],
    ["M9", 143.309, 31.465], ["M9", 153.309, 31.465], ["M9", 143.309, 131.465], ["M9", 153.309, 131.465],
    ["M9", 143.309, 231.465], ["M9", 153.309, 231.465], ["M9", 193.309, 81.465], ["M9", 203.309, 81.465],
    ["M9", 193.309, 181.465], ["M9", 203.309, 181.465], ["M9", 193.309, 281.465], ["M9", 203.309, 281.465],
    ["M9", 243.309, 31.465], ["M9", 253.309, 31.465], ["M9", 243.309, 131.465], ["M9", 253.309, 131.465],
    ["M9", 243.309, 231.465], ["M9", 253.309, 231.465], ["M9", 293.309, 81.465], ["M9", 303.309, 81.465],
    ["M9", 293.309, 181.465], ["M9", 303.309, 181.465], ["M9", 293.309, 281.465], ["M9", 303.309, 281.465],
    ["M9", 343.309, 31.465], ["M9", 353.309, 31.465], ["M9", 343.309, 131.465], ["M9", 353.309, 131.465],
    ["M9", 343.309, 231.465], ["M9", 353.309, 231.465], ["M9", 393.309, 81.465], ["M9", 403.309, 81.465],
    ["M9", 393.309, 181.465], ["M9", 403.309, 181.465], ["M9", 393.309, 281.465], ["M9", 403.309, 281.465],
    ["M9", 443.309, 31.465], ["M9", 453.309, 31.465], ["M9", 443.309, 131.465], ["M9", 453.309, 131.465],
    ["M9", 443.309, 231.465], ["M9", 453.309, 231.465], ["M9", 493.309, 81.465], ["M9", 503.309, 81.465],
    ["M9", 493.309, 181.465], ["M9", 503.309, 181.465], ["M9", 493.309, 281.465], ["M9", 503.309, 281.465],
    ["M9", 543.309, 31.465], ["M9", 553.309, 31.465], ["M9", 543.309, 131.465], ["M9", 553.309, 131.465],
    ["M9", 543.309, 231.465], ["M9", 553.309, 231.465], ["M9", 593.309, 81.465], ["M9", 603.309, 81.465],
    ["M9", 593.309, 181.465], ["M9", 603.309, 181.465], ["M9", 593.309, 281.465], ["M9", 603.309, 281.465],
    ["M9", 643.309, 31.465], ["M9", 653.309, 31.465], ["M9", 643.309, 131.465], ["M9", 653.309, 131.465],
    ["M9", 643.309, 231.465], ["M9", 653.309, 231.465], ["M9", 693.309, 81.465], ["M9", 703.309, 81.465],
    ["M9", 693.309, 181.465], ["M9", 703.309, 181.465], ["M9", 693.309, 281.465], ["M9", 703.309, 281.465],
    ["M9", 743.309, 31.465], ["M9", 753.309, 31.465], ["M9", 743.309, 131.465], ["M9", 753.309, 131.465],
    ["M9", 743.309, 231.465], ["M9", 753.309, 231.465], ["M9", 793.309, 81.465], ["M9", 803.309, 81.465],
    ["M9", 793.309, 181.465], ["M9", 803.309, 181.465], ["M9", 793.309, 281.465], ["M9", 803.309, 281.465],
]
sources.VSS = [
    ["M9", 37.309, 81.465], ["M9", 47.309, 81.465], ["M9", 37.309, 181.465], ["M9", 47.309, 181.465],
    ["M9", 37.309, 281.465], ["M9", 47.309, 281.465], ["M9", 87.309, 31.465], ["M9", 97.309, 31.465],
    ["M9", 87.309, 131.465], ["M9", 97.309, 131.465], ["M9", 87.309, 231.465], ["M9", 97.309, 231.465],
    ["M9", 137.309, 81.465], ["M9", 147.309, 81.465], ["M9", 137.309, 181.465], ["M9", 147.309, 181.465],
    ["M9", 137.309, 281.465], ["M9", 147.309, 281.465], ["M9", 187.309, 31.465], ["M9", 197.309, 31.465],
    ["M9", 187.309, 131.465], ["M9", 197.309, 131.465], ["M9", 187.309, 231.465], ["M9", 197.309, 231.465],
    ["M9", 237.309, 81.465], ["M9", 247.309, 81.465], ["M9", 237.309, 181.465], ["M9", 247.309, 181.465],
    ["M9", 237.309, 281.465], ["M9", 247.309, 281.465], ["M9", 287.309, 31.465], ["M9", 297.309, 31.465],
    ["M9", 287.309, 131.465], ["M9", 297.309, 131.465], ["M9", 287.309, 231.465], ["M9", 297.309, 231.465],
    ["M9", 337.309, 81.465], ["M9", 347.309, 81.465], ["M9", 337.309, 181.465], ["M9", 347.309, 181.465],
    ["M9", 337.309, 281.465], ["M9", 347.309, 281.465], ["M9", 387.309, 31.465], ["M9", 397.309, 31.465],
    ["M9", 387.309, 131.465], ["M9", 397.309, 131.465], ["M9", 387.309, 231.465], ["M9", 397.309, 231.465],
    ["M9", 437.309, 81.465], ["M9", 447.309, 81.465], ["M9", 437.309, 181.465], ["M9", 447.309, 181.465],
    ["M9", 437.309, 281.465], ["M9", 447.309, 281.465], ["M9", 487.309, 31.465], ["M9", 497.309, 31.465],
    ["M9", 487.309, 131.465], ["M9", 497.309, 131.465], ["M9", 487.309, 231.465], ["M9", 497.309, 231.465],
    ["M9", 537.309, 81.465], ["M9", 547.309, 81.465], ["M9", 537.309, 181.465], ["M9", 547.309, 181.465],
    ["M9", 537.309, 281.465], ["M9", 547.309, 281.465], ["M9", 587.309, 31.465], ["M9", 597.309, 31.465],
    ["M9", 587.309, 131.465], ["M9", 597.309, 131.465], ["M9", 587.309, 231.465], ["M9", 597.309, 231.465],
    ["M9", 637.309, 81.465], ["M9", 647.309, 81.465], ["M9", 637.309, 181.465], ["M9", 647.309, 181.465],
    ["M9", 637.309, 281.465], ["M9", 647.309, 281.465], ["M9", 687.309, 31.465], ["M9", 697.309, 31.465],
    ["M9", 687.309, 131.465], ["M9", 697.309, 131.465], ["M9", 687.309, 231.465], ["M9", 697.309, 231.465],
    ["M9", 737.309, 81.465], ["M9", 747.309, 81.465], ["M9", 737.309, 181.465], ["M9", 747.309, 181.465],
    ["M9", 737.309, 281.465], ["M9", 747.309, 281.465], ["M9", 787.309, 31.465], ["M9", 797.309, 31.465],
    ["M9", 787.309, 131.465], ["M9", 797.309, 131.465], ["M9", 787.309, 231.465], ["M9", 797.309, 231.465],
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
input_ns = [0.0, 1.02]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = "out_ready"
modes = ["shift"]
input_ns = [0.0, 0.38]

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
scheme = "reset"
from = ["rst_core_n", "rst_line_n"]
modes = ["func"]
reason = "each port reset passes a three-stage synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_line_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are part of the chains and take their scan inputs"
