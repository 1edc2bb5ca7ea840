# Top timing ECO probe
#
# One corner and one mode of the routed top, timed as sign-off times them, on the timing ECO's database and its
# extracted wires. The sessions with the slow and fast corners loaded together give the divided clock the slow
# corner's latency at the fast one too, so the ECO measures clock arrivals and hold here, one corner at a time.
#   ECO_TASK      port_skew: clock cells ahead of port registers clocked earlier than the mean by the margin
#                 clock_slew: clock drivers whose register clock pins see more slew than the margin, to swap or split
#                 hold: delay cells ahead of each pin whose hold slack misses the margin
#   ECO_OUTPUT    one line per pin or driver: name, cells or parts, figure before and after in ps
# It writes no database.

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/top_timing_eco_edits.tcl
foreach name {ECO_CORNER ECO_MODE ECO_TASK ECO_DATABASE ECO_OUTPUT ECO_SPEF ECO_LIBERTY ECO_MARGIN ECO_CELL ECO_LIMIT} {
  if {![info exists ::env($name)]} {
    error "timing_eco_probe: $name is not set"
  }
}
set corner $::env(ECO_CORNER)
set margin $::env(ECO_MARGIN)
set limit $::env(ECO_LIMIT)
set task $::env(ECO_TASK)
if {$corner eq "TT"} {
  # The settings name the macros' views at SS and FF; each has a typical view beside its slow one
  dict set macro_liberty TT [lmap file [dict get $macro_liberty SS] {string map {_SS.lib _TT.lib} $file}]
}
# Read the kit's Liberty with the clock gates mended (flow/top_timing_eco.sh), and the macros' views
source $kit_dir/liberty_suppressions.tcl
foreach file [kit_liberty $corner $flavours] {
  set mended $::env(ECO_LIBERTY)/[file tail $file]
  read_liberty [expr {[file exists $mended] ? $mended : $file}]
}
foreach file [dict get $macro_liberty $corner] {
  read_liberty $file
}
read_db $::env(ECO_DATABASE)

# Read the wires ahead of the constraints, whose port budgets take the register nearest the mean clock arrival
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
prepare_timing $sdc_dir/$::env(ECO_MODE).sdc
unset_dont_use [get_lib_cells $::env(ECO_CELL)]
set cell [lindex [get_lib_cells $::env(ECO_CELL)] 0]
set channel [open $::env(ECO_OUTPUT) w]

# Give a pin's worst hold slack in ps, or its port's where the pin is the input of a port's buffer
proc pin_hold {pin} {
  global port_ends
  set name [get_full_name $pin]
  if {[info exists port_ends] && [dict exists $port_ends $name]} {
    return [get_property [dict get $port_ends $name] slack_min]
  }
  return [get_property $pin slack_min]
}

# Give the rising clock arrival at a register clock pin in ps, as sign-off measures it
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times ring_clk]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict get $times ring_clk] 1]]
}

