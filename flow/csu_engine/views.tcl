set view_corner $::env(VIEW_CORNER)
source flow/csu_engine/setup.tcl

# The ECO'd engine's views come from its own build folder.
if {[info exists ::env(VIEW_BUILD)]} { set build_dir $::env(VIEW_BUILD) }
set views $build_dir/views
file mkdir $views

# The top sees the engine's ports through these views, so the driving cell
# of the slow library must not enter every arc.
set source [open $sdc_file]
set sdc [open $views/csu_engine_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $sdc $line }
}
close $source
close $sdc

# ROUTED ENGINE
# scan_en is left free and fully timed, because the top times it into the
# engine in shift mode through these same views.
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_sdc $views/csu_engine_views.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/csu_engine_$view_corner.spef
read_spef $views/csu_engine_$view_corner.spef

# REGISTER ARRIVALS
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} { lappend arrivals [get_property $pin arrival_max_rise] }
}

# VIEWS
write_timing_model -corner $view_corner -library_name csu_engine_$view_corner $views/csu_engine_$view_corner.lib
if {$view_corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $views/csu_engine.lef
  write_verilog $views/csu_engine.v

  # REGISTER INSERTION DELAY
  # The Liberty view holds only the earliest and latest clock paths. The top
  # balances its registers to the mean, which is written here, from a clk
  # pin driven with no slew.
  set clock_file [open $views/csu_engine_clock.txt w]
  puts $clock_file [format "registers %d" [llength $arrivals]]
  puts $clock_file [format "insertion_mean_ps %.2f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts $clock_file [format "insertion_min_ps %.2f" [tcl::mathfunc::min {*}$arrivals]]
  puts $clock_file [format "insertion_max_ps %.2f" [tcl::mathfunc::max {*}$arrivals]]
  close $clock_file
}

# SRAM CLOCK PINS
# Each SRAM clock pin's arrival against the registers' mean, at this corner
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latency_file [open $build_dir/sram_latency_$view_corner.txt w]
puts $latency_file [format "registers %d mean_ps %.2f" [llength $arrivals] $mean]
foreach pin [get_pins -hierarchical */clk] {
  set name [get_full_name $pin]
  if {![string match *u_macro/clk $name]} continue
  set arrival [get_property $pin arrival_max_rise]
  puts $latency_file [format "%-20s arrival_ps %.2f against_mean_ps %+.2f" $name $arrival [expr {$arrival - $mean}]]
}
close $latency_file
