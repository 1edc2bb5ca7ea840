# Clock arrival checks

set check_name clock_checks
if {[catch {source scripts/flat_session.tcl} message]} {
  puts "$check_name: FAIL (could not run: $message)"
  exit 1
}

# Measure the rising clock arrivals at one register clock pin
# Return the early and late arrival of each clock's rising edge, less the edge's own time. An inverted clock is
# left out.
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock} [$path tag] -> clock source] || $source ne "^"} {
        continue
      }
      set time [ps [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  set arrivals {}
  dict for {clock sides} $found {
    if {[dict exists $sides min] && [dict exists $sides max]} {
      dict set arrivals $clock [list [dict get $sides min] [dict get $sides max]]
    }
  }
  return $arrivals
}

# Sum up the arrivals of a set of registers
# Skew is taken on the undrated arrival, midway between early and late, and insertion on the late arrival.
proc spread {arrivals names} {
  set middles {}
  set lates {}
  foreach name $names {
    lassign [dict get $arrivals $name] early late
    lappend middles [expr {($early + $late) / 2.0}]
    lappend lates $late
  }
  if {[llength $middles] == 0} {
    error "no registers to measure"
  }
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  set mean [expr {[tcl::mathop::+ {*}$middles] / double([llength $middles])}]
  return [dict create count [llength $middles] low $low high $high skew [expr {$high - $low}] mean $mean \
    late [tcl::mathfunc::max {*}$lates]]
}

# Find the registers of one clock on paths to and from a set of pins or ports
proc port_registers {objects registers} {
  set found {}
  if {[llength $objects] == 0} {
    return $found
  }
  foreach instance [concat \
      [get_fanout -from $objects -endpoints_only -only_cells -flat] \
      [get_fanin -to $objects -startpoints_only -only_cells -flat]] {
    set name [get_full_name $instance]
    if {[dict exists $registers $name]} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

if {[catch {

  # Open the session
  set session [open_flat_session]
  set corner [dict get $session corner]
  set level [dict get $session level]
  set hierarchical [dict get $session hierarchical]
  set tiles [dict get $session tiles]
  set report [setting REPORT [dict get $session build]/checks/clock_checks_${level}_$corner.txt]
  file mkdir [file dirname $report]
  if {[dict get $session clocks] eq "ideal"} {
    note "clocks" "ideal, so every arrival is the clock's ideal latency"
  }

  # Take the limits
  # The tile alone is held to the ring clock's limit less the planned trunk of 300 ps at the top.
  set ring_clock [setting RING_CLOCK ring_clk]
  set divided_clock [setting DIVIDED_CLOCK axi_clk]
  set ring_insertion_limit [setting RING_INSERTION_LIMIT 600]
  set divided_insertion_limit [setting DIVIDED_INSERTION_LIMIT 710]
  set tile_insertion_limit [setting TILE_INSERTION_LIMIT 300]
  set tile_skew_limit [setting TILE_SKEW_LIMIT 80]
  set level_skew_limit [setting LEVEL_SKEW_LIMIT 100]
  set neighbour_limit [setting NEIGHBOUR_SKEW_LIMIT 40]
  set port_limit [setting PORT_SKEW_LIMIT 40]
  set slot_patterns [setting SLOT_PATTERNS {ring_sb_out* ring_nb_out*}]
  set tile_port_patterns [setting TILE_PORT_PATTERNS {ring_* agent_*}]
  set top_port_patterns [setting TOP_PORT_PATTERNS {mesh_*}]
  set skipped_cells [setting SKIPPED_CELLS {ICG* fakeram*}]

  # Time the design
  puts "$check_name: timing at $corner"
  set worst [worst_slack -max]
  if {![string is double -strict $worst]} {
    error "timing did not run"
  }

  # Measure the arrival at every register
  set clocks [list $ring_clock]
  if {$hierarchical} {
    lappend clocks $divided_clock
  }
  foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "no clock $clock"
    }
  }
  set arrivals {}
  set unclocked {}
  set measured 0
  foreach pin [all_registers -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance ref_name]
    set skip 0
    foreach pattern $skipped_cells {
      if {[string match $pattern $cell]} {
        set skip 1
      }
    }
    if {$skip} continue
    incr measured
    set found [clock_arrivals $pin]
    if {[dict size $found] == 0} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {clock times} $found {
      dict set arrivals $clock [get_full_name $instance] $times
    }
  }
  judge "clocked registers" [expr {$measured > 0 && [llength $unclocked] == 0}] [format \
    "%d registers, %d without a rising clock arrival%s" $measured [llength $unclocked] \
    [expr {[llength $unclocked] ? ": [join [lrange $unclocked 0 4] {, }]" : ""}]]
  foreach clock $clocks {
    if {![dict exists $arrivals $clock]} {
      error "$clock reaches no register"
    }
    puts "$check_name: measured $clock at [dict size [dict get $arrivals $clock]] registers"
  }
  set ring [dict get $arrivals $ring_clock]
  set lines {}

  # Check the insertion delay of each clock at the slow corner
  set insertion_limits [dict create $ring_clock $ring_insertion_limit $divided_clock $divided_insertion_limit]
  if {!$hierarchical} {
    dict set insertion_limits $ring_clock $tile_insertion_limit
  }
  foreach clock $clocks {
    set figures [spread [dict get $arrivals $clock] [dict keys [dict get $arrivals $clock]]]
    set limit [dict get $insertion_limits $clock]
    set detail [format "%s at %d registers, latest %.1f ps, mean %.1f ps, limit %s ps at SS" \
      $clock [dict get $figures count] [dict get $figures late] [dict get $figures mean] $limit]
    lappend lines [format "%-8s insertion latest %7.1f ps, mean %7.1f ps over %d registers" \
      $clock [dict get $figures late] [dict get $figures mean] [dict get $figures count]]
    if {$corner eq "SS"} {
      judge "$clock insertion" [expr {[dict get $figures late] <= $limit}] $detail
    } else {
      note "$clock insertion" "$detail, not judged at $corner"
    }
  }

  # Sort the ring clock's registers by tile copy
  # In the tile alone, the whole level is one copy.
  set copies {}
  if {$hierarchical} {
    foreach instance $tiles {
      dict set copies $instance {}
    }
    set top_registers {}
    foreach name [dict keys $ring] {
      set owner [lindex [split $name /] 0]
      if {[dict exists $copies $owner]} {
        dict lappend copies $owner $name
      } else {
        lappend top_registers $name
      }
    }
  } else {
    dict set copies $level [dict keys $ring]
  }

  # Check the skew within each tile copy
  set worst_tile 0.0
  set wide {}
  dict for {copy names} $copies {
    if {[llength $names] == 0} {
      error "$copy has no $ring_clock register"
    }
    set figures [spread $ring $names]
    set worst_tile [expr {max($worst_tile, [dict get $figures skew])}]
    if {[dict get $figures skew] > $tile_skew_limit} {
      lappend wide [format "%s %.1f ps" $copy [dict get $figures skew]]
    }
    lappend lines [format "%-8s %5d registers, arrival %7.1f to %7.1f ps, skew %6.1f ps, mean %7.1f ps" \
      $copy [dict get $figures count] [dict get $figures low] [dict get $figures high] [dict get $figures skew] \
      [dict get $figures mean]]
  }
  set over [expr {$hierarchical ? "over [dict size $copies] copies" : "in the tile alone"}]
  set detail [format "worst %.1f ps %s, limit %s ps" $worst_tile $over $tile_skew_limit]
  if {[llength $wide]} {
    append detail ": [join $wide {, }]"
  }
  judge "skew within the tile" [expr {[llength $wide] == 0}] $detail

  # Check the skew across the levels and between neighbouring tiles' slot registers
  if {$hierarchical} {
    set figures [spread $ring [dict keys $ring]]
    lappend lines [format "%-8s %5d registers, arrival %7.1f to %7.1f ps, skew %6.1f ps (top alone %6.1f ps)" \
      all [dict get $figures count] [dict get $figures low] [dict get $figures high] [dict get $figures skew] \
      [dict get [spread $ring $top_registers] skew]]
    judge "skew across the levels" [expr {[dict get $figures skew] <= $level_skew_limit}] [format \
      "%.1f ps over %d %s registers of the top and the tiles, limit %s ps" \
      [dict get $figures skew] [dict get $figures count] $ring_clock $level_skew_limit]

    set slot_means {}
    foreach copy $tiles {
      set slots {}
      foreach name [dict get $copies $copy] {
        set local [string range $name [string length $copy/] end]
        foreach pattern $slot_patterns {
          if {[string match $pattern $local]} {
            lappend slots $name
            break
          }
        }
      }
      if {[llength $slots] == 0} {
        error "$copy has no slot register matching [join $slot_patterns { or }]"
      }
      set figures [spread $ring $slots]
      lappend slot_means [dict get $figures mean]
      lappend lines [format "%-8s %5d slot registers, mean %7.1f ps" $copy [dict get $figures count] \
        [dict get $figures mean]]
    }
    set worst_pair 0.0
    set far {}
    for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
      set next [expr {$index + 1}]
      set difference [expr {abs([lindex $slot_means $index] - [lindex $slot_means $next])}]
      set worst_pair [expr {max($worst_pair, $difference)}]
      if {$difference > $neighbour_limit} {
        lappend far [format "%s to %s %.1f ps" [lindex $tiles $index] [lindex $tiles $next] $difference]
      }
    }
    set detail [format "worst %.1f ps between the slot register means of neighbouring tiles, target %s ps" \
      $worst_pair $neighbour_limit]
    if {[llength $far]} {
      append detail ": [join $far {, }]"
    }
    judge "skew between neighbouring tiles" [expr {[llength $far] == 0}] $detail
  }

  # Find the ring clock's port registers
  # Each tile's ring and agent ports are pins of its copy at the top, and the mesh port is the top's own.
  set objects {}
  if {$hierarchical} {
    foreach copy $tiles {
      foreach pattern $tile_port_patterns {
        lappend objects {*}[get_pins -quiet $copy/$pattern]
      }
    }
    foreach pattern $top_port_patterns {
      lappend objects {*}[get_ports -quiet $pattern]
    }
  } else {
    foreach pattern $tile_port_patterns {
      lappend objects {*}[get_ports -quiet $pattern]
    }
  }
  set port_names [port_registers $objects $ring]
  if {[llength $port_names] == 0} {
    error "no $ring_clock register lies on a port path"
  }

  # Check the port registers against their mean
  set figures [spread $ring $port_names]
  set mean [dict get $figures mean]
  set outliers {}
  set worst_offset 0.0
  foreach name $port_names {
    lassign [dict get $ring $name] early late
    set offset [expr {($early + $late) / 2.0 - $mean}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
    }
    if {abs($offset) > $port_limit} {
      lappend outliers [list $offset $name]
    }
  }
  set outliers [lsort -real -decreasing -index 0 [lmap item $outliers {
    list [expr {abs([lindex $item 0])}] [lindex $item 1] [lindex $item 0]}]]
  lappend lines [format "ports    %5d registers, arrival %7.1f to %7.1f ps, mean %7.1f ps" \
    [dict get $figures count] [dict get $figures low] [dict get $figures high] $mean]
  set detail [format "%d registers on %s port paths, mean %.1f ps, farthest %+.1f ps, limit %s ps at %s" \
    [dict get $figures count] $ring_clock $mean $worst_offset $port_limit $corner]
  if {[llength $outliers]} {
    append detail ": [llength $outliers] outside, such as [join [lmap item [lrange $outliers 0 2] {
      format "%s %+.1f ps" [lindex $item 1] [lindex $item 2]}] {, }]"
  }
  judge "port registers" [expr {[llength $outliers] == 0}] $detail

  # Give the forwarded clock's arrival at its pin beside the register port's registers
  # The AXI4-Lite budgets count from the mean arrival of the divided clock at the registers on those ports' paths,
  # and the master is clocked from the forwarded clock, so both go into the integration notes.
  if {$hierarchical} {
    set forwarded_port [setting FORWARDED_PORT axi_aclk]
    set register_port_patterns [setting REGISTER_PORT_PATTERNS {axi_aw* axi_w* axi_b* axi_ar* axi_r* axi_aresetn irq}]
    set forwarded [clock_arrivals [sta::find_pin $forwarded_port]]
    if {![dict exists $forwarded $forwarded_port]} {
      error "the forwarded clock $forwarded_port has no rising edge at its pin"
    }
    lassign [dict get $forwarded $forwarded_port] early late
    set divided [dict get $arrivals $divided_clock]
    set register_names [port_registers [get_ports -quiet $register_port_patterns] $divided]
    if {[llength $register_names] == 0} {
      error "no $divided_clock register lies on a register port path"
    }
    set figures [spread $divided $register_names]
    lappend lines [format "%-8s at its pin %7.1f to %7.1f ps, %d register port registers at mean %7.1f ps" \
      $forwarded_port $early $late [dict get $figures count] [dict get $figures mean]]
    note "forwarded clock" [format "%s leaves its pin %.1f ps early and %.1f ps late after the edge at clk, and\
 %s reaches the %d registers on the register port's paths at a mean of %.1f ps, at %s" $forwarded_port $early \
      $late $divided_clock [dict get $figures count] [dict get $figures mean] $corner]
  }

  # Write the report
  set channel [open $report w]
  puts $channel "Clock arrivals of $level at $corner, [dict get $session clocks] clocks"
  puts $channel "Netlists: [join [dict get $session netlists] {, }]"
  puts $channel ""
  puts $channel [join $lines \n]
  close $channel
  puts "$check_name: wrote $report"

} message]} {
  puts "$check_name: FAIL (could not run: $message)"
  exit 1
}

finish_checks
