# Steps of the timing ECO's second round (flow/top_timing_mend.sh)
#
# Each step is a session of its own:
#   extract        extract the timing ECO's routed wires and choose the final stage's threshold flavour swaps
#   apply          apply the swaps to the routed database
#   repair         repeaters on long nets whose far pins see too much slew, delay cells for the probes' hold
#                  misses, setup repair; legalize the new and resized cells and route the touched nets globally
#   route_touched  route the touched nets in detail, keeping every other wire; fails on any router violation
#   route_all      route every signal net in detail again on its guides, if the first way failed
#   measure        extract the result and time it at both corners

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/top_timing_eco_edits.tcl
set step $::env(ECO_STEP)
set work $build_dir/timing_mend
set spef $work/input.spef
set delay_cell HB1xp67_ASAP7_75t_R
set repeater_cell BUFx4f_ASAP7_75t_SL
set test_controls {scan_en test_mode}

# Slew at which a net's far pins take a repeater, in ps, against the kit's limit of 320 ps
# The margin covers the new route of the touched nets; sign-off read up to 393 ps on pins whose nets the ECO's
# estimate had put under the limit.
set repeat_slew 260.0
# Distance from the driver beyond which a pin counts as far, in um
set far_distance 40.0
# Largest distance from their centroid at which a net's pins, all of them far, still share one repeater, in um
set far_cluster 20.0
# Distance from a new or changed cell within which unchanged cells are freed, should the legalization fail, in um
set free_radius 5.0

# Read a list written by a probe, one record a line
proc read_list {name} {
  global work
  set channel [open $work/$name]
  set lines [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
  close $channel
  return $lines
}

# Time both corners and write one line for each
proc summarize {channel label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      puts $channel [format "%-7s %-5s %-5s worst %7.1f ps, total %9.1f ps" $label $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
}

# Give a pin's place as {x y} in database units
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Open the database with both corners and the extracted wires, read ahead of the constraints
proc open_timed {database} {
  global spef sdc_dir
  open_stage_corners $database
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  prepare_timing $sdc_dir/func.sdc
}

# Put a repeater half way between the driver and the far pins of each net whose pins see more slew than the
# threshold at either corner, with the test controls free so that their nets count
# Returns the number of repeaters. The far pins move to the repeater's net. A net with no far pin, or with every
# pin far and spread beyond the cluster distance, is listed.
proc repeat_far_pins {threshold distance_um cluster_um cell_name channel} {
  global test_controls
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr {$distance_um * $dbu}]
  set cluster [expr {$cluster_um * $dbu}]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "timing_mend: no master $cell_name"
  }
  unset_case_analysis [get_ports $test_controls]
  set_max_transition $threshold [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set pin [find_pin $name]
    if {$pin eq "" && [llength [get_ports -quiet $name]]} {
      puts $channel [format "no repeater at port %s (%.1f ps): a port" $name $slew]
      continue
    }
    if {$pin eq ""} {
      error "timing_mend: no pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set net_name [get_full_name $net]
    if {![dict exists $nets $net_name] || [dict get $nets $net_name] < $slew} {
      dict set nets $net_name $slew
    }
  }
  set added 0
  dict for {net_name slew} $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL"} {
      error "timing_mend: no net $net_name"
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq ""} {
      puts $channel "no repeater on $net_name ($slew ps): driven by a port"
      continue
    }
    lassign [iterm_xy $driver] dx dy
    set far {}
    set sum_x 0
    set sum_y 0
    # The agent ports' kept buffers stay on their net (ODB-0370 on such a buffer stopped this step once)
    foreach iterm $sinks {
      if {[[$iterm getInst] isDoNotTouch]} continue
      lassign [iterm_xy $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $distance} {
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $far]} {
      puts $channel [format "no repeater on %s (%.1f ps): no pin beyond %.0f um" $net_name $slew $distance_um]
      continue
    }
    set cx [expr {$sum_x / [llength $far]}]
    set cy [expr {$sum_y / [llength $far]}]

    # Skip a net whose pins are all far and spread out, such as a test control's distribution net, because one
    # repeater there drives the whole spread and its own slew only grows
    if {[llength $far] == [llength $sinks]} {
      set spread 0
      foreach iterm $far {
        lassign [iterm_xy $iterm] x y
        set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
      }
      if {$spread > $cluster} {
        puts $channel [format "no repeater on %s (%.1f ps): all %d pins beyond %.0f um, spread %.1f um" $net_name \
          $slew [llength $sinks] $distance_um [expr {$spread / double($dbu)}]]
        continue
      }
    }
    set name eco_repeat_$added
    set repeater [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType [$net getSigType]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        [$repeater findITerm [$mterm getName]] connect $net
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        [$repeater findITerm [$mterm getName]] connect $new_net
      }
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    $repeater setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
    $repeater setPlacementStatus PLACED
    puts $channel [format "repeater %s on %s (%.1f ps): %d of %d pins beyond %.0f um, at (%.1f, %.1f) um" $name \
      $net_name $slew [llength $far] [llength $sinks] $distance_um [expr {($dx + $cx) / 2.0 / $dbu}] \
      [expr {($dy + $cy) / 2.0 / $dbu}]]
    incr added
  }
  # Give back the kit's limit and the functional case analysis
  set_max_transition 320 [current_design]
  set_case_analysis 0 [get_ports $test_controls]
  return $added
}

