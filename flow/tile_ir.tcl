# Static drop estimate of the placed tile on the workload

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_2_place"}]
file mkdir $build_dir/reports

# Read the placed tile at the typical corner, where sign-off takes the workload's power
read_kit_liberty TT
read_db $build_dir/$stage.odb
source $kit_dir/setRC.tcl
read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Model the workload's activity on the inputs
# Every ring slot is full in both lanes with data that alternates each cycle, and the agent inserts every cycle,
# so each flit bit at a ring or agent input changes once a cycle. The control inputs are static.
set input_activity 1.0
set_power_activity -input_ports [get_ports {ring_sb_in[*] ring_nb_in[*] agent_rx_valid agent_rx_flit[*]}] \
  -activity $input_activity -duty 0.5
set_power_activity -input_ports [get_ports {agent_tx_credit}] -activity 0.5 -duty 0.5
set_power_activity -input_ports [get_ports {rst_n stop_id[*] cfg_* scan_en test_mode scan_in[*]}] \
  -activity 0.0 -duty 0.5

# Model the workload's activity on the registers, by unit
# Slot and agent flit registers take a new alternating flit every cycle. Each queue entry is written once in as
# many cycles as its queue has entries, and the figure below rounds that up from 1/6 and 1/4. Control state is
# taken at half a toggle a cycle.
set register_units {
  spine {ring_sb_out* ring_nb_out*}
  queues {u_inject_queue* u_eject_south* u_eject_north*}
  agent {agent_tx_flit* inject_flit* u_agent_port* agent_tx_valid* agent_rx_credit*}
}
set unit_activity {spine 1.0 queues 0.25 agent 1.0 control 0.5}

# Sort the registers into their units
proc unit_of {name} {
  global register_units
  foreach {unit patterns} $register_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return control
}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} continue
  set unit [unit_of [$inst getName]]
  lassign [$inst getLocation] x y
  lappend registers [list $inst $unit $x $y]
  set output [sta::find_pin "[$inst getName]/QN"]
  set_power_activity -pins $output -activity [dict get $unit_activity $unit] -duty 0.5
}
puts "ir: activity set on [llength $registers] registers"

# Report the tile's power
report_power > $build_dir/reports/ir_${stage}_power.txt
set scene [sta::cmd_scene]
set design_power [sta::design_power $scene]
set total_power [lindex $design_power 3]
puts [format "ir: tile power %.2f mW" [expr {$total_power * 1e3}]]

