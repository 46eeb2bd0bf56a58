include = "signoff/csu_engine_fast.limits.toml"

# Release 1.3's function, RTL and synthesized netlist: the speed-grade
# copy's design description, whose bench runs are the locked ones at 870 ps.
design = "build/fast/tree/designs/csu_engine_fast.json"

# The layout stage that the files name: final for the whole run, or place
# or clock (-D stage=clock) for a trial before routing.
[vars]
stage = "final"

[files]
synth = "build/spare/csu_engine/synth.v"
def = "build/spare/csu_engine/$stage.def"
gds = "build/spare/csu_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csu_engine_func.sdc"]
vars = { CSU_PERIOD_PS = "870" }

[[mode]]
name = "shift"
sdc = ["constraints/csu_engine_shift.sdc"]
vars = { CSU_PERIOD_PS = "870" }

# Engine ports are registered at the boundary: 60% of the period outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.522]
output_ns = [0.0, 0.522]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/tree/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/tree/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
