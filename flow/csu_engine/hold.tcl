source flow/common/platform.tcl
set view_corner $fast_corner
source flow/csu_engine/setup.tcl
set ::clock_tree_built 1
open_stage clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# HOLD AT THE FAST CORNER ALONE
# With both corners loaded, the fast corner's arrivals take slews of the slow
# one, which showed SRAM address paths 50 ps later than they are. The tree
# stage repairs with both corners, and this session repairs again with the
# fast corner alone. Setup is repaired again after global routing.
estimate_parasitics -placement
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
report_wns -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/hold.hold_ends.rpt

save_stage hold
