# Top level floorplan

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
file mkdir $build_dir/reports

# Read the kit, the macros and the netlist
read_lef $kit_tech_lef
foreach file [kit_cell_lefs $flavours] {
  read_lef $file
}
read_lef $sram_lef

# Take an abstract of the tile's pin stage until the tile's own abstract is written
set tile_view $tile_lef
if {![file exists $tile_lef]} {
  set tile_view $build_dir/${tile_master}_early.lef
  exec openroad -no_init -no_splash -exit << "read_db $tile_early_odb\nwrite_abstract_lef $tile_view\n" 2>@1
  puts "floorplan: $tile_lef not written yet, took an abstract of $tile_early_odb"
}
read_lef $tile_view
foreach file [kit_liberty SS $flavours] {
  read_liberty $file
}
foreach file [dict get $macro_liberty SS] {
  if {[file exists $file]} {
    read_liberty $file
  }
}
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# Convert between microns and database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the flops that feed the divider's clock gate enable, through logic but no other flop
set divider_gate ""
foreach inst [$block getInsts] {
  if {[string match $divider_gate_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set divider_gate $inst
  }
}
if {$divider_gate eq ""} {
  error "floorplan: no clock gate matches $divider_gate_pattern"
}
set kept {}
set visited {}
set frontier [list [[$divider_gate findITerm ENA] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match DFF* [[$driver getMaster] getName]]} {
      lappend kept [$driver getName]
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend frontier [$input getNet]
      }
    }
  }
}

# Swap every other plain flop for its scan twin
# OpenROAD's scan_replace crashes on this kit, so the swap is made in the database, as for the tile. The
# divider's toggle flop stays plain, because it must keep toggling while the chains shift.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {$name in $kept} continue
  set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "floorplan: swapped $swapped flops for scan flops, kept [join $kept {, }]"

# Find the macros by master
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend tiles [list $index $inst]
  } elseif {$master eq $sram_master} {
    lappend srams [list [$inst getName] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
if {[llength $tiles] != 8 || [llength $srams] != $sram_columns * $sram_rows} {
  error "floorplan: found [llength $tiles] tiles and [llength $srams] SRAMs"
}
set tile_master_db [[lindex $tiles 0] getMaster]
set sram_master_db [[lindex $srams 0] getMaster]
set tile_width [microns [$tile_master_db getWidth]]
set tile_height [microns [$tile_master_db getHeight]]
set sram_width [microns [$sram_master_db getWidth]]

# Measure the top's own cells by unit
set areas {bridge 0.0 directory 0.0 other 0.0}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch -glob [$inst getName] {
    u_bridge.* {set unit bridge}
    u_directory.* {set unit directory}
    default {set unit other}
  }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
  incr cell_count
}
set cell_area [expr {[dict get $areas bridge] + [dict get $areas directory] + [dict get $areas other]}]

# Size the strip across from the tile and the columns beside it
lassign $core_margin margin_x margin_y
set core_width [expr {$tile_width + $agent_column + $east_column}]
set die_width [expr {$core_width + 2 * $margin_x}]
set tile_x [expr {$margin_x + $agent_column}]

# Round up to the macro grid
proc on_grid {value} {
  global macro_grid_y
  return [expr {ceil($value / $macro_grid_y - 1e-6) * $macro_grid_y}]
}

# Stack the tiles from the south, with the fold channel below tile 7
set tile_bottoms {}
set bottom [on_grid [expr {$margin_y + $tile_channel_min}]]
for {set index 7} {$index >= 0} {incr index -1} {
  dict set tile_bottoms $index $bottom
  set bottom [on_grid [expr {$bottom + $tile_height + $tile_channel_min}]]
}
set channel [expr {[dict get $tile_bottoms 6] - [dict get $tile_bottoms 7] - $tile_height}]
if {$channel > $tile_channel_max} {
  error "floorplan: channel of $channel um between tiles"
}
set tile_top [expr {[dict get $tile_bottoms 0] + $tile_height}]

# Size the bridge band above tile 0 and the band at the north edge for their cells at the utilization
# The directory's cells go between the SRAM columns first and spill into the north band.
lassign $macro_halo halo_x halo_y
set stack_height [expr {$sram_rows * $sram_pitch_y}]
set between [expr {$core_width - $sram_columns * $sram_width - 2 * $halo_x}]
set between_area [expr {$between * $stack_height * $utilization}]
set spill [expr {max(0.0, [dict get $areas directory] - $between_area)}]
set bridge_height [expr {[dict get $areas bridge] / $utilization / $core_width}]
set stack_bottom [on_grid [expr {$tile_top + max($tile_channel_min, $bridge_height)}]]
set stack_top [expr {$stack_bottom + $stack_height}]
set north_height [expr {([dict get $areas other] + $spill) / $utilization / $core_width}]
set north_height [expr {ceil(max($tile_channel_min, $north_height) / $kit_row_height) * $kit_row_height}]
set core_top [expr {$stack_top + $north_height}]
set core_height [expr {$core_top - $margin_y}]
set die_height [expr {$core_top + $margin_y}]
puts [format "floorplan: %d cells, %.1f um2 (bridge %.1f, directory %.1f, other %.1f)" $cell_count $cell_area \
  [dict get $areas bridge] [dict get $areas directory] [dict get $areas other]]
puts [format "floorplan: tile %.3f x %.3f um, channels %.2f um, die %.3f x %.3f um" \
  $tile_width $tile_height $channel $die_width $die_height]

# Make the rows and tracks
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]
source $kit_dir/openRoad/make_tracks.tcl

