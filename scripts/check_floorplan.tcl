# Floorplan and scan check

set failures {}
set passes 0

# Record one verdict
proc judge {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "check_floorplan: pass  $name: $detail"
  } else {
    lappend failures $name
    puts "check_floorplan: FAIL  $name: $detail"
  }
}

proc note {name detail} {
  puts "check_floorplan: note  $name: $detail"
}

# Append the first few items of a list to a message
proc listing {message items} {
  if {[llength $items] == 0} {
    return $message
  }
  return "$message: [join [lrange $items 0 4] {; }]"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Sum the master areas of a list of instances
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Name the edge that a port's pin lies on, or "inside"
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc pin_layer {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the scan sinks of a net, through buffers and inverters
# A sink is the SI pin of a scan flop, a scan output port, or the scan input of a hardened block. The count of
# inverters passed is kept with each sink.
proc scan_sinks {net inversions visited} {
  set sinks {}
  if {[dict exists $visited [$net getName]]} {
    return $sinks
  }
  dict set visited [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend sinks [list block $iterm $inversions]
      }
    } elseif {[string match SDF* [$master getName]]} {
      if {$pin eq "SI"} {
        lappend sinks [list flop $inst $inversions]
      }
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set step [expr {$kind eq "INV" ? 1 : 0}]
          lappend sinks {*}[scan_sinks [$output getNet] [expr {$inversions + $step}] $visited]
        }
      }
    }
  }
  return $sinks
}

# Follow one chain from its scan input port to a port, returning its flops, blocks and end
proc trace_chain {bterm} {
  set flops {}
  set blocks {}
  set net [$bterm getNet]
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops $blocks "open after [llength $flops] flops"]
    }
    set sinks [scan_sinks $net 0 {}]
    set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at its input"}]
    if {[llength $sinks] == 0} {
      return [list $flops $blocks "a break $where"]
    }
    if {[llength $sinks] > 1} {
      set names {}
      foreach sink [lrange $sinks 0 3] {
        lappend names [[lindex $sink 1] getName]
      }
      return [list $flops $blocks "a fork $where into [join $names {, }]"]
    }
    lassign [lindex $sinks 0] kind object
    switch $kind {
      port {
        return [list $flops $blocks [$object getName]]
      }
      flop {
        if {[dict exists $seen [$object getName]]} {
          return [list $flops $blocks "a loop at [$object getName]"]
        }
        dict set seen [$object getName] 1
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        regsub {^scan_in} $pin scan_out exit
        lappend blocks "[$inst getName]/$pin"
        set net [[$inst findITerm $exit] getNet]
      }
    }
  }
}

