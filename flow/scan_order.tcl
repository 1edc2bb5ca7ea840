# Scan chain order by clock gate group

# Name a flop's clock group
# The group is the clock gate that drives the flop's clock pin, through buffers and inverters, or else the
# clock port or cell whose free clock it takes. Gated registers' clocks arrive at other times than free ones, so
# a scan hop within a group needs little hold repair.
proc scan_clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? "free [[lindex $ports 0] getName]" : "free [$net getName]"}]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate [$cell getName]"
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return "driver [$cell getName]"
    }
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return "free"
}

# Close a tour through a set of flops
# The strips span the set's width and are taken alternately by a path south and a path back north, each turning
# like a serpentine, so that a walk that enters the tour anywhere ends one hop from where it entered. A strip
# of height h holds flops of density d about 1/(d*h) apart along it and h/3 across, which sums least at
# h = sqrt(3/d).
proc scan_tour {members} {
  set count [llength $members]
  if {$count < 4} {
    return [lsort -integer -decreasing -index 2 $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x1 - $x0)) * max(1.0, double($y1 - $y0))}]
  set pitch [expr {sqrt(3.0 * $area / $count)}]
  set strips [expr {max(2, 2 * int(round(($y1 - $y0) / $pitch / 2.0)))}]
  set height [expr {max(1.0, double($y1 - $y0 + 1) / $strips)}]
  set half [expr {$strips / 2}]

  # Number the strips along the tour
  # The south path takes the even strips from the north and starts west to east. The north path takes the odd
  # ones from the south and starts on the side where the south path ended, so that both turns stay short.
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set strip [expr {min($strips - 1, int(($y1 - $y) / $height))}]
    if {$strip % 2 == 0} {
      set step [expr {$strip / 2}]
      set east [expr {$step % 2 == 0}]
    } else {
      set step [expr {$half + ($strips - 1 - $strip) / 2}]
      set east [expr {($step - $half) % 2 == 0 ? $half % 2 == 0 : $half % 2 == 1}]
    }
    lappend keyed [list $step [expr {$east ? $x : -$x}] $member]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [scan_untangle [lmap entry $keyed {lindex $entry 2}]]
}

# Shorten a closed tour
# Two hops are swapped for the two that join their ends the other way round wherever that is shorter, which
# takes out the long hops that the strips leave across gaps in a group. Eight passes over the tour suffice.
proc scan_untangle {tour} {
  set count [llength $tour]
  if {$count < 5} {
    return $tour
  }
  set xs [lmap member $tour {lindex $member 1}]
  set ys [lmap member $tour {lindex $member 2}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set moves 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set k [expr {($j + 1) % $count}]
        if {$k == $i} continue
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs $k]
        set dy [lindex $ys $k]
        set ac [expr {abs($ax - $cx) + abs($ay - $cy)}]
        set bd [expr {abs($bx - $dx) + abs($by - $dy)}]
        set cd [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$ac + $bd >= $ab + $cd} continue

        # Reverse the stretch between the two hops
        set first [expr {$i + 1}]
        set tour [concat [lrange $tour 0 $i] [lreverse [lrange $tour $first $j]] [lrange $tour $j+1 end]]
        set xs [concat [lrange $xs 0 $i] [lreverse [lrange $xs $first $j]] [lrange $xs $j+1 end]]
        set ys [concat [lrange $ys 0 $i] [lreverse [lrange $ys $first $j]] [lrange $ys $j+1 end]]
        set bx [lindex $xs $i+1]
        set by [lindex $ys $i+1]
        set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
        incr moves
      }
    }
    if {$moves == 0} break
  }
  return $tour
}

# Measure from a flop to a point
proc scan_distance {member point} {
  return [expr {abs([lindex $member 1] - [lindex $point 0]) + abs([lindex $member 2] - [lindex $point 1])}]
}

