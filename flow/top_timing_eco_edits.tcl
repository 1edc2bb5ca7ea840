# Clock edits of the top's timing ECO, shared by its probes and its repair step

source flow/top_clock_split.tcl
source flow/flavour_eco.tcl

# Find an instance by its timing name
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "timing_eco: no instance $name"
  }
  return $inst
}

# Find a pin by its timing name, or give nothing
# Register names hold brackets that a pattern must escape, while a macro's bus pins take them unescaped.
proc find_pin {name} {
  set slash [string last / $name]
  set instance [string map {[ \\[ ] \\]} [string range $name 0 $slash-1]]
  foreach pattern [list [string map {[ \\[ ] \\]} $name] $instance/[string range $name $slash+1 end]] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  return ""
}

# Give a clock driver's output pin name
proc clock_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

# Place an instance amid a list of {iterm x y} sinks
proc place_amid {inst sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setPlacementStatus PLACED
}

# Copy a clock driver onto the same inputs, amid a list of {iterm x y} sinks that move to the copy
proc clock_copy {inst sinks name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm [clock_output $inst]] connect $net
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  place_amid $copy $sinks
  return $copy
}

# Give the {iterm x y} sinks of a clock driver at their pins, macros left out
# A split moved two SRAM clock pins to a copy placed amid the SRAMs' origins, far from their pins, and the long
# net made their clock late: the SRAMs stay on the driver.
proc clock_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm [clock_output $inst]] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# Apply the port register list: clock cells ahead of early registers, and the threshold flavour's SLVT twin for
# the clock driver of late ones
proc apply_port_skew {lines cell} {
  global eco_edits
  foreach line $lines {
    lassign $line kind name count
    if {$kind eq "early"} {
      for {set index 0} {$index < $count} {incr index} {
        set pin [find_pin $name]
        if {$pin eq ""} {
          error "timing_eco: no pin $name"
        }
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
          -buffer_name eco_skew_[incr eco_edits] -net_name eco_skew_net_$eco_edits
      }
    } elseif {$kind eq "late"} {
      set driver [get_cells [string map {[ \\[ ] \\]} $name]]
      set twin [slvt_twin $driver]
      if {$twin eq ""} {
        error "timing_eco: clock driver $name has no SLVT twin"
      }
      replace_cell $driver $twin
    } else {
      error "timing_eco: unknown port register line $line"
    }
  }
}

# Split a clock driver in parts by location, each amid its own sinks
# The driver keeps the part nearest to it and, unless fixed, moves amid that part. Returns the driver's net.
proc split_driver {name parts} {
  global eco_edits
  set inst [find_instance $name]
  set net [[$inst findITerm [clock_output $inst]] getNet]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach group [split_sinks [clock_sinks $inst] [expr {int(ceil(double([llength [clock_sinks $inst]]) / $parts))}]] {
    set distance 0
    foreach sink $group {
      set distance [expr {max($distance, abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y))}]
    }
    lappend ranked [list $distance $group]
  }
  set ranked [lsort -integer -index 0 $ranked]
  foreach entry [lrange $ranked 1 end] {
    clock_copy $inst [lindex $entry 1] eco_split_[incr eco_edits]
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    place_amid $inst [lindex $ranked 0 1]
  }
  return $net
}
set eco_edits 0

# Put delay cells on the hold path into a pin, as far as setup allows
# A pin takes up to count cells while its setup slack at the slow corner allows them, counting 30 ps a cell and
# keeping 10 ps. Where the pin's own setup slack is too small, the cells go ahead of the nearest input pin upstream
# on its worst hold path, from the startpoint that the probe names, whose setup slack allows them all, so that a setup path that joins the hold path late is
# not slowed. The SRAM write data took its setup path from the BIST select and its hold path from the write
# register, and the divider's toggle flop its setup path from rst_n and its hold path from axi_aresetn (sign-off
# of the RTL of ee435a9). Gives the number of cells added and the name of the pin that took them.
proc hold_cells_allowed {pin} {
  return [expr {max(0, int(floor(([get_property $pin slack_max] - 10.0) / 30.0)))}]
}

