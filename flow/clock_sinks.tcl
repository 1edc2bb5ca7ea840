# Far clock sinks

# The tree builder clustered the register inject_flit[250] into a leaf whose buffer stands 100 um away (tile run of
# flow commit 3f118f1), and that one pin reached 101.6 ps of clock slew at TT against 60 ps. Each sink farther than
# the limit from its leaf buffer is moved to the nearest leaf buffer of the same tree, when that one is nearer by
# at least a cluster's diameter. Leaves of one tree share the tree's root net name behind 'clknet_leaf_N_'.
#
# Move far sinks to a nearer leaf
proc reattach_far_sinks {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trees [dict create]
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend trees $root [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
  set moved 0
  dict for {root leaves} $trees {
    if {[llength $leaves] < 2} continue
    foreach leaf $leaves {
      lassign $leaf net x y
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y) / $dbu}]
        if {$distance <= $limit_um} continue
        set best $net
        set best_distance $distance
        foreach other $leaves {
          lassign $other onet ox oy
          set d [expr {hypot($sx - $ox, $sy - $oy) / $dbu}]
          if {$d < $best_distance} {
            set best $onet
            set best_distance $d
          }
        }
        if {$best_distance < $distance - 25.0} {
          puts [format "clock_sinks: %s/%s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] \
            [[$iterm getMTerm] getName] [$net getName] $distance [$best getName] $best_distance]
          $iterm disconnect
          $iterm connect $best
          incr moved
        }
      }
    }
  }
  puts "clock_sinks: $moved far sinks moved to a nearer leaf"
  return $moved
}
