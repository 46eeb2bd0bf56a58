source flow/balaton_csu/setup.tcl
source flow/balaton_csu/fences.tcl
set ::clock_tree_built 1
open_stage clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The engines block M1 to M5, so the word bus and the record buses cross
# them on M6 and M7 and drop to M4 in the channels at the engine pins.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build_dir/route.congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin
settle_fences
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_tns -min
report_wns -min

# FILL
# Fill goes in before the detailed route, so that the router sees it and no
# decap lands against a finished wire.
filler_placement $fill_masters
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

# ANTENNAS
# The technology LEF has no antenna rules and the library no diode, so the
# check only reports, and stops the stage on a violation.
set antenna_nets [check_antennas -report_file $build_dir/route.antenna.rpt]
if {$antenna_nets != 0} {
  error "route: $antenna_nets nets break the antenna rules"
}

report_design_area
save_stage route
