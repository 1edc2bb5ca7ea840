# Static drop estimate of the placed top on the workload

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
file mkdir $build_dir/reports

# Model the workload's activity
# Every ring slot is full with alternating data in both lanes, so each flit bit at a port changes every cycle,
# and the activity spreads from there through the logic and the registers.
set activity_script {
  set_power_activity -input -activity 1.0 -duty 0.5
}

# Estimate one tile's power on the workload from its own placed database
set tile_script [string map [list ACTIVITY $activity_script] {
  source flow/platform.tcl
  source flow/ring_tile.tcl
  read_kit_liberty TT
  read_db build/ring_tile/3_2_place.odb
  source $kit_dir/setRC.tcl
  read_sdc constraints/ring_tile/func.sdc
  estimate_parasitics -placement
  ACTIVITY
  puts "tile_power [lindex [sta::design_power [sta::cmd_scene]] 3]"
}]
set tile_report [exec openroad -no_init -no_splash -exit << $tile_script 2>@1]
if {![regexp {tile_power (\S+)} $tile_report -> tile_watts]} {
  error "ir: no tile power in\n$tile_report"
}
puts [format "ir: tile power %.2f mW" [expr {$tile_watts * 1e3}]]

# Read the placed top at the typical corner, where sign-off takes the workload's power
read_kit_liberty TT
foreach file $synth_liberty {
  read_liberty $file
}
read_db $build_dir/3_2_place.odb
source $kit_dir/setRC.tcl
read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement
eval $activity_script

# Give the grid's upper layers the extraction rules' resistance, which the kit's database lacks
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Add the macros' power: each tile as estimated, each SRAM at the specification's 2 mW
set block [ord::get_db_block]
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_watts
    set macro_power [expr {$macro_power + $tile_watts}]
  } elseif {$master eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power 2e-3
    set macro_power [expr {$macro_power + 2e-3}]
  }
}
set own_power [lindex [sta::design_power [sta::cmd_scene]] 3]
report_power > $build_dir/reports/ir_power.txt

# Solve each rail from the bump points
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst {}
set north_worst {}
set stack_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}]
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build_dir/bump_sources_$net.txt \
    -voltage_file $build_dir/reports/ir_$net.csv

  # Find the largest drop, over the whole strip and in the band north of the SRAMs
  set file [open $build_dir/reports/ir_$net.csv]
  gets $file
  set drop 0.0
  set north 0.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set here [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    set drop [expr {max($drop, $here)}]
    if {$y * [$block getDbUnitsPerMicron] > $stack_top} {
      set north [expr {max($north, $here)}]
    }
  }
  close $file
  dict set worst $net $drop
  dict set north_worst $net $north
}

# Report against the top's share
set report [open $build_dir/reports/ir_summary.txt w]
puts $report [format "top's own cells       %.2f mW" [expr {$own_power * 1e3}]]
puts $report [format "tiles and SRAMs       %.2f mW (tile %.2f mW each, SRAM 2.00 mW each)" \
  [expr {$macro_power * 1e3}] [expr {$tile_watts * 1e3}]]
foreach net {VDD VSS} {
  puts $report [format "%s worst drop        %.2f mV, %.2f %% of %.2f V (north band %.2f %%)" $net \
    [expr {[dict get $worst $net] * 1e3}] [expr {100.0 * [dict get $worst $net] / $supply_voltage}] \
    $supply_voltage [expr {100.0 * [dict get $north_worst $net] / $supply_voltage}]]
}
close $report
puts [read [open $build_dir/reports/ir_summary.txt]]
