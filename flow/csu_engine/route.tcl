source flow/csu_engine/setup.tcl
set ::clock_tree_built 1
open_stage clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/route.congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup

# A block's hold reads 4 to 6 ps worse in flat timing than alone, and an
# ECO re-times every instance, so repair keeps 12 ps in hand.
repair_timing -hold -hold_margin 12 -setup_margin $hold_setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_tns -min
report_wns -min

# FILL
# Fill and decap cells go in before the detailed route, so that the router
# sees them and no decap lands against a finished wire.
filler_placement $fill_masters
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5

# ANTENNAS
check_routed_antennas $build_dir/route.antenna.rpt route

report_design_area
save_stage route
