Sign-off results
================

Written by ``scripts/signoff_table.py`` at the end of ``make signoff``, from the reports of commit 654d7f1 with uncommitted changes.
Do not edit it by hand.

``ring_tile``: PASS
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Failed items
   * - lock
     - n/a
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
     - 13113.0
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
     - 3482.6517
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.1490650495479833
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.2535621684631433
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.18622911265646733
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.1490650495479833
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.2535621684631433
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.18622911265646733
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.1490650495479833
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.2535621684631433
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.18622911265646733
   * - clock_latency_ns
     - 0.2535621684631433
   * - clock_power_mw
     - 1.7641180516720922
   * - clock_skew_ns
     - 0.04025199999999998
   * - clock_slew_ps
     - 47.784
   * - combinational_power_mw
     - 8.973331769683456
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
     - 18603
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 0
   * - exceptions
     - 6
   * - hold_slack_capture_FF_ns
     - 0.006551
   * - hold_slack_capture_SS_ns
     - 0.012085
   * - hold_slack_capture_TT_ns
     - 0.01227
   * - hold_slack_func_FF_ns
     - 0.006551
   * - hold_slack_func_SS_ns
     - 0.012085
   * - hold_slack_func_TT_ns
     - 0.01227
   * - hold_slack_ns
     - 0.006551
   * - hold_slack_shift_FF_ns
     - 0.006551
   * - hold_slack_shift_SS_ns
     - 0.012085
   * - hold_slack_shift_TT_ns
     - 0.01227
   * - internal_power_mw
     - 9.166929271512618
   * - ir_drop_mv
     - 2.5860000000000003
   * - ir_drop_pct
     - 0.36942857142857144
   * - leakage_power_mw
     - 0.030685758337904753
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
     - 19874
   * - port_skew_ns
     - 0.024136831536856695
   * - power_mw
     - 17.149606766609317
   * - registers
     - 5752
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 2.125
   * - sequential_power_mw
     - 6.412156945253766
   * - setup_slack_capture_FF_ns
     - 5.563637
   * - setup_slack_capture_SS_ns
     - 5.310468
   * - setup_slack_capture_TT_ns
     - 5.484865
   * - setup_slack_func_FF_ns
     - 0.072741
   * - setup_slack_func_SS_ns
     - 0.003469
   * - setup_slack_func_TT_ns
     - 0.050334
   * - setup_slack_ns
     - 0.003469
   * - setup_slack_shift_FF_ns
     - 5.563637
   * - setup_slack_shift_SS_ns
     - 5.310468
   * - setup_slack_shift_TT_ns
     - 5.484865
   * - switching_power_mw
     - 7.951991745663269
   * - synth_cells
     - 15942
   * - timed_endpoints
     - 37191
   * - utilisation_pct
     - 60.821839775774805
   * - vias
     - 228027
   * - wire_capacitance_FF_pf
     - 36.451396274270046
   * - wire_capacitance_SS_pf
     - 36.451396274270046
   * - wire_capacitance_TT_pf
     - 36.451396274270046
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 26984.268
   * - wire_length_M3_um
     - 80539.929
   * - wire_length_M4_um
     - 32246.511
   * - wire_length_M5_um
     - 56626.704
   * - wire_length_M6_um
     - 676.08
   * - wire_length_M7_um
     - 0.0
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 197073.492
   * - workload_energy_nj
     - 42.83669937219915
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
     - pass
     - -
   * - clocks
     - pass
     - -
   * - electrical
     - fail
     - slew/func/SS: 9 pins over; worst place9543/A 0.3493 ns (at most 0.32), u_directory.u_tracker.g_entry[1].u_load_gate.u_cell/SE 0.3454 ns (at most 0.32); slew/shift/SS: 9 pins over; worst place9543/A 0.3493 ns (at most 0.32), u_directory.u_tracker.g_entry[1].u_load_gate.u_cell/SE 0.3454 ns (at most 0.32); slew/capture/SS: 9 pins over; worst place9543/A 0.3493 ns (at most 0.32), u_directory.u_tracker.g_entry[1].u_load_gate.u_cell/SE 0.3454 ns (at most 0.32)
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
     - 144811
   * - bench_agent_flits_per_cycle
     - 1.0
   * - bench_counter_snoops_per_cycle
     - 0.972
   * - bench_cycles
     - 2645.0
   * - bench_eject_full_reordered
     - 192.0
   * - bench_evict_race_writebacks
     - 2.0
   * - bench_flood_rsp_per_cycle
     - 0.8
   * - bench_max_agent_flits_per_cycle
     - 1.0
   * - bench_max_counter_snoops_per_cycle
     - 0.972
   * - bench_max_cycles
     - 13113.0
   * - bench_max_eject_full_reordered
     - 192.0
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
     - 0.996
   * - bench_min_agent_flits_per_cycle
     - 1.0
   * - bench_min_counter_snoops_per_cycle
     - 0.972
   * - bench_min_cycles
     - 1071.0
   * - bench_min_eject_full_reordered
     - 192.0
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
     - 37.0
   * - bench_two_lane_flits_per_cycle
     - 0.996
   * - branches_percent
     - 100.0
   * - cell_area_um2
     - 5655.27582
   * - clock_arrival_axi_clk_func_FF_ns
     - 0.3496122765957447
   * - clock_arrival_axi_clk_func_SS_ns
     - 0.46632493617021276
   * - clock_arrival_axi_clk_func_TT_ns
     - 0.38992213829787237
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.36198766952126915
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.4803493834058683
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.40257634353502736
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.36182648247194127
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.4801667177497575
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.4024115250103921
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.36182648247194127
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.4801667177497575
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.4024115250103921
   * - clock_latency_ns
     - 0.4803493834058683
   * - clock_power_mw
     - 6.448229165812336
   * - clock_skew_ns
     - 0.119083
   * - clock_slew_ps
     - 51.065
   * - combinational_power_mw
     - 8.120415931220027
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
     - 462275
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 2
   * - exceptions
     - 14
   * - hold_slack_capture_FF_ns
     - 0.000245
   * - hold_slack_capture_SS_ns
     - 0.023037
   * - hold_slack_capture_TT_ns
     - 0.01688
   * - hold_slack_func_FF_ns
     - 0.000245
   * - hold_slack_func_SS_ns
     - 0.023037
   * - hold_slack_func_TT_ns
     - 0.01688
   * - hold_slack_ns
     - 0.000245
   * - hold_slack_shift_FF_ns
     - 0.000245
   * - hold_slack_shift_SS_ns
     - 0.023037
   * - hold_slack_shift_TT_ns
     - 0.01688
   * - internal_power_mw
     - 34.61093589746667
   * - ir_drop_mv
     - 6.6899999999999995
   * - ir_drop_pct
     - 0.9557142857142856
   * - leakage_power_mw
     - 1.1265219974677216
   * - lines_percent
     - 100.0
   * - logic_cells
     - 24499
   * - macro_area_um2
     - 54966.90432
   * - macro_power_mw
     - 177.02588470437996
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
     - 37553
   * - port_skew_ns
     - 0.019130717749757498
   * - power_mw
     - 196.4603912034647
   * - registers
     - 7217
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 2.932
   * - sequential_power_mw
     - 4.8658614020462565
   * - setup_slack_capture_FF_ns
     - 0.881701
   * - setup_slack_capture_SS_ns
     - 0.811762
   * - setup_slack_capture_TT_ns
     - 0.85558
   * - setup_slack_func_FF_ns
     - 0.230137
   * - setup_slack_func_SS_ns
     - 0.000369
   * - setup_slack_func_TT_ns
     - 0.153604
   * - setup_slack_ns
     - 0.000369
   * - setup_slack_shift_FF_ns
     - 0.881701
   * - setup_slack_shift_SS_ns
     - 0.811762
   * - setup_slack_shift_TT_ns
     - 0.85558
   * - switching_power_mw
     - 7.526079502870847
   * - synth_cells
     - 25906
   * - timed_endpoints
     - 74956
   * - utilisation_pct
     - 81.5365344602729
   * - vias
     - 437488
   * - wire_capacitance_FF_pf
     - 91.50891311439993
   * - wire_capacitance_SS_pf
     - 91.50891311439993
   * - wire_capacitance_TT_pf
     - 91.50891311439993
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 54600.03
   * - wire_length_M3_um
     - 174846.924
   * - wire_length_M4_um
     - 53056.514
   * - wire_length_M5_um
     - 139514.484
   * - wire_length_M6_um
     - 17483.908
   * - wire_length_M7_um
     - 62910.464
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 502412.324
   * - workload_energy_nj
     - 490.72348019740303
   * - workload_ns
     - 2497.824