switch $task {
  port_skew {
    # Find the ring clock's registers on paths to and from the data ports
    lassign [::clock_arrival::measure ring_clk] name pins means
    set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
    set clock_pins [dict create]
    dict for {pin corners} $pins {
      dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    set ports [concat [all_inputs -no_clocks] [all_outputs]]
    set registers [dict create]
    foreach instance [concat [get_fanout -from $ports -endpoints_only -only_cells -flat] \
        [get_fanin -to $ports -startpoints_only -only_cells -flat]] {
      set name [get_full_name $instance]
      if {[dict exists $clock_pins $name]} {
        dict set registers $name [dict get $clock_pins $name]
      }
    }
    puts [format "timing_eco_probe: %d port registers of ring_clk, mean arrival %.1f ps at %s" \
      [dict size $registers] $mean $corner]

    # Delay the clock of each port register that is early by more than the margin
    set added 0
    set late [dict create]
    dict for {name pin} $registers {
      set before [pin_arrival $pin]
      if {$before > $mean + $margin} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        dict lappend late [get_full_name [get_cells -of_objects $driver]] $pin
        continue
      }
      set count 0
      while {[pin_arrival $pin] < $mean - $margin && $count < $limit} {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
          -buffer_name eco_probe_$added -net_name eco_probe_net_$added
        incr added
        incr count
      }
      if {$count} {
        puts $channel [list early [get_full_name $pin] $count]
        puts [format "timing_eco_probe: %s early, %d cells, %.1f to %.1f ps" [get_full_name $pin] $count $before \
          [pin_arrival $pin]]
      }
    }

    # Swap the clock drivers of late registers to SLVT, up to two levels of the tree, until they meet the margin
    set swapped 0
    dict for {driver late_pins} $late {
      set before [lmap pin $late_pins {format %.1f [pin_arrival $pin]}]
      set cell_name $driver
      for {set level 0} {$level < 2} {incr level} {
        set driver_cell [get_cells [string map {[ \\[ ] \\]} $cell_name]]
        if {[slvt_twin $driver_cell] ne ""} {
          apply_port_skew [list [list late $cell_name]] $cell
          puts $channel [list late $cell_name]
          incr swapped
        }
        if {[tcl::mathfunc::max {*}[lmap pin $late_pins {pin_arrival $pin}]] <= $mean + $margin} break
        set input [get_pins -of_objects $driver_cell -filter "direction==input && is_clock"]
        set cell_name [get_full_name [get_cells -of_objects \
          [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]]]
      }
      set after [lmap pin $late_pins {format %.1f [pin_arrival $pin]}]
      puts "timing_eco_probe: $driver drives [llength $late_pins] late port registers, at $before ps, then $after ps"
    }

    # Count the port registers outside the margin after the edits
    set outside 0
    dict for {name pin} $registers {
      if {abs([pin_arrival $pin] - $mean) > $margin} {
        incr outside
      }
    }
    puts "timing_eco_probe: $added clock cells ahead of early port registers, $swapped clock drivers swapped,\
      $outside port registers then outside the margin"
  }
  clock_slew {
    # Group the register clock pins over the margin by their driver
    set worst [dict create]
    foreach pin [all_registers -clock_pins] {
      if {![get_property $pin is_clock] || [get_property [get_cells -of_objects $pin] is_macro]} continue
      set slew [get_property $pin slew_max]
      if {$slew <= $margin} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {![llength $driver]} {
        error "timing_eco_probe: no driver cell for [get_full_name $pin]"
      }
      set name [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
        dict set worst $name $slew
      }
    }

    # Swap each such clock gate, and each buffer within the split limit, to SLVT; split the other buffers in parts
    # from their worst slew against the margin, and time the result
    # A copy of a clock gate loads its enable, whose setup is tight on the tracker's load gates, and a copy's new
    # net has no parasitics here, so that the hold probes would read its registers' clock early.
    set split_limit 80.0
    dict for {name slew} $worst {
      set driver [get_cells [string map {[ \\[ ] \\]} $name]]
      set gate [string match ICG* [get_property [get_lib_cells -of_objects $driver] name]]
      if {($gate || $slew <= $split_limit) && [slvt_twin $driver] ne ""} {
        puts $channel [list swap $name]
        replace_cell $driver [slvt_twin $driver]
      } elseif {!$gate} {
        set parts [expr {min($limit, int(ceil($slew / $margin)))}]
        puts $channel [list split $name $parts]
        split_driver $name $parts
      } else {
        puts [format "timing_eco_probe: clock gate %s left at %.1f ps of clock slew" $name $slew]
      }
    }
    set over 0
    set highest 0.0
    foreach pin [all_registers -clock_pins] {
      if {![get_property $pin is_clock] || [get_property [get_cells -of_objects $pin] is_macro]} continue
      set slew [get_property $pin slew_max]
      set highest [expr {max($highest, $slew)}]
      if {$slew > $margin} {
        incr over
      }
    }
    puts [format "timing_eco_probe: %d clock drivers swapped or split at %s, then %d clock pins over %.0f ps, highest %.1f ps" \
      [dict size $worst] $corner $over $margin $highest]
  }
  hold {
    # List the pins that miss hold by the margin, with the delay cells each takes
    # Each round puts one more cell ahead of every pin still under the margin, so that the design is timed once a
    # round. The new nets get no parasitics, so each cell is timed with its pin loads alone. An output port takes
    # its cells ahead of the last cell input on its path, the port buffer's, and the port's slack is read. Each line
    # ends with the path's startpoint, where the timing ECO looks for room for the cells upstream. Macro pins, and ports without
    # such a buffer, are listed with no cells, for the record.
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    puts "timing_eco_probe: [llength $ends] endpoints under $margin ps of hold at $corner in $::env(ECO_MODE)"
    set pins [dict create]
    set starts [dict create]
    set port_ends [dict create]
    foreach path $ends {
      set pin [get_property $path endpoint]
      set fixed 0
      if {[get_property $pin is_port]} {
        set last ""
        foreach point [get_property $path points] {
          set point_pin [get_property $point pin]
          if {![get_property $point_pin is_port] && [get_property $point_pin direction] eq "input"} {
            set last $point_pin
          }
        }
        if {$last ne ""} {
          dict set port_ends [get_full_name $last] $pin
          set pin $last
        } else {
          set fixed 1
        }
      } elseif {[get_property [get_cells -of_objects $pin] is_macro]} {
        set fixed 1
      }
      dict set pins [get_full_name $pin] [list $pin [get_property $path slack] 0 $fixed]
      dict set starts [get_full_name $pin] [get_full_name [get_property $path startpoint]]
    }
    set added 0
    for {set round 0} {$round < $limit} {incr round} {
      set short {}
      dict for {name record} $pins {
        lassign $record pin before count fixed
        if {!$fixed && [pin_hold $pin] < $margin} {
          lappend short $name
        }
      }
      foreach name $short {
        lassign [dict get $pins $name] pin before count fixed
        if {[catch {insert_delay_cell $cell $pin eco_probe_$added eco_probe_net_$added} message]} {
          puts "timing_eco_probe: no delay cell ahead of $name: $message"
          dict set pins $name [list $pin $before $count 1]
          continue
        }
        dict set pins $name [list $pin $before [incr count] $fixed]
        incr added
      }
      puts "timing_eco_probe: round $round, [llength $short] pins took one more delay cell"
      if {![llength $short]} break
    }
    dict for {name record} $pins {
      lassign $record pin before count fixed
      puts $channel [list $name $count [format %.1f $before] [format %.1f [pin_hold $pin]] [dict get $starts $name]]
    }
    puts "timing_eco_probe: $added delay cells tried"
  }
  default {
    error "timing_eco_probe: unknown task $task"
  }
}
close $channel
