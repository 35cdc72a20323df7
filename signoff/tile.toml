include = "signoff/tile.limits.toml"
design = "designs/tile.json"

# the ECO stage reads the parasitics of a partial run on the routed layout (-D layout=route)
[vars]
layout = "final"

[files]
synth = "build/tile/synth.v"
def = "build/tile/$layout.def"
gds = "build/tile/final.gds"

# Each memory's power for the workload and the drop is the requirements' estimate per macro. Its
# Liberty views are the kit's with the power groups removed (make memory-views), so none is counted twice.
[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 1.6, fakeregfile_64x64 = 1.2, fakeram7_64x28 = 0.6 }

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

[[allow]]
what = "unread_input"
names = [
    "cfg_wdata[33]", "cfg_wdata[34]", "cfg_wdata[35]", "cfg_wdata[36]", "cfg_wdata[37]", "cfg_wdata[38]", "cfg_wdata[39]", "cfg_wdata[40]",
    "cfg_wdata[41]", "cfg_wdata[42]", "cfg_wdata[43]", "cfg_wdata[44]", "cfg_wdata[45]", "cfg_wdata[46]", "cfg_wdata[47]", "cfg_wdata[48]",
    "cfg_wdata[49]", "cfg_wdata[50]", "cfg_wdata[51]", "cfg_wdata[52]", "cfg_wdata[53]", "cfg_wdata[54]", "cfg_wdata[55]", "cfg_wdata[56]",
    "cfg_wdata[57]", "cfg_wdata[58]", "cfg_wdata[59]", "cfg_wdata[60]", "cfg_wdata[61]", "cfg_wdata[62]", "cfg_wdata[63]",
    "ts_value[16]", "ts_value[17]", "ts_value[18]", "ts_value[19]", "ts_value[20]", "ts_value[21]", "ts_value[22]",
    "ts_value[23]", "ts_value[24]", "ts_value[25]", "ts_value[26]", "ts_value[27]", "ts_value[28]", "ts_value[29]", "ts_value[30]",
    "ts_value[31]", "ts_value[32]", "ts_value[33]", "ts_value[34]", "ts_value[35]", "ts_value[36]", "ts_value[37]", "ts_value[38]",
    "ts_value[39]", "ts_value[40]", "ts_value[41]", "ts_value[42]", "ts_value[43]", "ts_value[44]", "ts_value[45]", "ts_value[46]",
    "ts_value[47]", "ts_value[48]", "ts_value[49]", "ts_value[50]", "ts_value[51]", "ts_value[52]", "ts_value[53]", "ts_value[54]",
    "ts_value[55]", "ts_value[56]", "ts_value[57]", "ts_value[58]", "ts_value[59]", "ts_value[60]", "ts_value[61]", "ts_value[62]",
    "ts_value[63]"
]
reason = "the widest tile register takes 33 bits of write data, and the ingress stamps keep 16 bits of the timestamp, while both buses stay 64 bits wide at the port"

# Port budgets follow the top. The line inputs come from the top's capture registers at the die edge,
# held at the top ports' 1.02 ns plus 60 ps (specification, Tile port budgets). Egress, configuration and statistics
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
scheme = "qualified"
from = ["u_ingress*.u_fifo.control_flag"]
reason = "per-entry frame flags of the line FIFO, written on clk_line and read on clk_core only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["line_active*"]
reason = "line activity flags for the tile root gate, one bit each"

[[crossing]]
scheme = "synchroniser"
from = ["line_time"]
reason = "line time that times the end reports, two bits in Gray code through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ingress*.end_cycle"]
reason = "line time of each line's last end record, read on clk_core only when the synchronized write pointer passes that record"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_line_n"]
modes = ["func"]
reason = "each port reset passes a three-stage synchronizer in each clock domain"
