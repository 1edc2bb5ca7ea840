# Top level clock balancing

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
open_stage_corners $build_dir/4_1_trees.odb
prepare_timing $sdc_dir/func.sdc
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pad_master [[ord::get_db] findMaster $clock_pad_buffer]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
source flow/top_clock_split.tcl

# Tell whether a clock buffer is reached from the clock port through buffers alone
proc ungated_buffer {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# Find the leaves of the register tree
# A leaf is an ungated clock buffer whose net reaches a flop's clock pin.
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]] && [ungated_buffer $inst]} {
      lappend leaves $inst
      break
    }
  }
}

# Find the nearest leaf of the register tree to a clock pin, and give it with the distance
proc nearest_leaf {iterm} {
  global leaves
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $leaf_distance < $distance} {
      set nearest $leaf
      set distance $leaf_distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no register tree leaf for [[$iterm getInst] getName]"
  }
  return [list $nearest $distance]
}

# Hang a clock pin on the nearest leaf of the register tree, or on the net that feeds that leaf
proc hang_on_leaf {iterm {feed 0}} {
  global units
  lassign [nearest_leaf $iterm] nearest distance
  set net [[$nearest findITerm Y] getNet]
  if {$feed} {
    set net [[$nearest findITerm A] getNet]
  }
  $iterm connect $net
  puts [format "cts: clock of %s hung on %s, %.1f um from its leaf %s" [[$iterm getInst] getName] [$net getName] \
    [expr {double($distance) / $units}] [$nearest getName]]
}

# Build trees below the clock gates that the tree builder cloned
# A clone's net, clonenet_*, has its registers on the gate's output with no tree. Unbuffered, 204 registers of
# the bridge's queues arrived about 1,000 ps late. Placing dummy loads in this session crashed the tree builder.
# A clone whose clock pin the tree builder left open (seen with the routed tile's views) would leave its registers
# unclocked. It is hung on the net that feeds the nearest leaf, one level up, because a clone's tree of 204
# registers added about 150 ps to the leaf's arrival.
set cloned_nets {}
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend cloned_nets [[[$inst findITerm GCLK] getNet] getName]
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      hang_on_leaf [$inst findITerm CLK] 1
    }
  }
}
if {[llength $cloned_nets]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -balance_levels \
    -apply_ndr none -dont_use_dummy_load -clk_nets [join $cloned_nets]
}
puts "cts: built trees on [llength $cloned_nets] nets of cloned clock gates"

# Find the trunk's leaves, the channel buffers' nets, the region's tree and the SRAM clock pins
set leaf_01 [$block findNet clock_trunk_leaf_01]
set leaf_23 [$block findNet clock_trunk_leaf_23]
set leaf_45 [$block findNet clock_trunk_leaf_45]
set leaf_67 [$block findNet clock_trunk_leaf_67]
set channel_nets {}
set band_nets {}
set gate_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clock_channel_net_* $name]} {
    lappend channel_nets $net
  } elseif {[regexp {^clock_band_[a-z]+_[0-9]+$} $name]} {
    lappend band_nets $net
  } elseif {[regexp {^clock_gates_[a-z]+_[0-9]+$} $name]} {
    lappend gate_nets $net
  }
}
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_clocks [$inst findITerm clk]
  }
}

# Hang each SRAM clock pin on the nearest leaf
foreach iterm $sram_clocks {
  hang_on_leaf $iterm
}

