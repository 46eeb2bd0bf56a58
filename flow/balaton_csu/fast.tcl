# RELEASE 1.3: SPEED GRADE AT 1.15 GHZ
# The speed-grade engines, on the compact outline whose engine places,
# channels, fences, bumps and grid the top keeps.
set block_lefs [list build/fast/csu_engine/views/csu_engine.lef]
set block_gds [list build/fast/csu_engine/final.gds]
set block_libs [dict create]
foreach corner {SS TT FF} {
  dict set block_libs $corner [list build/fast/csu_engine/views/csu_engine_$corner.lib]
}
set engine_clock_file build/fast/csu_engine/views/csu_engine_clock.txt

# PERIOD
# The constraints read the functional period from the environment.
set ::env(CSU_PERIOD_PS) 870