# Sort every other cell into the unit of its nearest register
# Only the registers keep their module's name after synthesis, so logic is given to the unit it sits among.
set bucket [expr {2 * $units}]
set buckets {}
foreach register $registers {
  lassign $register inst unit x y
  dict lappend buckets [list [expr {$x / $bucket}] [expr {$y / $bucket}]] [list $unit $x $y]
}
proc nearest_unit {x y} {
  global bucket buckets
  set column [expr {$x / $bucket}]
  set row [expr {$y / $bucket}]
  for {set reach 0} {$reach < 40} {incr reach} {
    set best ""
    set best_distance 0
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
      for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
        if {![dict exists $buckets [list $i $j]]} continue
        foreach entry [dict get $buckets [list $i $j]] {
          lassign $entry unit rx ry
          set distance [expr {abs($rx - $x) + abs($ry - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $unit
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return control
}

# Add up the power and cell area of each unit
set unit_power {spine 0.0 queues 0.0 agent 0.0 control 0.0}
set unit_area {spine 0.0 queues 0.0 agent 0.0 control 0.0}
set unit_cells {spine 0 queues 0 agent 0 control 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    set unit [unit_of [$inst getName]]
  } else {
    lassign [$inst getLocation] x y
    set unit [nearest_unit $x $y]
  }
  set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  dict set unit_power $unit [expr {[dict get $unit_power $unit] + $power}]
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  dict incr unit_cells $unit
}

# Find the rail straps of the grid's top layer and the columns where the top's M7 straps cross them
# The top drops an M7 strap pair on every M5 strap pair of the tile, so each rail is fed where its own M5 and M6
# straps cross, at the size of an M7 strap.
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set source_size 0.544
set supply_voltage 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst {}
foreach net {VDD VSS} voltage [list $supply_voltage 0.0] {
  set columns {}
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $m5 && [$box getDY] > 10 * $units} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {[$box getTechLayer] eq $m6} {
        lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  set file [open $build_dir/reports/ir_${stage}_sources_$net.txt w]
  set count 0
  foreach row $rows {
    lassign $row y x0 x1
    foreach x [lsort -integer -unique $columns] {
      if {$x < $x0 || $x > $x1} continue
      puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {double($x) / $units}] [expr {double($y) / $units}] \
        $source_size $voltage]
      incr count
    }
  }
  close $file
  puts "ir: $count source points on the M6 straps of $net"

  # Solve the rail and find its largest drop
  analyze_power_grid -net $net -vsrc $build_dir/reports/ir_${stage}_sources_$net.txt \
    -voltage_file $build_dir/reports/ir_${stage}_$net.csv
  set channel [open $build_dir/reports/ir_${stage}_$net.csv]
  gets $channel
  set drop 0.0
  set where {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y value
    set here [expr {$net eq "VDD" ? $supply_voltage - $value : $value}]
    if {$here > $drop} {
      set drop $here
      set where [list $x $y $layer]
    }
  }
  close $channel
  dict set worst $net [list $drop {*}$where]
}

# Report against the tile's share of the drop
set share 0.4
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set report [open $build_dir/reports/ir_${stage}_summary.txt w]
puts $report "Static drop of $design at $stage, typical corner, [format %.2f $supply_voltage] V"
puts $report ""
puts $report "Assumed activity, in toggles a cycle (duty 0.5)"
puts $report [format "  ring and agent flit inputs     %.2f" $input_activity]
puts $report [format "  slot and agent flit registers  %.2f" [dict get $unit_activity spine]]
puts $report [format "  queue entry registers          %.2f" [dict get $unit_activity queues]]
puts $report [format "  control registers              %.2f" [dict get $unit_activity control]]
puts $report "  control, configuration and test inputs static, logic propagated from these"
puts $report ""
puts $report "Power by unit (logic given to the unit of its nearest register)"
puts $report [format "  %-10s %7s %10s %10s %11s" unit cells "area um2" "power mW" "W per mm2"]
foreach unit {spine queues agent control} {
  set area [dict get $unit_area $unit]
  set power [dict get $unit_power $unit]
  puts $report [format "  %-10s %7d %10.1f %10.3f %11.2f" $unit [dict get $unit_cells $unit] $area \
    [expr {$power * 1e3}] [expr {$area > 0 ? $power * 1e6 / $area : 0}]]
}
puts $report [format "  %-10s %7s %10.1f %10.3f %11.2f" total "" $core_area [expr {$total_power * 1e3}] \
  [expr {$total_power / $core_area * 1e6}]]
puts $report [format "  (internal %.3f, switching %.3f, leakage %.4f mW; the total's density is over the core)" \
  [expr {[lindex $design_power 0] * 1e3}] [expr {[lindex $design_power 1] * 1e3}] \
  [expr {[lindex $design_power 2] * 1e3}]]
puts $report ""
puts $report "Drop, fed at the M6 straps where the top's M7 straps cross them"
foreach net {VDD VSS} {
  lassign [dict get $worst $net] drop x y layer
  set percent [expr {100.0 * $drop / $supply_voltage}]
  puts $report [format "  %s worst %.2f mV, %.3f %% of supply at (%.1f, %.1f) um on %s, share %.1f %%: %s" \
    $net [expr {$drop * 1e3}] $percent $x $y $layer $share [expr {$percent <= $share ? "within" : "over"}]]
}
close $report
puts [read [open $build_dir/reports/ir_${stage}_summary.txt]]
