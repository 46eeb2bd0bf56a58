# RELEASE 1.1: COMPACT OUTLINE
# Settings of the top's compact outline over the flow's own, fixed in
# numbers by the outline note (section "Release 1.1: compact outline").

# The compact engines
set block_lefs [list build/compact/csu_engine/views/csu_engine.lef]
set block_gds [list build/compact/csu_engine/final.gds]
set block_libs [dict create]
foreach corner {SS TT FF} {
  dict set block_libs $corner [list build/compact/csu_engine/views/csu_engine_$corner.lib]
}

# FLOORPLAN
# Vertical channels of 7.992 um keep the engine pitch at 129.6 um, on the
# 48 nm tracks. The column fences are 363 rows high and 180 and 484 sites
# wide.
set column_channel 7.992
set fence_height 98.01
set column_widths {west 9.72 east 26.136}

# CLOCK
# The top registers are balanced to the engines' mean register insertion,
# which their views stage writes, rather than to the middle of the earliest
# and latest paths of the Liberty view.
set engine_clock_file build/compact/csu_engine/views/csu_engine_clock.txt
