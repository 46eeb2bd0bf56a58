include = "signoff/csu_engine_compact.limits.toml"

# The released function: the design description of the patched copy,
# written by make eco-tree, whose bench runs are the ECO'd engine's.
design = "build/eco/tree/designs/csu_engine_eco.json"

# The layout stage that the files name: final for the whole run, or place
# (-D stage=place) for a trial of the grid at placement.
[vars]
stage = "final"

[files]
synth = "build/compact/csu_engine/synth.v"
def = "build/compact/csu_engine/$stage.def"
gds = "build/compact/csu_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csu_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csu_engine_shift.sdc"]

# Engine ports are registered at the boundary: 60% of the period outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5658]
output_ns = [0.0, 0.5658]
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
