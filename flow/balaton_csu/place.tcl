source flow/balaton_csu/setup.tcl
source flow/common/scan.tcl
source flow/balaton_csu/fences.tcl
open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# BUS REPEATERS
source flow/balaton_csu/repeaters.tcl

# FIRST PLACEMENT
# A quick spread gives the scan flops their places for stitching.
global_placement -density $place_density -skip_io

# SCAN CHAINS
stitch_scan_chains {16 17} 2.0

# TIMING-DRIVEN PLACEMENT
global_placement -density $place_density -skip_io -timing_driven -routability_driven -incremental

# ELECTRICAL REPAIR
# Every port that switches gets a buffer. scan_en reaches every scan flop and
# engine, and gets its buffer tree here.
estimate_parasitics -placement
buffer_ports
repair_design

# SETUP REPAIR
# Setup only, under ideal clocks. Hold is repaired once the tree is built.
repair_timing -setup

# LEGALIZATION
settle_fences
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
