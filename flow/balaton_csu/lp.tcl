# RELEASE 1.2: LOW-POWER DERIVATIVE
# The low-power engines, on the compact outline whose engine places,
# channels, fences, bumps and grid the top keeps.
set block_lefs [list build/lp/csu_engine/views/csu_engine.lef]
set block_gds [list build/lp/csu_engine/final.gds]
set block_libs [dict create]
foreach corner {SS TT FF} {
  dict set block_libs $corner [list build/lp/csu_engine/views/csu_engine_$corner.lib]
}
set engine_clock_file build/lp/csu_engine/views/csu_engine_clock.txt
