# Top level clock trunk and trees

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
open_stage_corners $build_dir/3_2_place.odb
prepare_timing $sdc_dir/func.sdc
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $build_dir/reports
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set pad_master [[ord::get_db] findMaster $clock_pad_buffer]
source flow/top_clock_split.tcl

# Take the SRAM clock pins off the tree
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}
puts "cts: took [llength $sram_clocks] SRAM clock pins off the tree"

# Collect every sink of the clock port, through the buffers that placement put on its net
set port_net [[$block findBTerm clk] getNet]
set sinks {}
set placement_buffers {}
set frontier [list $port_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend placement_buffers $inst
      lappend frontier [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $placement_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "cts: [$port_net getName] has [llength $sinks] sinks, removed [llength $placement_buffers] placement buffers"

# Order the tiles from north to south
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles [list [[$inst getBBox] yMax] $inst]
  }
}
set tiles [lmap entry [lsort -integer -decreasing -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != 8} {
  error "cts: expected 8 tiles, found [llength $tiles]"
}

# Give the centre line of the channel below each tile
proc channel_y {upper} {
  global tiles
  set lower [lindex $tiles [expr {[lsearch $tiles $upper] + 1}]]
  return [expr {([[$upper getBBox] yMin] + [[$lower getBBox] yMax]) / 2}]
}

# Place one trunk buffer in a channel and give it an output net
proc trunk_buffer {name master y input_net} {
  global block trunk_x
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$trunk_x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Build the trunk, a binary tree whose every branch to a tile's clock pin has the same wire length
# Each level sits in a channel, 138.24 um from the next, on a column beside the east edge where the tiles'
# clock pins are. The port enters beside the root, in the channel between tiles 3 and 4.
set trunk_x [expr {[[$block getCoreArea] xMax] - round($trunk_inset * $units)}]
lassign $tiles tile0 tile1 tile2 tile3 tile4 tile5 tile6 tile7
set root [trunk_buffer clock_trunk_root $buffer_master [channel_y $tile3] $port_net]
set north [trunk_buffer clock_trunk_north $buffer_master [channel_y $tile2] $root]
set south [trunk_buffer clock_trunk_south $buffer_master [channel_y $tile4] $root]
set branch_north [trunk_buffer clock_trunk_branch_north $buffer_master [channel_y $tile1] $north]
set branch_south [trunk_buffer clock_trunk_branch_south $buffer_master [channel_y $tile5] $south]
set leaf_01 [trunk_buffer clock_trunk_leaf_01 $buffer_master [channel_y $tile0] $branch_north]
set leaf_23 [trunk_buffer clock_trunk_leaf_23 $buffer_master [channel_y $tile2] $branch_north]
set leaf_45 [trunk_buffer clock_trunk_leaf_45 $buffer_master [channel_y $tile4] $branch_south]
set leaf_67 [trunk_buffer clock_trunk_leaf_67 $buffer_master [channel_y $tile6] $branch_south]

# Feed the register region north of tile 0 from the northern branch
# The feed runs on to the middle of the region's registers in steps of about the channel pitch. The
# southern branch gets a second load in the same place as the feed's first, so that both branches stay alike.
set region_1 [trunk_buffer clock_region_1 $buffer_master [channel_y $tile0] $branch_north]
trunk_buffer clock_trunk_balance $buffer_master [channel_y $tile6] $branch_south
set region_top [[$tile0 getBBox] yMax]
set total 0
set count 0
foreach iterm $sinks {
  set y [lindex [[$iterm getInst] getLocation] 1]
  if {$y >= $region_top} {
    incr total $y
    incr count
  }
}
set region_y [expr {$total / max($count, 1)}]
set region_net $region_1
set start [channel_y $tile0]
set pitch [expr {[channel_y $tile0] - [channel_y $tile1]}]
set steps [expr {max(1, round(double($region_y - $start) / $pitch))}]
for {set index 1} {$index <= $steps} {incr index} {
  set y [expr {$start + ($region_y - $start) * $index / $steps}]
  set region_net [trunk_buffer clock_region_[expr {$index + 1}] $buffer_master $y $region_net]
}
puts [format "cts: region feed of %d buffers to %.1f um" [expr {$steps + 1}] [expr {double($region_y) / $units}]]

puts [format "cts: trunk on x %.3f um" [expr {double($trunk_x) / $units}]]

# Hang each sink on its part of the trunk
# A tile's clock pin takes its pair's leaf. The top's registers in the channels are split by location into
# groups of at most gate_fanout, each driven by a buffer amid them that is fed beside the nearest leaf and
# delayed by the balancing below like a tree of its own. Given to the tree builder, a channel's registers had
# been spread over 230 um, and it cloned the channel's buffer, leaving one register 400 ps early.
set leaf_of_tile [dict create $tile0 $leaf_01 $tile1 $leaf_01 $tile2 $leaf_23 $tile3 $leaf_23 \
  $tile4 $leaf_45 $tile5 $leaf_45 $tile6 $leaf_67 $tile7 $leaf_67]
set leaf_y [dict create $leaf_01 [channel_y $tile0] $leaf_23 [channel_y $tile2] $leaf_45 [channel_y $tile4] \
  $leaf_67 [channel_y $tile6]]
set region_sinks 0
set channel_groups {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[dict exists $leaf_of_tile $inst]} {
    $iterm connect [dict get $leaf_of_tile $inst]
    continue
  }
  set y [lindex [$inst getLocation] 1]
  if {$y >= [[$tile0 getBBox] yMax]} {
    $iterm connect $region_net
    incr region_sinks
    continue
  }
  set nearest ""
  dict for {leaf position} $leaf_y {
    if {$nearest eq "" || abs($position - $y) < abs([dict get $leaf_y $nearest] - $y)} {
      set nearest $leaf
    }
  }
  dict lappend channel_groups $nearest $iterm
}
set channel_nets {}
dict for {leaf group} $channel_groups {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set sinks [lmap iterm $group {list $iterm {*}[[$iterm getInst] getLocation]}]
  foreach cluster [split_sinks $sinks $gate_fanout] {
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    set index [llength $channel_nets]
    set inst [odb::dbInst_create $block $buffer_master clock_channel_$index]
    $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    set net [odb::dbNet_create $block clock_channel_net_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach sink $cluster {
      [lindex $sink 0] connect $net
    }
    lappend channel_nets $net
  }
  puts "cts: [llength $group] channel registers beside [$leaf getName]"
}
puts "cts: [llength $channel_nets] channel buffers"
puts "cts: $region_sinks sinks in the register region"

# Split every clock gate into gates of at most gate_fanout registers, each placed amid its registers
# A gate then drives its registers straight from a leaf of the region's tree. Gated registers arrive one gate
# delay after the others, where a tree below each gate had put them 40 to 190 ps later
# and the tree builder had cloned gates with no tree below the clones. The divider's gate keeps its registers
# and gets a tree of its own, because its output is the register clock's source.
set gate_master_db [[ord::get_db] findMaster $gate_master]
set split_gates 0
set new_gates 0
set tree_nets [list [$region_net getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  if {[string match $divider_gate_pattern [$inst getName]]} {
    lappend tree_nets [$output getName]
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_sinks $sinks $gate_fanout]
  set inputs {}
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$inst findITerm $pin] getNet]
  }
  set part 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$part == 0} {
      $inst swapMaster $gate_master_db
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master_db [$inst getName]_part$part]
      dict for {pin net} $inputs {
        [$gate findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block [$output getName]_part$part]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr new_gates
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr part
  }
  incr split_gates
}
puts "cts: split $split_gates clock gates, adding $new_gates gates of at most $gate_fanout registers"

# Take the gates' clock pins off the region's net, to hang them on its tree's leaves afterwards
# Given to the tree builder with the registers, the gates became a tree of their own whose pins came about
# 100 ps before the registers' clocks, which every enable path lost.
set gate_clocks 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $region_net} {
    [$inst findITerm CLK] disconnect
    incr gate_clocks
  }
}
puts "cts: took $gate_clocks gate clock pins off the region's net"

# Build the trees of the register region and the divider's gate
# A tree is built only on the nets listed, so the trunk keeps its shape. The trees get no wide-wire rule, because
# the global router spent over 20 minutes taking such rules off one net at a time in the SRAM band.
global_connect
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -balance_levels \
  -apply_ndr none -clk_nets [join $tree_nets]
puts "cts: built trees on [llength $tree_nets] nets"

# Keep the trees, and build the rest in a session of its own
# The tree builder clones a gate whose registers spread widely and leaves the clone's net without a tree, while a
# second clock_tree_synthesis in the same session stops with CTS-0065.
write_db $build_dir/4_1_trees.odb
exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/top_cts_balance.tcl >@ stdout 2>@ stderr
