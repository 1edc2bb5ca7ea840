Sign-off results
================

Written by ``scripts/signoff_table.py`` at the end of ``make signoff``, from the reports of commit 9b40f24 with uncommitted changes.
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
     - 1.6290000000000002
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

``pequin_rms``: PASS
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
     - 5928.12594
   * - clock_arrival_axi_clk_func_FF_ns
     - 0.45025767021276597
   * - clock_arrival_axi_clk_func_SS_ns
     - 0.6965088085106383
   * - clock_arrival_axi_clk_func_TT_ns
     - 0.5410030531914893
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.4596747621788572
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.7040257954513548
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.5481713504141513
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.45955210641540806
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.7039278881806845
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.5480779847582098
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.45955210641540806
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.7039278881806845
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.5480779847582098
   * - clock_latency_ns
     - 0.7040257954513548
   * - clock_power_mw
     - 4.900300058196194
   * - clock_skew_ns
     - 0.134517
   * - clock_slew_ps
     - 58.853
   * - combinational_power_mw
     - 8.151158560628195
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
     - 463870
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 2
   * - exceptions
     - 14
   * - hold_slack_capture_FF_ns
     - 0.0021
   * - hold_slack_capture_SS_ns
     - 0.013697
   * - hold_slack_capture_TT_ns
     - 0.01409
   * - hold_slack_func_FF_ns
     - 0.002218
   * - hold_slack_func_SS_ns
     - 0.013697
   * - hold_slack_func_TT_ns
     - 0.01409
   * - hold_slack_ns
     - 0.0021
   * - hold_slack_shift_FF_ns
     - 0.0021
   * - hold_slack_shift_SS_ns
     - 0.013697
   * - hold_slack_shift_TT_ns
     - 0.01409
   * - internal_power_mw
     - 33.2153650963844
   * - ir_drop_mv
     - 6.567999999999907
   * - ir_drop_pct
     - 0.9382857142857011
   * - leakage_power_mw
     - 1.1019315154589002
   * - lines_percent
     - 100.0
   * - logic_cells
     - 24499
   * - macro_area_um2
     - 54966.90432
   * - macro_power_mw
     - 142.1389343015664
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
     - 40649
   * - port_skew_ns
     - 0.03699911181931548
   * - power_mw
     - 160.0177822118686
   * - registers
     - 7217
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 1.4140000000000001
   * - sequential_power_mw
     - 4.827389291456985
   * - setup_slack_capture_FF_ns
     - 0.92007
   * - setup_slack_capture_SS_ns
     - 0.865664
   * - setup_slack_capture_TT_ns
     - 0.896942
   * - setup_slack_func_FF_ns
     - 0.223905
   * - setup_slack_func_SS_ns
     - 0.010401
   * - setup_slack_func_TT_ns
     - 0.154449
   * - setup_slack_ns
     - 0.010401
   * - setup_slack_shift_FF_ns
     - 0.92007
   * - setup_slack_shift_SS_ns
     - 0.865664
   * - setup_slack_shift_TT_ns
     - 0.896942
   * - switching_power_mw
     - 7.390585618084432
   * - synth_cells
     - 25906
   * - timed_endpoints
     - 74947
   * - utilisation_pct
     - 81.90017251973512
   * - vias
     - 438826
   * - wire_capacitance_FF_pf
     - 89.51478618717952
   * - wire_capacitance_SS_pf
     - 89.51478618717952
   * - wire_capacitance_TT_pf
     - 89.51478618717952
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 50109.534
   * - wire_length_M3_um
     - 171395.034
   * - wire_length_M4_um
     - 53272.541
   * - wire_length_M5_um
     - 141279.352
   * - wire_length_M6_um
     - 17862.844
   * - wire_length_M7_um
     - 60311.808
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 494231.113
   * - workload_energy_nj
     - 399.99837040839446
   * - workload_ns
     - 2499.712
