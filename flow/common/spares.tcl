# SPARE CELL GROUPS
# Each group is one row of spare cells with a tie cell that holds every
# input low. Groups stand on a regular grid of the given pitch over the
# rows, with a second grid offset by half a pitch where the logic is dense,
# and are placed and fixed before the rest. A metal-only ECO later takes
# their inputs off the tie net and wires them into the logic.
proc spare_occupied {block} {
  set occupied {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $occupied
}

proc spare_span_free {occupied x1 y1 x2 y2} {
  foreach box $occupied {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} { return 0 }
  }
  return 1
}

# The grid points: the main grid from the lower left corner of each main box
# (the core where none is given), and the offset grid inside the dense
# boxes. Boxes are {x1 y1 x2 y2} in microns. A point that falls in no row or
# on a macro takes the nearest free span in the rows around it.
proc spare_grid_points {pitch main_boxes dense_boxes} {
  if {[llength $main_boxes] == 0} {
    set core [[ord::get_db_block] getCoreArea]
    set main_boxes [list [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]]
  }
  set points {}
  foreach box $main_boxes {
    lassign $box x0 y0 x1 y1
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
      for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
        lappend points [list $x $y]
      }
    }
    for {set y $y0} {$y < $y1} {set y [expr {$y + $pitch}]} {
      for {set x $x0} {$x < $x1} {set x [expr {$x + $pitch}]} {
        foreach dense $dense_boxes {
          lassign $dense dx1 dy1 dx2 dy2
          if {$x >= $dx1 && $x <= $dx2 && $y >= $dy1 && $y <= $dy2} {
            lappend points [list $x $y]
            break
          }
        }
      }
    }
  }
  return $points
}

# Places one group at the free span nearest to the point, searching rows
# outwards up to the given distance, or returns 0.
proc place_spare_group {index x y masters tie_master reach occupied_name} {
  upvar $occupied_name occupied
  set block [ord::get_db_block]
  set width 0
  foreach master [concat [list $tie_master] $masters] { incr width [$master getWidth] }
  set best ""
  set best_distance Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dy [expr {abs($row_y - [dbu $y])}]
    if {$dy > [dbu $reach]} continue
    set site [[$row getSite] getWidth]
    set start [expr {[dbu $x] - $width / 2}]
    set start [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= [dbu $reach]} {incr step} {
      foreach sx [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set distance [expr {$dy + abs($sx + $width / 2 - [dbu $x])}]
        if {$distance >= $best_distance} continue
        if {$sx < [$box xMin] || $sx + $width > [$box xMax]} continue
        if {![spare_span_free $occupied $sx [$box yMin] [expr {$sx + $width}] [$box yMax]]} continue
        set best [list $row $sx]
        set best_distance $distance
      }
      if {$best ne ""} break
    }
  }
  if {$best eq ""} { return 0 }

  lassign $best row sx
  set box [$row getBBox]
  set orient [$row getOrient]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set clock [[$block findBTerm clk] getNet]
  set group [format spare_g%02d $index]
  set tie [odb::dbInst_create $block $tie_master ${group}_tie]
  set low [odb::dbNet_create $block ${group}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  set counts [dict create]
  foreach master $masters {
    set kind [string tolower [regsub {_ASAP7.*} [$master getName] {}]]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master ${group}_${kind}_[expr {[dict get $counts $kind] - 1}]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set pin [$inst findITerm [$mterm getName]]
      switch -- [$mterm getName] {
        CLK { $pin connect $clock }
        SE { $pin connect $scan_enable }
        SI {}
        default { $pin connect $low }
      }
    }
    lappend cells $inst
  }
  set cx $sx
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $cx [$box yMin]
    $inst setPlacementStatus FIRM
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    incr cx [[$inst getMaster] getWidth]
  }
  $low setDoNotTouch 1
  lappend occupied [list $sx [$box yMin] [expr {$sx + $width}] [$box yMax]]
  return 1
}

proc place_spare_groups {kinds tie pitch main_boxes dense_boxes reach} {
  set db [ord::get_db]
  set masters [lmap kind $kinds { $db findMaster $kind }]
  set tie_master [$db findMaster $tie]
  set occupied [spare_occupied [ord::get_db_block]]
  set index 0
  set missed 0
  foreach point [spare_grid_points $pitch $main_boxes $dense_boxes] {
    lassign $point x y
    if {[place_spare_group $index $x $y $masters $tie_master $reach occupied]} {
      incr index
    } else {
      incr missed
    }
  }
  global_connect
  puts "spare groups: $index placed, $missed grid points with no free span within $reach um"
  return $index
}
