# Top timing ECO steps
#
# Each step is a session of its own, run by flow/top_timing_eco.sh, on the routed database or, with
# ECO_SOURCE=placed, on the clock tree database:
#   extract   extract the routed top's wires and choose the threshold flavour swaps, as the final stage does
#   estimate  route the tree database globally and write the global route's wires, with no swaps
#   apply     apply the swaps to the database, which holds no extraction
#   clock     apply the clock edits of the probes, for the hold probes only
#   repair    apply the clock edits, the hold cells, slew and setup repairs, and route the touched nets again, or
#             only legalize the new cells of the tree database
#   measure   extract the result and time it at both corners

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/top_timing_eco_edits.tcl
set step $::env(ECO_STEP)
set placed [expr {[info exists ::env(ECO_SOURCE)] && $::env(ECO_SOURCE) eq "placed"}]
set work [expr {$placed ? "$build_dir/cts_eco" : "$build_dir/timing_eco"}]
set spef $work/input.spef
set delay_cell HB1xp67_ASAP7_75t_R
set clock_cell BUFx2_ASAP7_75t_L
set test_controls {scan_en test_mode}

# Read a list written by a probe, one record a line
proc read_list {name} {
  global work
  set channel [open $work/$name]
  set lines [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
  close $channel
  return $lines
}

# Apply the probes' clock edits
proc apply_clock_edits {} {
  global clock_cell
  apply_port_skew [read_list port_skew.txt] [lindex [get_lib_cells */$clock_cell] 0]
  set skew [llength [read_list port_skew.txt]]
  set swapped 0
  set split 0
  foreach line [read_list clock_slew.txt] {
    lassign $line kind name parts
    if {$kind eq "swap"} {
      set driver [get_cells [string map {[ \\[ ] \\]} $name]]
      if {[slvt_twin $driver] ne ""} {
        replace_cell $driver [slvt_twin $driver]
        incr swapped
      }
    } else {
      split_driver $name $parts
      incr split
    }
  }
  puts "timing_eco: $skew port register edits, $swapped clock drivers swapped, $split split"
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

# Each session reads the wires ahead of the constraints, whose port budgets take the register nearest the mean
# clock arrival. Extraction follows the kit's via resistances, as sign-off's does.
switch $step {
  extract {
    # Extract the routed wires and choose the swaps at both corners
    open_stage_corners $build_dir/5_2_eco.odb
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
    source flow/flavour_eco.tcl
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
    puts "timing_eco: [dict size $flavour_swaps] cells swapped to SLVT"
  }
  estimate {
    # Route the tree database globally as the route stage does, and write the global route's wires
    # The nets that share a name with an instance are renamed first, as the ECO stage does (flow/top_eco.tcl),
    # since the parasitics' node names of such nets read as the instance's pins.
    open_stage_corners $build_dir/4_1_cts_repaired.odb
    source $kit_dir/setRC.tcl
    set block [ord::get_db_block]
    foreach net [$block getNets] {
      if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
      }
    }
    set layers [join $routing_layers -]
    set_routing_layers -signal $layers -clock [join $route_clock_layers -]
    set_global_routing_layer_adjustment $layers $route_adjustment
    pin_access
    global_route -congestion_iterations 10 -allow_congestion
    # The estimate writes one file a corner, named after it, and the wires are alike at every corner
    estimate_parasitics -global_routing -spef_file $spef
    file rename -force [file rootname $spef]_slow.spef $spef
    file delete [file rootname $spef]_fast.spef
    set ::clock_tree_built 1
    prepare_timing $sdc_dir/func.sdc
    set channel [open $work/summary.txt w]
    summarize $channel global
    close $channel
    close [open $work/swaps.txt w]
    write_db $work/input.odb
  }
  apply {
    # Swap the chosen cells in the database
    read_db [expr {$placed ? "$work/input.odb" : "$build_dir/5_2_eco.odb"}]
    set count 0
    foreach line [read_list swaps.txt] {
      lassign $line name master
      set new [[ord::get_db] findMaster $master]
      if {$new eq "NULL"} {
        error "timing_eco: no master $master"
      }
      [find_instance $name] swapMaster $new
      incr count
    }
    puts "timing_eco: $count cells swapped"
    write_db $work/swapped.odb
  }
  clock {
    # Apply the clock edits for the hold probes
    open_stage $work/swapped.odb SS
    apply_clock_edits
    write_db $work/clocked.odb
  }
  repair {
    open_stage_corners $work/swapped.odb
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    prepare_timing $sdc_dir/func.sdc
    set block [ord::get_db_block]
    set layers [join $routing_layers -]
    set_routing_layers -signal $layers -clock [join $route_clock_layers -]
    set_global_routing_layer_adjustment $layers $route_adjustment
    if {!$placed} {
      global_route -start_incremental
    }

    # Keep each cell's footprint and place, to find the cells that the repairs add, resize or move
    # A threshold flavour swap keeps the footprint, the place and the wires.
    proc footprint {inst} {
      return [regsub {_[A-Z]+$} [[$inst getMaster] getName] {}]
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [footprint $inst] {*}[$inst getLocation]]
    }

    # Apply the probes' clock edits
    apply_clock_edits

    # Put delay cells ahead of the pins that miss hold at any corner in any mode
    # Each pin takes the most cells that any one-corner probe asked for, as far as its setup slack at the slow
    # corner allows, counting 30 ps a cell there and keeping 10 ps.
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
      lassign [insert_hold_cells $pin $count [lindex [get_lib_cells */$delay_cell] 0] eco_hold \
        [dict get $starts $name]] taken target
      if {$taken < $count} {
        puts "timing_eco: $name takes $taken of $count delay cells, ahead of $target"
        lappend unmended [list $name "$taken of $count"]
        incr held
      } elseif {$target ne $name} {
        puts "timing_eco: $name takes $count delay cells ahead of $target, upstream for setup"
      }
    }
    # Count the cells put in, since a pin may share those of another pin upstream
    set added [expr {[info exists hold_cell_index] ? $hold_cell_index : 0}]
    puts "timing_eco: $added delay cells ahead of [dict size $counts] pins, $held pins held back for setup"
    sta::delays_invalid
    puts [format "timing_eco: after the delay cells, worst setup %.1f ps at SS" \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]

    # Repair slew and capacitance with the test controls free
    unset_case_analysis [get_ports $test_controls]
    repair_design -max_utilization $repair_max_utilization
    set_case_analysis 0 [get_ports $test_controls]

    # Repair setup by sizing and buffering at the slow corner
    # Buffers are kept, since the delay cells above are buffers too.
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      -max_utilization $repair_max_utilization

    # Place the agent buffers' delay cells beside their buffers
    set column_cells {}
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]] && [$inst isDoNotTouch]} {
        lappend column_cells $inst
      }
    }
    puts "timing_eco: [place_in_column $column_cells] of [llength $column_cells] kept delay cells placed in the agent column"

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
    # Where the locked cells leave a new cell no site within the legalizer's reach (DPL-0036, seen with 9 delay
    # cells in the SRAM band, also with every cell free), legalize again with every cell free and a reach past the
    # full channel between the SRAM columns. Every signal wire is routed again below, so the moved neighbours cost
    # only their new distances.
    if {[catch {detailed_placement} message]} {
      puts "timing_eco: legalization with the unchanged cells locked failed ($message), legalizing every cell"
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      set locked {}
      detailed_placement -max_displacement {1000 400}
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Write the tree database again, for the route stage, where the source is the tree database
    if {$placed} {
      source flow/tie_supplies.tcl
      puts "timing_eco: supply pins tied, [tie_supplies $block] kept cells among them"
      write_db $build_dir/4_cts.odb
      set channel [open $work/repair.txt w]
      puts $channel "port register edits [llength [read_list port_skew.txt]], clock drivers swapped or split [llength [read_list clock_slew.txt]]"
      puts $channel "delay cells $added at [dict size $counts] pins, $held pins held back for setup"
      foreach record $unmended {
        puts $channel "not mended by delay cells: $record"
      }
      close $channel
      set channel [open $work/summary.txt a]
      summarize $channel repaired
      close $channel
      exit
    }

    # Route the touched nets globally, keeping every other net's guides
    # Overflow is allowed here and left to the detailed router, since 609 delay cells of one layout overflowed the
    # SRAM band's channel (GRT-0232) after the route stage's hold repair, bound by its setup margin, put in 9.
    set touched 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [list [footprint $inst] {*}[$inst getLocation]]} {
        incr touched
      }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/timing_eco_congestion.rpt

    # Tie the supply pins of the new cells
    source flow/tie_supplies.tcl
    tie_supplies $block
    set open_supplies 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          incr open_supplies
        }
      }
    }
    if {$open_supplies} {
      error "timing_eco: $open_supplies supply pins are on no net"
    }

    # Route every signal net in detail again on its guides
    # Trials with the old wires kept and only the touched nets' wires destroyed stopped each time with DRT-1231, at
    # a scan enable pin of an untouched net whose neighbours' wires now cover every access point, and left shorts
    # where that net alone was routed again. With every wire destroyed, the router starts from the guides that the
    # database holds for all but the touched nets, so the routes stay close to the old ones.
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts "timing_eco: $touched cells added, resized or moved; wires of $destroyed nets destroyed"
    detailed_route -output_drc $build_dir/reports/timing_eco_drc.rpt -verbose 1
    write_db $build_dir/5_3_timing_eco.odb

    # Count the router's remaining violations
    set violations 0
    if {[file exists $build_dir/reports/timing_eco_drc.rpt]} {
      set channel [open $build_dir/reports/timing_eco_drc.rpt]
      set violations [regexp -all -line {^violation type} [read $channel]]
      close $channel
    }
    set channel [open $work/repair.txt w]
    puts $channel "router violations $violations"
    puts $channel "port register edits [llength [read_list port_skew.txt]], clock drivers swapped or split [llength [read_list clock_slew.txt]]"
    puts $channel "delay cells $added at [dict size $counts] pins, $held pins held back for setup"
    puts $channel "cells added, resized or moved $touched, signal nets routed again $destroyed"
    foreach record $unmended {
      puts $channel "not mended by delay cells: $record"
    }
    close $channel
  }
  measure {
    # Time the result on its extracted wires
    open_stage_corners $build_dir/5_3_timing_eco.odb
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
    error "timing_eco: unknown step $step"
  }
}
