source flow/balaton_csu/setup.tcl
open_stage floorplan
set db_block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ENGINE STRAP MIDDLES
# Each engine draws its current along M5 straps that span its height, and
# the drop to the top grid is least when a stack of each rail lands right at
# the middle of every strap. The middles are taken from the engine's own M5
# pin shapes, placed by each instance's transform, so that the mirrored south
# row is read as it stands. The engines of a row share one middle.
set row_shapes [dict create]
set engine_straps {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set transform [$inst getTransform]
  set row [[$inst getBBox] yMin]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} continue
        set shape [$box getBox]
        $transform apply $shape
        set middle [expr {round(([$shape yMin] + [$shape yMax]) / 2.0)}]
        dict lappend row_shapes $row $middle
        lappend engine_straps [$mterm getName] [$shape xMin] [$shape xMax] $middle
      }
    }
  }
}

# A strap middle farther from its row's middle than one narrow strap would
# no longer have a stack beside it, so it stops the flow.
set row_middles {}
dict for {row middles} $row_shapes {
  set middle [expr {round([tcl::mathop::+ {*}$middles] / [llength $middles])}]
  foreach one $middles {
    if {abs($one - $middle) > [dbu $middle_m8_width]} {
      error "pdn: an engine strap middle at [um $one] um lies off its row's middle at [um $middle] um"
    }
  }
  lappend row_middles [um $middle]
}
set row_middles [lsort -real $row_middles]
puts "pdn: engine strap middles at $row_middles um"

# MESH GEOMETRY
# Each rail's M9 straps repeat at the mesh pitch, with the other rail's
# straps half a pitch away. The bumps sit on a grid of five mesh pitches per
# rail, so every 16 um pad lies over two straps of its own rail.
set core [$db_block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_north [um [$core yMax]]
set half_pitch [expr {$mesh_pitch / 2}]
set vdd_x [expr {$bump_origin + $half_pitch}]
set m9_offset [expr {fmod($vdd_x - $core_west, $mesh_pitch)}]
set mesh_spacing [expr {$half_pitch - $mesh_width}]

# Fills the span from low to high with M8 straps of both rails, VSS first,
# at the given spacing or a little more. The count is even, so that pdngen
# draws whole pairs and every span ends on VDD.
proc add_m8_band {low high width spacing} {
  set count [expr {int(($high - $low + $spacing) / ($width + $spacing) + 1e-6)}]
  set count [expr {$count - $count % 2}]
  if {$count < 2} return
  set spacing [expr {floor(($high - $low - $count * $width) / ($count - 1) * 1000 + 1e-6) / 1000}]
  add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch [expr {2 * ($width + $spacing)}] \
    -offset [expr {$low + $width / 2 - $::core_south}] -number_of_straps [expr {$count / 2}] -starts_with GROUND
}

# TOP GRID
# Followpins and M5 straps serve the columns and the row channel. The M5
# straps stand at half the engines' pitch, because the thin rails drop most
# of a column's voltage on the way to them. The M8 and M9 mesh spans the die
# and is fed at the bumps on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3

# At each row's strap middle, narrow M8 straps alternate closely, with one
# rail just above the middle and the other just below it. They stay under
# the 0.5 um width that would ask for 0.5 um of spacing, so both rails land
# stacks within a few tens of nanometres of every strap middle, and stacks
# of each rail follow along the strap at twice the narrow pitch. The band is
# a few microns tall in the middle of the engines, clear of the word and
# record buses, which cross the engines on M6 near the row channel.
#
# Elsewhere M8 runs in 0.6 um straps, whose stacks hold as many cuts as an
# M6 shape of at most 640 nm allows, about every 2.4 um per rail. A closer
# pitch would leave too few M6 tracks for the buses. Each span between the
# middle bands is filled edge to edge, so that the regular straps next to a
# band stand at the clearance. The regular straps go in first: pdngen
# silently dropped a narrow strap added within 0.54 um of one of them, so
# the narrow bands keep 0.6 um.
set middle_half [expr {$middle_m8_straps / 2 * ($middle_m8_width + $middle_m8_spacing) - $middle_m8_spacing / 2}]
set m8_spacing [expr {$strap_m8_pitch / 2 - $strap_m8_width}]
set low $core_south
foreach middle $row_middles {
  add_m8_band $low [expr {$middle - $middle_half - $middle_m8_clearance}] $strap_m8_width $m8_spacing
  set low [expr {$middle + $middle_half + $middle_m8_clearance}]
}
add_m8_band $low $core_north $strap_m8_width $m8_spacing
foreach middle $row_middles {
  add_m8_band [expr {$middle - $middle_half}] [expr {$middle + $middle_half}] $middle_m8_width $middle_m8_spacing
}

add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The default cut pitch on V6 leaves 34 nm between cuts where the rules ask
# for 45, and on V8 breaks the via rules of the GDS, so both are widened.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ENGINE GRID
# Via stacks from the M8 straps land on each engine's M5 supply straps. The
# halo keeps the top's M5 straps clear of the engine edges in the vertical
# channels, and is zero across the row channel so that its straps reach
# every rail there.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells csu_engine -halo {1.0 0 1.0 0}
add_pdn_connect -grid engines -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# STACKS AT THE STRAP MIDDLES
# pdngen drops straps and vias that break a rule with no more than a warning,
# so every engine strap is checked for a stack of its own rail within 0.1 um
# of its middle.
set reach [dbu 0.1]
set stacks [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$db_block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] ne "M5"} continue
      foreach middle $row_middles {
        if {abs([$box yMin] + [$box yMax] - 2 * [dbu $middle]) < 4 * $reach + [$box yMax] - [$box yMin]} {
          dict lappend stacks $net [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
}
set missing 0
foreach {net low high middle} $engine_straps {
  set found 0
  foreach stack [dict get $stacks $net] {
    lassign $stack stack_low stack_high stack_south stack_north
    if {$stack_high <= $low || $stack_low >= $high} continue
    if {$stack_south - $middle <= $reach && $middle - $stack_north <= $reach} {
      set found 1
      break
    }
  }
  if {!$found} {
    puts "pdn: no $net stack within 0.1 um of the strap middle at ([um [expr {($low + $high) / 2}]], [um $middle]) um"
    incr missing
  }
}
if {$missing} {
  error "pdn: $missing engine straps have no stack beside their middle"
}
puts "pdn: [expr {[llength $engine_straps] / 4}] engine straps have a stack of their rail beside their middle"

save_stage pdn
