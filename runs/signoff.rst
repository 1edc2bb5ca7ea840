Sign-off results
================

Written by ``scripts/signoff_table.py`` at the end of ``make signoff``, from the reports of commit 78fc0c7 with uncommitted changes.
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
     - n/a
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
     - 15039
   * - bench_agent_flits_per_cycle
     - 1.0
   * - bench_counter_snoops_per_cycle
     - 0.972
   * - bench_cycles
     - 2647.0
   * - bench_eject_full_reordered
     - 217.0
   * - bench_evict_race_writebacks
     - 2.0
   * - bench_flood_rsp_per_cycle
     - 0.8
   * - bench_max_agent_flits_per_cycle
     - 1.0
   * - bench_max_counter_snoops_per_cycle
     - 0.972
   * - bench_max_cycles
     - 12573.0
   * - bench_max_eject_full_reordered
     - 217.0
   * - bench_max_evict_race_writebacks
     - 2.0
   * - bench_max_flood_rsp_per_cycle
     - 0.8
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
     - 37.0
   * - bench_max_two_lane_flits_per_cycle
     - 0.999
   * - bench_min_agent_flits_per_cycle
     - 1.0
   * - bench_min_counter_snoops_per_cycle
     - 0.972
   * - bench_min_cycles
     - 1073.0
   * - bench_min_eject_full_reordered
     - 217.0
   * - bench_min_evict_race_writebacks
     - 2.0
   * - bench_min_flood_rsp_per_cycle
     - 0.8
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
     - 37.0
   * - bench_min_two_lane_flits_per_cycle
     - 0.999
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
     - 37.0
   * - bench_two_lane_flits_per_cycle
     - 0.999
   * - branches_percent
     - 100.0
   * - cell_area_um2
     - 3912.51384
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.14812256449930458
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.2525145558066759
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.18525879676634213
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.14812256449930458
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.2525145558066759
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.18525879676634213
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.14812256449930458
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.2525145558066759
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.18525879676634213
   * - clock_latency_ns
     - 0.2525145558066759
   * - clock_power_mw
     - 1.7621023108818634
   * - clock_skew_ns
     - 0.03718400000000002
   * - clock_slew_ps
     - 45.666
   * - combinational_power_mw
     - 5.639488389630129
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
     - 18863
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 0
   * - exceptions
     - 6
   * - hold_slack_capture_FF_ns
     - 0.006699
   * - hold_slack_capture_SS_ns
     - 0.01014
   * - hold_slack_capture_TT_ns
     - 0.009838
   * - hold_slack_func_FF_ns
     - 0.006699
   * - hold_slack_func_SS_ns
     - 0.01014
   * - hold_slack_func_TT_ns
     - 0.009838
   * - hold_slack_ns
     - 0.006699
   * - hold_slack_shift_FF_ns
     - 0.006699
   * - hold_slack_shift_SS_ns
     - 0.01014
   * - hold_slack_shift_TT_ns
     - 0.009838
   * - internal_power_mw
     - 7.428167361312866
   * - ir_drop_mv
     - 2.576
   * - ir_drop_pct
     - 0.368
   * - leakage_power_mw
     - 0.03489767202647796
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
     - 24087
   * - port_skew_ns
     - 0.021672444193324092
   * - power_mw
     - 12.788737558803994
   * - registers
     - 5752
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 1.742
   * - sequential_power_mw
     - 5.387146858292002
   * - setup_slack_capture_FF_ns
     - 5.559533
   * - setup_slack_capture_SS_ns
     - 5.344734
   * - setup_slack_capture_TT_ns
     - 5.496954
   * - setup_slack_func_FF_ns
     - 0.074323
   * - setup_slack_func_SS_ns
     - 0.005037
   * - setup_slack_func_TT_ns
     - 0.049628
   * - setup_slack_ns
     - 0.005037
   * - setup_slack_shift_FF_ns
     - 5.559533
   * - setup_slack_shift_SS_ns
     - 5.344734
   * - setup_slack_shift_TT_ns
     - 5.496954
   * - switching_power_mw
     - 5.325672537765346
   * - synth_cells
     - 15942
   * - timed_endpoints
     - 37191
   * - utilisation_pct
     - 68.25308007178432
   * - vias
     - 237144
   * - wire_capacitance_FF_pf
     - 34.810559668820055
   * - wire_capacitance_SS_pf
     - 34.810559668820055
   * - wire_capacitance_TT_pf
     - 34.810559668820055
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 26538.876
   * - wire_length_M3_um
     - 77803.269
   * - wire_length_M4_um
     - 29812.875
   * - wire_length_M5_um
     - 55823.376
   * - wire_length_M6_um
     - 561.696
   * - wire_length_M7_um
     - 0.0
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 190540.092
   * - workload_energy_nj
     - 31.96816074059305
   * - workload_ns
     - 2499.712

