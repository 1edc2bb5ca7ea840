# Timing repair on the routed database

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
open_stage_corners $build_dir/5_route.odb
set ::clock_tree_built 1
prepare_timing $sdc_dir/func.sdc
set layers [join $routing_layers -]
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $route_adjustment
file mkdir $build_dir/reports
set block [ord::get_db_block]

# Time the routed wires as extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/reports/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/eco_routed.spef
}
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
puts [format "eco: as routed, worst setup %.1f ps, worst hold %.1f ps" $routed_setup $routed_hold]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/eco_routed_setup_paths.txt

# Record every cell before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Route globally again, because the router keeps no guides in the database
global_route -congestion_iterations 100
global_route -start_incremental

# Take out the hold buffers that sit on a ring input before its fork
# A hold buffer there delays every load of the port, the slot decision too, where a buffer on the short branch
# alone would do. The hold repair below puts them back on the branches that need them.
set port_hold_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match ring_*_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match HB* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend port_hold_buffers [$inst getName]
    }
  }
}
if {[llength $port_hold_buffers]} {
  remove_buffers {*}$port_hold_buffers
}
puts "eco: took out [llength $port_hold_buffers] hold buffers on ports"
estimate_parasitics -global_routing

# Repair setup, then hold, as after global routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_max_utilization
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set_false_path -hold -from $test_controls
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $repair_max_utilization -max_buffer_percent 40
set_case_analysis 0 $test_controls
global_connect
detailed_placement
check_placement -verbose

# Remove the wires of every net whose cells are new, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: rerouting [dict size $touched] nets"

# Route the touched nets again
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $build_dir/reports/eco_antennas.txt]
set violations 0
if {[file exists $build_dir/reports/eco_drc.rpt]} {
  set channel [open $build_dir/reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}

# Time the result on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/reports/eco_repaired.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reports/eco_repaired.spef
}
set summary [open $build_dir/reports/eco_summary.txt w]
puts $summary [format "as routed, worst setup %.1f ps, worst hold %.1f ps" $routed_setup $routed_hold]
puts $summary "hold buffers taken out on ports [llength $port_hold_buffers]"
puts $summary "nets routed again [dict size $touched]"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} check {setup hold} {
    puts $summary [format "after repair %-5s %-5s worst %7.1f ps, total %9.1f ps" $corner $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
puts $summary "antenna violations $antenna_nets"
puts $summary "router violations $violations"
close $summary
puts [read [open $build_dir/reports/eco_summary.txt]]

write_db $build_dir/5_4_eco.odb
puts "eco: wrote $build_dir/5_4_eco.odb"
