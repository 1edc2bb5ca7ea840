Sign-off results
================

Written by ``scripts/signoff_table.py`` at the end of ``make signoff``, from the reports of commit 9d086d4 with uncommitted changes.
Do not edit it by hand.

``ring_tile``: PASS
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
     - pass
     - -

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - all_levels_cells
     - 15047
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
     - 3481.60194
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.14739567872044507
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.2521442294853964
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.18471284492350487
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.14739567872044507
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.2521442294853964
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.18471284492350487
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.14739567872044507
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.2521442294853964
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.18471284492350487
   * - clock_latency_ns
     - 0.2521442294853964
   * - clock_power_mw
     - 1.7461302145740654
   * - clock_skew_ns
     - 0.06332099999999996
   * - clock_slew_ps
     - 43.397
   * - combinational_power_mw
     - 8.84632804939282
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
     - 18708
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 0
   * - exceptions
     - 6
   * - hold_slack_capture_FF_ns
     - 0.006368
   * - hold_slack_capture_SS_ns
     - 0.012597
   * - hold_slack_capture_TT_ns
     - 0.011857
   * - hold_slack_func_FF_ns
     - 0.006368
   * - hold_slack_func_SS_ns
     - 0.012597
   * - hold_slack_func_TT_ns
     - 0.011857
   * - hold_slack_ns
     - 0.006368
   * - hold_slack_shift_FF_ns
     - 0.006368
   * - hold_slack_shift_SS_ns
     - 0.012597
   * - hold_slack_shift_TT_ns
     - 0.011857
   * - internal_power_mw
     - 9.222511944505106
   * - ir_drop_mv
     - 3.5479999999999956
   * - ir_drop_pct
     - 0.5068571428571422
   * - leakage_power_mw
     - 0.0415597324485283
   * - lines_percent
     - 100.0
   * - logic_cells
     - 15047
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
     - 19849
   * - port_skew_ns
     - 0.037988229485396374
   * - power_mw
     - 17.19412595239307
   * - registers
     - 5752
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 3.3269999999999995
   * - sequential_power_mw
     - 6.601667688426183
   * - setup_slack_capture_FF_ns
     - 5.580996
   * - setup_slack_capture_SS_ns
     - 5.320434
   * - setup_slack_capture_TT_ns
     - 5.488797
   * - setup_slack_func_FF_ns
     - 0.08535
   * - setup_slack_func_SS_ns
     - 0.011351
   * - setup_slack_func_TT_ns
     - 0.060855
   * - setup_slack_ns
     - 0.011351
   * - setup_slack_shift_FF_ns
     - 5.580996
   * - setup_slack_shift_SS_ns
     - 5.320434
   * - setup_slack_shift_TT_ns
     - 5.488797
   * - switching_power_mw
     - 7.930054313335839
   * - synth_cells
     - 15945
   * - timed_endpoints
     - 37191
   * - utilisation_pct
     - 60.80369205331398
   * - vias
     - 229228
   * - wire_capacitance_FF_pf
     - 36.437592511460146
   * - wire_capacitance_SS_pf
     - 36.437592511460146
   * - wire_capacitance_TT_pf
     - 36.437592511460146
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 27082.674
   * - wire_length_M3_um
     - 80840.019
   * - wire_length_M4_um
     - 32519.517
   * - wire_length_M5_um
     - 55880.76
   * - wire_length_M6_um
     - 929.376
   * - wire_length_M7_um
     - 0.0
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 197252.346
   * - workload_energy_nj
     - 42.94790046291026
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
     - open
     - setup/func/SS: -0.020008 ns (at least 0), u_directory.m3_operation_q[0]$_DFF_P_/QN to u_directory.u_tracker.g_entry[4].u_load_gate.u_cell_part2/ENA; 40 of 22818 endpoints miss, by 0.2527 ns in all; hold/func/SS: -0.002077 ns (at least 0), u_directory.g_replay[2].operation[3]$_DFF_P_/QN to u_directory.m2_operation_q[3]$_SDFF_PN0_/D; 1 of 22818 endpoints miss, by 0.002077 ns in all; hold/func/TT: -0.014642 ns (at least 0), u_directory.g_replay[2].operation[3]$_DFF_P_/QN to u_directory.m2_operation_q[3]$_SDFF_PN0_/D; 16 of 22818 endpoints miss, by 0.1159 ns in all; and 10 more
   * - clocks
     - fail
     - slew/func/TT: 63.396 ps (at most 60), u_directory.g_ring[3].entry[57]$_DFF_P_/CLK; 3 of 7393 pins over; slew/shift/TT: 63.396 ps (at most 60), u_directory.g_ring[3].entry[57]$_DFF_P_/CLK; 3 of 7393 pins over; slew/capture/TT: 63.396 ps (at most 60), u_directory.g_ring[3].entry[57]$_DFF_P_/CLK; 3 of 7393 pins over; and 1 more
   * - electrical
     - open
     - slew/func/SS: 81 pins over; worst _40747_/B2 0.3717 ns (at most 0.32), place11597/A 0.3714 ns (at most 0.32); slew/func/TT: 42 pins over; worst u_bridge.u_srsp_queue.g_entry[0].u_gate.u_cell/SE 0.3571 ns (at most 0.32), u_bridge.u_srsp_queue.g_entry[1].u_gate.u_cell/SE 0.3571 ns (at most 0.32); slew/func/FF: 34 pins over; worst u_bridge.u_srsp_queue.g_entry[0].u_gate.u_cell/SE 0.3655 ns (at most 0.32), u_bridge.u_srsp_queue.g_entry[1].u_gate.u_cell/SE 0.3654 ns (at most 0.32); and 6 more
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
     - pass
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
     - 145013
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
     - 5909.23026
   * - clock_arrival_axi_clk_func_FF_ns
     - 0.4197603936170213
   * - clock_arrival_axi_clk_func_SS_ns
     - 0.5592673510638297
   * - clock_arrival_axi_clk_func_TT_ns
     - 0.46914905319148936
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.3815516544732155
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.5062499609535552
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.4242318335388409
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.38203746828080615
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.5069240627620722
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.424802943865819
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.38203746828080615
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.5069240627620722
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.424802943865819
   * - clock_latency_ns
     - 0.5592673510638297
   * - clock_power_mw
     - 7.754823465973004
   * - clock_skew_ns
     - 0.10538599999999998
   * - clock_slew_ps
     - 63.395999999999994
   * - combinational_power_mw
     - 9.166216480928735
   * - control_mutants_percent
     - 100.0
   * - core_area_um2
     - 75119.25096
   * - core_height_um
     - 1418.04
   * - core_width_um
     - 52.974
   * - crossings
     - 0
   * - die_area_um2
     - 78914.8332
   * - die_height_um
     - 1420.2
   * - die_width_um
     - 55.566
   * - drc_stock_markers
     - 461065
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 2
   * - exceptions
     - 14
   * - hold_slack_capture_FF_ns
     - -0.02954
   * - hold_slack_capture_SS_ns
     - -0.002077
   * - hold_slack_capture_TT_ns
     - -0.014642
   * - hold_slack_func_FF_ns
     - -0.02954
   * - hold_slack_func_SS_ns
     - -0.002077
   * - hold_slack_func_TT_ns
     - -0.014642
   * - hold_slack_ns
     - -0.02954
   * - hold_slack_shift_FF_ns
     - -0.02954
   * - hold_slack_shift_SS_ns
     - -0.002077
   * - hold_slack_shift_TT_ns
     - -0.014642
   * - internal_power_mw
     - 36.31912437698341
   * - ir_drop_mv
     - 8.60099999999997
   * - ir_drop_pct
     - 1.2287142857142814
   * - leakage_power_mw
     - 1.1446115326769863
   * - lines_percent
     - 100.0
   * - logic_cells
     - 24637
   * - macro_area_um2
     - 54966.90432
   * - macro_power_mw
     - 177.3820358623435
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
     - 40088
   * - port_skew_ns
     - 0.053414937237927784
   * - power_mw
     - 199.5516924343718
   * - registers
     - 7393
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 3.4620000000000006
   * - sequential_power_mw
     - 5.248616625136204
   * - setup_slack_capture_FF_ns
     - 5.681179
   * - setup_slack_capture_SS_ns
     - 5.517205
   * - setup_slack_capture_TT_ns
     - 5.622675
   * - setup_slack_func_FF_ns
     - 0.239067
   * - setup_slack_func_SS_ns
     - -0.020008
   * - setup_slack_func_TT_ns
     - 0.148151
   * - setup_slack_ns
     - -0.020008
   * - setup_slack_shift_FF_ns
     - 5.681179
   * - setup_slack_shift_SS_ns
     - 5.517205
   * - setup_slack_shift_TT_ns
     - 5.622675
   * - switching_power_mw
     - 8.534949533658311
   * - synth_cells
     - 26019
   * - timed_endpoints
     - 76199
   * - utilisation_pct
     - 81.78215245079168
   * - vias
     - 469592
   * - wire_capacitance_FF_pf
     - 96.92167049906041
   * - wire_capacitance_SS_pf
     - 96.92167049906041
   * - wire_capacitance_TT_pf
     - 96.92167049906041
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 55035.216
   * - wire_length_M3_um
     - 182769.261
   * - wire_length_M4_um
     - 57983.111
   * - wire_length_M5_um
     - 150551.02
   * - wire_length_M6_um
     - 18278.088
   * - wire_length_M7_um
     - 61821.824
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 526438.52
   * - workload_energy_nj
     - 498.4450066031923
   * - workload_ns
     - 2497.824