``pequin_rms``: OPEN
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
     - pass
     - -
   * - clocks
     - open
     - slew/func/TT: 78.834 ps (at most 60), tile_reserve_count[40]$_DFF_P_/CLK; 12 of 7217 pins over; slew/shift/TT: 78.834 ps (at most 60), tile_reserve_count[40]$_DFF_P_/CLK; 12 of 7217 pins over; slew/capture/TT: 78.834 ps (at most 60), tile_reserve_count[40]$_DFF_P_/CLK; 12 of 7217 pins over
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
     - pass
     - -
   * - goals
     - pass
     - -
   * - faults
     - n/a
     - -
   * - record
     - open
     - run: runs/signoff.csv has no row for pequin_rms: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - all_levels_cells
     - 144811
   * - bench_agent_flits_per_cycle
     - 1.0
   * - bench_counter_snoops_per_cycle
     - 0.972
   * - bench_cycles
     - 2647.0
   * - bench_eject_full_reordered
     - 217.0
   * - bench_evict_race_writebacks
     - 2.0
   * - bench_flood_rsp_per_cycle
     - 0.8
   * - bench_max_agent_flits_per_cycle
     - 1.0
   * - bench_max_counter_snoops_per_cycle
     - 0.972
   * - bench_max_cycles
     - 12573.0
   * - bench_max_eject_full_reordered
     - 217.0
   * - bench_max_evict_race_writebacks
     - 2.0
   * - bench_max_flood_rsp_per_cycle
     - 0.8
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
     - 37.0
   * - bench_max_two_lane_flits_per_cycle
     - 0.999
   * - bench_min_agent_flits_per_cycle
     - 1.0
   * - bench_min_counter_snoops_per_cycle
     - 0.972
   * - bench_min_cycles
     - 1073.0
   * - bench_min_eject_full_reordered
     - 217.0
   * - bench_min_evict_race_writebacks
     - 2.0
   * - bench_min_flood_rsp_per_cycle
     - 0.8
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
     - 37.0
   * - bench_min_two_lane_flits_per_cycle
     - 0.999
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
     - 37.0
   * - bench_two_lane_flits_per_cycle
     - 0.999
   * - branches_percent
     - 100.0
   * - cell_area_um2
     - 5920.07778
   * - clock_arrival_axi_clk_func_FF_ns
     - 0.4502293085106383
   * - clock_arrival_axi_clk_func_SS_ns
     - 0.6964382234042553
   * - clock_arrival_axi_clk_func_TT_ns
     - 0.5409581914893618
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.45952671360381864
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.7038804477046189
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.5480279772567739
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.4594056167382569
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.7037835142025772
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.5479358946930858
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.4594056167382569
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.7037835142025772
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.5479358946930858
   * - clock_latency_ns
     - 0.7038804477046189
   * - clock_power_mw
     - 4.867947537562145
   * - clock_skew_ns
     - 0.13150099999999998
   * - clock_slew_ps
     - 78.834
   * - combinational_power_mw
     - 8.138666131381637
   * - control_mutants_percent
     - 100.0
   * - core_area_um2
     - 75033.43308
   * - core_height_um
     - 1416.42
   * - core_width_um
     - 52.974
   * - crossings
     - 0
   * - die_area_um2
     - 78824.81628
   * - die_height_um
     - 1418.58
   * - die_width_um
     - 55.566
   * - drc_stock_markers
     - 463821
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 2
   * - exceptions
     - 14
   * - hold_slack_capture_FF_ns
     - 0.00129
   * - hold_slack_capture_SS_ns
     - 0.011803
   * - hold_slack_capture_TT_ns
     - 0.007595
   * - hold_slack_func_FF_ns
     - 0.000806
   * - hold_slack_func_SS_ns
     - 0.011803
   * - hold_slack_func_TT_ns
     - 0.007595
   * - hold_slack_ns
     - 0.000806
   * - hold_slack_shift_FF_ns
     - 0.00129
   * - hold_slack_shift_SS_ns
     - 0.011803
   * - hold_slack_shift_TT_ns
     - 0.007595
   * - internal_power_mw
     - 33.18327699083569
   * - ir_drop_mv
     - 6.565999999999961
   * - ir_drop_pct
     - 0.9379999999999945
   * - leakage_power_mw
     - 1.1017580340572586
   * - lines_percent
     - 100.0
   * - logic_cells
     - 24499
   * - macro_area_um2
     - 54966.90432
   * - macro_power_mw
     - 142.1389338359051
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
     - 40524
   * - port_skew_ns
     - 0.03717048579742277
   * - power_mw
     - 159.9741926694429
   * - registers
     - 7217
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 1.084
   * - sequential_power_mw
     - 4.828645164572487
   * - setup_slack_capture_FF_ns
     - 0.919095
   * - setup_slack_capture_SS_ns
     - 0.865373
   * - setup_slack_capture_TT_ns
     - 0.897844
   * - setup_slack_func_FF_ns
     - 0.224115
   * - setup_slack_func_SS_ns
     - 0.007876
   * - setup_slack_func_TT_ns
     - 0.154644
   * - setup_slack_ns
     - 0.007876
   * - setup_slack_shift_FF_ns
     - 0.919095
   * - setup_slack_shift_SS_ns
     - 0.865373
   * - setup_slack_shift_TT_ns
     - 0.897844
   * - switching_power_mw
     - 7.379257692551888
   * - synth_cells
     - 25906
   * - timed_endpoints
     - 74941
   * - utilisation_pct
     - 81.88944642115528
   * - vias
     - 437695
   * - wire_capacitance_FF_pf
     - 89.46953491217988
   * - wire_capacitance_SS_pf
     - 89.46953491217988
   * - wire_capacitance_TT_pf
     - 89.46953491217988
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 50082.696
   * - wire_length_M3_um
     - 171471.462
   * - wire_length_M4_um
     - 53134.808
   * - wire_length_M5_um
     - 141370.744
   * - wire_length_M6_um
     - 17808.652
   * - wire_length_M7_um
     - 60155.712
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 494024.074
   * - workload_energy_nj
     - 399.8894091061185
   * - workload_ns
     - 2499.712
