source flow/csu_engine/setup.tcl
source flow/common/scan.tcl
open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# A quick spread gives the scan flops their places for stitching.
global_placement -density $place_density -skip_io

# SCAN CHAINS
stitch_scan_chains {0 1} 4.0

# TIMING-DRIVEN PLACEMENT
global_placement -density $place_density -skip_io -timing_driven -routability_driven -incremental

# ELECTRICAL REPAIR
# Every port that switches gets a buffer. scan_en reaches every scan flop and
# clock gate, and gets its buffer tree here.
estimate_parasitics -placement
buffer_ports
repair_design

# SETUP REPAIR
# Setup only, under ideal clocks. Hold is repaired once the tree is built.
repair_timing -setup
detailed_placement
check_placement

# PLACED TIMING
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/place.setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/place.setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/place.hold.rpt

save_stage place
write_verilog $build_dir/place.v
