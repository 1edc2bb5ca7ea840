# Repair and detailed placement

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
open_stage $build_dir/3_1_global_place.odb SS
prepare_timing $sdc_dir/func.sdc
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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
