source flow/balaton_csu/setup.tcl
source flow/balaton_csu/arrival.tcl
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
# The slow corner for setup and the fast one for hold.
read_extracted_timing $build_dir/final.spef
report_design_area
report_slack_summary
report_clock_skew
report_clock_skew -hold
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_engine$index/clk]
  puts [format "clock: u_engine%d/clk arrival %.1f ps, slew %.1f ps" $index \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# BALANCE OF THE LEVELS
# The top registers' mean arrival on each side against the engines'
# registers, on the extracted wires.
set engine_slew [get_property [get_pins u_engine0/clk] slew_max_rise]
set insertion [engine_insertion [lindex [dict get $block_libs $slow_corner] 0] $engine_slew]
set centre_x [expr {([um [[[[find_macro u_engine0] findITerm clk] getBBox] xCenter]] \
  + [um [[[[find_macro u_engine3] findITerm clk] getBBox] xCenter]]) / 2}]
set registers [registers_by_side $centre_x]
foreach side {west east} {
  set mean [mean_arrival [dict get $registers $side]]
  puts [format "clock: %s column registers mean arrival %.1f ps, engine registers %.1f ps (%.1f ps inside), %+.1f ps" \
    $side $mean [engine_arrival] $insertion [expr {$mean - [engine_arrival]}]]
}
report_final_timing $build_dir
