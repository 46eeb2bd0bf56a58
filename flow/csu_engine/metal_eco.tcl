source flow/csu_engine/setup.tcl
set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir

# BASE DATABASE
set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

set base_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set base_nets [$net getName] [net_pins $net]
}
global_route -start_incremental

# EDIT COMMANDS
# A metal-only change may only rewire: it takes spare cells that are already
# placed, moves their inputs off their group's tie net, and connects them.
# Every command must find what it names.
set used_spares [dict create]

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on [$inst getName]/$pin" }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc eco_new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "eco: cannot add net $name" }
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin [$inst getName]/$pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# The middle of the given cells, in database units
proc eco_middle {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The nearest free spare of a kind to a point. A spare is free while every
# input but its clock, scan input and scan enable sits on its tie net.
proc eco_spare {kind point} {
  lassign $point x y
  set best ""
  set best_distance Inf
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_g* $name] || [dict exists $::used_spares $name]} continue
    if {![string match ${kind}_* [[$inst getMaster] getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      if {[$iterm getNet] eq "NULL" || ![string match spare_g*_low [[$iterm getNet] getName]]} { set free 0 }
    }
    if {!$free} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free spare $kind" }
  dict set ::used_spares [$best getName] $kind

  # Spares and their tie nets are dont-touch, which also bars rewiring.
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  puts [format "ECO spare: %s for %s, %.1f um from the point asked" [$best getName] $kind [um $best_distance]]
  return $best
}

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  um [expr {abs($ax - $bx) + abs($ay - $by)}]
}

source $::env(ECO_EDITS)

# The used spares and their group's tie nets are held again.
dict for {name kind} $used_spares {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  [$block findNet [lindex [split $name _] 0]_[lindex [split $name _] 1]_low] setDoNotTouch 1
}

# Every net with loads keeps exactly one driver.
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

# SPARES LEFT
set left [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_g* $name] || [string match *_tie $name] || [dict exists $used_spares $name]} continue
  dict incr left [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
}
puts "ECO spares used: [dict size $used_spares] ([lsort [dict values $used_spares]])"
puts "ECO spares left: [lsort -stride 2 [dict get $left]]"

# TOUCHED NETS
# Only nets whose pins changed lose their wires, and the router routes them
# again on top of the rest.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_pins $net]} { lappend touched $net }
}
set removed_wire 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set removed_wire [expr {$removed_wire + [$wire getLength]}]
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts [format "ECO routing: %d nets touched (%s), %.1f um of wire removed" [llength $touched] \
  [join [lsort [lmap net $touched { $net getName }]] " "] [um $removed_wire]]

# DETAILED ROUTE
set route_options [list -output_drc $eco_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5]
detailed_route {*}$route_options
set added_wire 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "eco: net [$net getName] has no wire after routing" }
  set added_wire [expr {$added_wire + [$wire getLength]}]
}
puts [format "ECO routing: %.1f um of wire on the touched nets" [um $added_wire]]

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
