name,figure,value
balaton_csu,bench_cluster_interval,13.79
balaton_csu,bench_engine_cycles,157
balaton_csu,bench_lanes,4
balaton_csu,cell_area_um2,2815.54
balaton_csu,cluster_interval_lane_product,55.16
balaton_csu,core_area_um2,149292
balaton_csu,die_area_um2,151111
balaton_csu,engine_cycles_lane_product,628
balaton_csu,excepted_endpoints,4
balaton_csu,exceptions,5
balaton_csu,hold_slack_ns,0.01435
balaton_csu,max_delays_ns,0.943
balaton_csu,period_ns,0.943
balaton_csu,power_mw,350.614
balaton_csu,setup_slack_ns,0.039819
balaton_csu,synth_cells,11924
balaton_csu,timed_endpoints,19135
balaton_csu,wire_length_um,405895
balaton_csu_compact,bench_cluster_interval,13.79
balaton_csu_compact,bench_engine_cycles,157
balaton_csu_compact,bench_lanes,4
balaton_csu_compact,cell_area_um2,2820.76
balaton_csu_compact,cluster_interval_lane_product,55.16
balaton_csu_compact,core_area_um2,133320
balaton_csu_compact,die_area_um2,135034
balaton_csu_compact,engine_cycles_lane_product,628
balaton_csu_compact,excepted_endpoints,4
balaton_csu_compact,exceptions,5
balaton_csu_compact,hold_slack_ns,0.011668
balaton_csu_compact,max_delays_ns,0.943
balaton_csu_compact,period_ns,0.943
balaton_csu_compact,power_mw,350.752
balaton_csu_compact,setup_slack_ns,0.087047
balaton_csu_compact,synth_cells,11924
balaton_csu_compact,timed_endpoints,19135
balaton_csu_compact,wire_length_um,394796
balaton_csu_eco,bench_cluster_interval,13.79
balaton_csu_eco,bench_engine_cycles,157
balaton_csu_eco,bench_lanes,4
balaton_csu_eco,cell_area_um2,2815.54
balaton_csu_eco,cluster_interval_lane_product,55.16
balaton_csu_eco,core_area_um2,149292
balaton_csu_eco,die_area_um2,151111
balaton_csu_eco,engine_cycles_lane_product,628
balaton_csu_eco,excepted_endpoints,4
balaton_csu_eco,exceptions,5
balaton_csu_eco,hold_slack_ns,0.01435
balaton_csu_eco,max_delays_ns,0.943
balaton_csu_eco,period_ns,0.943
balaton_csu_eco,power_mw,352.054
balaton_csu_eco,setup_slack_ns,0.039819
balaton_csu_eco,synth_cells,11924
balaton_csu_eco,timed_endpoints,19135
balaton_csu_eco,wire_length_um,405895
balaton_csu_fast,bench_cluster_interval,13.79
balaton_csu_fast,bench_engine_cycles,157
balaton_csu_fast,bench_lanes,4
balaton_csu_fast,cell_area_um2,2814.65
balaton_csu_fast,cluster_interval_lane_product,55.16
balaton_csu_fast,core_area_um2,133320
balaton_csu_fast,die_area_um2,135034
balaton_csu_fast,engine_cycles_lane_product,628
balaton_csu_fast,excepted_endpoints,4
balaton_csu_fast,exceptions,5
balaton_csu_fast,hold_slack_ns,0.013597
balaton_csu_fast,max_delays_ns,0.87
balaton_csu_fast,period_ns,0.87
balaton_csu_fast,power_mw,285.409
balaton_csu_fast,setup_slack_ns,0.058674
balaton_csu_fast,synth_cells,11931
balaton_csu_fast,timed_endpoints,19135
balaton_csu_fast,wire_length_um,397923
balaton_csu_lp,bench_cluster_interval,13.79
balaton_csu_lp,bench_engine_cycles,157
balaton_csu_lp,bench_lanes,4
balaton_csu_lp,cell_area_um2,2825.21
balaton_csu_lp,cluster_interval_lane_product,55.16
balaton_csu_lp,core_area_um2,133320
balaton_csu_lp,die_area_um2,135034
balaton_csu_lp,engine_cycles_lane_product,628
balaton_csu_lp,excepted_endpoints,4
balaton_csu_lp,exceptions,5
balaton_csu_lp,hold_slack_ns,0.011646
balaton_csu_lp,max_delays_ns,0.943
balaton_csu_lp,period_ns,0.943
balaton_csu_lp,power_mw,261.487
balaton_csu_lp,setup_slack_ns,0.07012
balaton_csu_lp,synth_cells,11924
balaton_csu_lp,timed_endpoints,19135
balaton_csu_lp,wire_length_um,395090
balaton_csu_metal_eco,bench_cluster_interval,13.79
balaton_csu_metal_eco,bench_engine_cycles,157
balaton_csu_metal_eco,bench_lanes,4
balaton_csu_metal_eco,cell_area_um2,2880.7
balaton_csu_metal_eco,cluster_interval_lane_product,55.16
balaton_csu_metal_eco,core_area_um2,133320
balaton_csu_metal_eco,die_area_um2,135034
balaton_csu_metal_eco,engine_cycles_lane_product,628
balaton_csu_metal_eco,excepted_endpoints,4
balaton_csu_metal_eco,exceptions,5
balaton_csu_metal_eco,hold_slack_ns,0.013382
balaton_csu_metal_eco,max_delays_ns,0.87
balaton_csu_metal_eco,period_ns,0.87
balaton_csu_metal_eco,power_mw,288.441
balaton_csu_metal_eco,setup_slack_ns,0.042168
balaton_csu_metal_eco,synth_cells,11931
balaton_csu_metal_eco,timed_endpoints,19207
balaton_csu_metal_eco,wire_length_um,399291
balaton_csu_spare,bench_cluster_interval,13.79
balaton_csu_spare,bench_engine_cycles,157
balaton_csu_spare,bench_lanes,4
balaton_csu_spare,cell_area_um2,2880.7
balaton_csu_spare,cluster_interval_lane_product,55.16
balaton_csu_spare,core_area_um2,133320
balaton_csu_spare,die_area_um2,135034
balaton_csu_spare,engine_cycles_lane_product,628
balaton_csu_spare,excepted_endpoints,4
balaton_csu_spare,exceptions,5
balaton_csu_spare,hold_slack_ns,0.013382
balaton_csu_spare,max_delays_ns,0.87
balaton_csu_spare,period_ns,0.87
balaton_csu_spare,power_mw,288.441
balaton_csu_spare,setup_slack_ns,0.042168
balaton_csu_spare,synth_cells,11931
balaton_csu_spare,timed_endpoints,19207
balaton_csu_spare,wire_length_um,399291
csu_engine,bench_cluster_interval,13.79
csu_engine,bench_engine_cycles,157
csu_engine,bench_lanes,4
csu_engine,cell_area_um2,7524.11
csu_engine,core_area_um2,15268.3
csu_engine,die_area_um2,15806.9
csu_engine,engine_cycles_lane_product,628
csu_engine,excepted_endpoints,0
csu_engine,exceptions,1
csu_engine,hold_slack_ns,0.014014
csu_engine,period_ns,0.943
csu_engine,power_mw,42.8287
csu_engine,setup_slack_ns,0.035218
csu_engine,synth_cells,45877
csu_engine,timed_endpoints,39523
csu_engine,wire_length_um,259940
csu_engine_compact,bench_cluster_interval,13.79
csu_engine_compact,bench_engine_cycles,157
csu_engine_compact,bench_lanes,4
csu_engine_compact,cell_area_um2,7597.24
csu_engine_compact,core_area_um2,13674.4
csu_engine_compact,die_area_um2,14184.4
csu_engine_compact,engine_cycles_lane_product,628
csu_engine_compact,excepted_endpoints,0
csu_engine_compact,exceptions,1
csu_engine_compact,hold_slack_ns,0.012495
csu_engine_compact,period_ns,0.943
csu_engine_compact,power_mw,42.8497
csu_engine_compact,setup_slack_ns,0.04185
csu_engine_compact,synth_cells,46539
csu_engine_compact,timed_endpoints,39868
csu_engine_compact,wire_length_um,249177
csu_engine_eco,bench_cluster_interval,13.79
csu_engine_eco,bench_engine_cycles,157
csu_engine_eco,bench_lanes,4
csu_engine_eco,cell_area_um2,7647.91
csu_engine_eco,core_area_um2,15268.3
csu_engine_eco,die_area_um2,15806.9
csu_engine_eco,engine_cycles_lane_product,628
csu_engine_eco,excepted_endpoints,0
csu_engine_eco,exceptions,1
csu_engine_eco,hold_slack_ns,0.011336
csu_engine_eco,period_ns,0.943
csu_engine_eco,power_mw,43.0096
csu_engine_eco,setup_slack_ns,0.035172
csu_engine_eco,synth_cells,46539
csu_engine_eco,timed_endpoints,39868
csu_engine_eco,wire_length_um,269982
csu_engine_fast,bench_cluster_interval,13.79
csu_engine_fast,bench_engine_cycles,157
csu_engine_fast,bench_lanes,4
csu_engine_fast,cell_area_um2,7371.17
csu_engine_fast,core_area_um2,13674.4
csu_engine_fast,die_area_um2,14184.4
csu_engine_fast,engine_cycles_lane_product,628
csu_engine_fast,excepted_endpoints,0
csu_engine_fast,exceptions,1
csu_engine_fast,hold_slack_ns,0.013106
csu_engine_fast,period_ns,0.87
csu_engine_fast,power_mw,34.611
csu_engine_fast,setup_slack_ns,0.026478
csu_engine_fast,synth_cells,41829
csu_engine_fast,timed_endpoints,40154
csu_engine_fast,wire_length_um,249399
csu_engine_lp,bench_cluster_interval,13.79
csu_engine_lp,bench_engine_cycles,157
csu_engine_lp,bench_lanes,4
csu_engine_lp,cell_area_um2,7329.48
csu_engine_lp,core_area_um2,13674.4
csu_engine_lp,die_area_um2,14184.4
csu_engine_lp,engine_cycles_lane_product,628
csu_engine_lp,excepted_endpoints,0
csu_engine_lp,exceptions,1
csu_engine_lp,hold_slack_ns,0.012563
csu_engine_lp,period_ns,0.943
csu_engine_lp,power_mw,31.6949
csu_engine_lp,setup_slack_ns,0.026855
csu_engine_lp,synth_cells,42818
csu_engine_lp,timed_endpoints,40154
csu_engine_lp,wire_length_um,248071
csu_engine_metal_eco,bench_cluster_interval,13.79
csu_engine_metal_eco,bench_engine_cycles,157
csu_engine_metal_eco,bench_lanes,4
csu_engine_metal_eco,cell_area_um2,7458.94
csu_engine_metal_eco,core_area_um2,13674.4
csu_engine_metal_eco,die_area_um2,14184.4
csu_engine_metal_eco,engine_cycles_lane_product,628
csu_engine_metal_eco,excepted_endpoints,0
csu_engine_metal_eco,exceptions,1
csu_engine_metal_eco,hold_slack_ns,0.010905
csu_engine_metal_eco,period_ns,0.87
csu_engine_metal_eco,power_mw,34.9793
csu_engine_metal_eco,setup_slack_ns,0.037692
csu_engine_metal_eco,synth_cells,43295
csu_engine_metal_eco,timed_endpoints,40333
csu_engine_metal_eco,wire_length_um,252106
csu_engine_spare,bench_cluster_interval,13.79
csu_engine_spare,bench_engine_cycles,157
csu_engine_spare,bench_lanes,4
csu_engine_spare,cell_area_um2,7458.94
csu_engine_spare,core_area_um2,13674.4
csu_engine_spare,die_area_um2,14184.4
csu_engine_spare,engine_cycles_lane_product,628
csu_engine_spare,excepted_endpoints,0
csu_engine_spare,exceptions,1
csu_engine_spare,hold_slack_ns,0.010905
csu_engine_spare,period_ns,0.87
csu_engine_spare,power_mw,34.9788
csu_engine_spare,setup_slack_ns,0.037692
csu_engine_spare,synth_cells,41829
csu_engine_spare,timed_endpoints,40331
csu_engine_spare,wire_length_um,251929
