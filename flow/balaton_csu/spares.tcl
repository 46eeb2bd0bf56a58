source flow/balaton_csu/setup.tcl
source flow/common/spares.tcl
open_stage pdn
set db_block [ord::get_db_block]

# SPARE GROUPS
# The top's logic lies in its two column fences, so the grid covers each
# fence from its lower left corner, and each group joins its fence.
set fences {}
foreach region [$db_block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [lindex [$region getGroups] 0] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set main_boxes [lmap fence $fences { lrange $fence 1 4 }]
place_spare_groups $spare_kinds $spare_tie $spare_pitch $main_boxes {} $spare_reach

foreach inst [$db_block getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  foreach fence $fences {
    lassign $fence group x1 y1 x2 y2
    if {[um $x] >= $x1 && [um $x] < $x2 && [um $y] >= $y1 && [um $y] < $y2} {
      $group addInst $inst
    }
  }
  if {[$inst getGroup] eq "NULL"} { error "spare groups: [$inst getName] lies outside every fence" }
}

save_stage pdn
