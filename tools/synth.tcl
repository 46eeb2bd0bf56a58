source flow/common/platform.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first and sets the units, the SRAM views last.
read_liberty {*}[corner_libs $slow_corner] {*}$macro_libs
set_dont_use $dont_use_synth
set_tie_cells -low $tie_low -high $tie_high

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the scan swap
# finds plain DFFHQN flops and the equivalence checks pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# Units that the floorplan places by name keep their own modules.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
foreach module $::env(SYNTH_BLACKBOXES) { read_rtl -blackbox $module }
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CLOCK GATES
# With SYNTH_GATE_BITS, register banks that share an enable of at least that
# many bits get inferred gates of the kit's ICGx1, but for the registers that
# SYNTH_GATE_EXCEPT names. Synthesis ties their test enables low, and the
# scan swap puts them on scan_en. The gates written in the RTL stay. The
# hints for the equivalence check go to the folder hints.
set gating [expr {[info exists ::env(SYNTH_GATE_BITS)] && $::env(SYNTH_GATE_BITS) ne ""}]
if {$gating} {
  set except {}
  if {[info exists ::env(SYNTH_GATE_EXCEPT)] && $::env(SYNTH_GATE_EXCEPT) ne ""} {
    set except [list -except $::env(SYNTH_GATE_EXCEPT)]
  }
  set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits $::env(SYNTH_GATE_BITS) {*}$except
}

# BUILD
# SYNTH_EFFORT (low, medium, high or max) sets how long synthesis searches
# its sized cells; without it, the tool's default (medium).
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out/stages
if {$gating} { write_hints $out/hints }
report_results
report_cell_usage > $out/synth.cells
write_netlist $out/synth.v
