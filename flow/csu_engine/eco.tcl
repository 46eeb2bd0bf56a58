source flow/csu_engine/setup.tcl
set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir

# FROZEN DATABASE
set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Connections and places before the ECO, to find the nets whose wires must
# go once it is done.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc snapshot {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
  }
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $cells]
}

lassign [snapshot] frozen_nets frozen_cells
remove_fillers
global_route -start_incremental

# EDITS
# The edit list names cells and nets as the database does, and every edit
# must find what it names.
set new_cells {}

proc eco_find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} { error "eco: no [string tolower $kind] $name" }
  return $object
}

proc eco_add_cell {name master} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create $::block $found $name]
  if {$inst eq "NULL"} { error "eco: cannot add cell $name" }
  lappend ::new_cells $inst
}

set new_registers {}

proc eco_add_register {name master sibling} {
  eco_add_cell $name $master
  lappend ::new_registers [list [eco_find Inst $name] [eco_find Inst $sibling]]
}

proc eco_add_net {name} {
  if {[odb::dbNet_create $::block $name] eq "NULL"} { error "eco: cannot add net $name" }
}

proc eco_connect {inst pin net} {
  set iterm [[eco_find Inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $inst/$pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [eco_find Net $net]
}

proc eco_connect_port {port net} {
  set bterm [eco_find BTerm $port]
  $bterm disconnect
  $bterm connect [eco_find Net $net]
}

proc eco_remove_cell {name} {
  odb::dbInst_destroy [eco_find Inst $name]
}

proc eco_remove_net {name} {
  set net [eco_find Net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "eco: net $name still has pins" }
  odb::dbNet_destroy $net
}

source $::env(ECO_EDITS)
global_connect
puts "ECO edits: [llength $new_cells] cells added"

# Every net that has loads must have exactly one driver.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads } else { incr drivers }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0 && $drivers != 1} { error "eco: net [$net getName] has $drivers drivers for $loads loads" }
}

# PLACEMENT OF NEW CELLS
# Each new cell starts at the middle of the placed cells that it shares a
# net with, clock nets aside. Cells that reach only other new cells follow in
# later rounds. Nets of more than 40 pins count only for cells that have no
# other neighbours.
set placed [dict create]
foreach inst $new_cells { dict set placed $inst 0 }

proc place_by_neighbours {inst placed pin_limit} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $pin_limit} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ([dict exists $placed $neighbour] && ![dict get $placed $neighbour])} continue
      lassign [$neighbour getLocation] neighbour_x neighbour_y
      set x [expr {$x + $neighbour_x}]
      set y [expr {$y + $neighbour_y}]
      incr count
    }
  }
  if {$count == 0} { return 0 }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

foreach pin_limit {40 1000000} {
  set progress 1
  while {$progress} {
    set progress 0
    dict for {inst done} $placed {
      if {!$done && [place_by_neighbours $inst $placed $pin_limit]} {
        dict set placed $inst 1
        set progress 1
      }
    }
  }
}
dict for {inst done} $placed {
  if {!$done} { error "eco: no place found for [$inst getName]" }
}

# Only the cells in the list move. The others are locked for the placer and
# get back their own status after it. The new cells are first spread by the
# global placer around the locked ones, since the ECO lands in the densest
# part of the engine and the legalizer alone would push them rows away.
proc place_only {movers spread} {
  set movable [dict create]
  foreach inst $movers { dict set movable $inst 1 }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $movable $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {$spread} { global_placement -incremental -skip_io -density $::place_density }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

place_only $new_cells 1

# CLOCK AND SCAN OF NEW REGISTERS
# A new register takes the leaf clock net and scan enable of the nearest
# register behind the same clock gate as its sibling, and the place after
# that register in its scan chain. Spreading them over the leaves keeps the
# tree's loads and the scan hops short.
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc chain_successor {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list $net $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
        lappend found [list $net $iterm]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
        }
      }
    }
  }
  return $found
}

set registers_by_root [dict create]
set new_register_set [dict create]
foreach pair $new_registers { dict set new_register_set [lindex $pair 0] 1 }
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_register_set $inst]} continue
  dict lappend registers_by_root [clock_root [[$inst findITerm CLK] getNet]] $inst
}

