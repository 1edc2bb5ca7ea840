name,figure,value
pequin_rms,bench_agent_flits_per_cycle,1
pequin_rms,bench_counter_snoops_per_cycle,0.972
pequin_rms,bench_cycles,2645
pequin_rms,bench_eject_full_reordered,264
pequin_rms,bench_evict_race_writebacks,2
pequin_rms,bench_flood_rsp_per_cycle,0.8
pequin_rms,bench_hot_set_answer_max,729
pequin_rms,bench_hot_set_back_invalidation_max,614
pequin_rms,bench_hot_set_miss_max,6
pequin_rms,bench_hot_set_read_data_min,64
pequin_rms,bench_reserve_destination_flits_per_cycle_18,1
pequin_rms,bench_reserve_destination_flits_per_cycle_2,1
pequin_rms,bench_reserve_destination_flits_per_cycle_24,1
pequin_rms,bench_reserve_destination_flits_per_cycle_32,1
pequin_rms,bench_reserve_wait_max_18,36
pequin_rms,bench_reserve_wait_max_2,20
pequin_rms,bench_reserve_wait_max_24,42
pequin_rms,bench_reserve_wait_max_32,50
pequin_rms,bench_same_set_snoops_per_cycle,0.988
pequin_rms,bench_snoop_lookups_per_cycle,1
pequin_rms,bench_tracker_full_retries,32
pequin_rms,bench_two_lane_flits_per_cycle,0.996
pequin_rms,cell_area_um2,5909.23
pequin_rms,core_area_um2,75119.3
pequin_rms,die_area_um2,78914.8
pequin_rms,excepted_endpoints,2
pequin_rms,exceptions,14
pequin_rms,hold_slack_ns,-0.02954
pequin_rms,multicycles,3
pequin_rms,period_ns,0.943
pequin_rms,power_mw,199.552
pequin_rms,setup_slack_ns,-0.020008
pequin_rms,synth_cells,26019
pequin_rms,timed_endpoints,76199
pequin_rms,wire_length_um,526439
ring_tile,bench_agent_flits_per_cycle,1
ring_tile,bench_counter_snoops_per_cycle,0.972
ring_tile,bench_cycles,2645
ring_tile,bench_eject_full_reordered,264
ring_tile,bench_evict_race_writebacks,2
ring_tile,bench_flood_rsp_per_cycle,0.8
ring_tile,bench_hot_set_answer_max,729
ring_tile,bench_hot_set_back_invalidation_max,614
ring_tile,bench_hot_set_miss_max,6
ring_tile,bench_hot_set_read_data_min,64
ring_tile,bench_reserve_destination_flits_per_cycle_18,1
ring_tile,bench_reserve_destination_flits_per_cycle_2,1
ring_tile,bench_reserve_destination_flits_per_cycle_24,1
ring_tile,bench_reserve_destination_flits_per_cycle_32,1
ring_tile,bench_reserve_wait_max_18,36
ring_tile,bench_reserve_wait_max_2,20
ring_tile,bench_reserve_wait_max_24,42
ring_tile,bench_reserve_wait_max_32,50
ring_tile,bench_same_set_snoops_per_cycle,0.988
ring_tile,bench_snoop_lookups_per_cycle,1
ring_tile,bench_tracker_full_retries,32
ring_tile,bench_two_lane_flits_per_cycle,0.996
ring_tile,cell_area_um2,3492.1
ring_tile,core_area_um2,5784.53
ring_tile,die_area_um2,6168.62
ring_tile,excepted_endpoints,0
ring_tile,exceptions,6
ring_tile,hold_slack_ns,0.006352
ring_tile,period_ns,0.943
ring_tile,power_mw,17.3157
ring_tile,setup_slack_ns,-0.002756
ring_tile,synth_cells,15945
ring_tile,timed_endpoints,37191
ring_tile,wire_length_um,197685
