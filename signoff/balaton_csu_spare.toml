include = "signoff/balaton_csu_fast.limits.toml"

# Release 1.3's function, RTL and synthesized netlist: the speed-grade
# copy's design description, whose bench runs are the locked ones at 870 ps.
design = "build/fast/tree/designs/balaton_csu_fast.json"

[files]
synth = "build/spare/balaton_csu/synth.v"
def = "build/spare/balaton_csu/final.def"
gds = "build/spare/balaton_csu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/balaton_csu_func.sdc"]
vars = { CSU_PERIOD_PS = "870" }

[[mode]]
name = "shift"
sdc = ["constraints/balaton_csu_shift.sdc"]
vars = { CSU_PERIOD_PS = "870" }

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
lef = "build/spare/csu_engine/views/csu_engine.lef"
gds = "build/spare/csu_engine/final.gds"
lib = { slow = "build/spare/csu_engine/views/csu_engine_SS.lib", typical = "build/spare/csu_engine/views/csu_engine_TT.lib", fast = "build/spare/csu_engine/views/csu_engine_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/tree/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/tree/tb/models/fakeram7_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and passes the two-flop csu_sync in u_reset_ctrl"

# In scan shift the synchronizer's flops shift their chain, and rst_n still
# reaches nothing but the synchronizer's first stage.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_sync.stage1"]
modes = ["shift"]
reason = "rst_n enters only the first stage of csu_sync in u_reset_ctrl, whose flops shift their scan chain in this mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# The top is fed at bumps on M9: pads of 16 um on a 40 um grid per rail,
# VSS offset by 20 um in x and y from VDD. This pad model is an assumption
# of the specification. Each pad is given as points every 4 um along the two
# M9 straps of its rail under it (make balaton_csu_compact-bumps prints the
# list for the compact die, which the speed-grade top keeps).
# The top grid's share of the 2.5% drop per rail is 2.0%, from the bumps to
# the engine pins; each engine keeps 0.5% inside.
[power]
# Each engine draws what the base engine's own sign-off run measured at the
# typical corner on its workload (SRAMs at the specification's estimates).
# The engines' timing views carry no power, so the figure is given here;
# make balaton_csu_spare-engine-power fails where it differs from the
# engine's run in the same build.
macro_mw.csu_engine = 34.979
# VDD, 84 bumps
sources.VDD = [
  ["M9", 16.000, 12.000], ["M9", 16.000, 16.000], ["M9", 16.000, 20.000], ["M9", 16.000, 24.000], ["M9", 16.000, 28.000], ["M9", 24.000, 12.000], ["M9", 24.000, 16.000], ["M9", 24.000, 20.000], ["M9", 24.000, 24.000], ["M9", 24.000, 28.000],
  ["M9", 56.000, 12.000], ["M9", 56.000, 16.000], ["M9", 56.000, 20.000], ["M9", 56.000, 24.000], ["M9", 56.000, 28.000], ["M9", 64.000, 12.000], ["M9", 64.000, 16.000], ["M9", 64.000, 20.000], ["M9", 64.000, 24.000], ["M9", 64.000, 28.000],
  ["M9", 96.000, 12.000], ["M9", 96.000, 16.000], ["M9", 96.000, 20.000], ["M9", 96.000, 24.000], ["M9", 96.000, 28.000], ["M9", 104.000, 12.000], ["M9", 104.000, 16.000], ["M9", 104.000, 20.000], ["M9", 104.000, 24.000], ["M9", 104.000, 28.000],
  ["M9", 136.000, 12.000], ["M9", 136.000, 16.000], ["M9", 136.000, 20.000], ["M9", 136.000, 24.000], ["M9", 136.000, 28.000], ["M9", 144.000, 12.000], ["M9", 144.000, 16.000], ["M9", 144.000, 20.000], ["M9", 144.000, 24.000], ["M9", 144.000, 28.000],
  ["M9", 176.000, 12.000], ["M9", 176.000, 16.000], ["M9", 176.000, 20.000], ["M9", 176.000, 24.000], ["M9", 176.000, 28.000], ["M9", 184.000, 12.000], ["M9", 184.000, 16.000], ["M9", 184.000, 20.000], ["M9", 184.000, 24.000], ["M9", 184.000, 28.000],
  ["M9", 216.000, 12.000], ["M9", 216.000, 16.000], ["M9", 216.000, 20.000], ["M9", 216.000, 24.000], ["M9", 216.000, 28.000], ["M9", 224.000, 12.000], ["M9", 224.000, 16.000], ["M9", 224.000, 20.000], ["M9", 224.000, 24.000], ["M9", 224.000, 28.000],
  ["M9", 256.000, 12.000], ["M9", 256.000, 16.000], ["M9", 256.000, 20.000], ["M9", 256.000, 24.000], ["M9", 256.000, 28.000], ["M9", 264.000, 12.000], ["M9", 264.000, 16.000], ["M9", 264.000, 20.000], ["M9", 264.000, 24.000], ["M9", 264.000, 28.000],
  ["M9", 296.000, 12.000], ["M9", 296.000, 16.000], ["M9", 296.000, 20.000], ["M9", 296.000, 24.000], ["M9", 296.000, 28.000], ["M9", 304.000, 12.000], ["M9", 304.000, 16.000], ["M9", 304.000, 20.000], ["M9", 304.000, 24.000], ["M9", 304.000, 28.000],
  ["M9", 336.000, 12.000], ["M9", 336.000, 16.000], ["M9", 336.000, 20.000], ["M9", 336.000, 24.000], ["M9", 336.000, 28.000], ["M9", 344.000, 12.000], ["M9", 344.000, 16.000], ["M9", 344.000, 20.000], ["M9", 344.000, 24.000], ["M9", 344.000, 28.000],
  ["M9", 376.000, 12.000], ["M9", 376.000, 16.000], ["M9", 376.000, 20.000], ["M9", 376.000, 24.000], ["M9", 376.000, 28.000], ["M9", 384.000, 12.000], ["M9", 384.000, 16.000], ["M9", 384.000, 20.000], ["M9", 384.000, 24.000], ["M9", 384.000, 28.000],
  ["M9", 416.000, 12.000], ["M9", 416.000, 16.000], ["M9", 416.000, 20.000], ["M9", 416.000, 24.000], ["M9", 416.000, 28.000], ["M9", 424.000, 12.000], ["M9", 424.000, 16.000], ["M9", 424.000, 20.000], ["M9", 424.000, 24.000], ["M9", 424.000, 28.000],
  ["M9", 456.000, 12.000], ["M9", 456.000, 16.000], ["M9", 456.000, 20.000], ["M9", 456.000, 24.000], ["M9", 456.000, 28.000], ["M9", 464.000, 12.000], ["M9", 464.000, 16.000], ["M9", 464.000, 20.000], ["M9", 464.000, 24.000], ["M9", 464.000, 28.000],
  ["M9", 496.000, 12.000], ["M9", 496.000, 16.000], ["M9", 496.000, 20.000], ["M9", 496.000, 24.000], ["M9", 496.000, 28.000], ["M9", 504.000, 12.000], ["M9", 504.000, 16.000], ["M9", 504.000, 20.000], ["M9", 504.000, 24.000], ["M9", 504.000, 28.000],
  ["M9", 536.000, 12.000], ["M9", 536.000, 16.000], ["M9", 536.000, 20.000], ["M9", 536.000, 24.000], ["M9", 536.000, 28.000], ["M9", 544.000, 12.000], ["M9", 544.000, 16.000], ["M9", 544.000, 20.000], ["M9", 544.000, 24.000], ["M9", 544.000, 28.000],
  ["M9", 16.000, 52.000], ["M9", 16.000, 56.000], ["M9", 16.000, 60.000], ["M9", 16.000, 64.000], ["M9", 16.000, 68.000], ["M9", 24.000, 52.000], ["M9", 24.000, 56.000], ["M9", 24.000, 60.000], ["M9", 24.000, 64.000], ["M9", 24.000, 68.000],
  ["M9", 56.000, 52.000], ["M9", 56.000, 56.000], ["M9", 56.000, 60.000], ["M9", 56.000, 64.000], ["M9", 56.000, 68.000], ["M9", 64.000, 52.000], ["M9", 64.000, 56.000], ["M9", 64.000, 60.000], ["M9", 64.000, 64.000], ["M9", 64.000, 68.000],
  ["M9", 96.000, 52.000], ["M9", 96.000, 56.000], ["M9", 96.000, 60.000], ["M9", 96.000, 64.000], ["M9", 96.000, 68.000], ["M9", 104.000, 52.000], ["M9", 104.000, 56.000], ["M9", 104.000, 60.000], ["M9", 104.000, 64.000], ["M9", 104.000, 68.000],
  ["M9", 136.000, 52.000], ["M9", 136.000, 56.000], ["M9", 136.000, 60.000], ["M9", 136.000, 64.000], ["M9", 136.000, 68.000], ["M9", 144.000, 52.000], ["M9", 144.000, 56.000], ["M9", 144.000, 60.000], ["M9", 144.000, 64.000], ["M9", 144.000, 68.000],
  ["M9", 176.000, 52.000], ["M9", 176.000, 56.000], ["M9", 176.000, 60.000], ["M9", 176.000, 64.000], ["M9", 176.000, 68.000], ["M9", 184.000, 52.000], ["M9", 184.000, 56.000], ["M9", 184.000, 60.000], ["M9", 184.000, 64.000], ["M9", 184.000, 68.000],
  ["M9", 216.000, 52.000], ["M9", 216.000, 56.000], ["M9", 216.000, 60.000], ["M9", 216.000, 64.000], ["M9", 216.000, 68.000], ["M9", 224.000, 52.000], ["M9", 224.000, 56.000], ["M9", 224.000, 60.000], ["M9", 224.000, 64.000], ["M9", 224.000, 68.000],
  ["M9", 256.000, 52.000], ["M9", 256.000, 56.000], ["M9", 256.000, 60.000], ["M9", 256.000, 64.000], ["M9", 256.000, 68.000], ["M9", 264.000, 52.000], ["M9", 264.000, 56.000], ["M9", 264.000, 60.000], ["M9", 264.000, 64.000], ["M9", 264.000, 68.000],
  ["M9", 296.000, 52.000], ["M9", 296.000, 56.000], ["M9", 296.000, 60.000], ["M9", 296.000, 64.000], ["M9", 296.000, 68.000], ["M9", 304.000, 52.000], ["M9", 304.000, 56.000], ["M9", 304.000, 60.000], ["M9", 304.000, 64.000], ["M9", 304.000, 68.000],
  ["M9", 336.000, 52.000], ["M9", 336.000, 56.000], ["M9", 336.000, 60.000], ["M9", 336.000, 64.000], ["M9", 336.000, 68.000], ["M9", 344.000, 52.000], ["M9", 344.000, 56.000], ["M9", 344.000, 60.000], ["M9", 344.000, 64.000], ["M9", 344.000, 68.000],
  ["M9", 376.000, 52.000], ["M9", 376.000, 56.000], ["M9", 376.000, 60.000], ["M9", 376.000, 64.000], ["M9", 376.000, 68.000], ["M9", 384.000, 52.000], ["M9", 384.000, 56.000], ["M9", 384.000, 60.000], ["M9", 384.000, 64.000], ["M9", 384.000, 68.000],
  ["M9", 416.000, 52.000], ["M9", 416.000, 56.000], ["M9", 416.000, 60.000], ["M9", 416.000, 64.000], ["M9", 416.000, 68.000], ["M9", 424.000, 52.000], ["M9", 424.000, 56.000], ["M9", 424.000, 60.000], ["M9", 424.000, 64.000], ["M9", 424.000, 68.000],
  ["M9", 456.000, 52.000], ["M9", 456.000, 56.000], ["M9", 456.000, 60.000], ["M9", 456.000, 64.000], ["M9", 456.000, 68.000], ["M9", 464.000, 52.000], ["M9", 464.000, 56.000], ["M9", 464.000, 60.000], ["M9", 464.000, 64.000], ["M9", 464.000, 68.000],
  ["M9", 496.000, 52.000], ["M9", 496.000, 56.000], ["M9", 496.000, 60.000], ["M9", 496.000, 64.000], ["M9", 496.000, 68.000], ["M9", 504.000, 52.000], ["M9", 504.000, 56.000], ["M9", 504.000, 60.000], ["M9", 504.000, 64.000], ["M9", 504.000, 68.000],
  ["M9", 536.000, 52.000], ["M9", 536.000, 56.000], ["M9", 536.000, 60.000], ["M9", 536.000, 64.000], ["M9", 536.000, 68.000], ["M9", 544.000, 52.000], ["M9", 544.000, 56.000], ["M9", 544.000, 60.000], ["M9", 544.000, 64.000], ["M9", 544.000, 68.000],
  ["M9", 16.000, 92.000], ["M9", 16.000, 96.000], ["M9", 16.000, 100.000], ["M9", 16.000, 104.000], ["M9", 16.000, 108.000], ["M9", 24.000, 92.000], ["M9", 24.000, 96.000], ["M9", 24.000, 100.000], ["M9", 24.000, 104.000], ["M9", 24.000, 108.000],
  ["M9", 56.000, 92.000], ["M9", 56.000, 96.000], ["M9", 56.000, 100.000], ["M9", 56.000, 104.000], ["M9", 56.000, 108.000], ["M9", 64.000, 92.000], ["M9", 64.000, 96.000], ["M9", 64.000, 100.000], ["M9", 64.000, 104.000], ["M9", 64.000, 108.000],
  ["M9", 96.000, 92.000], ["M9", 96.000, 96.000], ["M9", 96.000, 100.000], ["M9", 96.000, 104.000], ["M9", 96.000, 108.000], ["M9", 104.000, 92.000], ["M9", 104.000, 96.000], ["M9", 104.000, 100.000], ["M9", 104.000, 104.000], ["M9", 104.000, 108.000],
  ["M9", 136.000, 92.000], ["M9", 136.000, 96.000], ["M9", 136.000, 100.000], ["M9", 136.000, 104.000], ["M9", 136.000, 108.000], ["M9", 144.000, 92.000], ["M9", 144.000, 96.000], ["M9", 144.000, 100.000], ["M9", 144.000, 104.000], ["M9", 144.000, 108.000],
  ["M9", 176.000, 92.000], ["M9", 176.000, 96.000], ["M9", 176.000, 100.000], ["M9", 176.000, 104.000], ["M9", 176.000, 108.000], ["M9", 184.000, 92.000], ["M9", 184.000, 96.000], ["M9", 184.000, 100.000], ["M9", 184.000, 104.000], ["M9", 184.000, 108.000],
  ["M9", 216.000, 92.000], ["M9", 216.000, 96.000], ["M9", 216.000, 100.000], ["M9", 216.000, 104.000], ["M9", 216.000, 108.000], ["M9", 224.000, 92.000], ["M9", 224.000, 96.000], ["M9", 224.000, 100.000], ["M9", 224.000, 104.000], ["M9", 224.000, 108.000],
  ["M9", 256.000, 92.000], ["M9", 256.000, 96.000], ["M9", 256.000, 100.000], ["M9", 256.000, 104.000], ["M9", 256.000, 108.000], ["M9", 264.000, 92.000], ["M9", 264.000, 96.000], ["M9", 264.000, 100.000], ["M9", 264.000, 104.000], ["M9", 264.000, 108.000],
  ["M9", 296.000, 92.000], ["M9", 296.000, 96.000], ["M9", 296.000, 100.000], ["M9", 296.000, 104.000], ["M9", 296.000, 108.000], ["M9", 304.000, 92.000], ["M9", 304.000, 96.000], ["M9", 304.000, 100.000], ["M9", 304.000, 104.000], ["M9", 304.000, 108.000],
  ["M9", 336.000, 92.000], ["M9", 336.000, 96.000], ["M9", 336.000, 100.000], ["M9", 336.000, 104.000], ["M9", 336.000, 108.000], ["M9", 344.000, 92.000], ["M9", 344.000, 96.000], ["M9", 344.000, 100.000], ["M9", 344.000, 104.000], ["M9", 344.000, 108.000],
  ["M9", 376.000, 92.000], ["M9", 376.000, 96.000], ["M9", 376.000, 100.000], ["M9", 376.000, 104.000], ["M9", 376.000, 108.000], ["M9", 384.000, 92.000], ["M9", 384.000, 96.000], ["M9", 384.000, 100.000], ["M9", 384.000, 104.000], ["M9", 384.000, 108.000],
  ["M9", 416.000, 92.000], ["M9", 416.000, 96.000], ["M9", 416.000, 100.000], ["M9", 416.000, 104.000], ["M9", 416.000, 108.000], ["M9", 424.000, 92.000], ["M9", 424.000, 96.000], ["M9", 424.000, 100.000], ["M9", 424.000, 104.000], ["M9", 424.000, 108.000],
  ["M9", 456.000, 92.000], ["M9", 456.000, 96.000], ["M9", 456.000, 100.000], ["M9", 456.000, 104.000], ["M9", 456.000, 108.000], ["M9", 464.000, 92.000], ["M9", 464.000, 96.000], ["M9", 464.000, 100.000], ["M9", 464.000, 104.000], ["M9", 464.000, 108.000],
  ["M9", 496.000, 92.000], ["M9", 496.000, 96.000], ["M9", 496.000, 100.000], ["M9", 496.000, 104.000], ["M9", 496.000, 108.000], ["M9", 504.000, 92.000], ["M9", 504.000, 96.000], ["M9", 504.000, 100.000], ["M9", 504.000, 104.000], ["M9", 504.000, 108.000],
  ["M9", 536.000, 92.000], ["M9", 536.000, 96.000], ["M9", 536.000, 100.000], ["M9", 536.000, 104.000], ["M9", 536.000, 108.000], ["M9", 544.000, 92.000], ["M9", 544.000, 96.000], ["M9", 544.000, 100.000], ["M9", 544.000, 104.000], ["M9", 544.000, 108.000],
  ["M9", 16.000, 132.000], ["M9", 16.000, 136.000], ["M9", 16.000, 140.000], ["M9", 16.000, 144.000], ["M9", 16.000, 148.000], ["M9", 24.000, 132.000], ["M9", 24.000, 136.000], ["M9", 24.000, 140.000], ["M9", 24.000, 144.000], ["M9", 24.000, 148.000],
  ["M9", 56.000, 132.000], ["M9", 56.000, 136.000], ["M9", 56.000, 140.000], ["M9", 56.000, 144.000], ["M9", 56.000, 148.000], ["M9", 64.000, 132.000], ["M9", 64.000, 136.000], ["M9", 64.000, 140.000], ["M9", 64.000, 144.000], ["M9", 64.000, 148.000],
  ["M9", 96.000, 132.000], ["M9", 96.000, 136.000], ["M9", 96.000, 140.000], ["M9", 96.000, 144.000], ["M9", 96.000, 148.000], ["M9", 104.000, 132.000], ["M9", 104.000, 136.000], ["M9", 104.000, 140.000], ["M9", 104.000, 144.000], ["M9", 104.000, 148.000],
  ["M9", 136.000, 132.000], ["M9", 136.000, 136.000], ["M9", 136.000, 140.000], ["M9", 136.000, 144.000], ["M9", 136.000, 148.000], ["M9", 144.000, 132.000], ["M9", 144.000, 136.000], ["M9", 144.000, 140.000], ["M9", 144.000, 144.000], ["M9", 144.000, 148.000],
  ["M9", 176.000, 132.000], ["M9", 176.000, 136.000], ["M9", 176.000, 140.000], ["M9", 176.000, 144.000], ["M9", 176.000, 148.000], ["M9", 184.000, 132.000], ["M9", 184.000, 136.000], ["M9", 184.000, 140.000], ["M9", 184.000, 144.000], ["M9", 184.000, 148.000],
  ["M9", 216.000, 132.000], ["M9", 216.000, 136.000], ["M9", 216.000, 140.000], ["M9", 216.000, 144.000], ["M9", 216.000, 148.000], ["M9", 224.000, 132.000], ["M9", 224.000, 136.000], ["M9", 224.000, 140.000], ["M9", 224.000, 144.000], ["M9", 224.000, 148.000],
  ["M9", 256.000, 132.000], ["M9", 256.000, 136.000], ["M9", 256.000, 140.000], ["M9", 256.000, 144.000], ["M9", 256.000, 148.000], ["M9", 264.000, 132.000], ["M9", 264.000, 136.000], ["M9", 264.000, 140.000], ["M9", 264.000, 144.000], ["M9", 264.000, 148.000],
  ["M9", 296.000, 132.000], ["M9", 296.000, 136.000], ["M9", 296.000, 140.000], ["M9", 296.000, 144.000], ["M9", 296.000, 148.000], ["M9", 304.000, 132.000], ["M9", 304.000, 136.000], ["M9", 304.000, 140.000], ["M9", 304.000, 144.000], ["M9", 304.000, 148.000],
  ["M9", 336.000, 132.000], ["M9", 336.000, 136.000], ["M9", 336.000, 140.000], ["M9", 336.000, 144.000], ["M9", 336.000, 148.000], ["M9", 344.000, 132.000], ["M9", 344.000, 136.000], ["M9", 344.000, 140.000], ["M9", 344.000, 144.000], ["M9", 344.000, 148.000],
  ["M9", 376.000, 132.000], ["M9", 376.000, 136.000], ["M9", 376.000, 140.000], ["M9", 376.000, 144.000], ["M9", 376.000, 148.000], ["M9", 384.000, 132.000], ["M9", 384.000, 136.000], ["M9", 384.000, 140.000], ["M9", 384.000, 144.000], ["M9", 384.000, 148.000],
  ["M9", 416.000, 132.000], ["M9", 416.000, 136.000], ["M9", 416.000, 140.000], ["M9", 416.000, 144.000], ["M9", 416.000, 148.000], ["M9", 424.000, 132.000], ["M9", 424.000, 136.000], ["M9", 424.000, 140.000], ["M9", 424.000, 144.000], ["M9", 424.000, 148.000],
  ["M9", 456.000, 132.000], ["M9", 456.000, 136.000], ["M9", 456.000, 140.000], ["M9", 456.000, 144.000], ["M9", 456.000, 148.000], ["M9", 464.000, 132.000], ["M9", 464.000, 136.000], ["M9", 464.000, 140.000], ["M9", 464.000, 144.000], ["M9", 464.000, 148.000],
  ["M9", 496.000, 132.000], ["M9", 496.000, 136.000], ["M9", 496.000, 140.000], ["M9", 496.000, 144.000], ["M9", 496.000, 148.000], ["M9", 504.000, 132.000], ["M9", 504.000, 136.000], ["M9", 504.000, 140.000], ["M9", 504.000, 144.000], ["M9", 504.000, 148.000],
  ["M9", 536.000, 132.000], ["M9", 536.000, 136.000], ["M9", 536.000, 140.000], ["M9", 536.000, 144.000], ["M9", 536.000, 148.000], ["M9", 544.000, 132.000], ["M9", 544.000, 136.000], ["M9", 544.000, 140.000], ["M9", 544.000, 144.000], ["M9", 544.000, 148.000],
  ["M9", 16.000, 172.000], ["M9", 16.000, 176.000], ["M9", 16.000, 180.000], ["M9", 16.000, 184.000], ["M9", 16.000, 188.000], ["M9", 24.000, 172.000], ["M9", 24.000, 176.000], ["M9", 24.000, 180.000], ["M9", 24.000, 184.000], ["M9", 24.000, 188.000],
  ["M9", 56.000, 172.000], ["M9", 56.000, 176.000], ["M9", 56.000, 180.000], ["M9", 56.000, 184.000], ["M9", 56.000, 188.000], ["M9", 64.000, 172.000], ["M9", 64.000, 176.000], ["M9", 64.000, 180.000], ["M9", 64.000, 184.000], ["M9", 64.000, 188.000],
  ["M9", 96.000, 172.000], ["M9", 96.000, 176.000], ["M9", 96.000, 180.000], ["M9", 96.000, 184.000], ["M9", 96.000, 188.000], ["M9", 104.000, 172.000], ["M9", 104.000, 176.000], ["M9", 104.000, 180.000], ["M9", 104.000, 184.000], ["M9", 104.000, 188.000],
  ["M9", 136.000, 172.000], ["M9", 136.000, 176.000], ["M9", 136.000, 180.000], ["M9", 136.000, 184.000], ["M9", 136.000, 188.000], ["M9", 144.000, 172.000], ["M9", 144.000, 176.000], ["M9", 144.000, 180.000], ["M9", 144.000, 184.000], ["M9", 144.000, 188.000],
  ["M9", 176.000, 172.000], ["M9", 176.000, 176.000], ["M9", 176.000, 180.000], ["M9", 176.000, 184.000], ["M9", 176.000, 188.000], ["M9", 184.000, 172.000], ["M9", 184.000, 176.000], ["M9", 184.000, 180.000], ["M9", 184.000, 184.000], ["M9", 184.000, 188.000],
  ["M9", 216.000, 172.000], ["M9", 216.000, 176.000], ["M9", 216.000, 180.000], ["M9", 216.000, 184.000], ["M9", 216.000, 188.000], ["M9", 224.000, 172.000], ["M9", 224.000, 176.000], ["M9", 224.000, 180.000], ["M9", 224.000, 184.000], ["M9", 224.000, 188.000],
  ["M9", 256.000, 172.000], ["M9", 256.000, 176.000], ["M9", 256.000, 180.000], ["M9", 256.000, 184.000], ["M9", 256.000, 188.000], ["M9", 264.000, 172.000], ["M9", 264.000, 176.000], ["M9", 264.000, 180.000], ["M9", 264.000, 184.000], ["M9", 264.000, 188.000],
  ["M9", 296.000, 172.000], ["M9", 296.000, 176.000], ["M9", 296.000, 180.000], ["M9", 296.000, 184.000], ["M9", 296.000, 188.000], ["M9", 304.000, 172.000], ["M9", 304.000, 176.000], ["M9", 304.000, 180.000], ["M9", 304.000, 184.000], ["M9", 304.000, 188.000],
  ["M9", 336.000, 172.000], ["M9", 336.000, 176.000], ["M9", 336.000, 180.000], ["M9", 336.000, 184.000], ["M9", 336.000, 188.000], ["M9", 344.000, 172.000], ["M9", 344.000, 176.000], ["M9", 344.000, 180.000], ["M9", 344.000, 184.000], ["M9", 344.000, 188.000],
  ["M9", 376.000, 172.000], ["M9", 376.000, 176.000], ["M9", 376.000, 180.000], ["M9", 376.000, 184.000], ["M9", 376.000, 188.000], ["M9", 384.000, 172.000], ["M9", 384.000, 176.000], ["M9", 384.000, 180.000], ["M9", 384.000, 184.000], ["M9", 384.000, 188.000],
  ["M9", 416.000, 172.000], ["M9", 416.000, 176.000], ["M9", 416.000, 180.000], ["M9", 416.000, 184.000], ["M9", 416.000, 188.000], ["M9", 424.000, 172.000], ["M9", 424.000, 176.000], ["M9", 424.000, 180.000], ["M9", 424.000, 184.000], ["M9", 424.000, 188.000],
  ["M9", 456.000, 172.000], ["M9", 456.000, 176.000], ["M9", 456.000, 180.000], ["M9", 456.000, 184.000], ["M9", 456.000, 188.000], ["M9", 464.000, 172.000], ["M9", 464.000, 176.000], ["M9", 464.000, 180.000], ["M9", 464.000, 184.000], ["M9", 464.000, 188.000],
  ["M9", 496.000, 172.000], ["M9", 496.000, 176.000], ["M9", 496.000, 180.000], ["M9", 496.000, 184.000], ["M9", 496.000, 188.000], ["M9", 504.000, 172.000], ["M9", 504.000, 176.000], ["M9", 504.000, 180.000], ["M9", 504.000, 184.000], ["M9", 504.000, 188.000],
  ["M9", 536.000, 172.000], ["M9", 536.000, 176.000], ["M9", 536.000, 180.000], ["M9", 536.000, 184.000], ["M9", 536.000, 188.000], ["M9", 544.000, 172.000], ["M9", 544.000, 176.000], ["M9", 544.000, 180.000], ["M9", 544.000, 184.000], ["M9", 544.000, 188.000],
  ["M9", 16.000, 212.000], ["M9", 16.000, 216.000], ["M9", 16.000, 220.000], ["M9", 16.000, 224.000], ["M9", 16.000, 228.000], ["M9", 24.000, 212.000], ["M9", 24.000, 216.000], ["M9", 24.000, 220.000], ["M9", 24.000, 224.000], ["M9", 24.000, 228.000],
  ["M9", 56.000, 212.000], ["M9", 56.000, 216.000], ["M9", 56.000, 220.000], ["M9", 56.000, 224.000], ["M9", 56.000, 228.000], ["M9", 64.000, 212.000], ["M9", 64.000, 216.000], ["M9", 64.000, 220.000], ["M9", 64.000, 224.000], ["M9", 64.000, 228.000],
  ["M9", 96.000, 212.000], ["M9", 96.000, 216.000], ["M9", 96.000, 220.000], ["M9", 96.000, 224.000], ["M9", 96.000, 228.000], ["M9", 104.000, 212.000], ["M9", 104.000, 216.000], ["M9", 104.000, 220.000], ["M9", 104.000, 224.000], ["M9", 104.000, 228.000],
  ["M9", 136.000, 212.000], ["M9", 136.000, 216.000], ["M9", 136.000, 220.000], ["M9", 136.000, 224.000], ["M9", 136.000, 228.000], ["M9", 144.000, 212.000], ["M9", 144.000, 216.000], ["M9", 144.000, 220.000], ["M9", 144.000, 224.000], ["M9", 144.000, 228.000],
  ["M9", 176.000, 212.000], ["M9", 176.000, 216.000], ["M9", 176.000, 220.000], ["M9", 176.000, 224.000], ["M9", 176.000, 228.000], ["M9", 184.000, 212.000], ["M9", 184.000, 216.000], ["M9", 184.000, 220.000], ["M9", 184.000, 224.000], ["M9", 184.000, 228.000],
  ["M9", 216.000, 212.000], ["M9", 216.000, 216.000], ["M9", 216.000, 220.000], ["M9", 216.000, 224.000], ["M9", 216.000, 228.000], ["M9", 224.000, 212.000], ["M9", 224.000, 216.000], ["M9", 224.000, 220.000], ["M9", 224.000, 224.000], ["M9", 224.000, 228.000],
  ["M9", 256.000, 212.000], ["M9", 256.000, 216.000], ["M9", 256.000, 220.000], ["M9", 256.000, 224.000], ["M9", 256.000, 228.000], ["M9", 264.000, 212.000], ["M9", 264.000, 216.000], ["M9", 264.000, 220.000], ["M9", 264.000, 224.000], ["M9", 264.000, 228.000],
  ["M9", 296.000, 212.000], ["M9", 296.000, 216.000], ["M9", 296.000, 220.000], ["M9", 296.000, 224.000], ["M9", 296.000, 228.000], ["M9", 304.000, 212.000], ["M9", 304.000, 216.000], ["M9", 304.000, 220.000], ["M9", 304.000, 224.000], ["M9", 304.000, 228.000],
  ["M9", 336.000, 212.000], ["M9", 336.000, 216.000], ["M9", 336.000, 220.000], ["M9", 336.000, 224.000], ["M9", 336.000, 228.000], ["M9", 344.000, 212.000], ["M9", 344.000, 216.000], ["M9", 344.000, 220.000], ["M9", 344.000, 224.000], ["M9", 344.000, 228.000],
  ["M9", 376.000, 212.000], ["M9", 376.000, 216.000], ["M9", 376.000, 220.000], ["M9", 376.000, 224.000], ["M9", 376.000, 228.000], ["M9", 384.000, 212.000], ["M9", 384.000, 216.000], ["M9", 384.000, 220.000], ["M9", 384.000, 224.000], ["M9", 384.000, 228.000],
  ["M9", 416.000, 212.000], ["M9", 416.000, 216.000], ["M9", 416.000, 220.000], ["M9", 416.000, 224.000], ["M9", 416.000, 228.000], ["M9", 424.000, 212.000], ["M9", 424.000, 216.000], ["M9", 424.000, 220.000], ["M9", 424.000, 224.000], ["M9", 424.000, 228.000],
  ["M9", 456.000, 212.000], ["M9", 456.000, 216.000], ["M9", 456.000, 220.000], ["M9", 456.000, 224.000], ["M9", 456.000, 228.000], ["M9", 464.000, 212.000], ["M9", 464.000, 216.000], ["M9", 464.000, 220.000], ["M9", 464.000, 224.000], ["M9", 464.000, 228.000],
  ["M9", 496.000, 212.000], ["M9", 496.000, 216.000], ["M9", 496.000, 220.000], ["M9", 496.000, 224.000], ["M9", 496.000, 228.000], ["M9", 504.000, 212.000], ["M9", 504.000, 216.000], ["M9", 504.000, 220.000], ["M9", 504.000, 224.000], ["M9", 504.000, 228.000],
  ["M9", 536.000, 212.000], ["M9", 536.000, 216.000], ["M9", 536.000, 220.000], ["M9", 536.000, 224.000], ["M9", 536.000, 228.000], ["M9", 544.000, 212.000], ["M9", 544.000, 216.000], ["M9", 544.000, 220.000], ["M9", 544.000, 224.000], ["M9", 544.000, 228.000],
]
# VSS, 78 bumps
sources.VSS = [
  ["M9", 36.000, 32.000], ["M9", 36.000, 36.000], ["M9", 36.000, 40.000], ["M9", 36.000, 44.000], ["M9", 36.000, 48.000], ["M9", 44.000, 32.000], ["M9", 44.000, 36.000], ["M9", 44.000, 40.000], ["M9", 44.000, 44.000], ["M9", 44.000, 48.000],
  ["M9", 76.000, 32.000], ["M9", 76.000, 36.000], ["M9", 76.000, 40.000], ["M9", 76.000, 44.000], ["M9", 76.000, 48.000], ["M9", 84.000, 32.000], ["M9", 84.000, 36.000], ["M9", 84.000, 40.000], ["M9", 84.000, 44.000], ["M9", 84.000, 48.000],
  ["M9", 116.000, 32.000], ["M9", 116.000, 36.000], ["M9", 116.000, 40.000], ["M9", 116.000, 44.000], ["M9", 116.000, 48.000], ["M9", 124.000, 32.000], ["M9", 124.000, 36.000], ["M9", 124.000, 40.000], ["M9", 124.000, 44.000], ["M9", 124.000, 48.000],
  ["M9", 156.000, 32.000], ["M9", 156.000, 36.000], ["M9", 156.000, 40.000], ["M9", 156.000, 44.000], ["M9", 156.000, 48.000], ["M9", 164.000, 32.000], ["M9", 164.000, 36.000], ["M9", 164.000, 40.000], ["M9", 164.000, 44.000], ["M9", 164.000, 48.000],
  ["M9", 196.000, 32.000], ["M9", 196.000, 36.000], ["M9", 196.000, 40.000], ["M9", 196.000, 44.000], ["M9", 196.000, 48.000], ["M9", 204.000, 32.000], ["M9", 204.000, 36.000], ["M9", 204.000, 40.000], ["M9", 204.000, 44.000], ["M9", 204.000, 48.000],
  ["M9", 236.000, 32.000], ["M9", 236.000, 36.000], ["M9", 236.000, 40.000], ["M9", 236.000, 44.000], ["M9", 236.000, 48.000], ["M9", 244.000, 32.000], ["M9", 244.000, 36.000], ["M9", 244.000, 40.000], ["M9", 244.000, 44.000], ["M9", 244.000, 48.000],
  ["M9", 276.000, 32.000], ["M9", 276.000, 36.000], ["M9", 276.000, 40.000], ["M9", 276.000, 44.000], ["M9", 276.000, 48.000], ["M9", 284.000, 32.000], ["M9", 284.000, 36.000], ["M9", 284.000, 40.000], ["M9", 284.000, 44.000], ["M9", 284.000, 48.000],
  ["M9", 316.000, 32.000], ["M9", 316.000, 36.000], ["M9", 316.000, 40.000], ["M9", 316.000, 44.000], ["M9", 316.000, 48.000], ["M9", 324.000, 32.000], ["M9", 324.000, 36.000], ["M9", 324.000, 40.000], ["M9", 324.000, 44.000], ["M9", 324.000, 48.000],
  ["M9", 356.000, 32.000], ["M9", 356.000, 36.000], ["M9", 356.000, 40.000], ["M9", 356.000, 44.000], ["M9", 356.000, 48.000], ["M9", 364.000, 32.000], ["M9", 364.000, 36.000], ["M9", 364.000, 40.000], ["M9", 364.000, 44.000], ["M9", 364.000, 48.000],
  ["M9", 396.000, 32.000], ["M9", 396.000, 36.000], ["M9", 396.000, 40.000], ["M9", 396.000, 44.000], ["M9", 396.000, 48.000], ["M9", 404.000, 32.000], ["M9", 404.000, 36.000], ["M9", 404.000, 40.000], ["M9", 404.000, 44.000], ["M9", 404.000, 48.000],
  ["M9", 436.000, 32.000], ["M9", 436.000, 36.000], ["M9", 436.000, 40.000], ["M9", 436.000, 44.000], ["M9", 436.000, 48.000], ["M9", 444.000, 32.000], ["M9", 444.000, 36.000], ["M9", 444.000, 40.000], ["M9", 444.000, 44.000], ["M9", 444.000, 48.000],
  ["M9", 476.000, 32.000], ["M9", 476.000, 36.000], ["M9", 476.000, 40.000], ["M9", 476.000, 44.000], ["M9", 476.000, 48.000], ["M9", 484.000, 32.000], ["M9", 484.000, 36.000], ["M9", 484.000, 40.000], ["M9", 484.000, 44.000], ["M9", 484.000, 48.000],
  ["M9", 516.000, 32.000], ["M9", 516.000, 36.000], ["M9", 516.000, 40.000], ["M9", 516.000, 44.000], ["M9", 516.000, 48.000], ["M9", 524.000, 32.000], ["M9", 524.000, 36.000], ["M9", 524.000, 40.000], ["M9", 524.000, 44.000], ["M9", 524.000, 48.000],
  ["M9", 36.000, 72.000], ["M9", 36.000, 76.000], ["M9", 36.000, 80.000], ["M9", 36.000, 84.000], ["M9", 36.000, 88.000], ["M9", 44.000, 72.000], ["M9", 44.000, 76.000], ["M9", 44.000, 80.000], ["M9", 44.000, 84.000], ["M9", 44.000, 88.000],
  ["M9", 76.000, 72.000], ["M9", 76.000, 76.000], ["M9", 76.000, 80.000], ["M9", 76.000, 84.000], ["M9", 76.000, 88.000], ["M9", 84.000, 72.000], ["M9", 84.000, 76.000], ["M9", 84.000, 80.000], ["M9", 84.000, 84.000], ["M9", 84.000, 88.000],
  ["M9", 116.000, 72.000], ["M9", 116.000, 76.000], ["M9", 116.000, 80.000], ["M9", 116.000, 84.000], ["M9", 116.000, 88.000], ["M9", 124.000, 72.000], ["M9", 124.000, 76.000], ["M9", 124.000, 80.000], ["M9", 124.000, 84.000], ["M9", 124.000, 88.000],
  ["M9", 156.000, 72.000], ["M9", 156.000, 76.000], ["M9", 156.000, 80.000], ["M9", 156.000, 84.000], ["M9", 156.000, 88.000], ["M9", 164.000, 72.000], ["M9", 164.000, 76.000], ["M9", 164.000, 80.000], ["M9", 164.000, 84.000], ["M9", 164.000, 88.000],
  ["M9", 196.000, 72.000], ["M9", 196.000, 76.000], ["M9", 196.000, 80.000], ["M9", 196.000, 84.000], ["M9", 196.000, 88.000], ["M9", 204.000, 72.000], ["M9", 204.000, 76.000], ["M9", 204.000, 80.000], ["M9", 204.000, 84.000], ["M9", 204.000, 88.000],
  ["M9", 236.000, 72.000], ["M9", 236.000, 76.000], ["M9", 236.000, 80.000], ["M9", 236.000, 84.000], ["M9", 236.000, 88.000], ["M9", 244.000, 72.000], ["M9", 244.000, 76.000], ["M9", 244.000, 80.000], ["M9", 244.000, 84.000], ["M9", 244.000, 88.000],
  ["M9", 276.000, 72.000], ["M9", 276.000, 76.000], ["M9", 276.000, 80.000], ["M9", 276.000, 84.000], ["M9", 276.000, 88.000], ["M9", 284.000, 72.000], ["M9", 284.000, 76.000], ["M9", 284.000, 80.000], ["M9", 284.000, 84.000], ["M9", 284.000, 88.000],
  ["M9", 316.000, 72.000], ["M9", 316.000, 76.000], ["M9", 316.000, 80.000], ["M9", 316.000, 84.000], ["M9", 316.000, 88.000], ["M9", 324.000, 72.000], ["M9", 324.000, 76.000], ["M9", 324.000, 80.000], ["M9", 324.000, 84.000], ["M9", 324.000, 88.000],
  ["M9", 356.000, 72.000], ["M9", 356.000, 76.000], ["M9", 356.000, 80.000], ["M9", 356.000, 84.000], ["M9", 356.000, 88.000], ["M9", 364.000, 72.000], ["M9", 364.000, 76.000], ["M9", 364.000, 80.000], ["M9", 364.000, 84.000], ["M9", 364.000, 88.000],
  ["M9", 396.000, 72.000], ["M9", 396.000, 76.000], ["M9", 396.000, 80.000], ["M9", 396.000, 84.000], ["M9", 396.000, 88.000], ["M9", 404.000, 72.000], ["M9", 404.000, 76.000], ["M9", 404.000, 80.000], ["M9", 404.000, 84.000], ["M9", 404.000, 88.000],
  ["M9", 436.000, 72.000], ["M9", 436.000, 76.000], ["M9", 436.000, 80.000], ["M9", 436.000, 84.000], ["M9", 436.000, 88.000], ["M9", 444.000, 72.000], ["M9", 444.000, 76.000], ["M9", 444.000, 80.000], ["M9", 444.000, 84.000], ["M9", 444.000, 88.000],
  ["M9", 476.000, 72.000], ["M9", 476.000, 76.000], ["M9", 476.000, 80.000], ["M9", 476.000, 84.000], ["M9", 476.000, 88.000], ["M9", 484.000, 72.000], ["M9", 484.000, 76.000], ["M9", 484.000, 80.000], ["M9", 484.000, 84.000], ["M9", 484.000, 88.000],
  ["M9", 516.000, 72.000], ["M9", 516.000, 76.000], ["M9", 516.000, 80.000], ["M9", 516.000, 84.000], ["M9", 516.000, 88.000], ["M9", 524.000, 72.000], ["M9", 524.000, 76.000], ["M9", 524.000, 80.000], ["M9", 524.000, 84.000], ["M9", 524.000, 88.000],
  ["M9", 36.000, 112.000], ["M9", 36.000, 116.000], ["M9", 36.000, 120.000], ["M9", 36.000, 124.000], ["M9", 36.000, 128.000], ["M9", 44.000, 112.000], ["M9", 44.000, 116.000], ["M9", 44.000, 120.000], ["M9", 44.000, 124.000], ["M9", 44.000, 128.000],
  ["M9", 76.000, 112.000], ["M9", 76.000, 116.000], ["M9", 76.000, 120.000], ["M9", 76.000, 124.000], ["M9", 76.000, 128.000], ["M9", 84.000, 112.000], ["M9", 84.000, 116.000], ["M9", 84.000, 120.000], ["M9", 84.000, 124.000], ["M9", 84.000, 128.000],
  ["M9", 116.000, 112.000], ["M9", 116.000, 116.000], ["M9", 116.000, 120.000], ["M9", 116.000, 124.000], ["M9", 116.000, 128.000], ["M9", 124.000, 112.000], ["M9", 124.000, 116.000], ["M9", 124.000, 120.000], ["M9", 124.000, 124.000], ["M9", 124.000, 128.000],
  ["M9", 156.000, 112.000], ["M9", 156.000, 116.000], ["M9", 156.000, 120.000], ["M9", 156.000, 124.000], ["M9", 156.000, 128.000], ["M9", 164.000, 112.000], ["M9", 164.000, 116.000], ["M9", 164.000, 120.000], ["M9", 164.000, 124.000], ["M9", 164.000, 128.000],
  ["M9", 196.000, 112.000], ["M9", 196.000, 116.000], ["M9", 196.000, 120.000], ["M9", 196.000, 124.000], ["M9", 196.000, 128.000], ["M9", 204.000, 112.000], ["M9", 204.000, 116.000], ["M9", 204.000, 120.000], ["M9", 204.000, 124.000], ["M9", 204.000, 128.000],
  ["M9", 236.000, 112.000], ["M9", 236.000, 116.000], ["M9", 236.000, 120.000], ["M9", 236.000, 124.000], ["M9", 236.000, 128.000], ["M9", 244.000, 112.000], ["M9", 244.000, 116.000], ["M9", 244.000, 120.000], ["M9", 244.000, 124.000], ["M9", 244.000, 128.000],
  ["M9", 276.000, 112.000], ["M9", 276.000, 116.000], ["M9", 276.000, 120.000], ["M9", 276.000, 124.000], ["M9", 276.000, 128.000], ["M9", 284.000, 112.000], ["M9", 284.000, 116.000], ["M9", 284.000, 120.000], ["M9", 284.000, 124.000], ["M9", 284.000, 128.000],
  ["M9", 316.000, 112.000], ["M9", 316.000, 116.000], ["M9", 316.000, 120.000], ["M9", 316.000, 124.000], ["M9", 316.000, 128.000], ["M9", 324.000, 112.000], ["M9", 324.000, 116.000], ["M9", 324.000, 120.000], ["M9", 324.000, 124.000], ["M9", 324.000, 128.000],
  ["M9", 356.000, 112.000], ["M9", 356.000, 116.000], ["M9", 356.000, 120.000], ["M9", 356.000, 124.000], ["M9", 356.000, 128.000], ["M9", 364.000, 112.000], ["M9", 364.000, 116.000], ["M9", 364.000, 120.000], ["M9", 364.000, 124.000], ["M9", 364.000, 128.000],
  ["M9", 396.000, 112.000], ["M9", 396.000, 116.000], ["M9", 396.000, 120.000], ["M9", 396.000, 124.000], ["M9", 396.000, 128.000], ["M9", 404.000, 112.000], ["M9", 404.000, 116.000], ["M9", 404.000, 120.000], ["M9", 404.000, 124.000], ["M9", 404.000, 128.000],
  ["M9", 436.000, 112.000], ["M9", 436.000, 116.000], ["M9", 436.000, 120.000], ["M9", 436.000, 124.000], ["M9", 436.000, 128.000], ["M9", 444.000, 112.000], ["M9", 444.000, 116.000], ["M9", 444.000, 120.000], ["M9", 444.000, 124.000], ["M9", 444.000, 128.000],
  ["M9", 476.000, 112.000], ["M9", 476.000, 116.000], ["M9", 476.000, 120.000], ["M9", 476.000, 124.000], ["M9", 476.000, 128.000], ["M9", 484.000, 112.000], ["M9", 484.000, 116.000], ["M9", 484.000, 120.000], ["M9", 484.000, 124.000], ["M9", 484.000, 128.000],
  ["M9", 516.000, 112.000], ["M9", 516.000, 116.000], ["M9", 516.000, 120.000], ["M9", 516.000, 124.000], ["M9", 516.000, 128.000], ["M9", 524.000, 112.000], ["M9", 524.000, 116.000], ["M9", 524.000, 120.000], ["M9", 524.000, 124.000], ["M9", 524.000, 128.000],
  ["M9", 36.000, 152.000], ["M9", 36.000, 156.000], ["M9", 36.000, 160.000], ["M9", 36.000, 164.000], ["M9", 36.000, 168.000], ["M9", 44.000, 152.000], ["M9", 44.000, 156.000], ["M9", 44.000, 160.000], ["M9", 44.000, 164.000], ["M9", 44.000, 168.000],
  ["M9", 76.000, 152.000], ["M9", 76.000, 156.000], ["M9", 76.000, 160.000], ["M9", 76.000, 164.000], ["M9", 76.000, 168.000], ["M9", 84.000, 152.000], ["M9", 84.000, 156.000], ["M9", 84.000, 160.000], ["M9", 84.000, 164.000], ["M9", 84.000, 168.000],
  ["M9", 116.000, 152.000], ["M9", 116.000, 156.000], ["M9", 116.000, 160.000], ["M9", 116.000, 164.000], ["M9", 116.000, 168.000], ["M9", 124.000, 152.000], ["M9", 124.000, 156.000], ["M9", 124.000, 160.000], ["M9", 124.000, 164.000], ["M9", 124.000, 168.000],
  ["M9", 156.000, 152.000], ["M9", 156.000, 156.000], ["M9", 156.000, 160.000], ["M9", 156.000, 164.000], ["M9", 156.000, 168.000], ["M9", 164.000, 152.000], ["M9", 164.000, 156.000], ["M9", 164.000, 160.000], ["M9", 164.000, 164.000], ["M9", 164.000, 168.000],
  ["M9", 196.000, 152.000], ["M9", 196.000, 156.000], ["M9", 196.000, 160.000], ["M9", 196.000, 164.000], ["M9", 196.000, 168.000], ["M9", 204.000, 152.000], ["M9", 204.000, 156.000], ["M9", 204.000, 160.000], ["M9", 204.000, 164.000], ["M9", 204.000, 168.000],
  ["M9", 236.000, 152.000], ["M9", 236.000, 156.000], ["M9", 236.000, 160.000], ["M9", 236.000, 164.000], ["M9", 236.000, 168.000], ["M9", 244.000, 152.000], ["M9", 244.000, 156.000], ["M9", 244.000, 160.000], ["M9", 244.000, 164.000], ["M9", 244.000, 168.000],
  ["M9", 276.000, 152.000], ["M9", 276.000, 156.000], ["M9", 276.000, 160.000], ["M9", 276.000, 164.000], ["M9", 276.000, 168.000], ["M9", 284.000, 152.000], ["M9", 284.000, 156.000], ["M9", 284.000, 160.000], ["M9", 284.000, 164.000], ["M9", 284.000, 168.000],
  ["M9", 316.000, 152.000], ["M9", 316.000, 156.000], ["M9", 316.000, 160.000], ["M9", 316.000, 164.000], ["M9", 316.000, 168.000], ["M9", 324.000, 152.000], ["M9", 324.000, 156.000], ["M9", 324.000, 160.000], ["M9", 324.000, 164.000], ["M9", 324.000, 168.000],
  ["M9", 356.000, 152.000], ["M9", 356.000, 156.000], ["M9", 356.000, 160.000], ["M9", 356.000, 164.000], ["M9", 356.000, 168.000], ["M9", 364.000, 152.000], ["M9", 364.000, 156.000], ["M9", 364.000, 160.000], ["M9", 364.000, 164.000], ["M9", 364.000, 168.000],
  ["M9", 396.000, 152.000], ["M9", 396.000, 156.000], ["M9", 396.000, 160.000], ["M9", 396.000, 164.000], ["M9", 396.000, 168.000], ["M9", 404.000, 152.000], ["M9", 404.000, 156.000], ["M9", 404.000, 160.000], ["M9", 404.000, 164.000], ["M9", 404.000, 168.000],
  ["M9", 436.000, 152.000], ["M9", 436.000, 156.000], ["M9", 436.000, 160.000], ["M9", 436.000, 164.000], ["M9", 436.000, 168.000], ["M9", 444.000, 152.000], ["M9", 444.000, 156.000], ["M9", 444.000, 160.000], ["M9", 444.000, 164.000], ["M9", 444.000, 168.000],
  ["M9", 476.000, 152.000], ["M9", 476.000, 156.000], ["M9", 476.000, 160.000], ["M9", 476.000, 164.000], ["M9", 476.000, 168.000], ["M9", 484.000, 152.000], ["M9", 484.000, 156.000], ["M9", 484.000, 160.000], ["M9", 484.000, 164.000], ["M9", 484.000, 168.000],
  ["M9", 516.000, 152.000], ["M9", 516.000, 156.000], ["M9", 516.000, 160.000], ["M9", 516.000, 164.000], ["M9", 516.000, 168.000], ["M9", 524.000, 152.000], ["M9", 524.000, 156.000], ["M9", 524.000, 160.000], ["M9", 524.000, 164.000], ["M9", 524.000, 168.000],
  ["M9", 36.000, 192.000], ["M9", 36.000, 196.000], ["M9", 36.000, 200.000], ["M9", 36.000, 204.000], ["M9", 36.000, 208.000], ["M9", 44.000, 192.000], ["M9", 44.000, 196.000], ["M9", 44.000, 200.000], ["M9", 44.000, 204.000], ["M9", 44.000, 208.000],
  ["M9", 76.000, 192.000], ["M9", 76.000, 196.000], ["M9", 76.000, 200.000], ["M9", 76.000, 204.000], ["M9", 76.000, 208.000], ["M9", 84.000, 192.000], ["M9", 84.000, 196.000], ["M9", 84.000, 200.000], ["M9", 84.000, 204.000], ["M9", 84.000, 208.000],
  ["M9", 116.000, 192.000], ["M9", 116.000, 196.000], ["M9", 116.000, 200.000], ["M9", 116.000, 204.000], ["M9", 116.000, 208.000], ["M9", 124.000, 192.000], ["M9", 124.000, 196.000], ["M9", 124.000, 200.000], ["M9", 124.000, 204.000], ["M9", 124.000, 208.000],
  ["M9", 156.000, 192.000], ["M9", 156.000, 196.000], ["M9", 156.000, 200.000], ["M9", 156.000, 204.000], ["M9", 156.000, 208.000], ["M9", 164.000, 192.000], ["M9", 164.000, 196.000], ["M9", 164.000, 200.000], ["M9", 164.000, 204.000], ["M9", 164.000, 208.000],
  ["M9", 196.000, 192.000], ["M9", 196.000, 196.000], ["M9", 196.000, 200.000], ["M9", 196.000, 204.000], ["M9", 196.000, 208.000], ["M9", 204.000, 192.000], ["M9", 204.000, 196.000], ["M9", 204.000, 200.000], ["M9", 204.000, 204.000], ["M9", 204.000, 208.000],
  ["M9", 236.000, 192.000], ["M9", 236.000, 196.000], ["M9", 236.000, 200.000], ["M9", 236.000, 204.000], ["M9", 236.000, 208.000], ["M9", 244.000, 192.000], ["M9", 244.000, 196.000], ["M9", 244.000, 200.000], ["M9", 244.000, 204.000], ["M9", 244.000, 208.000],
  ["M9", 276.000, 192.000], ["M9", 276.000, 196.000], ["M9", 276.000, 200.000], ["M9", 276.000, 204.000], ["M9", 276.000, 208.000], ["M9", 284.000, 192.000], ["M9", 284.000, 196.000], ["M9", 284.000, 200.000], ["M9", 284.000, 204.000], ["M9", 284.000, 208.000],
  ["M9", 316.000, 192.000], ["M9", 316.000, 196.000], ["M9", 316.000, 200.000], ["M9", 316.000, 204.000], ["M9", 316.000, 208.000], ["M9", 324.000, 192.000], ["M9", 324.000, 196.000], ["M9", 324.000, 200.000], ["M9", 324.000, 204.000], ["M9", 324.000, 208.000],
  ["M9", 356.000, 192.000], ["M9", 356.000, 196.000], ["M9", 356.000, 200.000], ["M9", 356.000, 204.000], ["M9", 356.000, 208.000], ["M9", 364.000, 192.000], ["M9", 364.000, 196.000], ["M9", 364.000, 200.000], ["M9", 364.000, 204.000], ["M9", 364.000, 208.000],
  ["M9", 396.000, 192.000], ["M9", 396.000, 196.000], ["M9", 396.000, 200.000], ["M9", 396.000, 204.000], ["M9", 396.000, 208.000], ["M9", 404.000, 192.000], ["M9", 404.000, 196.000], ["M9", 404.000, 200.000], ["M9", 404.000, 204.000], ["M9", 404.000, 208.000],
  ["M9", 436.000, 192.000], ["M9", 436.000, 196.000], ["M9", 436.000, 200.000], ["M9", 436.000, 204.000], ["M9", 436.000, 208.000], ["M9", 444.000, 192.000], ["M9", 444.000, 196.000], ["M9", 444.000, 200.000], ["M9", 444.000, 204.000], ["M9", 444.000, 208.000],
  ["M9", 476.000, 192.000], ["M9", 476.000, 196.000], ["M9", 476.000, 200.000], ["M9", 476.000, 204.000], ["M9", 476.000, 208.000], ["M9", 484.000, 192.000], ["M9", 484.000, 196.000], ["M9", 484.000, 200.000], ["M9", 484.000, 204.000], ["M9", 484.000, 208.000],
  ["M9", 516.000, 192.000], ["M9", 516.000, 196.000], ["M9", 516.000, 200.000], ["M9", 516.000, 204.000], ["M9", 516.000, 208.000], ["M9", 524.000, 192.000], ["M9", 524.000, 196.000], ["M9", 524.000, 200.000], ["M9", 524.000, 204.000], ["M9", 524.000, 208.000],
  ["M9", 36.000, 232.000], ["M9", 36.000, 236.000], ["M9", 36.000, 240.000], ["M9", 36.000, 244.000], ["M9", 44.000, 232.000], ["M9", 44.000, 236.000], ["M9", 44.000, 240.000], ["M9", 44.000, 244.000],
  ["M9", 76.000, 232.000], ["M9", 76.000, 236.000], ["M9", 76.000, 240.000], ["M9", 76.000, 244.000], ["M9", 84.000, 232.000], ["M9", 84.000, 236.000], ["M9", 84.000, 240.000], ["M9", 84.000, 244.000],
  ["M9", 116.000, 232.000], ["M9", 116.000, 236.000], ["M9", 116.000, 240.000], ["M9", 116.000, 244.000], ["M9", 124.000, 232.000], ["M9", 124.000, 236.000], ["M9", 124.000, 240.000], ["M9", 124.000, 244.000],
  ["M9", 156.000, 232.000], ["M9", 156.000, 236.000], ["M9", 156.000, 240.000], ["M9", 156.000, 244.000], ["M9", 164.000, 232.000], ["M9", 164.000, 236.000], ["M9", 164.000, 240.000], ["M9", 164.000, 244.000],
  ["M9", 196.000, 232.000], ["M9", 196.000, 236.000], ["M9", 196.000, 240.000], ["M9", 196.000, 244.000], ["M9", 204.000, 232.000], ["M9", 204.000, 236.000], ["M9", 204.000, 240.000], ["M9", 204.000, 244.000],
  ["M9", 236.000, 232.000], ["M9", 236.000, 236.000], ["M9", 236.000, 240.000], ["M9", 236.000, 244.000], ["M9", 244.000, 232.000], ["M9", 244.000, 236.000], ["M9", 244.000, 240.000], ["M9", 244.000, 244.000],
  ["M9", 276.000, 232.000], ["M9", 276.000, 236.000], ["M9", 276.000, 240.000], ["M9", 276.000, 244.000], ["M9", 284.000, 232.000], ["M9", 284.000, 236.000], ["M9", 284.000, 240.000], ["M9", 284.000, 244.000],
  ["M9", 316.000, 232.000], ["M9", 316.000, 236.000], ["M9", 316.000, 240.000], ["M9", 316.000, 244.000], ["M9", 324.000, 232.000], ["M9", 324.000, 236.000], ["M9", 324.000, 240.000], ["M9", 324.000, 244.000],
  ["M9", 356.000, 232.000], ["M9", 356.000, 236.000], ["M9", 356.000, 240.000], ["M9", 356.000, 244.000], ["M9", 364.000, 232.000], ["M9", 364.000, 236.000], ["M9", 364.000, 240.000], ["M9", 364.000, 244.000],
  ["M9", 396.000, 232.000], ["M9", 396.000, 236.000], ["M9", 396.000, 240.000], ["M9", 396.000, 244.000], ["M9", 404.000, 232.000], ["M9", 404.000, 236.000], ["M9", 404.000, 240.000], ["M9", 404.000, 244.000],
  ["M9", 436.000, 232.000], ["M9", 436.000, 236.000], ["M9", 436.000, 240.000], ["M9", 436.000, 244.000], ["M9", 444.000, 232.000], ["M9", 444.000, 236.000], ["M9", 444.000, 240.000], ["M9", 444.000, 244.000],
  ["M9", 476.000, 232.000], ["M9", 476.000, 236.000], ["M9", 476.000, 240.000], ["M9", 476.000, 244.000], ["M9", 484.000, 232.000], ["M9", 484.000, 236.000], ["M9", 484.000, 240.000], ["M9", 484.000, 244.000],
  ["M9", 516.000, 232.000], ["M9", 516.000, 236.000], ["M9", 516.000, 240.000], ["M9", 516.000, 244.000], ["M9", 524.000, 232.000], ["M9", 524.000, 236.000], ["M9", 524.000, 240.000], ["M9", 524.000, 244.000],
]
