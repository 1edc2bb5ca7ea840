Sign-off results
================

Written by ``scripts/signoff_table.py`` at the end of ``make signoff``, from the reports of commit a6a25f0.
Do not edit it by hand.

``ring_tile``: OPEN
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
     - open
     - drop/VDD: 0.51486 % (at most 0.4), 3.6 mV at place3994 (36.666, 2.43); drop/VSS: 0.43686 % (at most 0.4), 3.06 mV at place3999 (36.126, 2.16)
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
     - output_setup/func/SS: -0.002756 ns (at least 0), ring_nb_out[14]$_DFF_P_/QN to ring_nb_out[14]; 2 of 867 endpoints miss, by 0.003766 ns in all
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
     - 3492.09954
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.14822614586230876
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.2528944469749652
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.1854872312239221
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.14822614586230876
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.2528944469749652
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.1854872312239221
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.14822614586230876
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.2528944469749652
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.1854872312239221
   * - clock_latency_ns
     - 0.2528944469749652
   * - clock_power_mw
     - 1.7655261747192563
   * - clock_skew_ns
     - 0.06462800000000002
   * - clock_slew_ps
     - 49.589
   * - combinational_power_mw
     - 9.269248128347716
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
     - 18663
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 0
   * - exceptions
     - 6
   * - hold_slack_capture_FF_ns
     - 0.006352
   * - hold_slack_capture_SS_ns
     - 0.015146
   * - hold_slack_capture_TT_ns
     - 0.01279
   * - hold_slack_func_FF_ns
     - 0.006352
   * - hold_slack_func_SS_ns
     - 0.015146
   * - hold_slack_func_TT_ns
     - 0.01279
   * - hold_slack_ns
     - 0.006352
   * - hold_slack_shift_FF_ns
     - 0.006352
   * - hold_slack_shift_SS_ns
     - 0.015146
   * - hold_slack_shift_TT_ns
     - 0.01279
   * - internal_power_mw
     - 9.305153118755898
   * - ir_drop_mv
     - 3.6039999999999406
   * - ir_drop_pct
     - 0.5148571428571344
   * - leakage_power_mw
     - 0.031308941783312866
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
     - 19904
   * - port_skew_ns
     - 0.038318446974965226
   * - power_mw
     - 17.31571746568926
   * - registers
     - 5752
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 1.7399999999999998
   * - sequential_power_mw
     - 6.280943162622288
   * - setup_slack_capture_FF_ns
     - 5.591275
   * - setup_slack_capture_SS_ns
     - 5.326339
   * - setup_slack_capture_TT_ns
     - 5.496499
   * - setup_slack_func_FF_ns
     - 0.059979
   * - setup_slack_func_SS_ns
     - -0.002756
   * - setup_slack_func_TT_ns
     - 0.037056
   * - setup_slack_ns
     - -0.002756
   * - setup_slack_shift_FF_ns
     - 5.591275
   * - setup_slack_shift_SS_ns
     - 5.326339
   * - setup_slack_shift_TT_ns
     - 5.496499
   * - switching_power_mw
     - 7.979255429616136
   * - synth_cells
     - 15945
   * - timed_endpoints
     - 37191
   * - utilisation_pct
     - 60.985169277922296
   * - vias
     - 229265
   * - wire_capacitance_FF_pf
     - 36.56572662403995
   * - wire_capacitance_SS_pf
     - 36.56572662403995
   * - wire_capacitance_TT_pf
     - 36.56572662403995
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 27108.522
   * - wire_length_M3_um
     - 81352.632
   * - wire_length_M4_um
     - 32801.382
   * - wire_length_M5_um
     - 55496.196
   * - wire_length_M6_um
     - 926.352
   * - wire_length_M7_um
     - 0.0
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 197685.084
   * - workload_energy_nj
     - 43.25161466301781
   * - workload_ns
     - 2497.824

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
     - open
     - setup/func/SS: -0.038872 ns (at least 0), u_bridge.u_lookup_queue.entry[304]$_DFF_P_/QN to u_directory.g_way[1].u_sram.u_macro/addr_in[3]; 17 of 22797 endpoints miss, by 0.2748 ns in all; hold/func/SS: -0.027717 ns (at least 0), mesh_rx_flit[237] to rsp_flit[237]$_DFF_P_/D; 8 of 22797 endpoints miss, by 0.0607 ns in all; hold/func/TT: -0.03595 ns (at least 0), mesh_rx_flit[237] to rsp_flit[237]$_DFF_P_/D; 26 of 22797 endpoints miss, by 0.2375 ns in all; and 10 more
   * - clocks
     - pass
     - -
   * - electrical
     - open
     - slew/func/SS: 84 pins over; worst u_bridge.u_direct_queue.entry[129]$_DFF_P_/D 0.436 ns (at most 0.32), u_bridge.u_direct_queue.entry[417]$_DFF_P_/D 0.4359 ns (at most 0.32); slew/func/TT: 57 pins over; worst u_bridge.u_direct_queue.entry[129]$_DFF_P_/D 0.4134 ns (at most 0.32), u_bridge.u_direct_queue.entry[417]$_DFF_P_/D 0.4134 ns (at most 0.32); slew/func/FF: 42 pins over; worst u_bridge.u_direct_queue.entry[129]$_DFF_P_/D 0.4041 ns (at most 0.32), u_bridge.u_direct_queue.entry[417]$_DFF_P_/D 0.4041 ns (at most 0.32); and 6 more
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
     - open
     - ring_tile: build/signoff/ring_tile/report.json says OPEN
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
     - 5919.8445
   * - clock_arrival_axi_clk_func_FF_ns
     - 0.37005062765957447
   * - clock_arrival_axi_clk_func_SS_ns
     - 0.48573703191489365
   * - clock_arrival_axi_clk_func_TT_ns
     - 0.4098027765957447
   * - clock_arrival_ring_clk_func_FF_ns
     - 0.3971299221811207
   * - clock_arrival_ring_clk_func_SS_ns
     - 0.5198269715029457
   * - clock_arrival_ring_clk_func_TT_ns
     - 0.43915268064118373
   * - clock_arrival_scan_clk_capture_FF_ns
     - 0.396785616258623
   * - clock_arrival_scan_clk_capture_SS_ns
     - 0.5193935271202489
   * - clock_arrival_scan_clk_capture_TT_ns
     - 0.4387795045313134
   * - clock_arrival_scan_clk_shift_FF_ns
     - 0.396785616258623
   * - clock_arrival_scan_clk_shift_SS_ns
     - 0.5193935271202489
   * - clock_arrival_scan_clk_shift_TT_ns
     - 0.4387795045313134
   * - clock_latency_ns
     - 0.5198269715029457
   * - clock_power_mw
     - 7.398973652300356
   * - clock_skew_ns
     - 0.14543900000000004
   * - clock_slew_ps
     - 50.31
   * - combinational_power_mw
     - 8.97427807224576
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
     - 461831
   * - drc_violations
     - 0
   * - excepted_endpoints
     - 2
   * - exceptions
     - 14
   * - hold_slack_capture_FF_ns
     - -0.040999
   * - hold_slack_capture_SS_ns
     - -0.027036
   * - hold_slack_capture_TT_ns
     - -0.035484
   * - hold_slack_func_FF_ns
     - -0.040637
   * - hold_slack_func_SS_ns
     - -0.027717
   * - hold_slack_func_TT_ns
     - -0.03595
   * - hold_slack_ns
     - -0.040999
   * - hold_slack_shift_FF_ns
     - -0.040999
   * - hold_slack_shift_SS_ns
     - -0.027036
   * - hold_slack_shift_TT_ns
     - -0.035484
   * - internal_power_mw
     - 35.94545072770973
   * - ir_drop_mv
     - 8.077000000000002
   * - ir_drop_pct
     - 1.1538571428571431
   * - leakage_power_mw
     - 1.1446887277328495
   * - lines_percent
     - 100.0
   * - logic_cells
     - 24637
   * - macro_area_um2
     - 54966.90432
   * - macro_power_mw
     - 178.35483851639816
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
     - 38809
   * - port_skew_ns
     - 0.03661497150294568
   * - power_mw
     - 199.9473488747831
   * - registers
     - 7393
   * - router_violations
     - 0
   * - rtl_simulation_s
     - 1.467
   * - sequential_power_mw
     - 5.219258633830215
   * - setup_slack_capture_FF_ns
     - 5.663238
   * - setup_slack_capture_SS_ns
     - 5.499568
   * - setup_slack_capture_TT_ns
     - 5.605211
   * - setup_slack_func_FF_ns
     - 0.225777
   * - setup_slack_func_SS_ns
     - -0.038872
   * - setup_slack_func_TT_ns
     - 0.144828
   * - setup_slack_ns
     - -0.038872
   * - setup_slack_shift_FF_ns
     - 5.663238
   * - setup_slack_shift_SS_ns
     - 5.499568
   * - setup_slack_shift_TT_ns
     - 5.605211
   * - switching_power_mw
     - 8.331470540281538
   * - synth_cells
     - 26019
   * - timed_endpoints
     - 76136
   * - utilisation_pct
     - 81.79628230414399
   * - vias
     - 451469
   * - wire_capacitance_FF_pf
     - 96.36983761015978
   * - wire_capacitance_SS_pf
     - 96.36983761015978
   * - wire_capacitance_TT_pf
     - 96.36983761015978
   * - wire_length_M1_um
     - 0.0
   * - wire_length_M2_um
     - 54406.494
   * - wire_length_M3_um
     - 179616.747
   * - wire_length_M4_um
     - 56959.667
   * - wire_length_M5_um
     - 150223.592
   * - wire_length_M6_um
     - 19705.268
   * - wire_length_M7_um
     - 65378.88
   * - wire_length_M8_um
     - 0.0
   * - wire_length_M9_um
     - 0.0
   * - wire_length_Pad_um
     - 0.0
   * - wire_length_um
     - 526290.648
   * - workload_energy_nj
     - 499.43328675580625
   * - workload_ns
     - 2497.824
