kind = "block"
kit = "asap7"

# Release 1.3, the speed grade of release 1.2: 1.15 GHz at SS. Every other limit is release 1.2's.

# Estimate 13,000 cells of top logic; the ceiling is twice that.
cells = 26000

[limits]
# The size check's bar is cells times size_ratio, so this holds it at the ceiling above.
size_ratio = 1.0
# 2.5% per rail shared between levels: 2.0% in the top grid, 0.5% inside each partition.
ir_drop_pct = 2.0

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

# Candidate interface from the adjacent cluster builder, west edge. The neighbours' delays stay as at 943 ps.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Hit interface to the track fitter across the die, east edge.
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"

# One merged cluster every 20 cycles at 8 lanes, scaling by 8 over the lane count.
[[goal]]
figure = "cluster_interval_lane_product"
value = "bench_cluster_interval * bench_lanes"
max = 160

[[goal]]
figure = "engine_cycles_lane_product"
value = "bench_engine_cycles * bench_lanes"
max = 1280

# Release 1.1's outline: the die is at most 90% of release 1.0's 151,111 um2.
[[goal]]
figure = "die_area_um2"
max = 136000

# Release 1.2's energy per cycle: 280 mW at 943 ps is 303 mW at 870 ps, at TT on the workload.
[[goal]]
figure = "power_mw"
max = 303
