set block csu_engine
set build_dir build/csu_engine
set sdc_file constraints/csu_engine_func.sdc

# No hardened blocks inside the engine
set block_lefs {}
set block_libs [dict create SS {} TT {} FF {}]

# FLOORPLAN
# The core follows from the cells at the target utilization and aspect,
# unless core_sites and core_rows fix it.
set utilization 0.56
set aspect 0.95                   ;# core height over width
set core_sites {}
set core_rows {}
set core_margin 1.08              ;# die edge to core, four rows
set pin_halo 3.0                  ;# hold buffer room at each SRAM pin edge
set macro_gap 1.0                 ;# copy B to the norm table above it
set sram_buffer_gap 1.0           ;# SRAM clock pin to its buffer
set sram_feed_cell {}             ;# tree buffer that drives the SRAM buffers' nets
set sram_buffer_cell {}           ;# SRAM clock buffer, else the nearest leaf's cell
set sram_clock_gates 0            ;# each SRAM clocked through its wrapper's gate
set sram_gate_feed_cell {}        ;# buffer ahead of an SRAM gate far from its feed
set sram_gate_feed_reach 30.0     ;# gate to feed driver, beyond which it gets one
set pin_table {}                  ;# pins at fixed places, from a table

# POWER GRID
set strap_width 0.12              ;# M5, per rail
set strap_spacing 0.072           ;# VDD to VSS
set strap_pitch 5.4
set strap_offset 0.3
set row_end_straps 0              ;# an M5 pair at each row end beside an SRAM

# PLACEMENT
set place_density 0.65

# HOLD REPAIR
set hold_setup_margin 0           ;# setup slack in ps that a hold buffer must leave

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5

# ANOTHER OUTLINE
# A derivative layout (such as release 1.1's compact outline) builds in a
# folder of its own, with settings files that override the values above,
# each in turn.
if {[info exists ::env(FLOW_BUILD)]} { set build_dir $::env(FLOW_BUILD) }
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings $::env(FLOW_SETTINGS) { source $settings }
}

source flow/common/setup.tcl
