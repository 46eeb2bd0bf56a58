include = "signoff/balaton_csu.limits.toml"
design = "designs/balaton_csu.json"

[files]
synth = "build/balaton_csu/synth.v"
def = "build/balaton_csu/final.def"
gds = "build/balaton_csu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/balaton_csu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balaton_csu_shift.sdc"]

# Shift mode keeps the functional budgets of each stream.
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The shift enable takes the candidate stream's budget.
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"

# Chain ports keep 100 ps outside in functional mode, and 40% of the shift
# period in shift mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = ["clk", "rst_n"]
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "csu_engine"
lef = "build/csu_engine/views/csu_engine.lef"
gds = "build/csu_engine/final.gds"
lib = { slow = "build/csu_engine/views/csu_engine_SS.lib", typical = "build/csu_engine/views/csu_engine_TT.lib", fast = "build/csu_engine/views/csu_engine_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and passes the two-flop csu_sync in u_reset_ctrl"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
