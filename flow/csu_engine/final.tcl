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
# The slow corner for setup and the fast one for hold, on the kit's one set
# of extraction rules. The timer sees the extraction only once it is written
# as SPEF and read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_design_area
report_tns
report_wns
report_tns -min
report_wns -min
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final.electrical.rpt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/final.setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/final.hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/final.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/final.hold.rpt
