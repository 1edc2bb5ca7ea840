# Repair and detailed placement

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
open_stage $build_dir/3_1_global_place.odb SS
prepare_timing $sdc_dir/func.sdc
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Bring the cells of each registered output that the level names (reach_ports) within reach_um of its pin in y
# Global placement puts a lane's output register beside the lane's inputs on the opposite edge of the tile, since
# most of its nets lie there, and the output then crosses the tile after the register. The whole fan-in of the port,
# register, inverter and buffers, is moved; a port whose fan-in holds more than reach_cone_limit cells is left alone.
# Detailed placement below legalizes the moved cells. Where the level names reach_register_flavour, the registers
# also take that threshold flavour, since synthesis gives every flop the first flavour of the level's list.
if {[info exists reach_ports]} {
  set moved 0
  set skipped 0
  set swapped 0
  foreach port [get_ports $reach_ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pin_box [$bterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set cone [get_fanin -to $port -flat -only_cells]
    if {[llength $cone] > $reach_cone_limit} {
      incr skipped
      continue
    }
    set reach [expr {round($reach_um * $units)}]
    foreach cell $cone {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [$inst isFixed]} continue
      set master [[$inst getMaster] getName]
      if {[info exists reach_register_flavour] && [string match SDF* $master]} {
        regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$reach_register_flavour twin
        if {$twin ne $master} {
          $inst swapMaster [[ord::get_db] findMaster $twin]
          incr swapped
        }
      }
      lassign [$inst getLocation] x y
      if {$y < $pin_y - $reach} {
        $inst setLocation $x [expr {$pin_y - $reach}]
        incr moved
      } elseif {$y > $pin_y + $reach} {
        $inst setLocation $x [expr {$pin_y + $reach - [[$inst getMaster] getHeight]}]
        incr moved
      }
    }
  }
  puts "place: moved $moved cells of the ports $reach_ports within $reach_um um of their pins, skipped $skipped ports"
  puts "place: $swapped of their registers given the flavour [expr {[info exists reach_register_flavour] ? $reach_register_flavour : {of synthesis}}]"
}

# Repair slew, capacitance and fanout
# The test controls are released for this repair only, because repair_design leaves nets under case analysis
# alone, and the scan enable would keep every scan flop on one net.
estimate_parasitics -placement
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

# Legalize and connect the supplies of every new cell
# The ring port buffers keep the padding of global placement, so that they spread over more rows.
if {[info exists port_buffer_padding]} {
  pad_port_buffers ring_* $port_buffer_padding
}
global_connect
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Report the paths as placed, before any setup repair
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/place_setup_paths_unrepaired.txt
set unrepaired_worst [sta::worst_slack -max]
set unrepaired_total [sta::total_negative_slack -max]

# Repair setup where the settings ask for it, and legalize again
if {$place_repair_timing} {
  repair_timing -setup -max_utilization $place_max_utilization
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

# Report timing at the slow corner with ideal clocks
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/place_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $build_dir/reports/place_setup_ends.txt
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]

# Count cells, area and flavours
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set counts {logic 0 tap 0 slvt 0 flop 0}
set areas {logic 0.0 tap 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set kind [expr {[string match TAPCELL* [$master getName]] ? "tap" : "logic"}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind eq "logic" && [string match *_ASAP7_75t_SL [$master getName]]} {
    dict incr counts slvt
  }
  if {[string match SDFH* [$master getName]]} {
    dict incr counts flop
  }
}

# Write the summary
set summary [open $build_dir/reports/place_summary.txt w]
puts $summary [format "before setup repair    %.1f ps worst, %.1f ps total" $unrepaired_worst $unrepaired_total]
puts $summary [format "worst setup slack      %.1f ps" $worst]
puts $summary [format "total negative slack   %.1f ps" $total]
puts $summary [format "cells                  %d (%d scan flops, %d taps besides)" \
  [dict get $counts logic] [dict get $counts flop] [dict get $counts tap]]
puts $summary [format "cell area              %.1f um2" [dict get $areas logic]]
puts $summary [format "core                   %.3f x %.3f um" [expr {double([$core dx]) / $units}] \
  [expr {double([$core dy]) / $units}]]
puts $summary [format "utilization            %.1f %% of cells, %.1f %% with taps" \
  [expr {100.0 * [dict get $areas logic] / $core_area}] \
  [expr {100.0 * ([dict get $areas logic] + [dict get $areas tap]) / $core_area}]]
puts $summary [format "SLVT share             %.1f %% of cells" \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]
close $summary
puts [read [open $build_dir/reports/place_summary.txt]]

write_db $build_dir/3_2_place.odb
write_def $build_dir/3_2_place.def
puts "place: wrote $build_dir/3_2_place.odb"
