source flow/balaton_csu/setup.tcl
set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]
set db_block [ord::get_db_block]

# FINAL LAYOUT
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog $build_dir/final.v

# Files for the GDS merge: the cells' layout first, then each engine's.
set manifest [open $build_dir/final.files w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] { puts $manifest "lef [file normalize $lef]" }
foreach gds [concat $cell_gds $block_gds] { puts $manifest "gds [file normalize $gds]" }
close $manifest

# TRUNK WIRES
# Routed length of every trunk net. The arms of one level should match.
foreach net [lsort [lmap net [$db_block getNets] { $net getName }]] {
  if {![string match clk_trunk_* $net]} continue
  set wire [[$db_block findNet $net] getWire]
  if {$wire eq "NULL"} continue
  puts [format "trunk: %-24s %8.1f um" $net [um [$wire getLength]]]
}

# EXTRACTED TIMING
# The slow corner for setup and the fast one for hold, on the kit's one set
# of extraction rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_design_area
report_tns
report_wns
report_tns -min
report_wns -min
report_clock_skew
report_clock_skew -hold
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_engine$index/clk]
  puts [format "clock: u_engine%d/clk arrival %.1f ps, slew %.1f ps" $index \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final.electrical.rpt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/final.setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/final.hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/final.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/final.hold.rpt
