source flow/csu_engine/setup.tcl
set ::clock_tree_built 1
open_stage clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $build_dir/route.congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_tns -min
report_wns -min

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
filler_placement $fill_masters
global_connect
check_placement

report_design_area
save_stage route
