set view_corner $::env(VIEW_CORNER)

# The top's own setup reads the frozen engine's models. The released block
# may take the ECO'd engine, so the engine's views are named here.
set engine_views $::env(VIEW_ENGINE)/views
set block balaton_csu
set build_dir build/balaton_csu
if {[info exists ::env(FLOW_BUILD)]} { set build_dir $::env(FLOW_BUILD) }
set sdc_file constraints/balaton_csu_func.sdc
set block_lefs [list $engine_views/csu_engine.lef]
set block_libs [dict create]
foreach corner {SS TT FF} {
  dict set block_libs $corner [list $engine_views/csu_engine_$corner.lib]
}
source flow/common/setup.tcl

set views $build_dir/views
file mkdir $views

# The chip times the block's inputs with its own drivers, so the slow
# library's driving cell must not enter every arc of the model.
set source [open $sdc_file]
set sdc [open $views/balaton_csu_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $sdc $line }
}
close $source
close $sdc

# ROUTED TOP
# scan_en is left free so that the chip can time it in shift mode through
# the same model.
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_sdc $views/balaton_csu_views.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/balaton_csu_$view_corner.spef
read_spef $views/balaton_csu_$view_corner.spef

# VIEWS
write_timing_model -corner $view_corner -library_name balaton_csu_$view_corner $views/balaton_csu_$view_corner.lib
if {$view_corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $views/balaton_csu.lef
  write_verilog $views/balaton_csu.v
}
