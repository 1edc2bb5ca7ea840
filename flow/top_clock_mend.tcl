# Steps of the top's clock wire mend (flow/top_clock_mend.sh), on the database of the timing touch
#
# Sign-off of the touched top read clock slew up to 78.8 ps at TT against 60 ps on 12 register clock pins: six
# behind the channel buffer clock_channel_2, which sit 80 um from it at the end of 82 um of M3, and three each
# behind two of the tracker's load gate copies, whose 16 registers stand in a column of 120 um, wired on M5 and M3.
# The drivers' own output slew is 12 to 37 ps, and a larger driver read in the timing session gave at most 7 ps
# (BUFx24 and ICGx8DC), so the slew lies in the wires. The routes keep leaf clock nets, whose sinks are registers,
# on the signal layers: the clock layers M6 and M7 of the route stage hold only the nets between tree cells. This
# stage gives the leaf nets whose sinks see too much slew a wide rule (double spacing from M3 up, double width on
# M3, M6 and M7), and routes them again, keeping every other wire. On the touched top it made the slew worse (the
# new routes took more segments and vias), so the final stage does not read its result. Each step is a session of
# its own:
#   select   extract the touched database's wires, time func at TT, and list each clock net one of whose register
#            clock pins sees more than the threshold; macro clock pins over it are listed, and their nets kept
#   route    give those nets the wide rule, route them globally and in detail; fails on any router violation
#   free     add the net of a pin that the router found without access to the nets routed again
#   measure  extract the result, and time it at TT for the clock pins' slew
#   timing   time a database at SS and FF in func with its extracted wires, input or result

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set step $::env(CLOCK_MEND_STEP)
set work $build_dir/clock_mend
set input $build_dir/5_5_timing_touch.odb
set result $build_dir/5_6_clock_mend.odb

# Slew at a register or macro clock pin, in ps at TT, above which its net is routed wide; sign-off's limit is 60 ps
set slew_threshold 50.0
# The wide rule: width and spacing as multiples of each layer's minimum. M1 and M2 keep theirs, for the pins'
# access. M3, M6 and M7 take double width and spacing; M4 and M5 take double spacing alone, since a double-width
# wire there left 108 to 114 rectangle-only violations (LEF58_RECTONLY) at its joins with vias that the router did
# not clear in 15 iterations.
set wide_rule clock_wide
set wide_width {M1:M2 *1 M3 *2 M4:M5 *1 M6:M7 *2}
set wide_spacing {M1:M2 *1 M3:M7 *2}

# Read a list, one record a line
proc read_list {name} {
  global work
  set channel [open $work/$name]
  set lines [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
  close $channel
  return $lines
}

source flow/clock_pin_slew.tcl

switch $step {
  select {
    open_typical $input $work/input.spef
    set pins [clock_pin_slews]
    set channel [open $work/select.txt w]
    write_slews $channel $pins $slew_threshold
    close $channel
    set nets [dict create]
    foreach record $pins {
      if {[lindex $record 2] > $slew_threshold && [lindex $record 3] eq "register"} {
        dict incr nets [lindex $record 1]
      }
    }
    set channel [open $work/nets.txt w]
    dict for {name count} $nets {
      puts $channel [list $name $count]
    }
    close $channel
    puts "clock_mend: [dict size $nets] clock nets with pins over $slew_threshold ps at TT"
  }
  route {
    read_db $input
    set block [ord::get_db_block]
    set layers [join $routing_layers -]
    set_routing_layers -signal $layers -clock [join $route_clock_layers -]
    set_global_routing_layer_adjustment $layers $route_adjustment
    create_ndr -name $wide_rule -width $wide_width -spacing $wide_spacing
    set rule [$block findNonDefaultRule $wide_rule]
    if {$rule eq "NULL"} {
      error "clock_mend: no rule $wide_rule"
    }

    # Nets given by the selection, and further nets whose wires the router has to free a pin from
    set names [lmap line [read_list nets.txt] {lindex $line 0}]
    if {[file exists $work/freed.txt]} {
      lappend names {*}[lmap line [read_list freed.txt] {lindex $line 0}]
    }
    global_route -start_incremental
    set wide 0
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "clock_mend: no net $name"
      }
      if {[$net getSigType] eq "CLOCK"} {
        $net setNonDefaultRule $rule
        incr wide
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      # Take the driver off and on again, so that the incremental global route takes the net as changed
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/clock_mend_congestion.rpt
    puts "clock_mend: $wide clock nets on the rule $wide_rule, [llength [lsort -unique $names]] nets routed again"

    set report $build_dir/reports/clock_mend_drc.rpt
    file delete $report
    detailed_route -output_drc $report -verbose 1
    set violations 0
    if {[file exists $report]} {
      set channel [open $report]
      set violations [regexp -all -line {^violation type} [read $channel]]
      close $channel
    }
    set channel [open $work/route.txt w]
    puts $channel "nets routed again [llength [lsort -unique $names]], on the wide rule $wide, router violations $violations"
    close $channel
    if {$violations} {
      error "clock_mend: $violations router violations"
    }
    write_db $result
  }
  free {
    # Give the net of the pin that the router found without access, from the last route's log
    read_db $input
    set block [ord::get_db_block]
    set name $::env(CLOCK_MEND_PIN)
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "clock_mend: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock_mend: no net on pin $name"
    }
    set channel [open $work/freed.txt a]
    puts $channel [list [[$iterm getNet] getName] $name]
    close $channel
    puts "clock_mend: the wires of [[$iterm getNet] getName] are routed again, to free $name"
  }
  measure {
    open_typical $result $work/result.spef
    set channel [open $work/measure.txt w]
    write_slews $channel [clock_pin_slews] $slew_threshold
    close $channel
  }
  timing {
    set which $::env(CLOCK_MEND_DB)
    open_stage_corners [dict get [dict create input $input result $result] $which]
    foreach corner {slow fast} {
      read_spef -corner $corner $work/$which.spef
    }
    set ::clock_tree_built 1
    prepare_timing $sdc_dir/func.sdc
    set channel [open $work/timing_$which.txt w]
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      foreach side {max min} check {setup hold} {
        puts $channel [format "%-6s %-5s %-5s worst %7.1f ps, total %9.1f ps" $which $corner $check \
          [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      }
    }
    # The worst paths through the registers of the mended nets
    set registers {}
    foreach line [read_list nets.txt] {
      set net [[ord::get_db_block] findNet [lindex $line 0]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend registers [string map {\\ {}} [[$iterm getInst] getName]]
        }
      }
    }
    set cells [get_cells $registers]
    foreach corner {slow fast} side {max min} {
      foreach direction {-through -to} pins [list [get_pins -of_objects $cells -filter "direction==output"] \
          [get_pins -of_objects $cells -filter "direction==input"]] {
        set paths [find_timing_paths $direction $pins -path_delay $side -corner $corner -group_path_count 1]
        foreach path $paths {
          puts $channel [format "%-6s %-5s %-3s %-8s worst %7.1f ps at %s" $which $corner $side $direction \
            [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
        }
      }
    }
    close $channel
  }
  default {
    error "clock_mend: unknown step $step"
  }
}
