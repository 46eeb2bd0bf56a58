source flow/csu_engine/setup.tcl
set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]

# FINAL LAYOUT
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog $build_dir/final.v

# GDS MERGE INPUTS
set manifest [open $build_dir/final.files w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { puts $manifest "lef $lef" }
foreach gds $cell_gds { puts $manifest "gds $gds" }
close $manifest

# EXTRACTED TIMING
# The slow corner for setup and the fast one for hold. The timer sees the
# extraction only once it is written as SPEF and read back.
read_extracted_timing $build_dir/final.spef
report_design_area
report_slack_summary
report_clock_skew
report_clock_skew -hold
report_final_timing $build_dir
