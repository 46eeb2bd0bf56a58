# FENCE MEMBERS
# The legalizer keeps every cell that is not a member out of a fence, and
# pulls every member into its own. Repair and tree cells are placed where
# they are needed, so each movable cell joins the fence it stands in and
# leaves any other: a repeater in the row channel stays free, a hold buffer
# in a column joins that column.
proc settle_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    lassign [$inst getLocation] x y
    set fence NULL
    foreach entry $fences {
      lassign $entry group x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set fence $group }
    }
    set group [$inst getGroup]
    if {$group eq $fence} continue
    if {$group ne "NULL"} { $group removeInst $inst }
    if {$fence ne "NULL"} { $fence addInst $inst }
    incr moved
  }
  puts "settle_fences: $moved cells change fence"
}
