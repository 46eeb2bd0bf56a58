# SETTINGS
# The top's setup file also reads the frozen engine's libraries. Its settings
# are therefore read in a scratch interpreter, and the ECO'd engine's views
# take the place of the frozen ones.
set settings [interp create]
$settings eval {proc source {file} {}}
set channel [open flow/balaton_csu/setup.tcl]
$settings eval [read $channel]
close $channel
foreach name {block sdc_file signal_layers clock_layers layer_adjustment route_hold_margin} {
  set $name [$settings eval [list set $name]]
}
interp delete $settings

# The first round starts from the frozen top, and a later one from the
# round before it.
set build_dir $::env(ECO_START)
set engine_dir $::env(ECO_ENGINE)
set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir
set block_lefs [list $engine_dir/views/csu_engine.lef]
set block_gds [list $engine_dir/final.gds]
set block_libs [dict create]
foreach corner {SS TT FF} {
  dict set block_libs $corner [list $engine_dir/views/csu_engine_$corner.lib]
}
source flow/common/setup.tcl
source flow/balaton_csu/fences.tcl

proc stop {message} {
  puts "ECO: FAIL $message"
  exit 1
}

# START LAYOUT
set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
set db_block [ord::get_db_block]

# ENGINE ABSTRACT
# The routed top stays valid only while the engine keeps its outline, pins
# and metal obstructions, so the ECO'd abstract must match the master that
# the top was routed with. Obstructions on implant layers are left out,
# since the top routes nothing there and an ECO may add a threshold flavour.
proc metal_layer {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  expr {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}}
}

proc lef_shapes {file name} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set shapes {}
  set size {}
  set inside 0
  set owner {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {!$inside} {
      if {$key eq "MACRO" && [lindex $words 1] eq $name} { set inside 1 }
      continue
    }
    switch -- $key {
      SIZE { set size [list [dbu [lindex $words 1]] [dbu [lindex $words 3]]] }
      PIN { set owner [list pin [lindex $words 1]] }
      OBS { set owner [list obstruction] }
      DIRECTION { lappend shapes [list {*}$owner direction [string tolower [lindex $words 1]]] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$owner eq "obstruction" && ![metal_layer $layer]} continue
        lappend shapes [list {*}$owner $layer {*}[lmap value [lrange $words 1 4] { dbu $value }]]
      }
      END {
        if {[lindex $words 1] eq $name} break
        if {[llength $words] == 1 && $owner eq "obstruction"} { set owner {} }
      }
    }
  }
  if {$size eq ""} { stop "$file holds no macro $name" }
  return [list $size [lsort $shapes]]
}

proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set owner [list pin [$mterm getName]]
    lappend shapes [list {*}$owner direction [string tolower [$mterm getIoType]]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list {*}$owner [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {![metal_layer [[$box getTechLayer] getName]]} continue
    lappend shapes [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [list [$master getWidth] [$master getHeight]] [lsort $shapes]]
}

set master [[ord::get_db] findMaster csu_engine]
lassign [master_shapes $master] routed_size routed_shapes
lassign [lef_shapes [lindex $block_lefs 0] csu_engine] eco_size eco_shapes
if {$routed_size ne $eco_size} {
  stop "the ECO'd engine is [join $eco_size { x }] dbu, the routed top holds [join $routed_size { x }]"
}
set missing 0
set added 0
foreach {kind from against} [list missing $routed_shapes $eco_shapes added $eco_shapes $routed_shapes] {
  set others [dict create]
  foreach shape $against { dict set others $shape 1 }
  foreach shape $from {
    if {[dict exists $others $shape]} continue
    if {[incr $kind] <= 10} { puts "  $kind in the ECO'd abstract: $shape" }
  }
}
if {$missing || $added} {
  stop "the ECO'd engine abstract differs from the routed one in [expr {$missing + $added}] pin or obstruction shapes"
}
puts "ECO: engine abstract matches the routed top, [llength $eco_shapes] shapes"

# TIMING WITH THE NEW VIEWS
# The top's own wires are those of the start layout, so its extracted
# parasitics serve until a repair changes them.
read_spef_corners $build_dir/final.spef

# Returns the setup and hold misses and the electrical violations, and
# prints each corner's slack.
proc report_corners {label} {
  set setup_failed 0
  set hold_failed 0
  foreach corner $::flow_corners {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts [format "ECO: %-8s %s setup %7.1f ps (TNS %8.1f)  hold %7.1f ps (TNS %8.1f)" $label $corner \
      $setup [total_negative_slack -corner $corner -max] $hold [total_negative_slack -corner $corner -min]]
    if {$setup < 0} { set setup_failed 1 }
    if {$hold < 0} { set hold_failed 1 }
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts [format "ECO: %-8s %d slew, capacitance and fanout violations" $label $electrical]
  return [list $setup_failed $hold_failed $electrical]
}
lassign [report_corners start] setup_failed hold_failed electrical
set repair [expr {$setup_failed || $hold_failed || $electrical > 0}]

# REPAIR
# Only a top that fails with the new views is repaired. Every cell that the
# repair leaves as it was is locked while the new and resized cells are
# legalized, so that the rest of the routed top keeps its places and wires.
if {$repair} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment

  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  }
  proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lsort $shapes
  }

  remove_fillers
  set before_cells [dict create]
  foreach inst [$db_block getInsts] {
    dict set before_cells [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  set before_nets [dict create]
  foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_pins $net]
  }

  # Each repair runs only for what fails, since one that finds nothing to
  # mend still pads narrow hold ends and buffers long wires.
  global_route -start_incremental
  if {$electrical > 0} { repair_design }
  if {$setup_failed} { repair_timing -setup }
  if {$hold_failed} { repair_timing -hold -hold_margin $route_hold_margin }

  set locked {}
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before_cells $name] 0] ne [$inst getMaster]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  settle_fences
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  # Wires are taken out of every net that gained or lost a pin, and of every
  # net on a cell that moved or whose new size has other pin shapes. A swap
  # of threshold flavour keeps the pins, so its wires stay.
  set added 0
  set resized 0
  set reshaped 0
  set moved 0
  set touched [dict create]
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
      incr added
    } else {
      lassign [dict get $before_cells $name] master location
      if {$location ne [$inst getLocation]} {
        incr moved
      } elseif {$master ne [$inst getMaster]} {
        incr resized
        if {[pin_shapes $master] eq [pin_shapes [$inst getMaster]]} continue
        incr reshaped
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  set removed [expr {[dict size $before_cells] - ([llength [$db_block getInsts]] - $added)}]
  foreach net [$db_block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} continue
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set rerouted 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "ECO: repair added $added cells, removed $removed, resized $resized ($reshaped with other pins) and moved $moved"
  puts "ECO: $rerouted nets lose their wires"
  global_route -end_incremental

  filler_placement $fill_masters
  global_connect
  check_placement

  detailed_route -output_drc $eco_dir/route.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
  if {[catch { check_routed_antennas $eco_dir/route.antenna.rpt ECO } message]} { stop $message }
} else {
  puts "ECO: the start layout meets timing with the new engine views, and is kept as it is"
}

# ECO LAYOUT
# Written before extraction, which drops the router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Files for the GDS merge, with the ECO'd engine's abstract and layout.
set manifest [open $eco_dir/final.files w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] { puts $manifest "lef [file normalize $lef]" }
foreach gds [concat $cell_gds $block_gds] { puts $manifest "gds [file normalize $gds]" }
close $manifest

# EXTRACTED TIMING
read_extracted_timing $eco_dir/final.spef
report_design_area
lassign [report_corners final] setup_failed hold_failed electrical
report_clock_skew
report_clock_skew -hold
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_engine$index/clk]
  puts [format "clock: u_engine%d/clk arrival %.1f ps, slew %.1f ps" $index \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
report_final_timing $eco_dir
if {$repair && ($setup_failed || $hold_failed || $electrical > 0)} { puts "ECO: repaired, still failing" }
