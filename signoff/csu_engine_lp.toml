include = "signoff/csu_engine_lp.limits.toml"

# The released function with the low-power clocking: the design description
# of the low-power copy, written by make lp-tree from the ECO'd engine's with
# its file list moved, so its bench runs are the ECO'd engine's.
design = "build/lp/tree/designs/csu_engine_lp.json"

# The layout stage that the files name: final for the whole run, or place or
# clock (-D stage=clock) for a trial of power or the grid before routing.
[vars]
stage = "final"

[files]
synth = "build/lp/csu_engine/synth.v"
def = "build/lp/csu_engine/$stage.def"
gds = "build/lp/csu_engine/final.gds"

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
