source scripts/check_common.tcl

# Plain channels between engines, and between the engines and the top
# logic columns, are at most 10 um wide.
set limit 10.0

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "csu_engine"} { lappend engines $inst }
}
if {[llength $engines] != 8} { fail "[llength $engines] engines placed, not 8" }

# Each engine's nearest neighbour to the east and to the north that overlaps
# it across the gap.
foreach engine $engines {
  set box [$engine getBBox]
  set east ""
  set north ""
  foreach other $engines {
    if {$other eq $engine} continue
    set near [$other getBBox]
    if {[$near yMin] < [$box yMax] && [$near yMax] > [$box yMin] && [$near xMin] >= [$box xMax]} {
      set gap [um [expr {[$near xMin] - [$box xMax]}]]
      if {$east eq "" || $gap < $east} { set east $gap }
    }
    if {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] && [$near yMin] >= [$box yMax]} {
      set gap [um [expr {[$near yMin] - [$box yMax]}]]
      if {$north eq "" || $gap < $north} { set north $gap }
    }
  }
  foreach {direction gap} [list east $east north $north] {
    if {$gap ne ""} {
      puts [format "%s: channel %s %.3f um" [$engine getName] $direction $gap]
      if {$gap > $limit} { fail [format "%s has a %.3f um channel to the %s" [$engine getName] $gap $direction] }
    }
  }
}

finish channels
