# RELEASE 1.2: LOW-POWER DERIVATIVE
# Settings of the low-power engine, over those of the compact outline, whose
# core and die it keeps (outline note, section "Release 1.2: low-power
# derivative").

# PINS
# Every pin at release 1.1's name, layer and rectangle, from the table that
# scripts/pin_table.py wrote from release 1.1's abstract.
set pin_table flow/csu_engine/pins_1.1.csv

# CLOCK
# Each SRAM is clocked through the clock gate of its wrapper: the gate joins
# the register tree one level above release 1.1's SRAM feed and drives the
# SRAM's own clock buffer at its pin edge.
set sram_clock_gates 1

# The leaves near u_tmpl_b are BUFx4f, which gives 81.6 ps of slew at SS at
# the SRAM's 25 fF clock pin. Every SRAM buffer takes BUFx8, as in release
# 1.1.
set sram_buffer_cell BUFx8_ASAP7_75t_
