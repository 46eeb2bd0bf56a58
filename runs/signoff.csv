name,figure,value
balaton_csu,bench_cluster_interval,13.79
balaton_csu,bench_engine_cycles,157
balaton_csu,bench_lanes,4
balaton_csu,cell_area_um2,2949.49
balaton_csu,cluster_interval_lane_product,55.16
balaton_csu,core_area_um2,149292
balaton_csu,die_area_um2,151111
balaton_csu,engine_cycles_lane_product,628
balaton_csu,excepted_endpoints,4
balaton_csu,exceptions,5
balaton_csu,hold_slack_ns,0.009761
balaton_csu,max_delays_ns,0.943
balaton_csu,period_ns,0.943
balaton_csu,power_mw,350.213
balaton_csu,setup_slack_ns,0.088684
balaton_csu,synth_cells,11924
balaton_csu,timed_endpoints,19135
balaton_csu,wire_length_um,409418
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
