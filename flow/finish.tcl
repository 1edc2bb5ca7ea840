# Fill, final database and reports

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
open_stage_corners $build_dir/5_route.odb
set ::clock_tree_built 1
prepare_timing $sdc_dir/func.sdc
file mkdir $build_dir/reports
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Fill every gap in the rows
# Plain fillers only, because decap cells added after routing can break spacing to the wires. Each gap takes the
# filler of its neighbours' threshold flavour, so the settings' fillers are taken in every flavour used.
set fillers {}
foreach cell $fill_cells {
  foreach flavour $flavours {
    lappend fillers [regsub {_[A-Z]+$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist before extraction
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
puts "finish: wrote $build_dir/6_final.odb, .def and .v"

# Extract the wires and time both corners on them
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/final_hold_paths.txt
set summary [open $build_dir/reports/final_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-5s mean insertion %6.1f ps" $corner [mean_clock_arrival ring_clk $corner]]
  foreach side {max min} check {setup hold} {
    puts $summary [format "%-5s %-5s worst %7.1f ps, total %9.1f ps" $corner $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}

# Count cells and area, without fill and taps
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name]} continue
  incr cells
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts $summary [format "cells %d, cell area %.1f um2, %.1f %% of the core" $cells $area [expr {100.0 * $area / $core_area}]]
close $summary
puts [read [open $build_dir/reports/final_summary.txt]]
