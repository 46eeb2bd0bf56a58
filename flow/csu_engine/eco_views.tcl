set view_corner $::env(VIEW_CORNER)
source flow/csu_engine/setup.tcl
set eco_dir $::env(ECO_BUILD)
set views $eco_dir/views
file mkdir $views

# The top reads the ECO'd engine through these views, so they are written
# exactly as the frozen engine's are: without the slow driving cell, with
# scan_en free, one session a corner.
set source [open $sdc_file]
set sdc [open $views/csu_engine_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $sdc $line }
}
close $source
close $sdc

# ROUTED ECO
set ::clock_tree_built 1
read_db $eco_dir/final.odb
read_sdc $views/csu_engine_views.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/csu_engine_$view_corner.spef
read_spef $views/csu_engine_$view_corner.spef

# VIEWS
write_timing_model -corner $view_corner -library_name csu_engine_$view_corner $views/csu_engine_$view_corner.lib
if {$view_corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $views/csu_engine.lef
  write_verilog $views/csu_engine.v
}
