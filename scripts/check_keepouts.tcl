source scripts/check_common.tcl

# No standard cell, fill and taps included, overlaps a macro or the halo
# around an SRAM, and none stands in a vertical channel between engines.
set halo 1.0                      ;# um around each SRAM, as the rows are cut

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
if {[llength $macros] == 0} { fail "no macro placed" }

# Keep-out boxes in dbu: each macro, grown by the halo for an SRAM
set dbu_halo [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set grow [expr {[string match fakeram* [[$inst getMaster] getName]] ? $dbu_halo : 0}]
  lappend boxes [list [$inst getName] [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# The vertical channels of the top: between each engine and its neighbour
# to the east, over the height that they share.
set engines {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "csu_engine"} { lappend engines $inst }
}
foreach west $engines {
  set east [engine_neighbour $west $engines east]
  if {$east eq ""} continue
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  lappend boxes [list "channel [$west getName]-[$east getName]" [$west_box xMax] \
    [expr {max([$west_box yMin], [$east_box yMin])}] [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
}

set found 0
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  foreach entry $boxes {
    lassign $entry name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr found
      if {$found <= 10} { fail "[$inst getName] ([[$inst getMaster] getName]) lies in the keep-out of $name" }
    }
  }
}
puts [format "%s: %d macros, %d keep-out boxes, %d cells checked, %d inside" \
  $design [llength $macros] [llength $boxes] [llength $cells] $found]
if {$found > 10} { fail "[expr {$found - 10}] more cells lie in keep-outs" }

finish keepouts
