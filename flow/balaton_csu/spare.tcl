# RELEASE 1.4: ECO-READY BASE
# The base engines, on the compact outline whose engine places, channels,
# fences, bumps and grid the top keeps, with spare groups in both column
# fences.
set block_lefs [list build/spare/csu_engine/views/csu_engine.lef]
set block_gds [list build/spare/csu_engine/final.gds]
set block_libs [dict create]
foreach corner {SS TT FF} {
  dict set block_libs $corner [list build/spare/csu_engine/views/csu_engine_$corner.lib]
}
set engine_clock_file build/spare/csu_engine/views/csu_engine_clock.txt

# SPARE CELLS
# The engine's group of kinds, at 45 rows of pitch: one column of eight
# groups in the west fence and two in the east one.
set spare_kinds {}
foreach kind {INVx1 INVx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 XOR2x2 AO21x1 AO22x1 OA21x2 BUFx4 SDFHx1} {
  lappend spare_kinds ${kind}_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch 12.15
set spare_reach 4.0

# HOLD REPAIR
# On the first base top, hold repair put 110 ps of buffers on the paths from
# out_ready to the merger's spare entry, which left them 7.5 ps of setup
# slack at SS. As in the base engine, hold repair keeps 45 ps of setup slack
# where it pads.
set hold_setup_margin 45
