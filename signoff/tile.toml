include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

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
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

# Port budgets follow the top. The line inputs see the top's 1.02 ns at the die edge plus 60 ps for
# the edge buffer and the short wire to the tile's north edge. Egress, configuration and statistics
# outputs leave from tile registers and keep 0.5 ns for the top's wire to its first spine register.
# Inputs from the spine's last stage take 0.4 ns. The timestamp comes unpipelined from the counter at
# the spine centre, up to 350 um away, and is given 0.55 ns.
[[timing.port]]
name = "line_*"
input_ns = [0.0, 1.08]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ts_value*"
input_ns = [0.0, 0.55]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*.u_fifo.write_gray*", "u_ingress*.u_fifo.read_gray*"]
reason = "FIFO pointers cross in Gray code through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["line_active*"]
reason = "line activity flags for the tile root gate, one bit each"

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
