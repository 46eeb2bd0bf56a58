source flow/balaton_csu/setup.tcl
read_db $build_dir/pdn.odb
set db_block [ord::get_db_block]

# BUMP SOURCES
# Prints the [power] sources of the sign-off configuration: each bump is a
# pad of bump_size on a grid of bump_pitch per rail, VSS offset by half a
# pitch in x and y, and feeds the M9 straps of its rail under it at points
# every quarter of the pad along each strap.
set die [$db_block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set point_step [expr {$bump_size / 4}]

foreach net {VDD VSS} offset [list 0.0 [expr {$bump_pitch / 2}]] {
  set straps {}
  foreach swire [[$db_block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
  set lines {}
  set count 0
  for {set y [expr {$bump_origin + $offset}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$bump_origin + $offset}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
      set points {}
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $bump_size / 2} continue
        for {set step -2} {$step <= 2} {incr step} {
          set point_y [expr {$y + $step * $point_step}]
          if {$point_y < $low || $point_y > $high} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
      if {[llength $points]} {
        lappend lines "  [join $points {, }],"
        incr count
      }
    }
  }
  puts "# $net: $count bumps"
  puts "sources.$net = \["
  puts [join $lines \n]
  puts "\]"
}
