# Hold census ahead of the tree stage's hold repair

# Read the placed database
# LEVEL names the level and DATABASE its placed database. The steps are those of flow/cts.tcl and
# flow/cts_repair.tcl up to the hold repair, and nothing is written.
source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/3_2_place.odb"}]
if {![file exists $database]} {
  puts "hold_census: FAIL (no database $database)"
  exit 1
}
puts "hold_census: $::env(LEVEL), database $database"
open_stage_corners $database
prepare_timing $sdc_dir/func.sdc
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree as the stage does
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -sink_clustering_max_diameter 25 -sink_clustering_size 20 -repair_clock_nets
source flow/clock_sinks.tcl
reattach_far_sinks 30
global_connect
detailed_placement
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
estimate_parasitics -placement

# Repair setup as the stage does
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set_false_path -hold -from $test_controls

# Count the endpoints under each margin at FF
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $route_hold_margin]
puts "hold_census: [llength $ends] endpoints under $route_hold_margin ps of hold at FF"
foreach margin [list 0 $hold_margin $route_hold_margin] {
  set count 0
  set scan 0
  foreach end $ends {
    if {[get_property $end slack] >= $margin} continue
    incr count
    if {[string match */SI [get_full_name [get_property $end endpoint]]]} {
      incr scan
    }
  }
  puts [format "hold_census: under %2s ps at FF, %5d endpoints, %5d of them scan inputs" $margin $count $scan]
}
puts [format "hold_census: worst hold at FF %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
