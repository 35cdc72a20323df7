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

# Feed points are each bump's footprint on the M9 straps of its net, for the 840.8 x 312.4 um die.
# flow/top/power_grid.tcl writes them to build/top/bumps.toml, and they are copied here from there.
[power]
sources.VDD = [
    ["M9", 43.417, 31.195], ["M9", 53.417, 31.195], ["M9", 43.417, 131.195], ["M9", 53.417, 131.195],
    ["M9", 43.417, 231.195], ["M9", 53.417, 231.195], ["M9", 93.417, 81.195], ["M9", 103.417, 81.195],
    ["M9", 93.417, 181.195], ["M9", 103.417, 181.195], ["M9", 93.417, 281.195], ["M9", 103.417, 281.195],
    ["M9", 143.417, 31.195], ["M9", 153.417, 31.195], ["M9", 143.417, 131.195], ["M9", 153.417, 131.195],
    ["M9", 143.417, 231.195], ["M9", 153.417, 231.195], ["M9", 193.417, 81.195], ["M9", 203.417, 81.195],
    ["M9", 193.417, 181.195], ["M9", 203.417, 181.195], ["M9", 193.417, 281.195], ["M9", 203.417, 281.195],
    ["M9", 243.417, 31.195], ["M9", 253.417, 31.195], ["M9", 243.417, 131.195], ["M9", 253.417, 131.195],
    ["M9", 243.417, 231.195], ["M9", 253.417, 231.195], ["M9", 293.417, 81.195], ["M9", 303.417, 81.195],
    ["M9", 293.417, 181.195], ["M9", 303.417, 181.195], ["M9", 293.417, 281.195], ["M9", 303.417, 281.195],
    ["M9", 343.417, 31.195], ["M9", 353.417, 31.195], ["M9", 343.417, 131.195], ["M9", 353.417, 131.195],
    ["M9", 343.417, 231.195], ["M9", 353.417, 231.195], ["M9", 393.417, 81.195], ["M9", 403.417, 81.195],
    ["M9", 393.417, 181.195], ["M9", 403.417, 181.195], ["M9", 393.417, 281.195], ["M9", 403.417, 281.195],
    ["M9", 443.417, 31.195], ["M9", 453.417, 31.195], ["M9", 443.417, 131.195], ["M9", 453.417, 131.195],
    ["M9", 443.417, 231.195], ["M9", 453.417, 231.195], ["M9", 493.417, 81.195], ["M9", 503.417, 81.195],
    ["M9", 493.417, 181.195], ["M9", 503.417, 181.195], ["M9", 493.417, 281.195], ["M9", 503.417, 281.195],
    ["M9", 543.417, 31.195], ["M9", 553.417, 31.195], ["M9", 543.417, 131.195], ["M9", 553.417, 131.195],
    ["M9", 543.417, 231.195], ["M9", 553.417, 231.195], ["M9", 593.417, 81.195], ["M9", 603.417, 81.195],
    ["M9", 593.417, 181.195], ["M9", 603.417, 181.195], ["M9", 593.417, 281.195], ["M9", 603.417, 281.195],
    ["M9", 643.417, 31.195], ["M9", 653.417, 31.195], ["M9", 643.417, 131.195], ["M9", 653.417, 131.195],
    ["M9", 643.417, 231.195], ["M9", 653.417, 231.195], ["M9", 693.417, 81.195], ["M9", 703.417, 81.195],
    ["M9", 693.417, 181.195], ["M9", 703.417, 181.195], ["M9", 693.417, 281.195], ["M9", 703.417, 281.195],
    ["M9", 743.417, 31.195], ["M9", 753.417, 31.195], ["M9", 743.417, 131.195], ["M9", 753.417, 131.195],
    ["M9", 743.417, 231.195], ["M9", 753.417, 231.195], ["M9", 793.417, 81.195], ["M9", 803.417, 81.195],
    ["M9", 793.417, 181.195], ["M9", 803.417, 181.195], ["M9", 793.417, 281.195], ["M9", 803.417, 281.195],
]
sources.VSS = [
    ["M9", 37.417, 81.195], ["M9", 47.417, 81.195], ["M9", 37.417, 181.195], ["M9", 47.417, 181.195],
    ["M9", 37.417, 281.195], ["M9", 47.417, 281.195], ["M9", 87.417, 31.195], ["M9", 97.417, 31.195],
    ["M9", 87.417, 131.195], ["M9", 97.417, 131.195], ["M9", 87.417, 231.195], ["M9", 97.417, 231.195],
    ["M9", 137.417, 81.195], ["M9", 147.417, 81.195], ["M9", 137.417, 181.195], ["M9", 147.417, 181.195],
    ["M9", 137.417, 281.195], ["M9", 147.417, 281.195], ["M9", 187.417, 31.195], ["M9", 197.417, 31.195],
    ["M9", 187.417, 131.195], ["M9", 197.417, 131.195], ["M9", 187.417, 231.195], ["M9", 197.417, 231.195],
    ["M9", 237.417, 81.195], ["M9", 247.417, 81.195], ["M9", 237.417, 181.195], ["M9", 247.417, 181.195],
    ["M9", 237.417, 281.195], ["M9", 247.417, 281.195], ["M9", 287.417, 31.195], ["M9", 297.417, 31.195],
    ["M9", 287.417, 131.195], ["M9", 297.417, 131.195], ["M9", 287.417, 231.195], ["M9", 297.417, 231.195],
    ["M9", 337.417, 81.195], ["M9", 347.417, 81.195], ["M9", 337.417, 181.195], ["M9", 347.417, 181.195],
    ["M9", 337.417, 281.195], ["M9", 347.417, 281.195], ["M9", 387.417, 31.195], ["M9", 397.417, 31.195],
    ["M9", 387.417, 131.195], ["M9", 397.417, 131.195], ["M9", 387.417, 231.195], ["M9", 397.417, 231.195],
    ["M9", 437.417, 81.195], ["M9", 447.417, 81.195], ["M9", 437.417, 181.195], ["M9", 447.417, 181.195],
    ["M9", 437.417, 281.195], ["M9", 447.417, 281.195], ["M9", 487.417, 31.195], ["M9", 497.417, 31.195],
    ["M9", 487.417, 131.195], ["M9", 497.417, 131.195], ["M9", 487.417, 231.195], ["M9", 497.417, 231.195],
    ["M9", 537.417, 81.195], ["M9", 547.417, 81.195], ["M9", 537.417, 181.195], ["M9", 547.417, 181.195],
    ["M9", 537.417, 281.195], ["M9", 547.417, 281.195], ["M9", 587.417, 31.195], ["M9", 597.417, 31.195],
    ["M9", 587.417, 131.195], ["M9", 597.417, 131.195], ["M9", 587.417, 231.195], ["M9", 597.417, 231.195],
    ["M9", 637.417, 81.195], ["M9", 647.417, 81.195], ["M9", 637.417, 181.195], ["M9", 647.417, 181.195],
    ["M9", 637.417, 281.195], ["M9", 647.417, 281.195], ["M9", 687.417, 31.195], ["M9", 697.417, 31.195],
    ["M9", 687.417, 131.195], ["M9", 697.417, 131.195], ["M9", 687.417, 231.195], ["M9", 697.417, 231.195],
    ["M9", 737.417, 81.195], ["M9", 747.417, 81.195], ["M9", 737.417, 181.195], ["M9", 747.417, 181.195],
    ["M9", 737.417, 281.195], ["M9", 747.417, 281.195], ["M9", 787.417, 31.195], ["M9", 797.417, 31.195],
    ["M9", 787.417, 131.195], ["M9", 797.417, 131.195], ["M9", 787.417, 231.195], ["M9", 797.417, 231.195],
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
