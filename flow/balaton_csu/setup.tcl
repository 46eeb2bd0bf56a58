set block balaton_csu
set build_dir build/balaton_csu
set sdc_file constraints/balaton_csu_func.sdc

# Hardened engines, by their placed views
set block_lefs [list build/csu_engine/views/csu_engine.lef]
set block_libs [dict create]
foreach corner {SS TT FF} {
  dict set block_libs $corner [list build/csu_engine/views/csu_engine_$corner.lib]
}

# FLOORPLAN
set utilization 0.56              ;# of the ingress and egress columns
set channel 10.0                  ;# between engines, across and along the rows
set core_margin 1.08
set column_gap 1.08               ;# column edge to the engines beside it

# Units of the top by column, from the data flow: the candidate stream
# enters on the west edge and the hit stream leaves on the east edge.
set east_units {u_merger}

# PLACEMENT
set place_density 0.65

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

source flow/common/setup.tcl
