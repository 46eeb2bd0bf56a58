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
  foreach direction {east north} {
    set near [engine_neighbour $engine $engines $direction]
    if {$near eq ""} continue
    if {$direction eq "east"} {
      set gap [um [expr {[[$near getBBox] xMin] - [$box xMax]}]]
    } else {
      set gap [um [expr {[[$near getBBox] yMin] - [$box yMax]}]]
    }
    puts [format "%s: channel %s %.3f um" [$engine getName] $direction $gap]
    if {$gap > $limit} { fail [format "%s has a %.3f um channel to the %s" [$engine getName] $gap $direction] }
  }
}

finish channels
