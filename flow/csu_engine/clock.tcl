source flow/csu_engine/setup.tcl
source flow/common/scan.tcl
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set db_block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wire at 51 ohm/um, while the tree runs on M4 and
# M5 at about 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops and costs hold buffers on every SRAM input. Their clock
# pins leave clk for the build and join the register tree afterwards.
set srams [lmap path {u_tmpl_a u_tmpl_b u_norm u_map} { find_macro $path }]

# With sram_clock_gates, each SRAM's clock pin is driven by the clock gate of
# its wrapper. The gate is found from the pin, and leaves clk for the build
# too, so that the tree builder sees neither; the gated net stays.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set sram_gates [dict create]
foreach sram $srams {
  set pin [$sram findITerm clk]
  if {$sram_clock_gates} {
    set gate [net_driver [$pin getNet]]
    set wrapper [string range [$sram getName] 0 [string last . [$sram getName]]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || ![string match $wrapper* [$gate getName]]} {
      error "sram clock: [$sram getName] is not driven by a clock gate of its wrapper"
    }
    dict set sram_gates [$sram getName] $gate
    [$gate findITerm CLK] disconnect
  }
  $pin disconnect
}

# TREE
# The engine builds its own tree from the clk pin in the middle of the south
# edge, for the slow corner. LVT buffers only, and the sink slew is held under
# the 60 ps limit that sign-off measures at the typical corner.
set lvt [dict get $vt_tag [lindex $vt_list 0]]
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_$lvt \
  -buf_list [list BUFx4f_ASAP7_75t_$lvt BUFx6f_ASAP7_75t_$lvt BUFx8_ASAP7_75t_$lvt BUFx12f_ASAP7_75t_$lvt] \
  -max_sink_slew 50

# GATES WITH NO TREE
# The tree builder may leave the net of a small bank bare, with the gate
# driving its flops alone. Each such gate gets one buffer, so that the slew
# at its flops holds.
set bare_gates 0
foreach inst [$db_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  set bare 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr sinks
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set bare 0 }
  }
  if {!$bare || $sinks == 0} continue
  incr bare_gates
  insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_$lvt \
    -buffer_name clkbuf_gate_$bare_gates -net_name clknet_gate_$bare_gates
  puts "clock gate [$inst getName]: $sinks flops had no tree, now behind a buffer"
}
puts "clock gates: $bare_gates bare nets buffered"

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside its pin edge, fed from
# the net that feeds the nearest ungated leaf. The pin then sees about the
# flops' insertion delay, over a short wire. With sram_clock_gates, the
# buffer is fed from the wrapper's gated net instead, and the gate from the
# net one level above, so that gate and buffer take the places of a tree
# buffer and the leaf.
proc is_ungated_clock {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$db_block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {[is_ungated_clock $net]} { lappend leaves $driver }
}

set buffer_gap [dbu $sram_buffer_gap]
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaf ""
  set best_distance Inf
  foreach driver $leaves {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set leaf $driver
      set best_distance $distance
    }
  }

  set master [$leaf getMaster]
  if {$sram_buffer_cell ne ""} { set master [[ord::get_db] findMaster $sram_buffer_cell$lvt] }
  set name clkbuf_sram_[string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $db_block $master $name]
  if {[$sram getOrient] eq "MY"} {
    set x [expr {$pin_x + $buffer_gap}]
  } else {
    set x [expr {$pin_x - $buffer_gap - [$master getWidth]}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set feed [[$leaf findITerm A] getNet]
  if {$sram_clock_gates} {
    set gate [dict get $sram_gates [$sram getName]]
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    [$buffer findITerm A] connect $gated
    set upper_driver [net_driver $feed]
    if {$upper_driver ne "" && [[$upper_driver getMaster] findMTerm A] ne "NULL"} {
      set feed [[$upper_driver findITerm A] getNet]
    }
    [$gate findITerm CLK] connect $feed
    # The gate stands beside the buffer, on the side away from the pin.
    set gate_master [$gate getMaster]
    if {[$sram getOrient] eq "MY"} {
      set gate_x [expr {$x + [$master getWidth]}]
    } else {
      set gate_x [expr {$x - [$gate_master getWidth]}]
    }
    $gate setLocation $gate_x [expr {$pin_y - [$gate_master getHeight] / 2}]
    $gate setPlacementStatus PLACED
  } else {
    [$buffer findITerm A] connect $feed
  }
  set net [odb::dbNet_create $db_block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  if {$sram_clock_gates} {
    puts [format "sram clock: %s through gate %s from %s, beside %s (%.1f um away)" \
      [$sram getName] [$gate getName] [$feed getName] [$leaf getName] [um $best_distance]]
  } else {
    puts [format "sram clock: %s from %s, beside %s (%.1f um away)" \
      [$sram getName] [$feed getName] [$leaf getName] [um $best_distance]]
  }
}

# The nets that feed the SRAM clock buffers (or their gates, with
# sram_clock_gates) run tens of microns from a small tree buffer. With
# sram_feed_cell set, their drivers take that cell, so that those inputs keep
# the slew limit at the slow corner.
if {$sram_feed_cell ne ""} {
  set feed_master [[ord::get_db] findMaster $sram_feed_cell$lvt]
  set resized {}
  foreach sram $srams {
    set fed [[$db_block findInst clkbuf_sram_[string map {. _} [$sram getName]]] findITerm A]
    if {$sram_clock_gates} { set fed [[dict get $sram_gates [$sram getName]] findITerm CLK] }
    foreach iterm [[$fed getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[lsearch $resized [$driver getName]] >= 0} continue
      puts "sram clock: [$driver getName] from [[$driver getMaster] getName] to [$feed_master getName]"
      $driver swapMaster $feed_master
      lappend resized [$driver getName]
    }
  }
}
# SRAM GATE FEEDS
# A gate may stand far from the buffer that drives its feed, and the feed's
# wire then sets the slew at the gate's clock input. With
# sram_gate_feed_cell set, such a gate gets a buffer of its own halfway
# along, and the feed net loses that branch.
if {$sram_clock_gates && $sram_gate_feed_cell ne ""} {
  set gate_feed_master [[ord::get_db] findMaster $sram_gate_feed_cell$lvt]
  foreach sram $srams {
    set gate [dict get $sram_gates [$sram getName]]
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    set driver [net_driver $feed]
    lassign [$driver getLocation] driver_x driver_y
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]
    if {$distance < [dbu $sram_gate_feed_reach]} continue
    set name clkbuf_gate_feed_[string map {. _} [$sram getName]]
    set buffer [odb::dbInst_create $db_block $gate_feed_master $name]
    $buffer setLocation [expr {($driver_x + $gate_x) / 2}] [expr {($driver_y + $gate_y) / 2}]
    $buffer setPlacementStatus PLACED
    $clock_pin disconnect
    [$buffer findITerm A] connect $feed
    set gate_net [odb::dbNet_create $db_block ${name}_net]
    $gate_net setSigType CLOCK
    [$buffer findITerm Y] connect $gate_net
    $clock_pin connect $gate_net
    puts [format "sram clock: %s fed through %s, %.1f um from %s" [$gate getName] $name [um $distance] [$driver getName]]
  }
}
global_connect
detailed_placement
report_clock_skew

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
order_chains_by_clock {0 1} $chain_tolerance

# TIMING REPAIR
# The SRAM inputs need about 50 ps of hold at every corner, which the
# libraries give. The margin covers the step from estimated to extracted
# wires.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15 -setup_margin $hold_setup_margin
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