# Hang each clock gate's clock pin one level above the nearest leaf, on the net that feeds that leaf
# A gate delays its registers by about as much as a leaf buffer does (at 677 ps against 627 ps for the ungated
# registers when the gates hung on the leaves, flow of commit 9b40f24), so a gate one level up puts its registers
# with the ungated ones. A net takes at most gate_leaf_limit gates. Beyond that, the gates are split by location
# into groups of that size, and each group gets a buffer of its own amid it, fed from the net one level further
# up, so that the group's clock arrives with the leaf's feed. In the second pass (flow of commit 6280ea4) one
# leaf beside the mesh port had taken 39 gates spread over 45 um, 130 ps late at FF.
set gate_groups [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    set iterm [$inst findITerm CLK]
    dict lappend gate_groups [lindex [nearest_leaf $iterm] 0] $iterm
  }
}
set gate_leaves 0
dict for {leaf group} $gate_groups {
  set feed [[$leaf findITerm A] getNet]
  if {[llength $group] <= $gate_leaf_limit} {
    foreach iterm $group {
      $iterm connect $feed
    }
    continue
  }
  set upper $feed
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set upper [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set sinks [lmap iterm $group {list $iterm {*}[[$iterm getInst] getLocation]}]
  foreach cluster [split_sinks $sinks $gate_leaf_limit] {
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    set inst [odb::dbInst_create $block $buffer_master clock_gate_leaf_$gate_leaves]
    $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $upper
    set net [odb::dbNet_create $block clock_gate_leaf_net_$gate_leaves]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach sink $cluster {
      [lindex $sink 0] connect $net
    }
    incr gate_leaves
  }
  puts "cts: [llength $group] gates beside [$leaf getName] split over buffers one level up"
}
puts "cts: [dict size $gate_groups] leaves take the clock gates, with $gate_leaves sibling leaves added"

# Legalize the trees and time them
global_connect
detailed_placement
set ::clock_tree_built 1
read_constraints $sdc_dir/func.sdc
estimate_parasitics -placement

# Give the mean late arrival at SS over a list of clock pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e6} {
      error "cts: [get_full_name $pin] has no clock arrival"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Collect the register clock pins that a clock net reaches through buffers, and through clock gates if asked
proc register_pins {net {through_gates 0}} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      } elseif {[string match *DF* $master]} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

# Put a chain of pad buffers ahead of the input of a net's driver
# The pads go ahead of the driver, so that the driver still drives its net, and a gate's clock pin is delayed with
# its registers. Put behind a trunk leaf, the last pad drove two tiles' clock pins with a 161 ps slew.
set pad_count 0
proc pad_root {net count} {
  global block pad_master pad_count
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  set previous [$input getNet]
  lassign [$driver getLocation] x y
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block $pad_master clock_pad_$pad_count]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $previous
    set previous [odb::dbNet_create $block clock_pad_net_$pad_count]
    $previous setSigType CLOCK
    [$pad findITerm Y] connect $previous
    incr pad_count
  }
  $input connect $previous
}

# Take up to a number of pads back out from ahead of a net's driver, and give the number taken
proc unpad_root {net count} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  set removed 0
  while {$removed < $count} {
    set feed [$input getNet]
    set pad ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq "" || ![string match clock_pad_* [$pad getName]] || [llength [$feed getITerms]] != 2} break
    set upstream [[$pad findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $feed
    $input connect $upstream
    incr removed
  }
  return $removed
}

# Lift the divider's clock gate up the region's tree until its registers are no later than the region's
# Hung on a leaf, the gate put the register clock's registers about 120 ps after the ring clock's, and the flow
# cannot repair the hold between the two clocks (see the level's settings). The gate's enable comes from the divider's
# own flop, so it can spare the time that the lift takes from it.
set divider ""
foreach inst [$block getInsts] {
  if {[string match $divider_gate_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set divider $inst
  }
}
set ungated_pins {}
foreach net $band_nets {
  lappend ungated_pins {*}[register_pins $net]
}
set region_mean [mean_arrival $ungated_pins]
set divider_pins [register_pins [[$divider findITerm GCLK] getNet]]
set divider_clock [$divider findITerm CLK]
set lift 0
while {[mean_arrival $divider_pins] > $region_mean} {
  set driver ""
  foreach iterm [[$divider_clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^clock_(band|gates)_} [$driver getName]]} break
  set net [[$driver findITerm A] getNet]
  $divider_clock disconnect
  $divider_clock connect $net
  estimate_parasitics -placement
  incr lift
}
puts [format "cts: divider's gate lifted %d levels, its registers at %.1f ps against the region's %.1f ps" $lift \
  [mean_arrival $divider_pins] $region_mean]

