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
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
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

# Place one trunk buffer at a point and give it an output net
# The buffer takes the net's name with a suffix, so that buffer and net stay apart in every later report.
proc clock_buffer_at {name master x y input_net} {
  global block trunk_nets
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend trunk_nets $net
  return $net
}

# Place one trunk buffer on the trunk's column
proc trunk_buffer {name master y input_net} {
  global trunk_x
  return [clock_buffer_at $name $master [expr {$trunk_x - [$master getWidth] / 2}] $y $input_net]
}

# Build the tiles' trunk, a binary tree whose every branch to a tile's clock pin has the same wire length
# Each level sits in a channel, 138.24 um from the next, on a column beside the east edge where the tiles'
# clock pins are. The port enters beside the root, in the channel between tiles 3 and 4. Each leaf drives the
# buffers beside its two tiles' clock pins, so that each pin sees a short wire from a strong driver.
set trunk_nets {}
set trunk_x [expr {[[$block getCoreArea] xMax] - round($trunk_inset * $units)}]
lassign $tiles tile0 tile1 tile2 tile3 tile4 tile5 tile6 tile7
set root [trunk_buffer clock_trunk_root $trunk_master [channel_y $tile3] $port_net]
set north [trunk_buffer clock_trunk_north $trunk_master [channel_y $tile2] $root]
set south [trunk_buffer clock_trunk_south $trunk_master [channel_y $tile4] $root]
set branch_north [trunk_buffer clock_trunk_branch_north $trunk_master [channel_y $tile1] $north]
set branch_south [trunk_buffer clock_trunk_branch_south $trunk_master [channel_y $tile5] $south]
set leaf_01 [trunk_buffer clock_trunk_leaf_01 $trunk_master [channel_y $tile0] $branch_north]
set leaf_23 [trunk_buffer clock_trunk_leaf_23 $trunk_master [channel_y $tile2] $branch_north]
set leaf_45 [trunk_buffer clock_trunk_leaf_45 $trunk_master [channel_y $tile4] $branch_south]
set leaf_67 [trunk_buffer clock_trunk_leaf_67 $trunk_master [channel_y $tile6] $branch_south]
set leaf_of_tile [dict create $tile0 $leaf_01 $tile1 $leaf_01 $tile2 $leaf_23 $tile3 $leaf_23 \
  $tile4 $leaf_45 $tile5 $leaf_45 $tile6 $leaf_67 $tile7 $leaf_67]
set tile_nets {}
foreach tile $tiles index {0 1 2 3 4 5 6 7} {
  set pin_box [[$tile findITerm clk] getBBox]
  dict set tile_nets $tile [clock_buffer_at clock_tile_$index $trunk_master [$pin_box xMax] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [dict get $leaf_of_tile $tile]]
}

# Split the register region into its bands
# The bridge band between tile 0 and the SRAMs, the SRAMs' central channel and the band north of them each get a
# tree of their own from a tap on the feed amid its registers. A single tree from the region's middle put the
# registers of the band north of the SRAMs 53 ps after the bridge band's (trial of this flow).
set sram_bottom [[$block getDieArea] yMax]
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set region_top [[$tile0 getBBox] yMax]
set band_names {bridge sram north}
set band_sinks {bridge {} sram {} north {}}
foreach iterm $sinks {
  set y [lindex [[$iterm getInst] getLocation] 1]
  if {$y < $region_top} continue
  set band [expr {$y < $sram_bottom ? "bridge" : $y < $sram_top ? "sram" : "north"}]
  dict lappend band_sinks $band $iterm
}

# Give the middle of a list of clock pins
proc sink_middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Build a feed of repeaters from the trunk's north buffer up the trunk's column to a point, and give its segments
# The feed runs in equal steps of at most the given length. The south buffer takes a dummy load where the feed's
# first buffer stands, so that both halves of the trunk stay alike.
proc feed_line {prefix end_y stage_length} {
  global north south trunk_master units block trunk_x tiles
  set start [channel_y [lindex $tiles 2]]
  set steps [expr {int(ceil(double($end_y - $start) / ($stage_length * $units)))}]
  set feed $north
  set points [list [list $start $north]]
  for {set index 1} {$index <= $steps} {incr index} {
    set y [expr {$start + ($end_y - $start) * $index / $steps}]
    set feed [trunk_buffer ${prefix}_$index $trunk_master $y $feed]
    lappend points [list $y $feed]
    if {$index == 1} {
      set mirror [odb::dbInst_create $block $trunk_master ${prefix}_balance_buffer]
      $mirror setLocation [expr {$trunk_x - [$trunk_master getWidth]}] \
        [expr {2 * [channel_y [lindex $tiles 3]] - $y - [$trunk_master getHeight] / 2}]
      $mirror setPlacementStatus PLACED
      [$mirror findITerm A] connect $south
    }
  }
  puts [format "cts: feed %s of %d buffers to %.1f um" $prefix $steps [expr {double($end_y) / $units}]]
  return $points
}

