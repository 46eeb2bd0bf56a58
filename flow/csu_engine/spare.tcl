# RELEASE 1.4: ECO-READY BASE
# Settings of the base engine over those of release 1.3, whose netlist,
# core, die, pins, SRAM places and clocking it keeps (outline note, section
# "Release 1.4: spare cells").

# SPARE CELLS
# One group holds every kind that a fix of this netlist needs, in the sizes
# that synthesis used most, all LVT. A tie cell holds every input of its
# group low.
set spare_kinds {}
foreach kind {INVx1 INVx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 XOR2x2 AO21x1 AO22x1 OA21x2 BUFx4 SDFHx1} {
  lappend spare_kinds ${kind}_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

# The grid covers the core at 60 rows of pitch. Where release 1.3 placed
# the register block, the result unit and the tracker, a second grid offset
# by half a pitch doubles it.
set spare_pitch 16.2
set spare_main_boxes {}
set spare_dense_boxes {
  {2.0 58.0 18.0 95.0}
  {35.0 70.0 85.0 110.0}
  {40.0 13.0 97.0 90.0}
}
set spare_reach 4.0

# CLOCK
# The feed of u_tmpl_a's SRAM gate ran about 60 um from its driver and gave
# 57.2 ps of slew at the gate's clock input at SS in release 1.3. Gates that
# far from their feed driver get a buffer of their own halfway along.
set sram_gate_feed_cell BUFx12f_ASAP7_75t_

# HOLD REPAIR
# A hold buffer that serves a scan hop and a short functional path can land
# on a segment that a setup-critical path shares (29.3 ps of setup slack at
# SS on the first base layout, against the 30 ps of the hold rule). Hold
# repair keeps 45 ps of setup slack where it pads, 30 ps and the step from
# estimated to extracted wires.
set hold_setup_margin 45