# Balance every branch against the region's registers
# The tree builder balances each listed net on its own, so the tiles' trunk, the channel registers and the
# divider's tree arrive at different times. Each branch gets pad buffers ahead of its root until its registers'
# mean late arrival at SS is within half a pad of the mean of all the region's registers, gated ones included,
# which come one gate delay after the others. A tile's registers count at its clock pin plus the tile's insertion
# from its view. A branch that ends more than half a pad late loses pads again, since six pads of a tile pair
# came to 45 ps more than planned. The gates that drive their registers straight hang on the region's tree and
# are not padded, since 1,726 pads ahead of them put their registers up to 150 ps past the target.
set view [open [lindex [dict get $macro_liberty SS] end]]
regexp {timing_type : max_clock_tree_path;[^\}]*values\("([0-9.]+)"\)} [read $view] -> tile_insertion
close $view

set branches {}
foreach leaf [list $leaf_01 $leaf_23 $leaf_45 $leaf_67] {
  set pins {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] || ![string match clock_tile_* [[$iterm getInst] getName]]} continue
    foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend pins [get_pins [[$load getInst] getName]/clk]
      }
    }
  }
  lappend branches [list $leaf $pins $tile_insertion]
}
foreach net $channel_nets {
  lappend branches [list $net [register_pins $net] 0.0]
}
set gate_means {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tree 1
    }
  }
  if {$tree} {
    lappend branches [list $net [register_pins $net] 0.0]
  } else {
    lappend gate_means [mean_arrival [register_pins $net]]
  }
}
puts [format "cts: %d gates that drive their registers, whose means lie from %.1f to %.1f ps" [llength $gate_means] \
  [tcl::mathfunc::min {*}$gate_means] [tcl::mathfunc::max {*}$gate_means]]
set region_pins {}
foreach net [concat $band_nets $gate_nets] {
  lappend region_pins {*}[register_pins $net 1]
  lappend branches [list $net [register_pins $net 1] 0.0]
}
puts [format "cts: region registers at %.1f ps at SS (%.1f ps ungated), tile insertion %.1f ps" \
  [mean_arrival $region_pins] $region_mean $tile_insertion]