# A leaf takes at most a few new registers, since new registers of one
# unit stand together and would all join one leaf. The first run hung 34 of
# them on one BUFx6f leaf, whose sinks then saw 61.3 ps of slew at TT.
set leaf_room 6
set leaf_added [dict create]
foreach pair $new_registers {
  lassign $pair register sibling
  lassign [$register getLocation] x y
  set candidates {}
  foreach other [dict get $registers_by_root [clock_root [[$sibling findITerm CLK] getNet]]] {
    lassign [$other getLocation] other_x other_y
    lappend candidates [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}]]
  }
  set candidates [lsort -real -index 1 $candidates]
  lassign [lindex $candidates 0] nearest best
  foreach candidate $candidates {
    set leaf [[[lindex $candidate 0] findITerm CLK] getNet]
    if {![dict exists $leaf_added $leaf] || [dict get $leaf_added $leaf] < $leaf_room} {
      lassign $candidate nearest best
      break
    }
  }
  dict incr leaf_added [[$nearest findITerm CLK] getNet]
  [$register findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$register findITerm SE] connect [[$nearest findITerm SE] getNet]
  set successors [chain_successor [[$nearest findITerm QN] getNet]]
  if {[llength $successors] != 1} { error "eco: [$nearest getName] has [llength $successors] scan successors" }
  lassign [lindex $successors 0] link successor
  set output [[$register findITerm QN] getNet]
  $successor disconnect
  $successor connect $output
  [$register findITerm SI] connect $link

  # A chain's end keeps the port's name on the net of the port, so that the
  # netlist and the parasitics name the same net.
  if {[string match *dbBTerm* $successor] && [$link getName] eq [$successor getName]} {
    set name [$link getName]
    $link rename "eco_[string map {[ _ ] _} $name]"
    $output rename $name
  }
  puts [format "ECO register %s after %s, %.1f um away" [$register getName] [$nearest getName] [um $best]]
}

global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_tns -min
report_wns -min

# TIMING REPAIR
# Only the new cells, the cells that share a net with them and the nets of
# those cells may change. The rest of the engine met timing on extracted
# wires, and the estimates of global routes would have the repair resize
# thousands of cells and pad hold on paths that meet. The repair neither
# moves cells nor restructures logic, and the cells that it adds or resizes
# are legalized alone.
set free [dict create]
foreach inst $new_cells {
  dict set free $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] { dict set free [$other getInst] 1 }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $free $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set touches_free 0
  foreach iterm [$net getITerms] {
    if {[dict exists $free [$iterm getInst]]} {
      set touches_free 1
      break
    }
  }
  if {$touches_free} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "ECO repair: [dict size $free] cells free, [llength $held] cells and [llength $held_nets] nets held"

proc changed_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::frozen_cells $name] || [lindex [dict get $::frozen_cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return $cells
}

global_route -start_incremental
repair_design
repair_timing -setup -skip_cell_moves -skip_remap
repair_timing -hold -hold_margin 5 -skip_cell_moves
foreach inst $held { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
place_only [changed_cells] 0
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_tns -min
report_wns -min

# FILL
filler_placement $fill_masters
global_connect
check_placement

# TOUCHED NETS
# A net keeps its wires only if its pins are the same and none of its cells
# moved or changed size. The router then routes the rest on top of what is
# left.
lassign [snapshot] eco_nets eco_cells
set touched {}
dict for {name pins} $eco_nets {
  if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name state} $eco_cells {
  if {[dict exists $frozen_cells $name] && [dict get $frozen_cells $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO routing: [dict size $touched] nets touched, $rerouted wires removed"

# DETAILED ROUTE
# An ECO route on a routed block can stop with DRT-1231 (a pin without an
# access point) on nets that were not touched. The route then runs again with
# every signal wire removed and the global routes kept, which costs the time
# of a whole detailed route.
set route_options [list -output_drc $eco_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5]
if {[catch { detailed_route {*}$route_options } message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  puts "ECO routing: $message"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route {*}$route_options
}

# ANTENNAS
check_routed_antennas $eco_dir/route.antenna.rpt eco

# FINAL LAYOUT
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

set manifest [open $eco_dir/final.files w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { puts $manifest "lef $lef" }
foreach gds $cell_gds { puts $manifest "gds $gds" }
close $manifest

# EXTRACTED TIMING
read_extracted_timing $eco_dir/final.spef
report_design_area
report_slack_summary
report_final_timing $eco_dir