# Give the feed's segment that passes a point
proc feed_segment {points y} {
  set segment [lindex $points 0 1]
  foreach point $points {
    if {[lindex $point 0] <= $y} {
      set segment [lindex $point 1]
    }
  }
  return $segment
}

# Feed the bands' registers, each band from a tap amid its registers on the feed's segment that passes its middle
# The feed ends one stage short of the north band's middle, and that band's tap hangs on its last segment, so that
# the north band comes no more stages from the root than the others. With the feed ending at the band's middle,
# its tap was one feed buffer further on, and the balance left the north band's registers at 569.8 ps against a
# target of 519.7 ps at SS, every other branch within 10 ps of it (trial of this flow at commit 0d20045).
lassign [sink_middle [dict get $band_sinks north]] north_x north_y
set feed_points [feed_line clock_region [expr {$north_y - round($trunk_stage_length * $units)}] $trunk_stage_length]
set band_nets {}
foreach band $band_names {
  set iterms [dict get $band_sinks $band]
  lassign [sink_middle $iterms] x y
  set segment [feed_segment $feed_points $y]
  set net [clock_buffer_at clock_band_$band $trunk_master $x $y $segment]
  set registers {}
  foreach iterm $iterms {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect $net
    } else {
      lappend registers [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set part 0
  foreach group [split_sinks $registers $register_group_size [expr {round($gate_span * $units)}]] {
    lassign [sink_middle [lmap sink $group {lindex $sink 0}]] group_x group_y
    set group_net [clock_buffer_at clock_band_${band}_$part $buffer_master $group_x $group_y $net]
    foreach sink $group {
      [lindex $sink 0] connect $group_net
    }
    incr part
  }
  dict set band_nets $band $net
  puts [format "cts: %s band, %d registers in %d groups, tap at %.1f um on %s" $band [llength $registers] $part \
    [expr {double($y) / $units}] [$segment getName]]
}

# Keep the trunk's wires and the feeds' wires over the tiles apart from their neighbours on M6 and M7
# Double spacing takes the coupling off their wires. The kit allows no wire of twice the default width on M6 and
# M7 (M6.W.3, M7.W.3) and wants a via exactly as wide as its wire, so the width stays the default. The feeds'
# segments over the SRAM band and the short nets of the taps keep the default rule, since the global router took
# the rule off them one net at a time in the SRAM band's congestion, minutes each (trial of this flow).
set spacings {}
dict for {layer rule} $trunk_rule {
  lappend spacings $layer [dict get $rule spacing]
}
create_ndr -name clock_trunk -spacing $spacings
proc keep_apart {nets} {
  global sram_bottom
  set count 0
  foreach net $nets {
    if {![regexp {^clock_(trunk_(root|north|south|branch_north|branch_south|leaf_[0-9]+)|region_[0-9]+|gate_feed_[0-9]+)$} \
        [$net getName]]} continue
    set over_tiles 1
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getBBox] yMax] > $sram_bottom} {
        set over_tiles 0
      }
    }
    if {$over_tiles} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr count
    }
  }
  return $count
}
puts "cts: [keep_apart $trunk_nets] trunk and feed nets on the rule clock_trunk"
puts [format "cts: trunk on x %.3f um" [expr {double($trunk_x) / $units}]]

# Hang each sink on its part of the trunk
# A tile's clock pin takes its own buffer. The top's registers in the channels are split by location into groups
# of at most gate_fanout, each driven by a buffer amid them. Each pair's groups hang on a tap beside the pair's
# leaf, so that the trunk's branch nets carry no wire to them, and are delayed by the balancing below like a tree
# of their own. Given to the tree builder, a channel's registers had been spread over 230 um, and it cloned the
# channel's buffer, leaving one register 400 ps early.
set leaf_y [dict create $leaf_01 [channel_y $tile0] $leaf_23 [channel_y $tile2] $leaf_45 [channel_y $tile4] \
  $leaf_67 [channel_y $tile6]]
