source flow/balaton_csu/setup.tcl
source flow/balaton_csu/fences.tcl
source flow/common/scan.tcl
source flow/balaton_csu/arrival.tcl
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set db_block [ord::get_db_block]
set lvt [dict get $vt_tag [lindex $vt_list 0]]
set trunk_master [[ord::get_db] findMaster $trunk_cell$lvt]
set pad_cell_name $pad_cell$lvt

# TRUNK GEOMETRY
# The trunk runs along the middle row of the row channel. Every engine's
# clock pin faces the channel at the same offset inside the engine, so the
# middle of the outer two pins is the centre of a two-level branching of
# equal arms: half an engine pitch from the centre to each half, and the same
# again to each pair and on to each engine column.
set engine_x {}
for {set index 0} {$index < 4} {incr index} {
  set pin [[[find_macro u_engine$index] findITerm clk] getBBox]
  lappend engine_x [um [$pin xCenter]]
}
set channel_south [um [[[find_macro u_engine4] getBBox] yMax]]
set channel_north [um [[[find_macro u_engine0] getBBox] yMin]]
set channel_middle [expr {($channel_south + $channel_north) / 2}]
set engine_pitch [expr {[lindex $engine_x 1] - [lindex $engine_x 0]}]
set centre_x [expr {([lindex $engine_x 0] + [lindex $engine_x 3]) / 2}]

set channel_west Inf
set channel_east -Inf
foreach row [$db_block getRows] {
  if {![string match row_channel_* [$row getName]]} continue
  set channel_west [expr {min($channel_west, [um [[$row getBBox] xMin]])}]
  set channel_east [expr {max($channel_east, [um [[$row getBBox] xMax]])}]
  set site [$row getSite]
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set trunk_y [expr {$channel_south + floor(($channel_middle - $channel_south) / $row_height) * $row_height}]

# A clock buffer centred on x in the row at y, driven by the given net. The
# buffer is NAME_buf and drives the net NAME: a net named as an instance makes
# the parasitics file ambiguous, since its nodes read as that instance's pins.
proc clock_buffer {name x y input} {
  set inst [odb::dbInst_create $::db_block $::trunk_master ${name}_buf]
  set width [um [$::trunk_master getWidth]]
  set left [expr {$::channel_west + round(($x - $width / 2 - $::channel_west) / $::site_width) * $::site_width}]
  $inst setLocation [dbu $left] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::db_block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $name
  return $output
}

# Repeaters at equal steps between x1 and x2, no step longer than the trunk
# span. Returns the net that reaches x2.
proc clock_run {name x1 x2 y input} {
  set steps [expr {max(1, int(ceil(abs($x2 - $x1) / $::trunk_span)))}]
  set net $input
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$x1 + ($x2 - $x1) * $step / double($steps)}]
    set net [clock_buffer ${name}_$step $x $y $net]
  }
  return $net
}

# TRUNK
# From the clk pin on the west edge along the channel to its centre.
set trunk_cells {}
set clk_net [[$db_block findBTerm clk] getNet]
set register_pins {}
foreach iterm [$clk_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} { lappend register_pins $iterm }
}
set entry [clock_buffer clk_trunk_entry [expr {$channel_west + 1.0}] $trunk_y $clk_net]
set feed [clock_run clk_trunk_feed [expr {$channel_west + 1.0}] $centre_x $trunk_y $entry]
set centre [clock_buffer clk_trunk_centre $centre_x $trunk_y $feed]