# Run every check
if {[catch {

  # Read the level's settings and database
  # LEVEL names the level and STAGE its database (3_2_place by default). SETTINGS and DATABASE replace the
  # level's own files, and SCAN=stitched makes unstitched chains a failure. SCOPE=cells checks only the cells
  # of a later database, their threshold flavours and their utilization, which is reported but not judged.
  if {![info exists ::env(LEVEL)] || $::env(LEVEL) eq ""} {
    error "LEVEL is not set"
  }
  set level $::env(LEVEL)
  set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level.tcl"}]
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_2_place"}]
  set require_stitched [expr {[info exists ::env(SCAN)] && $::env(SCAN) eq "stitched"}]
  set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "floorplan"}]
  if {$scope ni {floorplan cells}} {
    error "SCOPE $scope is neither floorplan nor cells"
  }
  foreach file [list flow/platform.tcl $settings_file] {
    if {![file exists $file]} {
      error "no settings file $file"
    }
  }
  source flow/platform.tcl
  source $settings_file
  set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/$stage.odb"}]
  if {![file exists $database]} {
    error "no database $database"
  }
  puts "check_floorplan: $level, settings $settings_file, database $database"

  # Take the level's targets
  switch $design {
    ring_tile {
      set top_level 0
      set top_routing_layer M6
    }
    pequin_rms {
      set top_level 1
      set top_routing_layer M7
    }
    default {
      error "no targets for design $design"
    }
  }
  set power_layers {M8 M9}
  set target_utilization 0.52
  set utilization_window {48.0 58.0}
  set ratio_window {2.6 3.4}
  set channel_limit 10.0
  set slvt_limit 35.0
  set chain_target 8

  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {$block eq "NULL" || [$block getName] ne $design} {
    error "$database does not hold $design"
  }
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Sort the instances
  set macros {}
  set cells {}
  set taps {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {[string match TAPCELL* $name]} {
      lappend taps $inst
    } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
      lappend cells $inst
    }
  }
  puts "check_floorplan: [llength $cells] cells, [llength $taps] taps, [llength $macros] macros"

  # Check the utilization of cells and taps
  set cell_area [area_of $cells]
  set tap_area [area_of $taps]
  set macro_area [area_of $macros]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
  judge "utilization setting" [expr {abs($utilization - $target_utilization) < 0.005}] \
    "utilization $utilization, target $target_utilization"
  if {$scope eq "cells"} {
    note "utilization" [format "%.1f %% of the core%s in cells and taps, %.1f %% in cells alone, %.0f %% planned" \
      $used [expr {$top_level ? " outside the macros" : ""}] \
      [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {100.0 * $utilization}]]
  } elseif {!$top_level} {
    lassign $utilization_window low high
    judge "utilization" [expr {$used >= $low && $used <= $high}] \
      [format "%.1f %% of the core in cells and taps, allowed %.0f to %.0f %%" $used $low $high]
  } else {
    note "utilization" [format "%.1f %% of the core outside the macros, not judged at the top" $used]
  }

  # Count the cells by threshold flavour
  set flavour_counts {SL 0 L 0 R 0}
  set unknown {}
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr flavour_counts $flavour
    } else {
      lappend unknown $name
    }
  }
  set total [llength $cells]
  set share [expr {$total ? 100.0 * [dict get $flavour_counts SL] / $total : 100.0}]
  judge "flavours" [expr {$total > 0 && [llength $unknown] == 0}] [listing \
    "SLVT [dict get $flavour_counts SL], LVT [dict get $flavour_counts L], RVT [dict get $flavour_counts R],\
 [llength $unknown] of no flavour" [lsort -unique $unknown]]
  judge "SLVT share" [expr {$total > 0 && $share <= $slvt_limit}] \
    [format "%.1f %% of %d cells, limit %.0f %%" $share $total $slvt_limit]

} message]} {
  puts "check_floorplan: FAIL (could not run: $message)"
  exit 1
}