# Find the flop nearest to a point
proc scan_nearest {members point} {
  set best 0
  set best_distance ""
  set index 0
  foreach member $members {
    set distance [scan_distance $member $point]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Walk a tour round from its flop nearest to a point
proc scan_walk {tour point} {
  set start [lindex [scan_nearest $tour $point] 0]
  return [concat [lrange $tour $start end] [lrange $tour 0 [expr {$start - 1}]]]
}

# Order the flops of every chain
# Flops are {inst x y}, and each chain starts and ends at a point {x y}. The chains' lengths differ by one flop at
# most. Whole groups go in first, largest first, each into the chain with room whose middle lies nearest to the
# group's centre. The flops of groups that fit nowhere whole are then dealt out north to south into the room
# left, so that each chain takes the parts of them that lie beside its pins. Each chain walks its parts one by
# one, each as a closed tour entered next to the chain's position, and the part nearest its end last. Returns
# a list for each chain of {part position inst}.
proc scan_order {flops chains starts ends} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [scan_clock_group [lindex $flop 0]] $flop
  }
  set ::scan_group_count [dict size $groups]

  # Give each chain its length and middle
  set total [llength $flops]
  set room {}
  set middles {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend room [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    lassign [lindex $starts $chain] x0 y0
    lassign [lindex $ends $chain] x1 y1
    lappend middles [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }

  # Place whole groups
  set sizes {}
  foreach name [dict keys $groups] {
    lappend sizes [list $name [llength [dict get $groups $name]]]
  }
  set sizes [lsort -index 0 $sizes]
  set sizes [lsort -integer -decreasing -index 1 $sizes]
  set parts [lrepeat $chains {}]
  set dealt {}
  foreach entry $sizes {
    lassign $entry name size
    set members [dict get $groups $name]
    set centre [list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $size}] \
      [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / $size}]]
    set best ""
    for {set chain 0} {$chain < $chains} {incr chain} {
      if {[lindex $room $chain] < $size} continue
      set distance [scan_distance [list {} {*}[lindex $middles $chain]] $centre]
      if {$best eq "" || $distance < $best_distance} {
        set best $chain
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      foreach member $members {
        lappend dealt [list $name $member [lindex $member 2]]
      }
      continue
    }
    lset room $best [expr {[lindex $room $best] - $size}]
    lset parts $best [concat [lindex $parts $best] [list $name $members]]
  }

  # Deal the rest by location
  set dealt [lsort -integer -decreasing -index 2 $dealt]
  set order_north {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend order_north [list $chain [lindex $middles $chain 1]]
  }
  set next 0
  foreach entry [lsort -integer -decreasing -index 1 $order_north] {
    set chain [lindex $entry 0]
    set share [lrange $dealt $next [expr {$next + [lindex $room $chain] - 1}]]
    incr next [lindex $room $chain]
    set split [dict create]
    foreach item $share {
      dict lappend split [lindex $item 0] [lindex $item 1]
    }
    dict for {name members} $split {
      lset parts $chain [concat [lindex $parts $chain] [list "$name, part" $members]]
    }
  }

  # Walk each chain's parts
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set pool [lindex $parts $chain]
    set names [dict keys $pool]
    set last ""
    if {[llength $names] > 1} {
      set best ""
      foreach name $names {
        set distance [lindex [scan_nearest [dict get $pool $name] [lindex $ends $chain]] 1]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set last $name
        }
      }
      set names [lsearch -all -inline -exact -not $names $last]
    }
    set position [lindex $starts $chain]
    set order {}
    set group_index 0
    while {[llength $names]} {
      set best ""
      foreach name $names {
        set distance [lindex [scan_nearest [dict get $pool $name] $position] 1]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set next_name $name
        }
      }
      set names [lsearch -all -inline -exact -not $names $next_name]
      set walk [scan_walk [scan_tour [dict get $pool $next_name]] $position]
      foreach member $walk {
        lappend order [list $group_index [llength $order] [lindex $member 0]]
      }
      set position [lrange [lindex $walk end] 1 2]
      incr group_index
    }
    if {$last ne ""} {
      set walk [scan_walk [scan_tour [dict get $pool $last]] [lindex $ends $chain]]
      foreach member $walk {
        lappend order [list $group_index [llength $order] [lindex $member 0]]
      }
    }
    lappend result $order
  }
  return $result
}
