# Timing repair after the clock tree

# Legalize the clock buffers and connect their supplies
global_connect
detailed_placement

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
estimate_parasitics -placement

# Report the tree at both corners before repair
file delete $build_dir/reports/cts_latency.txt
foreach corner {slow fast} {
  set channel [open $build_dir/reports/cts_latency.txt a]
  puts $channel "Corner $corner"
  close $channel
  report_clock_latency -scenes $corner -digits 1 >> $build_dir/reports/cts_latency.txt
}
foreach corner {slow fast} {
  puts [format "cts: mean insertion %.1f ps at %s" [mean_clock_arrival ring_clk $corner] $corner]
}
puts [read [open $build_dir/reports/cts_latency.txt]]
set unrepaired_setup [sta::worst_slack -max]
set unrepaired_hold [sta::worst_slack -min]
puts [format "cts: before repair, worst setup %.1f ps, worst hold %.1f ps" $unrepaired_setup $unrepaired_hold]

# Repair setup, then hold with its margin
# The test controls are released for the hold repair only, so that the scan paths into SI, which the functional
# mode leaves untimed, get their hold buffers too. Hold does not depend on the period. The controls' own paths
# are left out, because every mode holds them constant. The kit's delay cells (HB*xp67), which the dont-use
# pattern *xp* bars, are freed for this repair, so that it needs fewer cells. Nearly every scan path needs one,
# so the buffer count may reach 40% of the cells. The hold repair keeps its delay cells off the ring inputs' shared
# nets (flow/hold_keep.tcl), because a delay cell ahead of their fork also delays the slot decision, so only the
# short branches get one. The delay cells' own wires are then repaired for slew.
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set_false_path -hold -from $test_controls
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source flow/hold_keep.tcl
repair_hold_keeping_ring_inputs $setup_margin -hold_margin $hold_margin -max_utilization $repair_max_utilization \
  -max_buffer_percent 40
set_case_analysis 0 $test_controls
repair_design -max_utilization $repair_max_utilization
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast one
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/cts_hold_paths.txt
set summary [open $build_dir/reports/cts_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-5s mean insertion %6.1f ps" $corner [mean_clock_arrival ring_clk $corner]]
  foreach side {max min} check {setup hold} {
    puts $summary [format "%-5s %-5s worst %7.1f ps, total %9.1f ps" $corner $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
puts $summary [format "before repair, worst setup %.1f ps, worst hold %.1f ps" $unrepaired_setup $unrepaired_hold]
close $summary
puts [read [open $build_dir/reports/cts_summary.txt]]

write_db $build_dir/4_cts.odb
puts "cts: wrote $build_dir/4_cts.odb"