# Measure each branch's routing lag by a global route of the tree
# Routed, the branches come out later than this stage's placement estimate, each by its own amount (at SS, a
# global route of one tree database put the region's gated registers 42.5 ps later, its ungated ones 22.9 ps, the
# channel registers 10.2 ps and the tiles' clock pins 6.4 ps). Each branch's lag, measured on this database, is
# added to its offset, and the balancing below runs on placement estimates again.
set placed_means [dict create]
foreach branch $branches {
  lassign $branch net pins offset
  dict set placed_means [$net getName] [mean_arrival $pins]
}
set region_placed [mean_arrival $region_pins]
set layers [join $routing_layers -]
set_routing_layers -signal $layers -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment $layers $route_adjustment
pin_access
global_route -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing
set lagged {}
set lags [dict create]
foreach branch $branches {
  lassign $branch net pins offset
  set lag [expr {[llength $pins] ? [mean_arrival $pins] - [dict get $placed_means [$net getName]] : 0.0}]
  lappend lagged [list $net $pins [expr {$offset + $lag}]]
  dict lappend lags [regsub {_[0-9]+$} [$net getName] {}] $lag
}
set region_routed [mean_arrival $region_pins]
set branches $lagged
dict for {kind values} $lags {
  puts [format "cts: routing lag of %-28s %3d branches, %6.1f to %6.1f ps" $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "cts: region registers at %.1f ps at SS routed globally, %.1f ps placed" $region_routed $region_placed]
estimate_parasitics -placement

# Take the later of the region's routed mean and the latest tile pair as the target, and pad every group up to it
# The trunk to the tiles and the region's feeds are built for the least insertion each, so whichever comes out
# later sets the target, and every group of registers or gates is delayed to it on its own.
set target $region_routed
foreach branch $branches {
  lassign $branch net pins offset
  if {[string match clock_trunk_leaf_* [$net getName]]} {
    set target [expr {max($target, [mean_arrival $pins] + $offset)}]
  }
}
puts [format "cts: balancing target %.1f ps at SS" $target]
for {set round 0} {$round < $balance_rounds} {incr round} {
  set padded 0
  set removed 0

  # Size every branch's pads before changing any, since a changed net loses its estimated wires until the next
  # estimate and would make the branches after it look early
  set counts {}
  foreach branch $branches {
    lassign $branch net pins offset
    if {![llength $pins]} continue
    set gap [expr {$target - [mean_arrival $pins] - $offset}]
    set count [expr {int(floor($gap / $pad_delay + 0.5))}]
    if {$round == 0} {
      puts [format "cts: %s registers %.1f ps before the target, %d pads" [$net getName] $gap $count]
    }
    lappend counts $net $count
  }
  foreach {net count} $counts {
    if {$count > 0} {
      pad_root $net $count
      incr padded $count
    } elseif {$count < 0} {
      incr removed [unpad_root $net [expr {-$count}]]
    }
  }
  puts "cts: balancing round $round added $padded pad buffers and removed $removed"
  if {$padded == 0 && $removed == 0} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
foreach branch $branches {
  lassign $branch net pins offset
  if {[llength $pins]} {
    puts [format "cts: %s registers at %.1f ps" [$net getName] [expr {[mean_arrival $pins] + $offset}]]
  }
}

# Repair the test controls' nets, which the functional constraints hold constant
# The split gates' SE pins spread over the region, and the repairs pass over nets that case analysis holds.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -max_utilization $repair_max_utilization
set_case_analysis 0 $test_controls

# Time the repairs after the tree on global route wires
# The branches are balanced for their routed lags, so placement estimates read skews that a route takes away, and
# the repairs chase them: in a trial they put a 138 ps delay cell on an SRAM address input, which then missed setup
# by 86.0 ps at SS. Each placement estimate of the repairs is therefore taken from a new global route.
rename estimate_parasitics estimate_parasitics_of_kit
proc estimate_parasitics {args} {
  if {[lsearch -exact $args -placement] >= 0} {
    global_route -congestion_iterations 10 -allow_congestion
    estimate_parasitics_of_kit -global_routing
  } else {
    estimate_parasitics_of_kit {*}$args
  }
}

# Repair the test controls' nets again on a global route's wires, with a margin
# Repaired on placement estimates alone, the scan enable of the bridge direct queue's kept clock gate, whose 25
# split parts lie over 120 um of the north band, read at most 253 ps on placement estimates of the tree database
# (flow of commit 0d20045) and 486 ps against 320 ps once routed (sign-off of the agent column run), both at SS.
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization -slew_margin $test_control_slew_margin
set_case_analysis 0 $test_controls

# Leave hold to the one-corner probes at global route below
# The repair after the tree times both corners in one session, and on global route wires it ran for 56 minutes on
# 3,853 endpoints in an earlier pass of this flow. The probes time hold one corner a session, as sign-off does.
rename repair_timing repair_timing_of_kit
proc repair_timing {args} {
  if {[lsearch -exact $args -hold] >= 0} {
    puts "cts: hold left to the probes at global route"
    return
  }
  repair_timing_of_kit {*}$args
}
source flow/cts_repair.tcl

# Mend hold, the port registers' clocks and clock slew at global route, one corner a probe, while cells can be placed
file copy -force $build_dir/4_cts.odb $build_dir/4_1_cts_repaired.odb
exec env ECO_SOURCE=placed THREADS=[ord::thread_count] bash flow/top_timing_eco.sh >@ stdout 2>@ stderr