# BRANCHES
# Each half drives a pair of engine columns, and each column buffer the two
# engines above and below it.
foreach side {west east} sign {-1 1} {
  set half [clock_buffer clk_trunk_$side [expr {$centre_x + $sign * $engine_pitch / 2}] $trunk_y $centre]
  set pair_x [expr {$centre_x + $sign * $engine_pitch}]
  set pair [clock_buffer clk_trunk_${side}_pair $pair_x $trunk_y $half]
  foreach column {0 1 2 3} {
    set x [lindex $engine_x $column]
    if {abs($x - $pair_x) > 0.75 * $engine_pitch} continue
    set leaf [clock_buffer clk_trunk_column$column $x $trunk_y $pair]
    foreach index [list $column [expr {$column + 4}]] {
      set iterm [[find_macro u_engine$index] findITerm clk]
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}

# COLUMN FEEDS
# The top registers of each column hang on a feed of their own from the
# trunk centre to that end of the channel, one row off the trunk. A feed's
# first buffer stands at a trunk arm's distance, as the branches' do, so the
# centre sees the same load on both sides.
set feed_y [dict create west [expr {$trunk_y - $row_height}] east [expr {$trunk_y + $row_height}]]
set feed_end [dict create west [expr {$channel_west + 3.0}] east [expr {$channel_east - 3.0}]]
foreach side {west east} sign {-1 1} {
  set y [dict get $feed_y $side]
  set x [expr {$centre_x + $sign * $engine_pitch / 2}]
  set start [clock_buffer clk_${side}_feed_0 $x $y $centre]
  set end_x [dict get $feed_end $side]
  set feed [clock_run clk_${side}_feed $x $end_x $y $start]
  dict set column_root $side [clock_buffer clk_$side $end_x $y $feed]
}
foreach iterm $register_pins {
  set side [expr {[lindex [[$iterm getInst] getLocation] 0] < [dbu $centre_x] ? "west" : "east"}]
  $iterm disconnect
  $iterm connect [dict get $column_root $side]
}
# The trunk keeps its hand-placed cells and wires through tree building and
# repair. The two column roots are left free for their trees.
foreach name $trunk_cells {
  set_dont_touch [get_cells ${name}_buf]
  if {$name ni {clk_west clk_east}} { set_dont_touch [get_nets $name] }
}

# COLUMN TREES
# The tree builder works below the two column roots alone, and leaves the
# hand-placed trunk as it stands.
clock_tree_synthesis -clk_nets {clk_west clk_east} \
  -root_buf $trunk_cell$lvt \
  -buf_list [lmap cell $tree_cells { string cat $cell $lvt }] \
  -max_sink_slew 50 -max_skew 25
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION DELAY
set engine_slew [get_property [get_pins u_engine0/clk] slew_max_rise]
set insertion [engine_insertion [lindex [dict get $block_libs $slow_corner] 0] $engine_slew]
puts [format "insertion: %.1f ps in the engines at a clock pin slew of %.1f ps" $insertion $engine_slew]

# BALANCE
# Delay buffers go in at the start of each column feed, one at a time, until
# the column's mean register arrival is within half a buffer of the engines'.
# They stand just ahead of the feed's first buffer, so that the long wire
# from the trunk centre keeps its strong driver.
set registers [registers_by_side $centre_x]
set target [engine_arrival]
foreach side {west east} sign {-1 1} {
  set pins [dict get $registers $side]
  set step 0.0
  set pads 0
  set first clk_${side}_feed_0_buf
  while {1} {
    set before [mean_arrival $pins]
    set gap [expr {$target - $before}]
    if {$pads > 0} { set step $last_step }
    if {$gap <= 0 || ($pads > 0 && $gap < $step / 2) || $pads >= $max_pads} break
    set x [expr {$centre_x + $sign * ($engine_pitch / 2 - 1.5 - $pads * 0.5)}]
    unset_dont_touch [get_cells $first]
    unset_dont_touch [get_nets -of_objects [get_pins $first/A]]
    set pad [insert_buffer -buffer_cell $pad_cell_name -load_pins [get_pins $first/A] \
      -location [list $x [dict get $feed_y $side]] -buffer_name clk_${side}_pad -net_name clk_${side}_delay]
    set_dont_touch [get_cells $first]
    set first [get_full_name $pad]
    set_dont_touch $pad
    set_dont_touch [get_nets -of_objects [get_pins $first/A]]
    set_dont_touch [get_nets -of_objects [get_pins $first/Y]]
    estimate_parasitics -placement
    set last_step [expr {[mean_arrival $pins] - $before}]
    incr pads
  }
  puts [format "balance: %s column %d delay buffers of %.1f ps, mean arrival %.1f ps against %.1f ps at the engines' registers" \
    $side $pads $step [mean_arrival $pins] $target]
}

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
leave_scan_enable_free
set_propagated_clock [all_clocks]

# CHAIN ORDER
# The chains are laid again along the tree, so that no hop launches from a
# flop that the clock reaches well before the next one.
estimate_parasitics -placement
set chain_tolerance 2.0        ;# ps of later arrival allowed from leaf to leaf
order_chains_by_clock {16 17} $chain_tolerance

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
settle_fences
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
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_engine$index/clk]
  puts [format "clock: u_engine%d/clk arrival %.1f ps, slew %.1f ps" $index \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
foreach side {west east} {
  puts [format "clock: %s column registers mean arrival %.1f ps, engine registers %.1f ps" \
    $side [mean_arrival [dict get $registers $side]] [engine_arrival]]
}
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/clock.setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/clock.hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/clock.setup.rpt

save_stage clock