# Run the floorplan checks unless only the cells are checked
if {$scope eq "floorplan" && [catch {

  # Check the outline
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  lassign $ratio_window low high
  if {!$top_level} {
    set ratio [expr {$height / $width}]
    judge "outline" [expr {$ratio >= $low && $ratio <= $high}] \
      [format "%.3f x %.3f um, north-south %.2f times east-west, allowed %.1f to %.1f" \
        $width $height $ratio $low $high]
    judge "aspect ratio setting" [expr {$aspect_ratio >= $low && $aspect_ratio <= $high}] \
      "aspect_ratio $aspect_ratio"
  } else {
    note "outline" [format "strip %.3f x %.3f um" $width $height]
  }

  # Check the keep-outs around the macros
  if {$top_level} {
    lassign $macro_halo halo_x halo_y
    judge "halo setting" [expr {$halo_x > 0 && $halo_y > 0}] "macro_halo $macro_halo um"
    judge "channel setting" [expr {$tile_channel_max <= $channel_limit}] \
      "tile_channel_max $tile_channel_max um, limit $channel_limit um"

    # Grow each macro by the halo and look for cells inside
    set dx [expr {round($halo_x * $units)}]
    set dy [expr {round($halo_y * $units)}]
    set zones {}
    foreach inst $macros {
      set box [$inst getBBox]
      lappend zones [list [$inst getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    set intruders {}
    if {$unplaced} {
      judge "keep-outs" 0 "$unplaced instances are not placed, so the halos cannot be judged"
    } else {
      foreach inst [concat $cells $taps] {
        set box [$inst getBBox]
        foreach zone $zones {
          lassign $zone name x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend intruders "[$inst getName] in $name"
            break
          }
        }
      }
      judge "keep-outs" [expr {[llength $intruders] == 0}] \
        [listing "[llength $intruders] cells inside a macro halo" $intruders]
    }

    # Measure the channels between neighbouring tiles
    set tiles {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $tile_master && [regexp {_([0-9]+)$} [$inst getName] -> index]} {
        dict set tiles $index $inst
      }
    }
    set widest 0.0
    set bad {}
    if {[dict size $tiles] != 8} {
      judge "channels" 0 "found [dict size $tiles] tiles, expected 8"
    } else {
      for {set index 0} {$index < 7} {incr index} {
        set upper [[dict get $tiles $index] getBBox]
        set lower [[dict get $tiles [expr {$index + 1}]] getBBox]
        set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
        set widest [expr {max($widest, $gap)}]
        if {$gap <= 0 || $gap > $channel_limit || [$upper xMin] != [$lower xMin]} {
          lappend bad [format "tile %d to %d: %.2f um" $index [expr {$index + 1}] $gap]
        }
      }
      judge "channels" [expr {[llength $bad] == 0}] [listing [format \
        "widest %.2f um between tiles stacked north to south, limit %.0f um" $widest $channel_limit] $bad]
    }
  }

  # List the pin rules: port pattern, edge, layers (any when empty)
  if {!$top_level} {
    set rules {
      {ring_sb_in* north {M3 M5}} {ring_nb_out* north {M3 M5}}
      {ring_sb_out* south {M3 M5}} {ring_nb_in* south {M3 M5}}
      {agent_* west {}}
      {clk east {}} {rst_n east {}} {stop_id* east {}} {cfg_* east {}} {stat_* east {}}
      {scan_en east {}} {test_mode east {}} {scan_in* east {}} {scan_out* east {}}
    }
  } else {
    set rules {
      {agent* west {}}
      {mesh_* north {}} {axi_* north {}} {irq north {}}
      {clk east {}}
      {scan_in* north {}} {scan_out* south {}}
      {rst_n any {}} {scan_en any {}} {test_mode any {}}
    }
  }

  # Check each port's edge and layer
  set wrong {}
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach candidate $rules {
      if {[string match [lindex $candidate 0] $name]} {
        set rule $candidate
        break
      }
    }
    incr checked
    if {$rule eq ""} {
      lappend wrong "$name has no rule"
      continue
    }
    lassign $rule pattern edge layers
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong "$name has no pin"
      continue
    }
    set found [pin_edge $bterm]
    set layer [pin_layer $bterm]
    if {$found eq "inside" || ($edge ne "any" && $found ne $edge)} {
      lappend wrong "$name on the $found edge, expected $edge"
    } elseif {[llength $layers] && [llength $layer] != 1 || [llength $layers] && $layer ni $layers} {
      lappend wrong "$name on $layer, expected [join $layers { or }]"
    }
  }
  judge "pin sides" [expr {[llength $wrong] == 0}] [listing "$checked ports, [llength $wrong] misplaced" $wrong]

  # Check that each ring bit crosses the tile in a straight line
  if {!$top_level} {
    set crooked {}
    set pairs 0
    foreach {north south} {ring_sb_in ring_sb_out ring_nb_out ring_nb_in} {
      for {set bit 0} {1} {incr bit} {
        set upper [$block findBTerm $north\[$bit\]]
        set lower [$block findBTerm $south\[$bit\]]
        if {$upper eq "NULL" && $lower eq "NULL"} break
        incr pairs
        if {$upper eq "NULL" || $lower eq "NULL"} {
          lappend crooked "$north\[$bit\] has no partner"
          continue
        }
        set x_upper [lindex [pin_centre $upper] 0]
        set x_lower [lindex [pin_centre $lower] 0]
        if {$x_upper != $x_lower || [pin_layer $upper] ne [pin_layer $lower]} {
          lappend crooked [format "%s\[%d\] at x %.3f on %s, %s\[%d\] at x %.3f on %s" \
            $north $bit [microns $x_upper] [pin_layer $upper] $south $bit [microns $x_lower] [pin_layer $lower]]
        }
      }
    }
    judge "ring pin pairs" [expr {$pairs > 0 && [llength $crooked] == 0}] \
      [listing "$pairs pairs, [llength $crooked] not aligned" $crooked]
  }

  # Check the top's pins against the tiles and the strip's middle
  if {$top_level && [dict size $tiles] == 8} {
    set stray {}
    set agents 0
    foreach bterm [$block getBTerms] {
      if {![regexp {^agent([0-9]+)_} [$bterm getName] -> index]} continue
      incr agents
      set box [[dict get $tiles $index] getBBox]
      set y [lindex [pin_centre $bterm] 1]
      if {$y < [$box yMin] || $y > [$box yMax]} {
        lappend stray [format "%s at y %.3f beside no part of u_tile_%d" [$bterm getName] [microns $y] $index]
      }
    }
    judge "agent pins" [expr {$agents > 0 && [llength $stray] == 0}] \
      [listing "$agents agent pins, [llength $stray] outside their tile's span" $stray]

    # Hold clk beside the trunk's root, in the channel at the middle of the tile column
    # The tiles' registers are the latest of the clock's, so the pin stands where their trunk starts.
    set clock [$block findBTerm clk]
    set root [expr {([[[dict get $tiles 3] getBBox] yMin] + [[[dict get $tiles 4] getBBox] yMax]) / 2.0}]
    set channel [expr {[[[dict get $tiles 3] getBBox] yMin] - [[[dict get $tiles 4] getBBox] yMax]}]
    set offset [expr {abs([lindex [pin_centre $clock] 1] - $root)}]
    judge "clock pin" [expr {$offset <= $channel / 2.0}] \
      [format "clk %.2f um from the middle of the channel between tiles 3 and 4, allowed %.2f um" \
        [microns $offset] [microns [expr {$channel / 2.0}]]]
  }

  # Check that the SRAMs' pins face the channel between their columns
  if {$top_level} {
    set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set columns {west 0 east 0}
    set turned {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne $sram_master} continue
      set box [$inst getBBox]
      set sum 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
      }
      set pins_x [expr {$sum / $count}]
      set inst_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set column [expr {$inst_x < $centre ? "west" : "east"}]
      set facing [expr {$pins_x > $inst_x ? "east" : "west"}]
      dict incr columns $column
      if {$column eq $facing} {
        lappend turned "[$inst getName] ([$inst getOrient]) in the $column column faces $facing"
      }
    }
    set counts "[dict get $columns west] west, [dict get $columns east] east"
    judge "SRAM orientation" [expr {[llength $turned] == 0 && [dict get $columns west] == $sram_rows \
        && [dict get $columns east] == $sram_rows}] [listing $counts $turned]
  }

  # Find the divider's toggle flop, which feeds the divider's clock gate enable through logic alone
  # It is left out of the chains, because it must keep toggling while they shift.
  set divider_flops {}
  if {$top_level} {
    set gates {}
    foreach inst $cells {
      if {[string match $divider_gate_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
    if {[llength $gates] != 1} {
      error "found [llength $gates] clock gates matching $divider_gate_pattern"
    }
    set frontier [list [[lindex $gates 0] findITerm ENA]]
    set visited {}
    while {[llength $frontier]} {
      set net [[lindex $frontier 0] getNet]
      set frontier [lrange $frontier 1 end]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^(DFF|SDF|DHL|DLL)} [[$driver getMaster] getName]]} {
          lappend divider_flops [$driver getName]
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend frontier $input
          }
        }
      }
    }
  }

  # Check that every other flop is a scan flop
  set scan_flops {}
  set plain {}
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
      lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
      if {[$inst getName] in $divider_flops} {
        note "scan flops" "[$inst getName] ($name) is the divider's toggle flop"
      } else {
        lappend plain "[$inst getName] ($name)"
      }
    }
  }
  judge "scan flops" [expr {[llength $scan_flops] > 0 && [llength $plain] == 0}] \
    [listing "[llength $scan_flops] scan flops, [llength $plain] other flops" $plain]

  # Trace the chains where they are stitched
  set stitched 0
  foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
  judge "chain setting" [expr {$scan_chains == $chain_target}] "scan_chains $scan_chains, target $chain_target"
  if {$stitched == 0} {
    set message "not yet stitched: no scan flop has its scan input connected"
    if {$require_stitched} {
      judge "chains" 0 $message
    } else {
      note "chains" "$message (SCAN=stitched makes this a failure)"
    }
  } else {
    set broken {}
    set covered {}
    set lengths {}
    set chains 0
    for {set chain 0} {1} {incr chain} {
      set input [$block findBTerm scan_in\[$chain\]]
      if {$input eq "NULL"} break
      incr chains
      lassign [trace_chain $input] flops blocks end
      lappend lengths [llength $flops]
      foreach inst $flops {
        dict incr covered [$inst getName]
      }
      if {$end ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends in $end"
      }
      if {$top_level} {
        set expected {}
        for {set index 0} {$index < 8} {incr index} {
          lappend expected "u_tile_$index/scan_in\[$chain\]"
        }
        if {$blocks ne $expected} {
          lappend broken "chain $chain passes [join $blocks { }]"
        }
      }
      puts "check_floorplan: chain $chain has [llength $flops] flops and ends in $end"
    }
    set outside [expr {[llength $scan_flops] - [dict size $covered]}]
    if {$outside} {
      lappend broken "$outside scan flops in no chain"
    }
    judge "chains" [expr {$chains == $chain_target && [llength $broken] == 0}] \
      [listing "$chains chains of [join $lengths {, }] flops" $broken]
  }

  # Check the routing layers in the settings
  set top_setting [lindex $routing_layers end]
  judge "routing layer setting" [expr {$top_setting eq $top_routing_layer}] \
    "routing_layers $routing_layers, top layer must be $top_routing_layer"
  set limit [[$tech findLayer $top_routing_layer] getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach layer [pin_layer $bterm] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $limit} {
        lappend high "[$bterm getName] on $layer"
      }
    }
  }
  judge "pin layers" [expr {[llength $high] == 0}] \
    [listing "[llength $high] signal pins above $top_routing_layer" $high]

  # Find the layers that carry the grid
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set supply_layers [dict keys $supply_layers]
  if {!$top_level} {
    set above {}
    foreach layer $supply_layers {
      if {[[$tech findLayer $layer] getRoutingLevel] > $limit} {
        lappend above $layer
      }
    }
    judge "grid layers" [expr {[llength $supply_layers] > 0 && [llength $above] == 0}] \
      "grid on [join [lsort $supply_layers] { }], none may lie above $top_routing_layer"
  } else {
    set missing {}
    foreach layer $power_layers {
      if {$layer ni $supply_layers || ![dict exists $strap_layers $layer]} {
        lappend missing $layer
      }
    }
    judge "grid layers" [expr {[llength $missing] == 0}] [listing \
      "grid on [join [lsort $supply_layers] { }], [join $power_layers { and }] for power" [lmap layer $missing {
        set layer "$layer has no straps"}]]
  }

} message]} {
  puts "check_floorplan: FAIL (could not run: $message)"
  exit 1
}

# Give the verdict
if {[llength $failures]} {
  puts "check_floorplan: FAIL ([llength $failures] failed: [join $failures {, }]; $passes passed)"
  exit 1
}
puts "check_floorplan: PASS ($passes checks)"
exit 0