set channel_taps {}
dict for {leaf position} $leaf_y {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  dict set channel_taps $leaf [trunk_buffer [$leaf getName]_channels $buffer_master $position $feed]
}
set channel_base [channel_y $tile6]
set channel_pitch [expr {[channel_y $tile0] - [channel_y $tile1]}]
set channel_groups {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[dict exists $tile_nets $inst]} {
    $iterm connect [dict get $tile_nets $inst]
    continue
  }
  set y [lindex [$inst getLocation] 1]
  if {$y >= $region_top} continue
  set channel [expr {round(double($y - $channel_base) / $channel_pitch)}]
  dict lappend channel_groups $channel $iterm
}
set channel_nets {}
dict for {channel group} $channel_groups {
  set y [expr {$channel_base + $channel * $channel_pitch}]
  set nearest ""
  dict for {leaf position} $leaf_y {
    if {$nearest eq "" || abs($position - $y) < abs([dict get $leaf_y $nearest] - $y)} {
      set nearest $leaf
    }
  }
  set tap [dict get $channel_taps $nearest]
  set sinks [lmap iterm $group {list $iterm {*}[[$iterm getInst] getLocation]}]
  foreach cluster [split_sinks $sinks $gate_fanout [expr {round($gate_span * $units)}]] {
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    set index [llength $channel_nets]
    set inst [odb::dbInst_create $block $buffer_master clock_channel_$index]
    $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $tap
    set net [odb::dbNet_create $block clock_channel_net_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach sink $cluster {
      [lindex $sink 0] connect $net
    }
    lappend channel_nets $net
  }
  puts [format "cts: %d channel registers near %.1f um, fed from %s" [llength $group] [expr {double($y) / $units}] \
    [$nearest getName]]
}
puts "cts: [llength $channel_nets] channel buffers"

# Split every clock gate into gates of at most gate_fanout registers, each placed amid its registers
# A gate then drives its registers straight from a leaf of the region's tree. Gated registers arrive one gate
# delay after the others, where a tree below each gate had put them 40 to 190 ps later
# and the tree builder had cloned gates with no tree below the clones. The divider's gate keeps its registers
# and gets a tree of its own, because its output is the register clock's source.
set gate_master_db [[ord::get_db] findMaster $gate_master]
set split_gates 0
set new_gates 0
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  if {[string match $divider_gate_pattern [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $gate_master]
    set registers {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend registers [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    set part 0
    foreach group [split_sinks $registers $register_group_size [expr {round($gate_span * $units)}]] {
      lassign [sink_middle [lmap sink $group {lindex $sink 0}]] group_x group_y
      set group_net [clock_buffer_at clock_divider_$part $buffer_master $group_x $group_y $output]
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $group_net
      }
      incr part
    }
    puts "cts: divider's [llength $registers] registers in $part groups"
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_sinks $sinks $gate_fanout [expr {round($gate_span * $units)}]]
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

# Move the gates' clock pins to a tree of their own in each band, fed from a feed of its own
# Each band's gates hang in groups of at most gate_group_size on buffers amid them, fed from one tap: two levels,
# where the tree builder had made four or five (110 ps at SS against about 55 ps). The tap takes the gate feed's
# segment gate_feed_lead stages short of its place, so that the gates' clocks lead by about a gate's delay, and
# the balancing below delays each group like any branch. Hung on the leaves of the registers' tree after it was
# built, the gates had loaded those nets unevenly and come 20 to 100 ps after the ungated registers (flow of
# commit 9b40f24 and trials of this flow).
set gate_clocks 0
set band_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ni [dict values $band_nets] || [string match $divider_gate_pattern [$inst getName]]} continue
  set y [lindex [$inst getLocation] 1]
  dict lappend band_gates [expr {$y < $sram_bottom ? "bridge" : $y < $sram_top ? "sram" : "north"}] $iterm
}
set gate_points [feed_line clock_gate_feed [lindex [sink_middle [dict get $band_gates north]] 1] $gate_stage_length]
foreach band $band_names {
  if {![dict exists $band_gates $band]} continue
  set gates [dict get $band_gates $band]
  lassign [sink_middle $gates] x y
  set feed [feed_segment $gate_points [expr {$y - round($gate_feed_lead * $trunk_stage_length * $units)}]]
  set net [clock_buffer_at clock_gates_$band $trunk_master $x $y $feed]
  set part 0
  foreach group [split_sinks [lmap iterm $gates {list $iterm {*}[[$iterm getInst] getLocation]}] $gate_group_size \
      [expr {round($gate_span * $units)}]] {
    lassign [sink_middle [lmap sink $group {lindex $sink 0}]] group_x group_y
    set group_net [clock_buffer_at clock_gates_${band}_$part $buffer_master $group_x $group_y $net]
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $group_net
    }
    incr part
  }
  incr gate_clocks [llength $gates]
  puts [format "cts: %s band, %d gates, tap at %.1f um on %s" $band [llength $gates] [expr {double($y) / $units}] \
    [$feed getName]]
}
puts "cts: [keep_apart [lmap point [lrange $gate_points 1 end] {lindex $point 1}]] gate feed nets on the rule clock_trunk"
puts "cts: moved $gate_clocks gate clock pins to the bands' gate nets"

# Build the trees of the register region and the divider's gate
# A tree is built only on the nets listed, so the trunk keeps its shape. The trees get no wide-wire rule, because
# the global router spent over 20 minutes taking such rules off one net at a time in the SRAM band.
global_connect
detailed_placement
estimate_parasitics -placement
if {[llength $tree_nets]} {
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter -apply_ndr none \
    -clk_nets [join $tree_nets]
}
puts "cts: built trees on [llength $tree_nets] nets"

# Keep the trees, and build the rest in a session of its own
# The tree builder clones a gate whose registers spread widely and leaves the clone's net without a tree, while a
# second clock_tree_synthesis in the same session stops with CTS-0065.
write_db $build_dir/4_1_trees.odb
exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/top_cts_balance.tcl >@ stdout 2>@ stderr
