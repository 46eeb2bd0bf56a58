kind = "block"
kit = "asap7"

# Release 1.3, the speed grade of release 1.2: 1.15 GHz at SS. Every other limit is release 1.2's.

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
period_ns = 0.870
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M5"

[power]
# Full-rate SRAM power for IR analysis, estimates: the specification's 4 and 2 mW at 943 ps, scaled to 870 ps.
macro_mw = { fakeram_256x64 = 4.34, fakeram7_128x64 = 2.17 }

# 160 cycles per cluster at 8 lanes, scaling by 8 over the lane count.
[[goal]]
figure = "engine_cycles_lane_product"
value = "bench_engine_cycles * bench_lanes"
max = 1280

# Release 1.1's outline: the die is at most 90% of release 1.0's 15,807 um2.
[[goal]]
figure = "die_area_um2"
max = 14226

# Release 1.2's energy per cycle: 34.0 mW at 943 ps is 36.8 mW at 870 ps, at TT on the workload.
[[goal]]
figure = "power_mw"
max = 36.8
