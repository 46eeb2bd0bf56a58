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

# CHANNEL LAYERS
# The bus wires between repeaters are kept off M2 and M3 in the channels,
# whose resistance is two to four times that of M4 to M7. The cut reaches a
# little past each channel edge, since the router counts a gcell that
# straddles the edge as outside the region and would lay the wires there.
set engine_boxes {}
for {set index 0} {$index < 8} {incr index} {
  lappend engine_boxes [[find_macro u_engine$index] getBBox]
}
set channel_boxes [list [list [um [[lindex $engine_boxes 4] xMin]] [expr {[um [[lindex $engine_boxes 4] yMax]] - $channel_cut_margin}] \
  [um [[lindex $engine_boxes 7] xMax]] [expr {[um [[lindex $engine_boxes 0] yMin]] + $channel_cut_margin}]]]
for {set column 1} {$column < 4} {incr column} {
  lappend channel_boxes [list [expr {[um [[lindex $engine_boxes [expr {$column - 1}]] xMax]] - $channel_cut_margin}] [um [[lindex $engine_boxes 4] yMin]] \
    [expr {[um [[lindex $engine_boxes $column] xMin]] + $channel_cut_margin}] [um [[lindex $engine_boxes 0] yMax]]]
}
foreach box $channel_boxes {
  foreach layer $channel_cut_layers {
    set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
  }
}
global_route -congestion_report_file $build_dir/route.congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin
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
check_routed_antennas $build_dir/route.antenna.rpt route

report_design_area
save_stage route
