# Flat timing across the levels

set check_name flat_timing
if {[catch {source scripts/flat_session.tcl} message]} {
  puts "$check_name: FAIL (could not run: $message)"
  exit 1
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
  puts "$check_name: wrote $report"

  judge "$check slack" [expr {$worst >= 0}] [format "worst %.1f ps, total negative %.1f ps at %s" $worst $total $corner]

} message]} {
  puts "$check_name: FAIL (could not run: $message)"
  exit 1
}

finish_checks
