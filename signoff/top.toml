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
