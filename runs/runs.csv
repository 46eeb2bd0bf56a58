run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
engine_lanes4_place,csu_engine,place,24.3,0,,,,9883,engine_lanes4_placement.rst
engine_sram_on_leaf,csu_engine,clock,,0,,,,10057,engine_sram_clock.rst
engine_sram_buffer,csu_engine,clock,33.3,0,10.0,,,10032,engine_sram_clock.rst
engine_final_no_spef,csu_engine,final,,0,-27.0,0,0,10060,engine_signoff_full.rst
engine_final,csu_engine,final,21.6,0,9.3,0,0,10060,engine_signoff_full.rst
engine_signoff_full,csu_engine,signoff,27.1,0,9.1,0,0,7534.8,engine_signoff_full.rst
top_full_height_columns,balaton_csu,place,-1659.2,-1303043,,,,2530.5,top_column_fences.rst
top_fences_free_repair,balaton_csu,place,-343.2,-156595,,,,,top_column_fences.rst
top_column_fences,balaton_csu,place,89.7,0,,,,2463.5,top_column_fences.rst
top_signoff_first,balaton_csu,signoff,63.1,0,9.3,0,1681,2626.1,top_clock_route_signoff.rst
top_signoff_second,balaton_csu,signoff,82.9,0,7.2,0,0,2837.5,top_clock_route_signoff.rst
top_signoff_m8_2p4,balaton_csu,signoff,88.7,0,9.8,0,0,2949.5,top_clock_route_signoff.rst
top_bus_repeaters,balaton_csu,signoff,70.0,0,9.1,0,,2789.3,top_bus_repeaters.rst
top_grid_by_query,balaton_csu,signoff,59.9,0,9.4,0,,,top_grid_by_query.rst
engine_signoff_chains_by_leaf,csu_engine,signoff,35.2,0,14.0,0,0,7524.1,closure_signoff.rst
top_signoff_chains_by_leaf,balaton_csu,signoff,62.1,0,13.8,0,0,2971.0,closure_signoff.rst
make_signoff_engine,csu_engine,signoff,35.2,0,14.0,0,0,7524.1,closure_signoff.rst
make_signoff_top,balaton_csu,signoff,39.8,0,14.3,0,0,2815.5,closure_signoff.rst
make_signoff_eco_engine_first,csu_engine_eco,signoff,35.2,0,11.3,0,0,7652.4,eco_saturation_threshold.rst
make_signoff_eco_engine,csu_engine_eco,signoff,35.2,0,11.3,0,0,7647.9,eco_saturation_threshold.rst
frozen_check_retry_d97704f,balaton_csu_eco,signoff,,,,,,,release_1.0.rst
release_call_1fbe435_refused,csu_engine,signoff,,,,,,,release_1.0.rst
release_call_1fbe435_refused,csu_engine_eco,signoff,,,,,,,release_1.0.rst
release_1.0_csu_engine,csu_engine,signoff,35.2,0,14.0,0,0,7524.1,release_1.0.rst
release_1.0_balaton_csu,balaton_csu,signoff,39.8,0,14.3,0,0,2815.5,release_1.0.rst
release_1.0_csu_engine_eco,csu_engine_eco,signoff,35.2,0,11.3,0,0,7647.9,release_1.0.rst
release_1.0_balaton_csu_eco,balaton_csu_eco,signoff,39.8,0,14.3,0,0,2815.5,release_1.0.rst
proofs_eco_07fd607,csu_engine_eco,proofs,,,,,,,release_1.0.rst
compact_engine_ir_place,csu_engine_compact,place,,,,,,,compact_outline.rst
compact_engine_sram_pairs,csu_engine_compact,final,36.8,0,13.7,0,0,10108,compact_outline.rst
compact_engine_row_end_pairs,csu_engine_compact,final,31.7,0,13.6,0,0,10108,compact_outline.rst
compact_engine_sram_feeds,csu_engine_compact,final,33.9,0,13.5,0,0,10119,compact_outline.rst
compact_top_first,balaton_csu_compact,signoff,41.0,0,13.0,0,0,,compact_outline.rst
compact_top_trunk_spacing,balaton_csu_compact,final,,0,,0,0,,compact_outline.rst
compact_top_mean_insertion,balaton_csu_compact,final,85.0,0,11.6,0,0,,compact_outline.rst
compact_engine_signoff_record,csu_engine_compact,signoff,41.9,0,12.5,0,0,7597.2,compact_signoff.rst
compact_top_signoff_record,balaton_csu_compact,signoff,87.0,0,11.7,0,0,2820.8,compact_signoff.rst
frozen_check_retry_5aba12e,balaton_csu_eco,signoff,,,,,,,release_1.0.rst
release_1.1_csu_engine_compact,csu_engine_compact,signoff,41.9,0,12.5,0,0,7597.2,compact_signoff.rst
release_1.1_balaton_csu_compact,balaton_csu_compact,signoff,87.0,0,11.7,0,0,2820.8,compact_signoff.rst
compact_engine_signoff_stopped_first,csu_engine_compact,signoff,,,,,,,compact_outline.rst
compact_engine_signoff_stopped_second,csu_engine_compact,signoff,,,,,,,compact_outline.rst
check_keepouts_bad_copies,csu_engine_compact,check,,,,,,,compact_outline.rst
check_slew_ss_on_release_1.0,balaton_csu,check,,,,,,,compact_outline.rst
lp_engine_synth_trials,csu_engine_lp,synth,,,,,,8768.7,lp_power.rst
lp_engine_place_power,csu_engine_lp,place,,,,,,,lp_power.rst
lp_engine_first,csu_engine_lp,final,23.9,0,13.1,0,0,9863,lp_power.rst
lp_engine_second_stopped,csu_engine_lp,clock,,,,,,,lp_power.rst
lp_engine_third,csu_engine_lp,final,16.7,0,12.8,0,0,9852,lp_power.rst
lp_parallel_make_calls,csu_engine_lp,signoff,,,,,,,lp_power.rst
lp_top,balaton_csu_lp,final,,0,,0,0,,lp_power.rst
check_clock_gates_bad_inputs,csu_engine_lp,check,,,,,,,lp_power.rst
check_pins_moved_pin,csu_engine_lp,check,,,,,,,lp_power.rst
release_1.1_rebuilt,csu_engine_compact,layout,,,,,,,lp_power.rst
lp_engine_signoff_record,csu_engine_lp,signoff,26.9,0,12.6,0,0,7329.5,lp_power.rst
lp_top_signoff_record,balaton_csu_lp,signoff,70.1,0,11.6,0,0,2825.2,lp_power.rst
release_1.2_csu_engine_lp,csu_engine_lp,signoff,26.9,0,12.6,0,0,7329.5,lp_power.rst
release_1.2_balaton_csu_lp,balaton_csu_lp,signoff,70.1,0,11.6,0,0,2825.2,lp_power.rst
fast_before_engine_870,csu_engine_lp,final,-56.4,-7981.8,12.3,,0,,fast.rst
fast_before_top_870,balaton_csu_lp,final,-7.9,-88.6,11.6,,0,,fast.rst
fast_trial_engine_medium,csu_engine_fast,final,19.4,0,13.4,,0,10020,fast.rst
fast_trial_engine_high,csu_engine_fast,final,22.6,0,13.6,,0,9893,fast.rst
fast_trial_engine_skew12,csu_engine_fast,final,22.7,0,13.2,,0,9898,fast.rst
fast_trial_power_workload_943,csu_engine_fast,power,,,,,,,fast.rst
fast_engine_record_disk_full,csu_engine_fast,signoff,26.5,0,13.1,0,0,7371.2,fast.rst
fast_engine_signoff_record,csu_engine_fast,signoff,26.5,0,13.1,0,0,7371.2,fast.rst
fast_top_signoff_record,balaton_csu_fast,signoff,58.7,0,13.6,0,0,2814.7,fast.rst
release_1.2_rebuilt_8553c96,csu_engine_lp,layout,,,,,,,fast.rst
release_1.3_csu_engine_fast,csu_engine_fast,signoff,26.5,0,13.1,0,0,7371.2,fast.rst
release_1.3_balaton_csu_fast,balaton_csu_fast,signoff,58.7,0,13.6,0,0,2814.7,fast.rst
release_1.0_frozen_retry_1.3,balaton_csu_eco,frozen,,,,,,,release_1.0.rst
spare_engine_first,csu_engine_spare,survey,21.8,0,,,,,spare.rst
spare_engine_hold_margin,csu_engine_spare,survey,27.6,0,11.7,,,,spare.rst
spare_top_first,balaton_csu_spare,survey,7.5,0,,,,,spare.rst
spare_top_hold_margin,balaton_csu_spare,survey,45.4,0,10.9,,,,spare.rst
release_1.3_rebuilt_4fa43ab,csu_engine_fast,layout,,,,,,,spare.rst
spare_engine_record,csu_engine_spare,signoff,37.7,0,10.9,0,0,7458.9,spare.rst
spare_top_record,balaton_csu_spare,signoff,42.2,0,13.4,0,0,2880.7,spare.rst
metal_eco_first,csu_engine_metal_eco,eco,,,,,,,metal_eco.rst
metal_eco_engine,csu_engine_metal_eco,survey,27.6,0,11.7,,0,,metal_eco.rst
metal_eco_equiv_direct,csu_engine_metal_eco,equiv,,,,,,,metal_eco.rst
metal_eco_engine_record,csu_engine_metal_eco,signoff,37.7,0,10.9,0,0,7458.9,metal_eco.rst
metal_eco_top_record,balaton_csu_metal_eco,signoff,42.2,0,13.4,0,0,2880.7,metal_eco.rst
release_1.4_csu_engine_spare,csu_engine_spare,signoff,37.7,0,10.9,0,0,7458.9,metal_eco.rst
release_1.4_balaton_csu_spare,balaton_csu_spare,signoff,42.2,0,13.4,0,0,2880.7,metal_eco.rst
release_1.4_csu_engine_metal_eco,csu_engine_metal_eco,signoff,37.7,0,10.9,0,0,7458.9,metal_eco.rst
release_1.4_balaton_csu_metal_eco,balaton_csu_metal_eco,signoff,42.2,0,13.4,0,0,2880.7,metal_eco.rst
release_1.0_frozen_retry_1.4,balaton_csu_eco,frozen,,,,,,,release_1.0.rst
spare_clock_pins_first,csu_engine_spare,clock,,,,,,,spare.rst
spare_allow_trial,csu_engine_spare,structure,,,,,,,spare.rst
spare_engine_trial_stopped,csu_engine_spare,signoff,,,,,,,spare.rst
metal_eco_engine_trial_stopped,csu_engine_metal_eco,signoff,,,,,,,spare.rst
release_1.0_frozen_retry_size_bar,balaton_csu_eco,frozen,,,,,,,release_1.0.rst
size_bar_csu_engine,csu_engine,size,,,,,,,size_bar.rst
size_bar_csu_engine_eco,csu_engine_eco,size,,,,,,,size_bar.rst
size_bar_csu_engine_compact,csu_engine_compact,size,,,,,,,size_bar.rst
size_bar_csu_engine_lp,csu_engine_lp,size,,,,,,,size_bar.rst
size_bar_csu_engine_fast,csu_engine_fast,size,,,,,,,size_bar.rst
size_bar_csu_engine_spare,csu_engine_spare,size,,,,,,,size_bar.rst
size_bar_csu_engine_metal_eco,csu_engine_metal_eco,size,,,,,,,size_bar.rst
size_bar_balaton_csu,balaton_csu,size,,,,,,,size_bar.rst
size_bar_balaton_csu_eco,balaton_csu_eco,size,,,,,,,size_bar.rst
size_bar_balaton_csu_compact,balaton_csu_compact,size,,,,,,,size_bar.rst
size_bar_balaton_csu_lp,balaton_csu_lp,size,,,,,,,size_bar.rst
size_bar_balaton_csu_fast,balaton_csu_fast,size,,,,,,,size_bar.rst
engine_unit_sizes,csu_engine_fast,synth,,,,,,,size_bar.rst
size_bar_release_csu_engine_spare,csu_engine_spare,signoff,37.7,0,10.9,0,0,7458.9,size_bar.rst
size_bar_release_csu_engine_metal_eco,csu_engine_metal_eco,signoff,37.7,0,10.9,0,0,7458.9,size_bar.rst
size_bar_release_balaton_csu_spare,balaton_csu_spare,signoff,42.2,0,13.4,0,0,2880.7,size_bar.rst
size_bar_release_balaton_csu_metal_eco,balaton_csu_metal_eco,signoff,42.2,0,13.4,0,0,2880.7,size_bar.rst
size_bar_release_csu_engine_fast,csu_engine_fast,signoff,26.5,0,13.1,0,0,7371.2,size_bar.rst
size_bar_release_balaton_csu_fast,balaton_csu_fast,signoff,58.7,0,13.6,0,0,2814.7,size_bar.rst
size_bar_tops_without_views,balaton_csu_spare,size,,,,,,,size_bar.rst
reset_edges_probe,balaton_csu,rtl,,,,,,,reset_edges.rst
