# Top ECO on the routed database
#
# Sign-off of the second pass (flow of commit 6280ea4) found misses that the route stage leaves by design:
#   - slew up to 505 ps against 320 ps on 102 pins, all on the test controls' nets (the clock gates' SE pins and
#     the placement buffers ahead of them), which the repairs after global route pass over because the
#     functional constraints hold those nets constant;
#   - hold from ring_clk into axi_clk, which the flow's sessions with both corners loaded do not time (see the
#     level's settings), at the register clock's scan inputs: -26.3 ps at FF from scan_in[0].
# This stage mends them on the routed database: it extracts the wires, repairs the test controls' nets for slew
# with the constraints' case analysis lifted, repairs hold at both corners, adds the delay cells that one-corner
# probes (flow/top_eco_probe.tcl) ask for, legalizes only the new and changed cells, ties the supply pins of the
# kept cells, and routes the top again.

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
open_stage_corners $build_dir/5_route.odb
set ::clock_tree_built 1
prepare_timing $sdc_dir/func.sdc
file mkdir $build_dir/reports
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set layers [join $routing_layers -]
set_routing_layers -signal $layers -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment $layers $route_adjustment

# Margins of the ECO, in ps
# Hold is repaired to the route stage's margin of 10 ps; a margin of 20 ps found 5,995 endpoints in a trial on the
# second pass's routed database. The crossing into axi_clk is mended to 40 ps, since the port budgets' reference
# register differs between sessions: for the hold from scan_in[0], a session with the fast corner alone took a
# register 35 ps later than sign-off's and read +8.7 ps where sign-off read -26.3 ps. Those paths are scan inputs
# of the register clock, whose period is twice the ring clock's. Clock drivers are split where their registers
# see more than 50 ps of clock slew at TT, against sign-off's 60 ps, since the routes change after this stage.
set hold_margin 10
set setup_margin 10
set crossing_margin 40
set delay_cell HB1xp67_ASAP7_75t_R
set probe_limit 8
set clock_slew_margin 50

# Name the trunk's nets apart from their buffers before extraction
# The trunk buffers share their names with their output nets, so the parasitics' node names of those nets read as
# the buffers' pins (STA-1652), and the trunk's wires went untimed in a trial of this stage. The final stage renames
# them the same way; the probes read this renamed database.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their instances"
write_db $build_dir/5_2_eco_input.odb

# Time both corners on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef $build_dir/5_2_eco_routed.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Count the slew and capacitance misses at both corners, with the test controls free
set test_controls [get_ports {scan_en test_mode}]
proc electrical_misses {} {
  global test_controls
  unset_case_analysis $test_controls
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $test_controls
  return $count
}
set summary [open $build_dir/reports/eco_summary.txt w]
proc summarize {label} {
  global summary
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      puts $summary [format "%-6s %-5s %-5s worst %7.1f ps, total %9.1f ps" $label $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  puts $summary [format "%-6s slew and capacitance misses %d" $label [electrical_misses]]
}
summarize before

# Ask the one-corner probes for the delay cells that this session cannot time
proc probe {corner mode task margin cell} {
  global build_dir spef probe_limit
  set output $build_dir/reports/eco_probe_${task}_${mode}_${corner}.txt
  exec env ECO_CORNER=$corner ECO_MODE=$mode ECO_TASK=$task ECO_OUTPUT=$output ECO_SPEF=$spef ECO_MARGIN=$margin \
    ECO_CELL=$cell ECO_LIMIT=$probe_limit openroad -no_init -no_splash -threads [ord::thread_count] \
    -exit flow/top_eco_probe.tcl >@ stdout 2>@ stderr
  set channel [open $output]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not $lines {}]
}
set crossing [probe FF func crossing $crossing_margin $delay_cell]
set clock_slew [probe TT func clock_slew $clock_slew_margin $delay_cell]

# Keep each cell's master and place, to find the cells that the repairs add, change or move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Split the clock drivers whose registers see too much clock slew at TT
# Each listed gate or buffer keeps one part of its registers, and each other part gets a copy of it amid that
# part, on the same inputs. The split gates of the tree stage drive up to 20 registers, and where those spread,
# sign-off of the second pass read up to 189.2 ps of clock slew at TT against 60 ps (406 of 7,217 clock pins).
source flow/top_clock_split.tcl
set clones 0
foreach line $clock_slew {
  lassign $line name parts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no clock driver $name"
  }
  set gate [string match ICG* [[$inst getMaster] getName]]
  set net [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set inputs [dict create]
  foreach pin [expr {$gate ? {CLK ENA SE} : {A}}] {
    dict set inputs $pin [[$inst findITerm $pin] getNet]
  }
  set groups [split_sinks $sinks [expr {int(ceil(double([llength $sinks]) / $parts))}]]
  foreach group [lrange $groups 1 end] {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set copy [odb::dbInst_create $block [$inst getMaster] eco_clock_$clones]
    dict for {pin input} $inputs {
      [$copy findITerm $pin] connect $input
    }
    set copy_net [odb::dbNet_create $block eco_clock_net_$clones]
    $copy_net setSigType CLOCK
    [$copy findITerm [expr {$gate ? "GCLK" : "Y"}]] connect $copy_net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $copy_net
    }
    $copy setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $copy setPlacementStatus PLACED
    incr clones
  }
}
puts "eco: [llength $clock_slew] clock drivers split, $clones copies added"

# Repair the test controls' nets for slew and capacitance
unset_case_analysis $test_controls
repair_design -max_utilization $repair_max_utilization

# Repair hold at both corners with the test controls free, as at global route
set_false_path -hold -from $test_controls
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization $repair_max_utilization \
  -max_buffer_percent 5
set_case_analysis 0 $test_controls

# Put the probes' delay cells ahead of the register clock's scan inputs
set added 0
foreach line $crossing {
  lassign $line name count
  for {set index 0} {$index < $count} {incr index} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    insert_buffer -buffer_cell [lindex [get_lib_cells $delay_cell] 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_crossing_$added -net_name eco_crossing_net_$added
    incr added
  }
}
puts "eco: $added delay cells ahead of [llength $crossing] scan inputs of the register clock"

# Legalize the new and changed cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the whole top again on new guides
# A trial on the second pass's routed database destroyed only the wires of the nets whose pins changed or moved
# and routed incrementally: the detailed router routed every net again from the new guides over the old wires,
# and counted 916,275 violations halfway through its first iteration, against 6,358 in the route stage. So every
# signal wire is destroyed, and the nets are routed globally and in detail as the route stage does.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr touched
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $changed] cells added or changed, $touched added, changed or moved; wires of $destroyed nets destroyed"
pin_access
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build_dir/reports/eco_congestion.rpt

# Tie the supply pins of the kept cells
source flow/tie_supplies.tcl
set kept [tie_supplies $block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "eco: $open_supplies supply pins are on no net"
}
puts "eco: supply pins of $kept kept cells tied"
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
write_db $build_dir/5_2_eco.odb

# Time the result on its extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
summarize after
set violations 0
if {[file exists $build_dir/reports/eco_drc.rpt]} {
  set channel [open $build_dir/reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts $summary "cells added or changed [llength $changed], added, changed or moved $touched"
puts $summary "delay cells at the register clock's scan inputs $added"
puts $summary "clock drivers split [llength $clock_slew], copies added $clones"
puts $summary "router violations $violations"
close $summary
puts [read [open $build_dir/reports/eco_summary.txt]]
puts "eco: wrote $build_dir/5_2_eco.odb"
