# Steps of the top's clock slew split (flow/top_clock_slew.sh), on the database of the timing touch
#
# Sign-off of the touched top read clock slew up to 78.8 ps at TT against 60 ps on 12 register clock pins: six
# behind the channel buffer clock_channel_2, 80 um from it at the end of 82 um of M3, and three each behind two of
# the tracker's load gate copies, whose 16 registers stand in a column of 120 um. The drivers' own output slew is
# 12 to 37 ps, and a larger driver takes at most 7 ps off, so the slew lies in the wires' length; routing those
# nets again on a wide rule made it worse (flow/top_clock_mend.tcl). This stage shortens the wires instead: each
# clock driver one of whose register clock pins sees more than the threshold is split in two at the widest gap
# between its registers, each half driven from amid its own registers. On the touched top of flow commit 191c8f3,
# with a threshold of 55 ps, it split ten drivers and routed 38 nets clean, and sign-off's clocks check passed on
# the result (worst register clock pin 55.5 ps at TT, from 78.8 ps); but the copy of one tracker load gate took its
# clock over a feed branch of 72 ps at FF, and hold at FF fell to -17.8 ps on a scan input behind it. A hold round
# then puts delay cells ahead of the pins that one-corner probes find short of hold and routes them; after it
# sign-off's slack still read -11.2 ps of setup at SS on the enables of split gates' sibling parts and -3.4 ps of
# hold at FF on input paths. At sign-off's limit of 60 ps it splits three drivers, the hold round puts 122 delay
# cells, and the whole sign-off of the final stage's result passed (runs/pequin_rms_clock_slew.rst). The final
# stage reads the stage's database. Each step is a session of its own:
#   select   extract the touched database's wires, time func at TT, and list each clock driver one of whose
#            register clock pins sees more than the threshold
#   split    split those drivers, legalize the new and moved cells only, and route their nets globally
#   route    route the touched nets in detail, keeping every other wire; fails on any router violation
#   free     add the net of a pin that the router found without access to the nets routed again
#   hold     delay cells ahead of the pins that the hold probes list, setup repair by sizing, legalize, and route
#            the touched nets globally (round _hold, whose route, free, measure and timing steps follow)
#   measure  extract the result, and time it at TT for the clock pins' slew
#   timing   time a database at SS and FF in func with its extracted wires, input or result

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/top_timing_eco_edits.tcl
source flow/clock_pin_slew.tcl
set step $::env(CLOCK_SLEW_STEP)
set work $build_dir/clock_slew
set input $build_dir/5_5_timing_touch.odb
set result $build_dir/5_6_clock_slew.odb

# Slew at a register clock pin, in ps at TT, above which its driver is split: sign-off's limit, 60 ps
# The environment's CLOCK_SLEW_THRESHOLD overrides it, for trials. At 55 ps the stage split ten drivers, and the
# seven of them whose pins lay under 60 ps cost slack at SS and FF: a copy's load on its feed net delays the other
# branches there, and a gate copy's enable branch lengthens the enable net of its sibling parts. At 58 ps it split
# four, and the detailed route moved the wires of an untouched load gate net nearby (g_entry[2], from 57.2 to
# 87.7 ps). At 60 ps it splits the three drivers behind the 12 register pins over the limit.
set slew_threshold [expr {[info exists ::env(CLOCK_SLEW_THRESHOLD)] ? $::env(CLOCK_SLEW_THRESHOLD) : 60.0}]

# The round: empty for the split, _hold for the delay cells that the split's new clock wires call for
set round [expr {[info exists ::env(CLOCK_SLEW_ROUND)] ? $::env(CLOCK_SLEW_ROUND) : ""}]
if {$round ni {"" _hold}} {
  error "clock_slew: unknown round $round"
}
# Delay cell for hold, and the margin of the hold probes in ps, as in the timing mend
set delay_cell HB1xp67_ASAP7_75t_R

# Read a list, one record a line
proc read_list {name} {
  global work
  set channel [open $work/$name]
  set lines [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
  close $channel
  return $lines
}

# How a split driver's far half is fed, from the environment's CLOCK_SLEW_FEED:
#   inputs  a copy of the driver on the driver's own inputs, as the tree stage splits its channel groups and gates;
#           the driver's clock net, and a gate's enable nets, gain a branch and a pin. Both halves keep the
#           driver's latency. The load gates' enables kept 53 to 80 ps of setup at SS on the touched top.
#   output  a clock buffer fed from the driver's output; no other net changes, but the far half's clock comes one
#           buffer later, and the driver's net keeps its long wire to that buffer. Tried on the touched top with
#           clock gates fed so: a gate's kept half still saw 60.0 ps at TT, and hold at FF fell to -22.3 ps on a
#           scan input behind the buffer.
#   auto    output for a clock gate, inputs for a buffer
set feed [expr {[info exists ::env(CLOCK_SLEW_FEED)] ? $::env(CLOCK_SLEW_FEED) : "inputs"}]
if {$feed ni {inputs output auto}} {
  error "clock_slew: unknown feed $feed"
}

# Split a list of {iterm x y} sinks in two at the widest gap along the longer side of their box
# The tree stage's halving by count had left three of a gate's 16 registers 60 um from the other 13 in one half.
proc split_at_gap {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide > $tall ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]
}

