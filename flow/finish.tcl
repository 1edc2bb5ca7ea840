# Fill, final database and reports

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
# A level whose routed database passes through an ECO stage names that stage's result in its settings
if {![info exists final_input]} {
  set final_input 5_route.odb
}
open_stage_corners $build_dir/$final_input
set ::clock_tree_built 1
prepare_timing $sdc_dir/func.sdc
file mkdir $build_dir/reports
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Rename nets that share an instance's name
# The top's trunk buffers share their names with their output nets, which a Verilog netlist cannot hold.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from their instances"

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
source flow/tie_supplies.tcl
puts "finish: supply pins tied, [tie_supplies $block] kept cells among them"
check_placement -verbose

# Write the database before extraction
write_db $build_dir/6_final.odb

# Extract the wires and time both corners on them
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# Mend the last setup and slew misses by threshold flavour
# The swaps are written to the database in a session of its own, because extraction changes the wires held in
# this one. That session also writes the DEF and the netlist.
source flow/flavour_eco.tcl
set flavour_swaps [dict create]
swap_setup_paths 5 5
swap_slew_drivers
restore_hold_paths
set channel [open $build_dir/reports/flavour_swaps.txt w]
dict for {name master} $flavour_swaps {
  puts $channel "[list $name] [get_property [get_lib_cells -of_objects [get_cells [string map {[ \\[ ] \\]} $name]]] name]"
}
close $channel
puts "finish: [dict size $flavour_swaps] cells swapped to SLVT"
exec openroad -no_init -no_splash -exit flow/flavour_apply.tcl >@ stdout 2>@ stderr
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
puts $summary "flavour swaps [dict size $flavour_swaps]"
puts $summary [format "cells %d, cell area %.1f um2, %.1f %% of the core" $cells $area [expr {100.0 * $area / $core_area}]]
close $summary
puts [read [open $build_dir/reports/final_summary.txt]]
