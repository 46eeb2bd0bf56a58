set view_corner $::env(VIEW_CORNER)
source flow/csu_engine/setup.tcl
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

open_stage place $views/csu_engine_views.sdc
estimate_parasitics -placement
write_timing_model -corner $view_corner -library_name csu_engine_$view_corner $views/csu_engine_$view_corner.lib
if {$view_corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $views/csu_engine.lef
}
