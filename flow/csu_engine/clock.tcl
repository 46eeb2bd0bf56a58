source flow/csu_engine/setup.tcl
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# The platform prices clock wire at 51 ohm/um, while the tree runs on M4 and
# M5 at about 19 ohm/um.
set_wire_rc -clock -layer M5

# TREE
# The engine builds its own tree from the clk pin in the middle of the south
# edge. LVT buffers only, and the sink slew is held under the 60 ps limit
# that sign-off measures at the typical corner.
set lvt [dict get $vt_tag [lindex $vt_list 0]]
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_$lvt \
  -buf_list [list BUFx4f_ASAP7_75t_$lvt BUFx6f_ASAP7_75t_$lvt BUFx8_ASAP7_75t_$lvt BUFx12f_ASAP7_75t_$lvt] \
  -max_sink_slew 50
report_clock_skew

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
leave_scan_enable_free
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# CLOCKED TIMING
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_tns -min
report_wns -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/clock.setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/clock.hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/clock.setup.rpt

save_stage clock
