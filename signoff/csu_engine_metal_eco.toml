include = "signoff/csu_engine_fast.limits.toml"

# Release 1.3's function with raw readout: the design description of the
# readout copy, written by make readout-tree from the speed-grade engine's,
# whose bench runs are the locked ones and the readout case at 870 ps. The
# reference netlist is the patched RTL synthesized with the speed grade's
# settings.
design = "build/readout/tree/designs/csu_engine_metal_eco.json"

[files]
synth = "build/readout/synth/synth.v"
def = "build/readout/csu_engine/final.def"
gds = "build/readout/csu_engine/final.gds"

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
model = ["build/readout/tree/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/readout/tree/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# The ECO rewires spare cells of the routed base and routes the touched nets
# again. No cell is added, removed, moved or resized, and the fill stays.
[frozen]
start = "build/spare/csu_engine/final.def"
keep = ["base_layers", "clock_tree", "outline", "pins", "pin_order", "ports"]
reason = "raw readout is a change of metal and vias alone on the routed base, which keeps every cell, the clock tree, the outline, the pins and their order"
