Sign-off results
================

Written by ``scripts/signoff_table.py`` at the end of ``make signoff``, from the reports of commit 078a074 with uncommitted changes.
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
     - pass
     - -
   * - clocks
     - pass
     - -
   * - electrical
     - fail
     - slew/func/FF: 12 pins over; worst _17284_/B1 0.3242 ns (at most 0.32), _17257_/B1 0.3242 ns (at most 0.32); slew/shift/FF: 12 pins over; worst _17284_/B1 0.3242 ns (at most 0.32), _17257_/B1 0.3242 ns (at most 0.32); slew/capture/FF: 12 pins over; worst _17284_/B1 0.3242 ns (at most 0.32), _17257_/B1 0.3242 ns (at most 0.32)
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
     - 15017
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
     - 3488.39622
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.14630252468706537
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.2504272298331015
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.18346772896383867
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.14630252468706537
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.2504272298331015
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.18346772896383867
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.14630252468706537
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.2504272298331015
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.18346772896383867
   * - clock_latency_ns
     - 0.2504272298331015
   * - clock_power_mw
     - 1.763473658375092
   * - clock_skew_ns
     - 0.038757000000000014
   * - clock_slew_ps
     - 47.54
   * - combinational_power_mw
     - 9.253173894811715
   * - control_mutants_percent
     - 100.0
   * - core_area_um2
     - 5777.41248
   * - core_height_um
     - 131.76
   * - core_width_um
     - 43.848
   * - crossings
     - 0
   * - die_area_um2
     - 6161.39136
   * - die_height_um
     - 133.92
   * - die_width_um
     - 46.008
   * - drc_stock_markers
     - 18896
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 0
   * - exceptions
     - 6
   * - hold_slack_capture_FF_ns
     - 0.006528
   * - hold_slack_capture_SS_ns
     - 0.016646
   * - hold_slack_capture_TT_ns
     - 0.013984
   * - hold_slack_func_FF_ns
     - 0.006528
   * - hold_slack_func_SS_ns
     - 0.016646
   * - hold_slack_func_TT_ns
     - 0.013984
   * - hold_slack_ns
     - 0.006528
   * - hold_slack_shift_FF_ns
     - 0.006528
   * - hold_slack_shift_SS_ns
     - 0.016646
   * - hold_slack_shift_TT_ns
     - 0.013984
   * - internal_power_mw
     - 9.29814132506866
   * - ir_drop_mv
     - 2.6439999999999797
   * - ir_drop_pct
     - 0.37771428571428284
   * - leakage_power_mw
     - 0.03341677481717123
   * - lines_percent
     - 100.0
   * - logic_cells
     - 15017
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
     - 19916
   * - port_skew_ns
     - 0.0216707701668985
   * - power_mw
     - 17.394930918192482
   * - registers
     - 5752
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 1.7600000000000005
   * - sequential_power_mw
     - 6.378283365005677
   * - setup_slack_capture_FF_ns
     - 5.584686
   * - setup_slack_capture_SS_ns
     - 5.314586
   * - setup_slack_capture_TT_ns
     - 5.494891
   * - setup_slack_func_FF_ns
     - 0.07448
   * - setup_slack_func_SS_ns
     - 0.007587
   * - setup_slack_func_TT_ns
     - 0.051892
   * - setup_slack_ns
     - 0.007587
   * - setup_slack_shift_FF_ns
     - 5.584686
   * - setup_slack_shift_SS_ns
     - 5.314586
   * - setup_slack_shift_TT_ns
     - 5.494891
   * - switching_power_mw
     - 8.063372823396413
   * - synth_cells
     - 15921
   * - timed_endpoints
     - 37191
   * - utilisation_pct
     - 60.996174190422344
   * - vias
     - 230713
   * - wire_capacitance_FF_pf
     - 36.98274300725003
   * - wire_capacitance_SS_pf
     - 36.98274300725003
   * - wire_capacitance_TT_pf
     - 36.98274300725003
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 26960.076
   * - wire_length_M3_um
     - 81652.842
   * - wire_length_M4_um
     - 32964.69
   * - wire_length_M5_um
     - 56917.0
   * - wire_length_M6_um
     - 635.232
   * - wire_length_M7_um
     - 0.0
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 199129.84
   * - workload_energy_nj
     - 43.44947592580322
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
     - setup/func/SS: -0.072829 ns (at least 0), u_directory.m3_syndrome_q[48]$_DFF_P_/QN to u_bridge.u_dir_share.g_entry[2].u_gate.u_cell_part10/ENA; 83 of 22897 endpoints miss, by 3.177 ns in all; hold/func/FF: -0.008694 ns (at least 0), u_directory.write_word_q[15]$_DFF_P_/QN to u_directory.g_way[3].u_sram.u_macro/wd_in[15]; 4 of 22897 endpoints miss, by 0.02122 ns in all; output_hold/func/FF: -0.006231 ns (at least 0), u_tile_7/agent_tx_flit[175] to agent7_tx_flit[175]; 208 of 2585 endpoints miss, by 0.3865 ns in all; and 6 more
   * - clocks
     - pass
     - -
   * - electrical
     - fail
     - pending/slew/*: nothing fails under the pending row pequin_rms:electrical:slew/*: remove the row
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
     - 144687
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
     - 5961.3246
   * - clock_arrival_axi_clk_func_FF_ns
     - 0.37031079787234045
   * - clock_arrival_axi_clk_func_SS_ns
     - 0.48652389361702125
   * - clock_arrival_axi_clk_func_TT_ns
     - 0.4102396170212766
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.3686813903040263
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.4872139642563681
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.4092045986031224
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.36870209937804216
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.48720519375338023
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.4092177532449973
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.36870209937804216
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.48720519375338023
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.4092177532449973
   * - clock_latency_ns
     - 0.4872139642563681
   * - clock_power_mw
     - 7.770967377382476
   * - clock_skew_ns
     - 0.152582
   * - clock_slew_ps
     - 50.855
   * - combinational_power_mw
     - 7.903148928732367
   * - control_mutants_percent
     - 100.0
   * - core_area_um2
     - 75042.6768
   * - core_height_um
     - 1418.04
   * - core_width_um
     - 52.92
   * - crossings
     - 0
   * - die_area_um2
     - 78838.1424
   * - die_height_um
     - 1420.2
   * - die_width_um
     - 55.512
   * - drc_stock_markers
     - 458659
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 2
   * - exceptions
     - 14
   * - hold_slack_capture_FF_ns
     - -0.027908
   * - hold_slack_capture_SS_ns
     - 0.012993
   * - hold_slack_capture_TT_ns
     - -0.01181
   * - hold_slack_func_FF_ns
     - -0.008694
   * - hold_slack_func_SS_ns
     - 0.028046
   * - hold_slack_func_TT_ns
     - 0.01691
   * - hold_slack_ns
     - -0.027908
   * - hold_slack_shift_FF_ns
     - -0.027908
   * - hold_slack_shift_SS_ns
     - 0.012993
   * - hold_slack_shift_TT_ns
     - -0.01181
   * - internal_power_mw
     - 35.65270339402751
   * - ir_drop_mv
     - 7.951999999999959
   * - ir_drop_pct
     - 1.1359999999999941
   * - leakage_power_mw
     - 1.1620561896673618
   * - lines_percent
     - 100.0
   * - logic_cells
     - 24551
   * - macro_area_um2
     - 54909.05088
   * - macro_power_mw
     - 178.98852262052895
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
     - 38980
   * - port_skew_ns
     - 0.030008806246619724
   * - power_mw
     - 199.58242235592846
   * - registers
     - 7396
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 2.357
   * - sequential_power_mw
     - 4.919783429279123
   * - setup_slack_capture_FF_ns
     - 5.67853
   * - setup_slack_capture_SS_ns
     - 5.422838
   * - setup_slack_capture_TT_ns
     - 5.602664
   * - setup_slack_func_FF_ns
     - 0.229234
   * - setup_slack_func_SS_ns
     - -0.072829
   * - setup_slack_func_TT_ns
     - 0.126817
   * - setup_slack_ns
     - -0.072829
   * - setup_slack_shift_FF_ns
     - 5.67853
   * - setup_slack_shift_SS_ns
     - 5.422838
   * - setup_slack_shift_TT_ns
     - 5.602664
   * - switching_power_mw
     - 7.608216079917834
   * - synth_cells
     - 25940
   * - timed_endpoints
     - 76436
   * - utilisation_pct
     - 81.85792919369848
   * - vias
     - 456288
   * - wire_capacitance_FF_pf
     - 93.43483674510068
   * - wire_capacitance_SS_pf
     - 93.43483674510068
   * - wire_capacitance_TT_pf
     - 93.43483674510068
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 55345.734
   * - wire_length_M3_um
     - 182212.002
   * - wire_length_M4_um
     - 56720.171
   * - wire_length_M5_um
     - 142740.376
   * - wire_length_M6_um
     - 17524.904
   * - wire_length_M7_um
     - 58665.664
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 513208.851
   * - workload_energy_nj
     - 498.5217645387747
   * - workload_ns
     - 2497.824