# Split a clock driver in two at the widest gap between its registers, each half driven from amid it
# The driver keeps the half nearest to it and moves amid it; the other half takes a new driver fed as the feed
# setting says. Returns the new driver, its feed, and the counts of registers kept and moved.
proc split_in_two {inst index} {
  global feed clock_buffer
  set block [ord::get_db_block]
  set sinks [clock_sinks $inst]
  if {[llength $sinks] < 2} {
    error "clock_slew: [$inst getName] has [llength $sinks] register sinks"
  }
  lassign [$inst getLocation] x y
  set ranked {}
  foreach group [split_at_gap $sinks] {
    set distance 0
    foreach sink $group {
      set distance [expr {max($distance, abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y))}]
    }
    lappend ranked [list $distance $group]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set name clock_slew_split_$index
  set mode $feed
  if {$mode eq "auto"} {
    set mode [expr {[string match ICG* [[$inst getMaster] getName]] ? "output" : "inputs"}]
  }
  if {$mode eq "inputs"} {
    set copy [clock_copy $inst [lindex $ranked 1 1] $name]
  } else {
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
    [$copy findITerm A] connect [[$inst findITerm [clock_output $inst]] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    foreach sink [lindex $ranked 1 1] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    place_amid $copy [lindex $ranked 1 1]
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    place_amid $inst [lindex $ranked 0 1]
  }
  return [list $copy $mode [llength [lindex $ranked 0 1]] [llength [lindex $ranked 1 1]]]
}

switch $step {
  select {
    open_typical $input $work/input.spef
    set pins [clock_pin_slews]
    set channel [open $work/select.txt w]
    write_slews $channel $pins $slew_threshold
    close $channel
    # Each driver over the threshold once, with its count of register pins over it and their worst slew
    set drivers [dict create]
    set block [ord::get_db_block]
    foreach record $pins {
      lassign $record pin_name net_name slew kind
      if {$slew <= $slew_threshold || $kind ne "register"} continue
      set driver ""
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      if {$driver eq ""} {
        error "clock_slew: no driver on $net_name"
      }
      if {![dict exists $drivers $driver]} {
        dict set drivers $driver [list 0 $slew]
      }
      dict set drivers $driver [list [expr {[lindex [dict get $drivers $driver] 0] + 1}] \
        [lindex [dict get $drivers $driver] 1]]
    }
    set channel [open $work/drivers.txt w]
    dict for {name record} $drivers {
      puts $channel [list $name {*}$record]
    }
    close $channel
    puts "clock_slew: [dict size $drivers] clock drivers with register pins over $slew_threshold ps at TT"
  }
  split {
    read_db $input
    set block [ord::get_db_block]
    set layers [join $routing_layers -]
    set_routing_layers -signal $layers -clock [join $route_clock_layers -]
    set_global_routing_layer_adjustment $layers $route_adjustment
    global_route -start_incremental
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [$inst getLocation]
    }
    set channel [open $work/split.txt w]
    set index 0
    foreach line [read_list drivers.txt] {
      set inst [find_instance [lindex $line 0]]
      lassign [split_in_two $inst $index] copy mode kept moved
      puts $channel [format "%-60s %-20s keeps %2d registers, %s (%s, fed from the %s) takes %2d" \
        [$inst getName] [[$inst getMaster] getName] $kept [$copy getName] [[$copy getMaster] getName] \
        [expr {$mode eq "inputs" ? "driver's inputs" : "driver's output"}] $moved]
      incr index
    }

    # Legalize the new and moved cells only
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation] &&
          [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The nets of the new and moved cells
    set touched [dict create]
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
        incr moved
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
          }
        }
      }
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/clock_slew_congestion.rpt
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
      error "clock_slew: $open_supplies supply pins are on no net"
    }
    puts $channel "drivers split $index, cells added or moved $moved, their nets [dict size $touched]"
    close $channel
    write_db $work/placed.odb
    set list [open $work/touched_nets.txt w]
    foreach name [dict keys $touched] {
      puts $list [list $name]
    }
    close $list
  }
  route {
    read_db $work/placed$round.odb
    set block [ord::get_db_block]
    set names [lmap line [read_list touched_nets$round.txt] {lindex $line 0}]
    if {[file exists $work/freed.txt]} {
      lappend names {*}[lmap line [read_list freed.txt] {lindex $line 0}]
    }
    set names [lsort -unique $names]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "clock_slew: no net $name"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "clock_slew: wires of [llength $names] nets destroyed"
    set report $build_dir/reports/clock_slew_drc.rpt
    file delete $report
    detailed_route -output_drc $report -verbose 1
    set violations 0
    if {[file exists $report]} {
      set channel [open $report]
      set violations [regexp -all -line {^violation type} [read $channel]]
      close $channel
    }
    set channel [open $work/route$round.txt w]
    puts $channel "nets routed again [llength $names], router violations $violations"
    close $channel
    if {$violations} {
      error "clock_slew: $violations router violations"
    }
    write_db $result
  }
  free {
    # Give the net of the pin that the router found without access, from the last route's log
    read_db $work/placed$round.odb
    set block [ord::get_db_block]
    set name $::env(CLOCK_SLEW_PIN)
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "clock_slew: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock_slew: no net on pin $name"
    }
    set channel [open $work/freed.txt a]
    puts $channel [list [[$iterm getNet] getName] $name]
    close $channel
    puts "clock_slew: the wires of [[$iterm getNet] getName] are routed again, to free $name"
  }
  hold {
    # Delay cells ahead of the pins that the one-corner probes find short of hold, as the timing mend puts them,
    # and setup repair by sizing at SS; legalize the new and resized cells and route their nets globally
    open_stage_corners $result
    foreach corner {slow fast} {
      read_spef -corner $corner $work/result.spef
    }
    set ::clock_tree_built 1
    prepare_timing $sdc_dir/func.sdc
    set block [ord::get_db_block]
    set layers [join $routing_layers -]
    set_routing_layers -signal $layers -clock [join $route_clock_layers -]
    set_global_routing_layer_adjustment $layers $route_adjustment
    global_route -start_incremental
    proc footprint {inst} {
      return [regsub {_[A-Z]+$} [[$inst getMaster] getName] {}]
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [footprint $inst] {*}[$inst getLocation]]
    }
    set counts [dict create]
    set starts [dict create]
    foreach file [glob $work/hold_*.txt] {
      foreach line [read_list [file tail $file]] {
        lassign $line name count slack mended from
        if {![dict exists $counts $name] || [dict get $counts $name] < $count} {
          dict set counts $name $count
          dict set starts $name $from
        }
      }
    }
    unset_dont_use [get_lib_cells */$delay_cell]
    set channel [open $work/hold.txt w]
    set added 0
    dict for {name count} $counts {
      if {$count == 0} continue
      set pin [find_pin $name]
      if {$pin eq ""} {
        error "clock_slew: no pin $name"
      }
      lassign [insert_hold_cells $pin $count [lindex [get_lib_cells */$delay_cell] 0] clock_slew_hold \
        [dict get $starts $name]] taken target
      incr added $taken
      if {$taken < $count || $target ne $name} {
        puts $channel "$name takes $taken of $count delay cells, ahead of $target"
      }
    }
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      -max_utilization $repair_max_utilization
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [list [footprint $inst] {*}[$inst getLocation]] &&
          [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [list [footprint $inst] {*}[$inst getLocation]]} {
        incr changed
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
          }
        }
      }
    }
    global_route -end_incremental -congestion_report_file $build_dir/reports/clock_slew_hold_congestion.rpt
    global_connect
    puts $channel "delay cells $added ahead of [dict size $counts] pins; cells added, resized or moved $changed, their nets [dict size $touched]"
    close $channel
    write_db $work/placed_hold.odb
    set list [open $work/touched_nets_hold.txt w]
    foreach name [dict keys $touched] {
      puts $list [list $name]
    }
    close $list
  }
  measure {
    open_typical $result $work/result.spef
    set channel [open $work/measure$round.txt w]
    write_slews $channel [clock_pin_slews] $slew_threshold
    close $channel
  }
  timing {
    set which $::env(CLOCK_SLEW_DB)
    open_stage_corners [dict get [dict create input $input result $result] $which]
    foreach corner {slow fast} {
      read_spef -corner $corner $work/$which.spef
    }
    set ::clock_tree_built 1
    prepare_timing $sdc_dir/func.sdc
    set channel [open $work/timing_$which$round.txt w]
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      foreach side {max min} check {setup hold} {
        puts $channel [format "%-6s %-5s %-5s worst %7.1f ps, total %9.1f ps" $which $corner $check \
          [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      }
    }
    # The worst paths through the registers of the split drivers and their copies
    set drivers [lmap line [read_list drivers.txt] {find_instance [lindex $line 0]}]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match clock_slew_split_* [$inst getName]]} {
        lappend drivers $inst
      }
    }
    set registers {}
    foreach inst $drivers {
      foreach sink [clock_sinks $inst] {
        lappend registers [string map {\\ {}} [[[lindex $sink 0] getInst] getName]]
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
    error "clock_slew: unknown step $step"
  }
}
