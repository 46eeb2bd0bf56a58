name,figure,value
csu_engine,bench_cluster_interval,13.79
csu_engine,bench_engine_cycles,157
csu_engine,bench_lanes,4
csu_engine,cell_area_um2,7534.77
csu_engine,core_area_um2,15268.3
csu_engine,die_area_um2,15806.9
csu_engine,engine_cycles_lane_product,628
csu_engine,excepted_endpoints,0
csu_engine,exceptions,1
csu_engine,hold_slack_ns,0.009118
csu_engine,period_ns,0.943
csu_engine,power_mw,42.755
csu_engine,setup_slack_ns,0.027076
csu_engine,synth_cells,45877
csu_engine,timed_endpoints,39523
csu_engine,wire_length_um,255755