switch $step {
  extract {
    # Extract the routed wires and choose the swaps at both corners, as the final stage does
    open_stage_corners $build_dir/5_3_timing_eco.odb
    source $kit_dir/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    prepare_timing $sdc_dir/func.sdc
    set channel [open $work/summary.txt w]
    summarize $channel routed
    set flavour_swaps [dict create]
    swap_setup_paths 5 5
    swap_slew_drivers
    restore_hold_paths
    summarize $channel swapped
    close $channel
    set channel [open $work/swaps.txt w]
    dict for {name master} $flavour_swaps {
      puts $channel "[list $name] [get_property [get_lib_cells -of_objects [get_cells [string map {[ \\[ ] \\]} $name]]] name]"
    }
    close $channel
    puts "timing_mend: [dict size $flavour_swaps] cells swapped to SLVT"
  }
  apply {
    read_db $build_dir/5_3_timing_eco.odb
    set count 0
    foreach line [read_list swaps.txt] {
      lassign $line name master
      set new [[ord::get_db] findMaster $master]
      if {$new eq "NULL"} {
        error "timing_mend: no master $master"
      }
      [find_instance $name] swapMaster $new
      incr count
    }
    puts "timing_mend: $count cells swapped"
    write_db $work/swapped.odb
  }
  repair {
    open_timed $work/swapped.odb
    set block [ord::get_db_block]
    set layers [join $routing_layers -]
    set_routing_layers -signal $layers -clock [join $route_clock_layers -]
    set_global_routing_layer_adjustment $layers $route_adjustment
    global_route -start_incremental

    # Keep each cell's footprint and place, to find the cells that the repairs add, resize or move
    proc footprint {inst} {
      return [regsub {_[A-Z]+$} [[$inst getMaster] getName] {}]
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [footprint $inst] {*}[$inst getLocation]]
    }
    set channel [open $work/repair.txt w]

    # Repeaters on long nets
    set repeaters [repeat_far_pins $repeat_slew $far_distance $far_cluster $repeater_cell $channel]
    puts "timing_mend: $repeaters repeaters"

    # Delay cells ahead of the pins that miss hold at any corner in any mode, as in the timing ECO
    set counts [dict create]
    set starts [dict create]
    set unmended {}
    foreach file [glob $work/hold_*.txt] {
      foreach line [read_list [file tail $file]] {
        lassign $line name count slack mended from
        if {$count == 0 || $mended < 0} {
          lappend unmended [list $name [file rootname [file tail $file]] $slack $mended]
        }
        if {![dict exists $counts $name] || [dict get $counts $name] < $count} {
          dict set counts $name $count
          dict set starts $name $from
        }
      }
    }
    unset_dont_use [get_lib_cells */$delay_cell]
    set added 0
    set held 0
    dict for {name count} $counts {
      if {$count == 0} continue
      set pin [find_pin $name]
      if {$pin eq ""} {
        lappend unmended [list $name "no pin"]
        continue
      }
      lassign [insert_hold_cells $pin $count [lindex [get_lib_cells */$delay_cell] 0] eco_mend_hold \
        [dict get $starts $name]] taken target
      incr added $taken
      if {$taken < $count} {
        puts "timing_mend: $name takes $taken of $count delay cells, ahead of $target"
        lappend unmended [list $name "$taken of $count"]
        incr held
      } elseif {$target ne $name} {
        puts "timing_mend: $name takes $count delay cells ahead of $target, upstream for setup"
      }
    }
    puts "timing_mend: $added delay cells ahead of [dict size $counts] pins, $held pins held back for setup"

    # Repair setup by sizing and buffering at the slow corner, with a margin for the new wires
    repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      -max_utilization $repair_max_utilization

    # Legalize the new, resized and moved cells only
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [list [footprint $inst] {*}[$inst getLocation]] &&
          [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    # Where the locked cells leave a new cell no site, free the unchanged cells near the new and changed ones and
    # legalize again. On the paired run's database 403 new cells found no site in the channel between the SRAM
    # columns (DPL-0036), and a legalization with every cell free moved nearly every cell, so that the router's
    # first pass over the touched nets read 241,650 violations (runs/pequin_rms_paired_registers.rst). Here only
    # the cells within about free_radius of a new or changed cell are freed, and of those no register, clock gate,
    # clock buffer or kept cell. The freed cells that move count as changed below, so their nets are routed again.
    if {[catch {detailed_placement} message]} {
      set radius [expr {round($free_radius * [$block getDbUnitsPerMicron])}]
      set spots [dict create]
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        dict set spots [expr {$x / $radius}],[expr {$y / $radius}] 1
      }
      set still {}
      set freed 0
      foreach inst $locked {
        lassign [$inst getLocation] x y
        set near 0
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            if {[dict exists $spots [expr {$x / $radius + $dx}],[expr {$y / $radius + $dy}]]} {
              set near 1
            }
          }
        }
        set master [[$inst getMaster] getName]
        if {$near && ![string match *DF* $master] && ![string match ICG* $master] &&
            ![string match clock_* [$inst getName]] && ![$inst isDoNotTouch]} {
          $inst setPlacementStatus PLACED
          incr freed
        } else {
          lappend still $inst
        }
      }
      set locked $still
      puts "timing_mend: legalization with the unchanged cells locked failed ($message), $freed unchanged cells\
        within about $free_radius um of the new and changed cells freed"
      detailed_placement
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # List the nets of the cells that were added, resized or moved, route them globally, and tie the supplies
    set touched_cells 0
    set touched [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [list [footprint $inst] {*}[$inst getLocation]]} {
        incr touched_cells
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
          }
        }
      }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/timing_mend_congestion.rpt
    global_connect
    set open_supplies 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          incr open_supplies
        }
      }
    }
    if {$open_supplies} {
      error "timing_mend: $open_supplies supply pins are on no net"
    }
    write_db $work/placed.odb
    set list [open $work/touched_nets.txt w]
    foreach name [dict keys $touched] {
      puts $list [list $name]
    }
    close $list
    puts $channel "repeaters $repeaters"
    puts $channel "delay cells $added at [dict size $counts] pins, $held pins held back for setup"
    puts $channel "cells added, resized or moved $touched_cells, their nets [dict size $touched]"
    foreach record $unmended {
      puts $channel "not mended by delay cells: $record"
    }
    close $channel
  }
  route_touched - route_all {
    # Route in detail: the touched nets alone, or every signal net on its guides
    read_db $work/placed.odb
    set block [ord::get_db_block]
    set destroyed 0
    if {$step eq "route_touched"} {
      foreach line [read_list touched_nets.txt] {
        set net [$block findNet [lindex $line 0]]
        if {$net eq "NULL"} {
          error "timing_mend: no net [lindex $line 0]"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr destroyed
      }
      foreach pin [read_list access_pins.txt] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "timing_mend: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
    } else {
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "timing_mend: $step, wires of $destroyed nets destroyed"
    set report $build_dir/reports/timing_mend_drc.rpt
    file delete $report
    detailed_route -output_drc $report -verbose 1
    set violations 0
    if {[file exists $report]} {
      set channel [open $report]
      set violations [regexp -all -line {^violation type} [read $channel]]
      close $channel
    }
    set channel [open $work/repair.txt a]
    puts $channel "$step: wires of $destroyed nets destroyed and routed again, router violations $violations"
    close $channel
    if {$violations} {
      error "timing_mend: $violations router violations after $step"
    }
    write_db $build_dir/5_4_timing_mend.odb
  }
  measure {
    open_stage_corners $build_dir/5_4_timing_mend.odb
    source $kit_dir/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $work/result.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $work/result.spef
    }
    set ::clock_tree_built 1
    prepare_timing $sdc_dir/func.sdc
    set channel [open $work/summary.txt a]
    summarize $channel result
    close $channel
  }
  default {
    error "timing_mend: unknown step $step"
  }
}
