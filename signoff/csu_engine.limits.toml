kind = "block"
kit = "asap7"

# Estimate 26,000 cells; the ceiling is twice that.
cells = 52000

[limits]
# The size check's bar is cells times size_ratio, so this holds it at the ceiling above.
size_ratio = 1.0
# 2.5% per rail shared between levels: 0.5% inside the partition, 2.0% in the top grid.
ir_drop_pct = 0.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M5"

[power]
# Full-rate SRAM power for IR analysis, estimates.
macro_mw = { fakeram_256x64 = 4.0, fakeram7_128x64 = 2.0 }

# 160 cycles per cluster at 8 lanes, scaling by 8 over the lane count.
[[goal]]
figure = "engine_cycles_lane_product"
value = "bench_engine_cycles * bench_lanes"
max = 1280

# Outline fixed at RTL freeze: 128.952 x 122.580 um. It never grows.
[[goal]]
figure = "die_area_um2"
max = 15807
