# Last threshold flavour touches on the top's routed database, after the timing ECO's second round
#
# Sign-off of the second round's result read two misses that no wire needs to change for: setup -6.8 ps at SS into
# the enable of one of the tracker's load gates, whose setup time at the gate's LVT flavour is 57 ps, and hold
# -3.5 ps at FF on input paths from mesh_rx_flit to the receive register, whose buffers are LVT and SLVT with 95 ps
# of setup slack. A flavour swap keeps each cell's footprint, pins and wires, so this stage routes nothing:
#   - a clock gate whose enable misses setup at SS by the margin takes its SLVT flavour, and keeps it only if the
#     registers behind it then keep the margin of setup at SS and of hold at FF;
#   - the buffers and gates on paths that miss hold at FF by the margin take the RVT flavour, the slowest, as far
#     as the setup slack at SS of their pins keeps the setup margin.
# It times func with both corners loaded and the kit's clock gate views, which the test modes share on these paths.

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/flavour_eco.tcl
set work $build_dir/timing_touch
file mkdir $work

# Apply the chosen flavours in a session of its own, since extraction rewrites the wires held in the database, and
# a stream written from such a database lost six M2 wires where the router had left segments a few nm long
if {[info exists ::env(TOUCH_APPLY)]} {
  read_db $build_dir/5_4_timing_mend.odb
  set channel [open $work/flavours.txt]
  set count 0
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [[ord::get_db_block] findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      error "timing_touch: no instance $name or master $master"
    }
    $inst swapMaster $new
    incr count
  }
  close $channel
  write_db $build_dir/5_5_timing_touch.odb
  puts "timing_touch: $count flavours applied; wrote $build_dir/5_5_timing_touch.odb"
  exit
}

# Margins in ps: setup and hold that the edits aim for, and setup that a slowed cell keeps
set setup_margin 5.0
set hold_margin 5.0
set setup_keep 30.0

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

# Give a cell's RVT twin, or nothing
proc rvt_twin {cell} {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
  if {![llength $twin]} {
    return ""
  }
  return [lindex $twin 0]
}

# Give the worst setup slack at SS and hold slack at FF over the registers that a clock gate drives
proc gated_slacks {gate} {
  set setup 1e9
  set hold 1e9
  set gclk [get_pins -of_objects $gate -filter "direction==output"]
  foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $gclk] -filter "direction==input"] {
    set cell [get_cells -of_objects $sink]
    foreach pin [get_pins -of_objects $cell] {
      set value [get_property $pin slack_max]
      if {$value ne "" && $value < $setup} {
        set setup $value
      }
      if {[get_property $pin direction] eq "input"} {
        set value [get_property $pin slack_min]
        if {$value ne "" && $value < $hold} {
          set hold $value
        }
      }
    }
  }
  return [list $setup $hold]
}

# Extract the routed wires, as the final stage does
open_stage_corners $build_dir/5_4_timing_mend.odb
source $kit_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $work/input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $work/input.spef
}
set ::clock_tree_built 1
prepare_timing $sdc_dir/func.sdc
set summary [open $work/summary.txt w]
summarize $summary routed
set original [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
set channel [open $work/touches.txt w]

# Clock gates whose enable misses setup
# The path ends are read into names first, since timing again makes them stale.
set ends {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -slack_max $setup_margin] {
  lappend ends [get_full_name [get_property $end endpoint]]
}
set gates 0
foreach end_name [lsort -unique $ends] {
  # Pass over an end that the escaped name does not find, such as an SRAM's bus pin, since no clock gate has one
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $end_name]]
  if {![llength $pin]} {
    puts $channel "end passed over, no pin by its name: $end_name"
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![string match ICG* $master] || [slvt_twin $cell] eq "" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
  set name [get_full_name $cell]
  set before [get_property $pin slack_max]
  replace_cell $cell [slvt_twin $cell]
  lassign [gated_slacks $cell] setup hold
  set after [get_property $pin slack_max]
  if {$setup < $setup_margin || $hold < $hold_margin} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    puts $channel [format "gate kept %s: enable %.1f to %.1f ps, registers behind it then setup %.1f ps, hold %.1f ps" \
      $name $before $after $setup $hold]
  } else {
    puts $channel [format "gate SLVT %s: enable %.1f to %.1f ps, registers behind it setup %.1f ps, hold %.1f ps" \
      $name $before $after $setup $hold]
    incr gates
  }
}

# Cells on paths that miss hold, to the RVT flavour
# Each round times the design again; the path ends are read into names first, since a swap makes them stale.
set slowed 0
for {set round 0} {$round < 4} {incr round} {
  set candidates {}
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -slack_max $hold_margin] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell] || [get_property $pin direction] ne "output"} continue
      if {[get_property $cell is_macro] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
      if {[regexp {DFF|SDF|DHL|DLL|ICG} [get_property [get_lib_cells -of_objects $cell] name]]} continue
      lappend candidates [list [get_full_name $cell] [get_full_name $pin]]
    }
  }
  set swapped 0
  foreach candidate [lsort -unique $candidates] {
    lassign $candidate name pin_name
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set twin [rvt_twin $cell]
    if {$twin eq ""} continue
    set master [get_property [get_lib_cells -of_objects $cell] name]
    replace_cell $cell $twin
    set setup [get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] slack_max]
    if {$setup < $setup_keep} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    puts $channel [format "hold RVT %s: was %s, setup %.1f ps after" $name $master $setup]
    incr swapped
  }
  incr slowed $swapped
  puts "timing_touch: hold round $round, [llength [lsort -unique $candidates]] cells on short paths, $swapped slowed"
  if {!$swapped} break
}
close $channel
summarize $summary touched
puts $summary "clock gates to SLVT $gates, cells to RVT $slowed"
close $summary

# List each touched cell with its new master, by its database name, and apply the list in a session of its own
set channel [open $work/flavours.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] ne [[$inst getMaster] getName]} {
    puts $channel [list $name [[$inst getMaster] getName]]
  }
}
close $channel
puts "timing_touch: $gates clock gates to SLVT, $slowed cells to RVT"
exec env TOUCH_APPLY=1 openroad -no_init -no_splash -exit flow/top_timing_touch.tcl >@ stdout 2>@ stderr
