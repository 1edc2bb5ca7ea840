# Threshold flavour swaps on the routed database

# A cell has the same footprint and pins in every threshold flavour, so swapping it to SLVT needs no routing and
# keeps the extracted wires. The final stage uses this to mend the last setup and slew misses that extraction
# shows, then checks hold at the fast corner and takes back each swap on a path that misses hold.

# Give the SLVT twin of a cell's master, or nothing
proc slvt_twin {cell} {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $twin]} {
    return ""
  }
  return [lindex $twin 0]
}

# Swap one cell and remember its old master
proc swap_to_slvt {cell} {
  global flavour_swaps
  set twin [slvt_twin $cell]
  if {$twin eq ""} {
    return 0
  }
  set name [get_full_name $cell]
  if {![dict exists $flavour_swaps $name]} {
    dict set flavour_swaps $name [get_property [get_lib_cells -of_objects $cell] name]
  }
  replace_cell $cell $twin
  return 1
}

# Swap the cells of the worst setup paths at the slow corner until they meet the margin
proc swap_setup_paths {margin rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -slack_max $margin]
    if {![llength $ends]} {
      return
    }
    set swapped 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || [get_property $pin direction] ne "output"} continue
        if {[regexp {DFF|SDF|DHL|DLL|ICG} [get_property [get_lib_cells -of_objects $cell] name]]} continue
        if {[get_property $cell is_macro]} continue
        incr swapped [swap_to_slvt $cell]
      }
    }
    puts "flavour_eco: setup round $round, [llength $ends] endpoints under $margin ps, $swapped cells swapped"
    if {!$swapped} {
      return
    }
  }
}

# Swap the drivers of pins over their slew limit
proc swap_slew_drivers {} {
  set swapped 0
  with_output_to_variable report {report_check_types -max_slew -violators}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      error "flavour_eco: no pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      incr swapped [swap_to_slvt [get_cells -of_objects $driver]]
    }
  }
  puts "flavour_eco: $swapped slew drivers swapped"
}

# Take back the swaps on paths that miss hold at the fast corner
proc restore_hold_paths {} {
  global flavour_swaps
  set restored 0
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -slack_max 0] {
    foreach point [get_property $end points] {
      foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
        set name [get_full_name $cell]
        if {[dict exists $flavour_swaps $name]} {
          replace_cell $cell [lindex [get_lib_cells */[dict get $flavour_swaps $name]] 0]
          dict unset flavour_swaps $name
          incr restored
        }
      }
    }
  }
  puts "flavour_eco: $restored swaps taken back for hold"
}
