source scripts/check_common.tcl

# Standard-cell area over core area less macro area, before the clock tree
# and repair, so the database is the floorplan with its scan flops swapped in.
# Where the floorplan fences the logic into regions (the top's columns), the
# cells of each region count over its own area.
# The outline's figure, 56% unless CHECK_UTILIZATION gives another
set target 56.0
if {[info exists ::env(CHECK_UTILIZATION)]} { set target $::env(CHECK_UTILIZATION) }
set tolerance 1.0

foreach region [$block getRegions] {
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  }
  set cells 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      if {![is_filler $master]} {
        set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  set utilization [expr {100.0 * $cells / $area}]
  puts [format "%s: region %s, cells %.1f um2 over %.1f um2, utilization %.2f%%" \
    $design [$region getName] $cells $area $utilization]
  if {abs($utilization - $target) > $tolerance} {
    fail [format "region %s utilization %.2f%% is not within %.1f points of %.1f%%" [$region getName] $utilization $tolerance $target]
  }
}
if {[llength [$block getRegions]] > 0} { finish utilization }

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![is_filler $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "%s: cells %.1f um2, core %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $design $cell_area $core_area $macro_area $utilization]
if {abs($utilization - $target) > $tolerance} {
  fail [format "utilization %.2f%% is not within %.1f points of %.1f%%" $utilization $tolerance $target]
}

finish utilization