# Put one delay cell ahead of a load pin
# The agent ports' buffers and their nets are kept from the repairs (flow/top_floorplan.tcl), and insert_buffer
# refuses them (RSZ-3017), so the cell goes in with the keep lifted, and the new cell and net are kept as well.
proc insert_delay_cell {cell pin buffer_name net_name} {
  set block [ord::get_db_block]
  set inst [find_instance [get_full_name [get_cells -of_objects $pin]]]
  set net_name_old [get_full_name [get_nets -of_objects $pin]]
  set net [$block findNet $net_name_old]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name_old]]
  }
  set kept [expr {[$inst isDoNotTouch] || ($net ne "NULL" && [$net isDoNotTouch])}]
  if {$kept} {
    $inst setDoNotTouch 0
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  set failed [catch {insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name $buffer_name -net_name $net_name} message]
  if {$kept} {
    $inst setDoNotTouch 1
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
    if {!$failed} {
      # insert_buffer may append a number to the names given, so the new cell is found as the pin's driver
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set new_inst [find_instance [get_full_name [get_cells -of_objects $driver]]]
      $new_inst setDoNotTouch 1
      [[$new_inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
  if {$failed} {
    error $message
  }
}

proc insert_hold_cells {pin count cell prefix {from ""}} {
  global hold_cell_index hold_cells_ahead
  if {![info exists hold_cell_index]} {
    set hold_cell_index 0
    set hold_cells_ahead [dict create]
  }
  set target $pin
  if {$count > [hold_cells_allowed $pin]} {
    set start {}
    if {$from ne ""} {
      set start [get_ports -quiet [string map {[ \\[ ] \\]} $from]]
      if {![llength $start]} {
        set start [find_pin $from]
      }
    }
    if {[llength $start]} {
      set path [find_timing_paths -path_delay min -from $start -to $pin -group_path_count 1]
    } else {
      set path [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    }
    set upstream {}
    if {[llength $path]} {
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "input" || [get_property $point_pin is_port]} continue
        if {[get_property $point_pin is_clock]} continue
        if {[get_full_name $point_pin] eq [get_full_name $pin]} continue
        lappend upstream $point_pin
      }
    }
    set best [hold_cells_allowed $pin]
    foreach candidate [lreverse $upstream] {
      set allowed [expr {[hold_cells_allowed $candidate] - [cells_ahead $candidate]}]
      if {$allowed >= $count} {
        set target $candidate
        set best $count
        break
      }
    }
    set count [expr {min($count, $best)}]
  }
  # Cells that another pin already put ahead of the same pin delay this one too, and count as its own
  set prior [expr {min($count, [cells_ahead $target])}]
  set count [expr {$count - $prior}]
  set added 0
  for {set index 0} {$index < $count} {incr index} {
    if {[catch {insert_delay_cell $cell $target ${prefix}_$hold_cell_index ${prefix}_net_$hold_cell_index} message]} {
      puts "insert_hold_cells: no delay cell ahead of [get_full_name $target]: $message"
      break
    }
    incr hold_cell_index
    incr added
  }
  dict incr hold_cells_ahead [get_full_name $target] $added
  return [list [expr {$prior + $added}] [get_full_name $target]]
}

# Give the number of delay cells put ahead of a pin so far
# Several registers can take their cells ahead of one shared pin upstream, and the setup slack read for the second
# did not count the first one's cells: 22 delay cells stood ahead of one gate input, 249 ps over setup at SS.
proc cells_ahead {pin} {
  global hold_cells_ahead
  set name [get_full_name $pin]
  if {[info exists hold_cells_ahead] && [dict exists $hold_cells_ahead $name]} {
    return [dict get $hold_cells_ahead $name]
  }
  return 0
}

# Place the delay cells of the agent ports' buffers in the buffer column
# The column west of the tiles is blocked but for its buffers (flow/top_pdn.tcl), and the legalizer would put such
# a cell in a channel between tiles, whose net then crosses the tile's west pins. Each cell takes the free site
# nearest to its buffer in the column, fixed, and the blockage over that site is split around it. Gives the number
# of cells placed.
proc place_in_column {cells} {
  set block [ord::get_db_block]
  set tile_x [expr {1 << 62}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match ring_tile* [[$inst getMaster] getName]]} {
      set tile_x [expr {min($tile_x, [[$inst getBBox] xMin])}]
    }
  }

  # Collect the column's rows and what stands in them
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $tile_x} {
      dict set rows [$box yMin] [list $row {}]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $tile_x || ![dict exists $rows [$box yMin]] || [lsearch -exact $cells $inst] >= 0} continue
    lassign [dict get $rows [$box yMin]] row taken
    dict set rows [$box yMin] [list $row [lappend taken [list [$box xMin] [$box xMax]]]]
  }
  set rows_y [lsort -integer [dict keys $rows]]

  # Give each cell the free site nearest to the buffer at the end of its chain
  set placed {}
  foreach inst $cells {
    set target $inst
    for {set depth 0} {$depth < 16 && ![string match port_buffer_* [$target getName]]} {incr depth} {
      set output [$target findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} break
      set next ""
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getInst]
          break
        }
      }
      if {$next eq ""} break
      set target $next
    }
    if {![string match port_buffer_* [$target getName]]} continue
    set target_y [lindex [$target getLocation] 1]
    set width [[$inst getMaster] getWidth]
    set nearest [lsearch -bisect -integer $rows_y $target_y]
    set done 0
    for {set step 0} {$step < 40 && !$done} {incr step} {
      foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step + 1}]] {
        if {$done || $index < 0 || $index >= [llength $rows_y]} continue
        set y [lindex $rows_y $index]
        lassign [dict get $rows $y] row taken
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $site} {
          set free 1
          foreach span $taken {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {$free} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict set rows $y [list $row [lappend taken [list $x [expr {$x + $width}]]]]
            lappend placed $inst
            set done 1
            break
          }
        }
      }
    }
  }

  # Split the blockages over the placed cells
  foreach inst $placed {
    set cell [$inst getBBox]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMin] != [$cell yMin] || [$box xMax] <= [$cell xMin] || [$box xMin] >= [$cell xMax]} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      odb::dbBlockage_destroy $blockage
      if {$x0 < [$cell xMin]} {
        odb::dbBlockage_create $block $x0 $y0 [$cell xMin] $y1
      }
      if {$x1 > [$cell xMax]} {
        odb::dbBlockage_create $block [$cell xMax] $y0 $x1 $y1
      }
    }
  }
  return [llength $placed]
}
