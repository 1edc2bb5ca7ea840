Sign-off results
================

Written by ``scripts/signoff_table.py`` at the end of ``make signoff``, from the reports of commit 583fe7f with uncommitted changes.
Do not edit it by hand.

``ring_tile``: FAIL
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Failed items
   * - lock
     - pass
     - -
   * - design
     - pass
     - -
   * - bench
     - pass
     - -
   * - coverage
     - pass
     - -
   * - mutants
     - pass
     - -
   * - gatesim
     - pass
     - -
   * - size
     - pass
     - -
   * - equiv
     - pass
     - -
   * - rtl
     - pass
     - -
   * - structure
     - pass
     - -
   * - crossings
     - pass
     - -
   * - frozen
     - n/a
     - -
   * - placement
     - pass
     - -
   * - macros
     - n/a
     - -
   * - grid
     - pass
     - -
   * - routing
     - pass
     - -
   * - antenna
     - n/a
     - -
   * - power
     - pass
     - -
   * - ir
     - fail
     - drop/VDD: 0.42043 % (at most 0.4), 2.94 mV at place4021 (36.99, 4.05); drop/VSS: 0.43543 % (at most 0.4), 3.05 mV at place3925 (8.802, 129.6)
   * - drc
     - pass
     - -
   * - lvs
     - pass
     - -
   * - corners
     - pass
     - -
   * - parasitics
     - pass
     - -
   * - slack
     - pass
     - -
   * - clocks
     - pass
     - -
   * - electrical
     - pass
     - -
   * - sdc
     - pass
     - -
   * - constrained
     - pass
     - -
   * - exceptions
     - pass
     - -
   * - rebuilt
     - n/a
     - -
   * - levels
     - n/a
     - -
   * - goals
     - pass
     - -
   * - faults
     - n/a
     - -
   * - record
     - n/a
     - -

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - all_levels_cells
     - 15039
   * - bench_agent_flits_per_cycle
     - 1.0
   * - bench_counter_snoops_per_cycle
     - 0.972
   * - bench_cycles
     - 2645.0
   * - bench_eject_full_reordered
     - 264.0
   * - bench_evict_race_writebacks
     - 2.0
   * - bench_flood_rsp_per_cycle
     - 0.8
   * - bench_hot_set_answer_max
     - 729.0
   * - bench_hot_set_back_invalidation_max
     - 614.0
   * - bench_hot_set_miss_max
     - 6.0
   * - bench_hot_set_read_data_min
     - 64.0
   * - bench_max_agent_flits_per_cycle
     - 1.0
   * - bench_max_counter_snoops_per_cycle
     - 0.972
   * - bench_max_cycles
     - 18301.0
   * - bench_max_eject_full_reordered
     - 264.0
   * - bench_max_evict_race_writebacks
     - 2.0
   * - bench_max_flood_rsp_per_cycle
     - 0.8
   * - bench_max_hot_set_answer_max
     - 729.0
   * - bench_max_hot_set_back_invalidation_max
     - 614.0
   * - bench_max_hot_set_miss_max
     - 6.0
   * - bench_max_hot_set_read_data_min
     - 64.0
   * - bench_max_reserve_destination_flits_per_cycle_18
     - 1.0
   * - bench_max_reserve_destination_flits_per_cycle_2
     - 1.0
   * - bench_max_reserve_destination_flits_per_cycle_24
     - 1.0
   * - bench_max_reserve_destination_flits_per_cycle_32
     - 1.0
   * - bench_max_reserve_wait_max_18
     - 36.0
   * - bench_max_reserve_wait_max_2
     - 20.0
   * - bench_max_reserve_wait_max_24
     - 42.0
   * - bench_max_reserve_wait_max_32
     - 50.0
   * - bench_max_same_set_snoops_per_cycle
     - 0.988
   * - bench_max_snoop_lookups_per_cycle
     - 1.0
   * - bench_max_tracker_full_retries
     - 32.0
   * - bench_max_two_lane_flits_per_cycle
     - 0.996
   * - bench_min_agent_flits_per_cycle
     - 1.0
   * - bench_min_counter_snoops_per_cycle
     - 0.972
   * - bench_min_cycles
     - 1191.0
   * - bench_min_eject_full_reordered
     - 264.0
   * - bench_min_evict_race_writebacks
     - 2.0
   * - bench_min_flood_rsp_per_cycle
     - 0.8
   * - bench_min_hot_set_answer_max
     - 729.0
   * - bench_min_hot_set_back_invalidation_max
     - 614.0
   * - bench_min_hot_set_miss_max
     - 6.0
   * - bench_min_hot_set_read_data_min
     - 64.0
   * - bench_min_reserve_destination_flits_per_cycle_18
     - 1.0
   * - bench_min_reserve_destination_flits_per_cycle_2
     - 1.0
   * - bench_min_reserve_destination_flits_per_cycle_24
     - 1.0
   * - bench_min_reserve_destination_flits_per_cycle_32
     - 1.0
   * - bench_min_reserve_wait_max_18
     - 36.0
   * - bench_min_reserve_wait_max_2
     - 20.0
   * - bench_min_reserve_wait_max_24
     - 42.0
   * - bench_min_reserve_wait_max_32
     - 50.0
   * - bench_min_same_set_snoops_per_cycle
     - 0.988
   * - bench_min_snoop_lookups_per_cycle
     - 1.0
   * - bench_min_tracker_full_retries
     - 32.0
   * - bench_min_two_lane_flits_per_cycle
     - 0.996
   * - bench_reserve_destination_flits_per_cycle_18
     - 1.0
   * - bench_reserve_destination_flits_per_cycle_2
     - 1.0
   * - bench_reserve_destination_flits_per_cycle_24
     - 1.0
   * - bench_reserve_destination_flits_per_cycle_32
     - 1.0
   * - bench_reserve_wait_max_18
     - 36.0
   * - bench_reserve_wait_max_2
     - 20.0
   * - bench_reserve_wait_max_24
     - 42.0
   * - bench_reserve_wait_max_32
     - 50.0
   * - bench_same_set_snoops_per_cycle
     - 0.988
   * - bench_snoop_lookups_per_cycle
     - 1.0
   * - bench_tracker_full_retries
     - 32.0
   * - bench_two_lane_flits_per_cycle
     - 0.996
   * - branches_percent
     - 100.0
   * - cell_area_um2
     - 3475.04094
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.1469702640820584
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.25142657319193323
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.18424408918636995
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.1469702640820584
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.25142657319193323
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.18424408918636995
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.1469702640820584
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.25142657319193323
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.18424408918636995
   * - clock_latency_ns
     - 0.25142657319193323
   * - clock_power_mw
     - 1.771625058699211
   * - clock_skew_ns
     - 0.035711999999999994
   * - clock_slew_ps
     - 49.841
   * - combinational_power_mw
     - 8.95922490840699
   * - control_mutants_percent
     - 100.0
   * - core_area_um2
     - 5784.52752
   * - core_height_um
     - 131.76
   * - core_width_um
     - 43.902
   * - crossings
     - 0
   * - die_area_um2
     - 6168.62304
   * - die_height_um
     - 133.92
   * - die_width_um
     - 46.062
   * - drc_stock_markers
     - 19236
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 0
   * - exceptions
     - 6
   * - hold_slack_capture_FF_ns
     - 0.004005
   * - hold_slack_capture_SS_ns
     - 0.011099
   * - hold_slack_capture_TT_ns
     - 0.008987
   * - hold_slack_func_FF_ns
     - 0.004005
   * - hold_slack_func_SS_ns
     - 0.011099
   * - hold_slack_func_TT_ns
     - 0.008987
   * - hold_slack_ns
     - 0.004005
   * - hold_slack_shift_FF_ns
     - 0.004005
   * - hold_slack_shift_SS_ns
     - 0.011099
   * - hold_slack_shift_TT_ns
     - 0.008987
   * - internal_power_mw
     - 9.144141966442458
   * - ir_drop_mv
     - 3.048
   * - ir_drop_pct
     - 0.4354285714285715
   * - leakage_power_mw
     - 0.03027089710264043
   * - lines_percent
     - 100.0
   * - logic_cells
     - 15039
   * - macro_area_um2
     - 0.0
   * - macro_power_mw
     - 0.0
   * - mutants_percent
     - 100.0
   * - pad_power_mw
     - 0.0
   * - period_clk_ns
     - 0.943
   * - period_ns
     - 0.943
   * - placed_cells
     - 19792
   * - port_skew_ns
     - 0.02072342680806677
   * - power_mw
     - 17.105863958889287
   * - registers
     - 5752
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 2.157
   * - sequential_power_mw
     - 6.375013991783085
   * - setup_slack_capture_FF_ns
     - 5.55858
   * - setup_slack_capture_SS_ns
     - 5.313682
   * - setup_slack_capture_TT_ns
     - 5.476904
   * - setup_slack_func_FF_ns
     - 0.064558
   * - setup_slack_func_SS_ns
     - 0.004019
   * - setup_slack_func_TT_ns
     - 0.04193
   * - setup_slack_ns
     - 0.004019
   * - setup_slack_shift_FF_ns
     - 5.55858
   * - setup_slack_shift_SS_ns
     - 5.313682
   * - setup_slack_shift_TT_ns
     - 5.476904
   * - switching_power_mw
     - 7.931451124229078
   * - synth_cells
     - 15977
   * - timed_endpoints
     - 37191
   * - utilisation_pct
     - 60.69026878793378
   * - vias
     - 230657
   * - wire_capacitance_FF_pf
     - 36.44246759415987
   * - wire_capacitance_SS_pf
     - 36.44246759415987
   * - wire_capacitance_TT_pf
     - 36.44246759415987
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 27052.83
   * - wire_length_M3_um
     - 80868.651
   * - wire_length_M4_um
     - 32691.915
   * - wire_length_M5_um
     - 55908.808
   * - wire_length_M6_um
     - 983.376
   * - wire_length_M7_um
     - 0.0
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 197505.58
   * - workload_energy_nj
     - 42.727437537248676
   * - workload_ns
     - 2497.824

