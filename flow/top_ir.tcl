# Static drop estimate of the placed top on the workload

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_2_place"}]
file mkdir $build_dir/reports

# Take each tile's power from the tile's own estimate, as sign-off does for a hardened block
set tile_summary build/ring_tile/reports/ir_3_2_place_summary.txt
set channel [open $tile_summary]
set text [read $channel]
close $channel
if {![regexp -line {^\s+total\s+\S+\s+(\S+)} $text -> tile_mw]} {
  error "ir: no total power in $tile_summary"
}
set tile_watts [expr {$tile_mw * 1e-3}]

# Read the placed top at the typical corner, where sign-off takes the workload's power
read_kit_liberty TT
foreach file $synth_liberty {
  read_liberty $file
}
read_db $build_dir/$stage.odb
source $kit_dir/setRC.tcl
read_sdc $sdc_dir/func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Model the workload's activity on the inputs
# Every ring slot is full in both lanes with data that alternates each cycle, and the mesh sends a snoop every
# cycle, so each flit bit at a mesh input changes once a cycle. Controls and the register port are static. The
# activity is given as a density, once per ring period, because set_power_activity -activity divides by the
# shortest clock period, which is not known yet for a generated clock.
set input_density [expr {1.0 / $clock_period}]
set_power_activity -input -density 0.0 -duty 0.5
set_power_activity -input_ports [get_ports {mesh_rx_valid mesh_rx_flit[*]}] -density $input_density -duty 0.5

# Model the workload's activity on the registers, as for the tile
# Slot and flit registers take a new alternating flit every cycle, each queue entry is written once in four
# cycles, and control state is taken at half a toggle a cycle.
set register_units {
  flits {ring_sb* u_bridge.arrival_out* mesh_tx_flit* rsp_flit* u_mesh_port.rx_flit*}
  queues {*entry* *fifo*}
}
set unit_activity {flits 1.0 queues 0.25 control 0.5}
set counts {flits 0 queues 0 control 0}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set unit control
  foreach {name patterns} $register_units {
    foreach pattern $patterns {
      if {$unit eq "control" && [string match $pattern [$inst getName]]} {
        set unit $name
      }
    }
  }
  set_power_activity -pins [sta::find_pin "[$inst getName]/QN"] \
    -density [expr {[dict get $unit_activity $unit] / $clock_period}] -duty 0.5
  dict incr counts $unit
}
puts "ir: registers by unit $counts"

# Give the grid's upper layers the extraction rules' resistance, which the kit's database lacks
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Add the macros' power: each tile as estimated, each SRAM at the specification's 2 mW
set macro_watts 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_watts
    set macro_watts [expr {$macro_watts + $tile_watts}]
  } elseif {$master eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power 2e-3
    set macro_watts [expr {$macro_watts + 2e-3}]
  }
}
set own_watts [lindex [sta::design_power [sta::cmd_scene]] 3]
report_power > $build_dir/reports/ir_${stage}_power.txt

# Find the band north of the SRAMs
set stack_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set stack_top [expr {max($stack_top, double([[$inst getBBox] yMax]) / $units)}]
  }
}

# Solve each rail from the bump points and find its largest drop, over the strip and in the north band
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build_dir/bump_sources_$net.txt \
    -voltage_file $build_dir/reports/ir_${stage}_$net.csv
  set channel [open $build_dir/reports/ir_${stage}_$net.csv]
  gets $channel
  set drop 0.0
  set where {}
  set north 0.0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y value
    set here [expr {$net eq "VDD" ? $supply_voltage - $value : $value}]
    if {$here > $drop} {
      set drop $here
      set where [list $x $y $name]
    }
    if {$y > $stack_top} {
      set north [expr {max($north, $here)}]
    }
  }
  close $channel
  dict set worst $net [list $drop $north {*}$where]
}

# Report against the top's share of the drop
set share 2.0
set report [open $build_dir/reports/ir_${stage}_summary.txt w]
puts $report "Static drop of $design at $stage, typical corner, [format %.2f $supply_voltage] V"
puts $report ""
puts $report "Assumed activity, in toggles a cycle (duty 0.5)"
puts $report "  mesh flit inputs               1.00"
foreach unit {flits queues control} label {"slot and flit registers" "queue entry registers" "control registers"} {
  puts $report [format "  %-30s %.2f (%d registers)" $label [dict get $unit_activity $unit] [dict get $counts $unit]]
}
puts $report "  agent ports feed the tiles directly; other inputs static, logic propagated from these"
puts $report ""
puts $report "Power"
puts $report [format "  top's own cells      %8.2f mW" [expr {$own_watts * 1e3}]]
puts $report [format "  tiles and SRAMs      %8.2f mW (tile %.2f mW each from its own estimate, SRAM 2 mW each)" \
  [expr {$macro_watts * 1e3}] $tile_mw]
puts $report ""
puts $report "Drop, fed at the bump points ($build_dir/bump_sources.toml)"
foreach net {VDD VSS} {
  lassign [dict get $worst $net] drop north x y name
  set percent [expr {100.0 * $drop / $supply_voltage}]
  puts $report [format "  %s worst %.2f mV, %.3f %% of supply at (%.1f, %.1f) um, north band %.3f %%, share %.1f %%: %s" \
    $net [expr {$drop * 1e3}] $percent $x $y [expr {100.0 * $north / $supply_voltage}] $share \
    [expr {$percent <= $share ? "within" : "over"}]]
}
close $report
puts [read [open $build_dir/reports/ir_${stage}_summary.txt]]
