source scripts/check_common.tcl

# SLVT cells may make up at most 32% of the cells, taps and fill aside.
set limit 32.0

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} { fail "no cells" } else {
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%s: %d of %d cells are SLVT, %.1f%%" $design $slvt $cells $share]
  if {$share > $limit} { fail [format "SLVT share %.1f%% is over %.0f%%" $share $limit] }
}

finish vt_mix