``pequin_rms``: FAIL
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Failed items
   * - lock
     - pass
     - -
   * - design
     - pass
     - -
   * - bench
     - pass
     - -
   * - coverage
     - pass
     - -
   * - mutants
     - pass
     - -
   * - gatesim
     - pass
     - -
   * - size
     - pass
     - -
   * - equiv
     - pass
     - -
   * - rtl
     - fail
     - outputs: 1 of 2654 outputs differ from the RTL: mesh_tx_flit[287]; registers: 81 of 8296 registers' next states differ from the RTL: ring_sb[2016], ring_sb[2017], ring_sb[2018], ring_sb[2019], ring_sb[2020] and 76 more
   * - structure
     - pass
     - -
   * - crossings
     - pass
     - -
   * - frozen
     - n/a
     - -
   * - placement
     - pass
     - -
   * - macros
     - pass
     - -
   * - grid
     - pass
     - -
   * - routing
     - pass
     - -
   * - antenna
     - n/a
     - -
   * - power
     - pass
     - -
   * - ir
     - pass
     - -
   * - drc
     - pass
     - -
   * - lvs
     - pass
     - -
   * - corners
     - pass
     - -
   * - parasitics
     - pass
     - -
   * - slack
     - fail
     - setup/func/SS: -0.023339 ns (at least 0), u_tile_0/ring_nb_out[276] to u_bridge.u_direct_queue.g_entry[1].u_gate.u_cell/ENA; 147 of 22870 endpoints miss, by 1.59 ns in all; pending/hold/*: nothing fails under the pending row pequin_rms:slack:hold/*: remove the row; pending/output_hold/*: nothing fails under the pending row pequin_rms:slack:output_hold/*: remove the row
   * - clocks
     - pass
     - -
   * - electrical
     - pass
     - -
   * - sdc
     - pass
     - -
   * - constrained
     - pass
     - -
   * - exceptions
     - pass
     - -
   * - rebuilt
     - n/a
     - -
   * - levels
     - fail
     - ring_tile: build/signoff/ring_tile/report.json says FAIL
   * - goals
     - pass
     - -
   * - faults
     - n/a
     - -
   * - record
     - n/a
     - -

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - all_levels_cells
     - 145491
   * - bench_agent_flits_per_cycle
     - 1.0
   * - bench_counter_snoops_per_cycle
     - 0.972
   * - bench_cycles
     - 2645.0
   * - bench_eject_full_reordered
     - 264.0
   * - bench_evict_race_writebacks
     - 2.0
   * - bench_flood_rsp_per_cycle
     - 0.8
   * - bench_hot_set_answer_max
     - 729.0
   * - bench_hot_set_back_invalidation_max
     - 614.0
   * - bench_hot_set_miss_max
     - 6.0
   * - bench_hot_set_read_data_min
     - 64.0
   * - bench_max_agent_flits_per_cycle
     - 1.0
   * - bench_max_counter_snoops_per_cycle
     - 0.972
   * - bench_max_cycles
     - 18301.0
   * - bench_max_eject_full_reordered
     - 264.0
   * - bench_max_evict_race_writebacks
     - 2.0
   * - bench_max_flood_rsp_per_cycle
     - 0.8
   * - bench_max_hot_set_answer_max
     - 729.0
   * - bench_max_hot_set_back_invalidation_max
     - 614.0
   * - bench_max_hot_set_miss_max
     - 6.0
   * - bench_max_hot_set_read_data_min
     - 64.0
   * - bench_max_reserve_destination_flits_per_cycle_18
     - 1.0
   * - bench_max_reserve_destination_flits_per_cycle_2
     - 1.0
   * - bench_max_reserve_destination_flits_per_cycle_24
     - 1.0
   * - bench_max_reserve_destination_flits_per_cycle_32
     - 1.0
   * - bench_max_reserve_wait_max_18
     - 36.0
   * - bench_max_reserve_wait_max_2
     - 20.0
   * - bench_max_reserve_wait_max_24
     - 42.0
   * - bench_max_reserve_wait_max_32
     - 50.0
   * - bench_max_same_set_snoops_per_cycle
     - 0.988
   * - bench_max_snoop_lookups_per_cycle
     - 1.0
   * - bench_max_tracker_full_retries
     - 32.0
   * - bench_max_two_lane_flits_per_cycle
     - 0.996
   * - bench_min_agent_flits_per_cycle
     - 1.0
   * - bench_min_counter_snoops_per_cycle
     - 0.972
   * - bench_min_cycles
     - 1191.0
   * - bench_min_eject_full_reordered
     - 264.0
   * - bench_min_evict_race_writebacks
     - 2.0
   * - bench_min_flood_rsp_per_cycle
     - 0.8
   * - bench_min_hot_set_answer_max
     - 729.0
   * - bench_min_hot_set_back_invalidation_max
     - 614.0
   * - bench_min_hot_set_miss_max
     - 6.0
   * - bench_min_hot_set_read_data_min
     - 64.0
   * - bench_min_reserve_destination_flits_per_cycle_18
     - 1.0
   * - bench_min_reserve_destination_flits_per_cycle_2
     - 1.0
   * - bench_min_reserve_destination_flits_per_cycle_24
     - 1.0
   * - bench_min_reserve_destination_flits_per_cycle_32
     - 1.0
   * - bench_min_reserve_wait_max_18
     - 36.0
   * - bench_min_reserve_wait_max_2
     - 20.0
   * - bench_min_reserve_wait_max_24
     - 42.0
   * - bench_min_reserve_wait_max_32
     - 50.0
   * - bench_min_same_set_snoops_per_cycle
     - 0.988
   * - bench_min_snoop_lookups_per_cycle
     - 1.0
   * - bench_min_tracker_full_retries
     - 32.0
   * - bench_min_two_lane_flits_per_cycle
     - 0.996
   * - bench_reserve_destination_flits_per_cycle_18
     - 1.0
   * - bench_reserve_destination_flits_per_cycle_2
     - 1.0
   * - bench_reserve_destination_flits_per_cycle_24
     - 1.0
   * - bench_reserve_destination_flits_per_cycle_32
     - 1.0
   * - bench_reserve_wait_max_18
     - 36.0
   * - bench_reserve_wait_max_2
     - 20.0
   * - bench_reserve_wait_max_24
     - 42.0
   * - bench_reserve_wait_max_32
     - 50.0
   * - bench_same_set_snoops_per_cycle
     - 0.988
   * - bench_snoop_lookups_per_cycle
     - 1.0
   * - bench_tracker_full_retries
     - 32.0
   * - bench_two_lane_flits_per_cycle
     - 0.996
   * - branches_percent
     - 100.0
   * - cell_area_um2
     - 5931.4356
   * - clock_arrival_axi_clk_func_FF_ns
     - 0.35443906382978724
   * - clock_arrival_axi_clk_func_SS_ns
     - 0.4700167234042553
   * - clock_arrival_axi_clk_func_TT_ns
     - 0.3942502021276596
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.36626564310179477
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.48637351239895876
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.4074556269351966
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.3661152713377519
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.4861655402407683
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.4072877235222508
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.3661152713377519
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.4861655402407683
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.4072877235222508
   * - clock_latency_ns
     - 0.48637351239895876
   * - clock_power_mw
     - 7.621458831863492
   * - clock_skew_ns
     - 0.115815
   * - clock_slew_ps
     - 47.436
   * - combinational_power_mw
     - 8.841055125865916
   * - control_mutants_percent
     - 100.0
   * - core_area_um2
     - 75147.85692
   * - core_height_um
     - 1418.58
   * - core_width_um
     - 52.974
   * - crossings
     - 0
   * - die_area_um2
     - 78944.83884
   * - die_height_um
     - 1420.74
   * - die_width_um
     - 55.566
   * - drc_stock_markers
     - 462801
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 2
   * - exceptions
     - 14
   * - hold_slack_capture_FF_ns
     - 0.008058
   * - hold_slack_capture_SS_ns
     - 0.027776
   * - hold_slack_capture_TT_ns
     - 0.01826
   * - hold_slack_func_FF_ns
     - 0.00815
   * - hold_slack_func_SS_ns
     - 0.027776
   * - hold_slack_func_TT_ns
     - 0.01826
   * - hold_slack_ns
     - 0.008058
   * - hold_slack_shift_FF_ns
     - 0.008058
   * - hold_slack_shift_SS_ns
     - 0.027776
   * - hold_slack_shift_TT_ns
     - 0.01826
   * - internal_power_mw
     - 36.09450942557324
   * - ir_drop_mv
     - 8.444000000000006
   * - ir_drop_pct
     - 1.2062857142857153
   * - leakage_power_mw
     - 1.154355082745324
   * - lines_percent
     - 100.0
   * - logic_cells
     - 25179
   * - macro_area_um2
     - 54966.90432
   * - macro_power_mw
     - 176.67600231292585
   * - multicycles
     - 3.0
   * - mutants_percent
     - 96.66666666666667
   * - pad_power_mw
     - 0.0
   * - period_clk_ns
     - 0.943
   * - period_ns
     - 0.943
   * - placed_cells
     - 39166
   * - port_skew_ns
     - 0.028274459759231707
   * - power_mw
     - 198.33405234605644
   * - registers
     - 7393
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 2.4659999999999997
   * - sequential_power_mw
     - 5.19553607539458
   * - setup_slack_capture_FF_ns
     - 5.692254
   * - setup_slack_capture_SS_ns
     - 5.490567
   * - setup_slack_capture_TT_ns
     - 5.621619
   * - setup_slack_func_FF_ns
     - 0.211805
   * - setup_slack_func_SS_ns
     - -0.023339
   * - setup_slack_func_TT_ns
     - 0.153415
   * - setup_slack_ns
     - -0.023339
   * - setup_slack_shift_FF_ns
     - 5.692254
   * - setup_slack_shift_SS_ns
     - 5.490567
   * - setup_slack_shift_TT_ns
     - 5.621619
   * - switching_power_mw
     - 8.238276255199343
   * - synth_cells
     - 26595
   * - timed_endpoints
     - 76355
   * - utilisation_pct
     - 81.7808027518664
   * - vias
     - 458777
   * - wire_capacitance_FF_pf
     - 94.52190857622114
   * - wire_capacitance_SS_pf
     - 94.52190857622114
   * - wire_capacitance_TT_pf
     - 94.52190857622114
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 54968.526
   * - wire_length_M3_um
     - 182253.291
   * - wire_length_M4_um
     - 56732.837
   * - wire_length_M5_um
     - 145168.94
   * - wire_length_M6_um
     - 19494.112
   * - wire_length_M7_um
     - 61371.328
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 519989.034
   * - workload_energy_nj
     - 495.4035559672361
   * - workload_ns
     - 2497.824
