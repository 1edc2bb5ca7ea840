# Flat timing across the levels

set check_name flat_timing
if {[catch {source scripts/flat_session.tcl} message]} {
  puts "$check_name: FAIL (could not run: $message)"
  exit 1
}

# Name where a path's start or end lies: a port, the top, or the tile copy that holds it
proc place_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set top [sta::top_instance]
  set instance [$pin instance]
  while {[$instance parent] ne $top} {
    set instance [$instance parent]
  }
  if {[$instance is_leaf]} {
    return top
  }
  return [get_full_name $instance]
}

# Name the class of a path from the places of its ends
proc path_class {start finish} {
  if {$start eq "port"} {
    return input
  }
  if {$finish eq "port"} {
    return output
  }
  if {$start eq "top" && $finish eq "top"} {
    return "inside the top"
  }
  if {$start eq "top" || $finish eq "top"} {
    return "between the top and a tile"
  }
  if {$start ne $finish} {
    return "between tiles"
  }
  return "inside a tile"
}

if {[catch {

  # Open the session
  # CORNER=SS checks setup and CORNER=FF checks hold. CHECK=setup or hold names the check at another corner.
  set session [open_flat_session]
  set corner [dict get $session corner]
  set check [setting CHECK [dict get {SS setup TT setup FF hold} $corner]]
  if {$check ni {setup hold}} {
    error "CHECK $check is neither setup nor hold"
  }
  set side [dict get {setup max hold min} $check]
  set level [dict get $session level]
  set report [setting REPORT [dict get $session build]/checks/flat_timing_${level}_$corner.txt]
  file mkdir [file dirname $report]
  check_annotation

  # Time the design
  puts "$check_name: timing $check at $corner"
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    error "cannot read the worst slack ($worst) or the total negative slack ($total)"
  }
  if {abs($worst) > 1e20} {
    error "no path is constrained for $check"
  }

  # Write the report
  set channel [open $report w]
  puts $channel "Flat $check timing of $level at $corner"
  puts $channel "Netlists: [join [dict get $session netlists] {, }]"
  if {[dict get $session parasitics] eq "spef"} {
    puts $channel "Parasitics: [join [dict get $session spefs] {, }]"
  } else {
    puts $channel "Parasitics: none"
  }
  puts $channel "Constraints: [dict get $session sdc], [dict get $session clocks] clocks"
  puts $channel [format "Worst slack %.1f ps, total negative slack %.1f ps" $worst $total]
  puts $channel ""
  puts $channel [captured report_checks -path_delay $side -group_path_count 1 -format end]
  close $channel
  report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report

  # Add the worst hops between the tiles
  if {[dict get $session hierarchical]} {
    set hops [get_pins -quiet [lmap instance [dict get $session tiles] {
      set instance "$instance/ring_*_out*"}]]
    if {[llength $hops] == 0} {
      error "no ring output pins on the tiles"
    }
    set channel [open $report a]
    puts $channel "\nWorst paths through the tiles' ring outputs"
    close $channel
    report_checks -path_delay $side -through $hops -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
  }

  # Sort each endpoint's worst path by where it starts and ends
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no path ends found for $check"
  }
  set worst_of {}
  set failing_of {}
  set failing {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set class [path_class [place_of $start] [place_of $finish]]
    set slack [ps [$end slack]]
    set path "[get_full_name $start] to [get_full_name $finish]"
    if {![dict exists $worst_of $class] || $slack < [lindex [dict get $worst_of $class] 0]} {
      dict set worst_of $class [list $slack $path]
    }
    if {$slack < 0} {
      dict set failing [get_full_name $finish] 1
      dict set failing_of $class [get_full_name $finish] 1
    }
  }

  # Add the worst path of each class
  set channel [open $report a]
  puts $channel "\nWorst path of each class ([llength $ends] path ends, [dict size $failing] endpoints failing)"
  foreach class {input output "inside the top" "between the top and a tile" "between tiles" "inside a tile"} {
    if {![dict exists $worst_of $class]} {
      puts $channel [format "  %-27s no path" $class]
      note "$class paths" "none"
      continue
    }
    lassign [dict get $worst_of $class] slack path
    set count [expr {[dict exists $failing_of $class] ? [dict size [dict get $failing_of $class]] : 0}]
    puts $channel [format "  %-27s %8.1f ps  %5d failing  %s" $class $slack $count $path]
    note "$class paths" [format "worst %.1f ps, %d endpoints failing, %s" $slack $count $path]
  }
  close $channel
  puts "$check_name: wrote $report"

  judge "$check slack" [expr {$worst >= 0}] [format "worst %.1f ps, total negative %.1f ps at %s" $worst $total $corner]

} message]} {
  puts "$check_name: FAIL (could not run: $message)"
  exit 1
}

finish_checks
