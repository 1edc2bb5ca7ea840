# Global and detailed routing

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
open_stage_corners $build_dir/4_cts.odb
set ::clock_tree_built 1
prepare_timing $sdc_dir/func.sdc
set layers [join $routing_layers -]

# A level may keep its clock nets to a narrower range of layers (route_clock_layers), and give the repairs at
# global route further options (route_setup_options, route_hold_options) in its settings file.
foreach {name default} [list route_clock_layers $routing_layers route_setup_options {} route_hold_options {} \
    route_slew_margin 0 route_keep_clock_cells 0] {
  if {![info exists $name]} {
    set $name $default
  }
}
set_routing_layers -signal $layers -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment $layers $route_adjustment
file mkdir $build_dir/reports
set block [ord::get_db_block]

# Route globally
# The top's SRAM band leaves some overflow after a few iterations, which the detailed router then has to clear,
# so the global route goes on with it and counts the overflowing cells. More iterations there took over an hour.
pin_access
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
puts [format "route: at global route, worst setup %.1f ps, worst hold %.1f ps" $routed_setup $routed_hold]

# Repair with the global route's parasitics
# The test controls are released and the delay cells freed for the hold repair only, as in the clock tree stage.
# Both repairs ask for more than the final margin, because the extracted wires read slower than the global
# route's estimate and legalization moves the new cells. The hold repair keeps its delay cells off the ring inputs'
# shared nets, as in the clock tree stage (flow/hold_keep.tcl). The delay cells' own wires are then
# repaired for slew, since one HB cell drove a long wire at 337.8 ps against 320 ps in the tile run of commit 3f118f1.
# That last repair keeps the level's slew margin (route_slew_margin, in percent).
repair_design
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_max_utilization {*}$route_setup_options
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set_false_path -hold -from $test_controls
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source flow/hold_keep.tcl
repair_hold_keeping_ring_inputs $route_setup_margin -hold_margin $route_hold_margin -max_utilization $repair_max_utilization \
  -max_buffer_percent 40 {*}$route_hold_options
set_case_analysis 0 $test_controls
repair_design -max_utilization $repair_max_utilization -slew_margin $route_slew_margin

# Keep the clock tree's cells in place while the new cells are legalized, where the level asks for it
# (route_keep_clock_cells). Every cell on a net that the clock ports reach through buffers, inverters and clock
# gates stays put, so the incremental route below does not route the clock nets again and the arrivals that the
# repairs saw stand. In the paired run of the top, worst setup went from +3.3 ps after the repairs to -171.3 ps
# after this legalization and route, with 121 new cells, on a path launched by the directory's M3 registers at
# 584.5 ps. Should the legalization find no room around the kept cells, it runs again with them free.
proc clock_tree_cells {block} {
  set cells {}
  set seen {}
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend frontier [$bterm getNet]
      }
    }
  }
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      dict set cells [$inst getName] $inst
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      }
    }
  }
  return [dict values $cells]
}
set repaired_setup [sta::worst_slack -max]
set repaired_hold [sta::worst_slack -min]
puts [format "route: after repair, worst setup %.1f ps, worst hold %.1f ps" $repaired_setup $repaired_hold]
set kept_cells {}
if {$route_keep_clock_cells} {
  set kept_cells [clock_tree_cells $block]
  foreach inst $kept_cells {
    $inst setPlacementStatus FIRM
  }
  puts "route: [llength $kept_cells] clock tree cells kept in place for the legalization"
}

# Legalize the new cells and route their nets again
# The incremental route goes on with overflow as the first one does, since it stopped the top's route with
# GRT-0232 on the SRAM band's congestion.
global_route -start_incremental
global_connect
if {[catch {detailed_placement} message]} {
  if {![llength $kept_cells]} {
    error $message
  }
  puts "route: legalization with the clock tree cells kept failed ($message), legalizing with them free"
  foreach inst $kept_cells {
    $inst setPlacementStatus PLACED
  }
  set kept_cells {}
  detailed_placement
}
foreach inst $kept_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing

# Report timing at global route
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/route_global_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/route_global_hold_paths.txt
set summary [open $build_dir/reports/route_summary.txt w]
puts $summary [format "global route before repair, worst setup %.1f ps, worst hold %.1f ps" $routed_setup $routed_hold]
puts $summary [format "global route after repair, before legalization, worst setup %.1f ps, worst hold %.1f ps" \
  $repaired_setup $repaired_hold]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} check {setup hold} {
    puts $summary [format "global route %-5s %-5s worst %7.1f ps, total %9.1f ps" $corner $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}

# Keep the globally routed database
write_db $build_dir/5_1_global_route.odb

# Route in detail, on the layers set above
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/reports/route_maze.log -verbose 1

# Repair antennas, and route again where a diode was added
# The kit's LEF has no antenna rules, so the check normally finds nothing.
set antenna_nets [check_antennas -report_file $build_dir/reports/route_antennas.txt]
if {$antenna_nets > 0} {
  repair_antennas
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $build_dir/reports/route_antennas.txt]
}

# Keep the routed database ahead of the counts
write_db $build_dir/5_route.odb

# Count the router's remaining violations
# The global router writes its congestion report only when some cells overflow.
set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set channel [open $build_dir/reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set overflow 0
if {[file exists $build_dir/reports/route_congestion_repair.rpt]} {
  set channel [open $build_dir/reports/route_congestion_repair.rpt]
  set overflow [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts $summary "global route overflowing cells $overflow"
puts $summary "antenna violations $antenna_nets"
puts $summary "router violations $violations"
close $summary
puts [read [open $build_dir/reports/route_summary.txt]]
puts "route: wrote $build_dir/5_route.odb"
