include = "signoff/csu_engine.limits.toml"

# The design description of the patched copy, written by make eco-tree.
design = "build/eco/tree/designs/csu_engine_eco.json"

[files]
synth = "build/eco/csu_engine/synth.v"
def = "build/eco/csu_engine/final.def"
gds = "build/eco/csu_engine/final.gds"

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
reason = "Scan flops are swapped in after the floorplan and stitched by location after the first placement. A flop that the ECO adds joins the chain behind the nearest flop of its clock gate."

# The exceptions are the name families that the frozen check reported for
# the patches in eco/. Another patch can touch other families, and the check
# then names them, or names an exception that no longer matches.
[frozen]
start = "build/csu_engine/final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
except = ["_*", "*$_*", "remap*", "rebuffer*", "load_slew*"]
reason = "The ECO keeps the outline, the pins and their order, the ports and the SRAMs where they are. Standard cells (synthesis cells, registers, repair and clock buffers) may go, change size or shift to a legal site, because the changed cones are rebuilt and the new and resized cells are legalized among the others."

# The specification lets the ECO add 2% to the frozen engine's cell area,
# which sign-off measured as 7,524.11 um2.
[[goal]]
figure = "cell_area_um2"
max = 7674.59