# Place the tiles north to south
foreach inst $tiles {
  regexp {([0-9]+)$} [$inst getName] -> index
  $inst setOrient R0
  $inst setLocation [dbu $tile_x] [dbu [dict get $tile_bottoms $index]]
  $inst setPlacementStatus FIRM
}

# Place the SRAMs in two columns of four, pins facing the channel between them
# The kit's SRAM has its pins on the west edge, so the west column is mirrored.
set index 0
foreach inst $srams {
  set column [expr {$index / $sram_rows}]
  set row [expr {$index % $sram_rows}]
  set y [expr {$stack_bottom + $row * $sram_pitch_y}]
  if {$column == 0} {
    $inst setOrient MY
    set x $margin_x
  } else {
    $inst setOrient R0
    set x [expr {$margin_x + $core_width - $sram_width}]
    set x [expr {floor($x / $kit_site_width) * $kit_site_width}]
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  incr index
}

# Place each agent port beside the tile pin it feeds, on the same layer and track
suppress_message PPL 70
set placed 0
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match agent* [[$iterm getMTerm] getName]]} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] reaches [llength $bterms] ports"
    }
    set bterm [lindex $bterms 0]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list 0 $y] \
      -pin_size [list $pin_length [microns [$layer getWidth]]] -force_to_die_boundary
    incr placed
  }
}
puts "floorplan: placed $placed agent pins beside their tiles"

# Name a new cell after a port or net, without brackets
proc plain_name {prefix name} {
  return $prefix[string map {\\ "" [ _ ] ""} $name]
}

# Put a buffer between a tile pin and the rest of its net, placed at a point
# The pin moves to a net of its own on the buffer's far side, so that the original net keeps its port or its
# other pin. The buffer and both nets are kept from the repairs, and remove_buffers leaves the buffer.
proc buffer_pin {master name iterm x y} {
  global block
  set net [$iterm getNet]
  set inner [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block $master $name]
  $iterm disconnect
  $iterm connect $inner
  if {[$iterm isOutputSignal]} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $inner setDoNotTouch 1
  $net setDoNotTouch 1
}

# Buffer each agent port in the column west of its tile
# The tile's own port buffers lie inside its abstract, so without these the top's ports would drive tile pins
# with no buffer of the top's.
set port_master [[ord::get_db] findMaster $port_buffer]
set column_x [expr {$margin_x + $agent_column / 2}]
set agent_buffers 0
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match agent* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    buffer_pin $port_master [plain_name port_buffer_ [[lindex [$net getBTerms] 0] getName]] $iterm $column_x $y
    incr agent_buffers
  }
}
puts "floorplan: $agent_buffers agent port buffers in the column west of the tiles"

# Buffer each fold net below tile 7
# A fold net joins two pins of tile 7 whose columns overlap on different layers, and the router left five such
# nets without any wire. Each now runs from the tile's output to a buffer in the channel below the tile.
set fold_master [[ord::get_db] findMaster $fold_buffer]
set fold_y [expr {([dict get $tile_bottoms 7] + $margin_y) / 2}]
set fold_buffers 0
foreach iterm [[lindex $tiles 7] getITerms] {
  if {![string match ring_sb_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  buffer_pin $fold_master [plain_name fold_buffer_ [[$iterm getNet] getName]] $iterm $x $fold_y
  incr fold_buffers
}
puts "floorplan: $fold_buffers fold nets buffered below tile 7"

# Place clk on the east edge beside the channel between tiles 3 and 4
# That channel is the middle of the tile column, where the clock trunk's root sits, so the port reaches the
# root without a level of its own.
set middle [expr {$die_height / 2}]
set best [expr {[dict get $tile_bottoms 3] - $channel / 2}]
set m4 [[ord::get_db_tech] findLayer M4]
set tracks [[$block findTrackGrid $m4] getGridY]
set track [lindex $tracks [lsearch -bisect -integer -sorted $tracks [dbu $best]]]
place_pin -pin_name clk -layer M4 -location [list $die_width [microns $track]] \
  -pin_size [list $pin_length [microns [$m4 getWidth]]] -force_to_die_boundary
puts [format "floorplan: clk at y = %.3f um, strip middle %.3f um" [microns $track] $middle]

# Record the sizes
set report [open $build_dir/reports/floorplan.txt w]
puts $report "scan flops        $swapped"
puts $report "cells             $cell_count"
puts $report [format "cell area         %.1f um2" $cell_area]
puts $report [format "  bridge          %.1f um2" [dict get $areas bridge]]
puts $report [format "  directory       %.1f um2" [dict get $areas directory]]
puts $report [format "  other           %.1f um2" [dict get $areas other]]
puts $report [format "tile              %.3f x %.3f um" $tile_width $tile_height]
puts $report [format "channel           %.3f um" $channel]
puts $report [format "bridge band       %.3f um" [expr {$stack_bottom - $tile_top}]]
puts $report [format "SRAM stack        %.3f um, %.3f um between columns" $stack_height $between]
puts $report [format "north band        %.3f um" $north_height]
puts $report [format "core              %.3f x %.3f um" $core_width $core_height]
puts $report [format "die               %.3f x %.3f um" $die_width $die_height]
close $report

write_db $build_dir/2_1_floorplan.odb
puts "floorplan: wrote $build_dir/2_1_floorplan.odb"
