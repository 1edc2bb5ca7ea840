# Pin placement

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
read_db $build_dir/2_2_pdn.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# List the port names of one entry, bits in ascending order
proc port_bits {block entry} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $entry} {
      lappend found [list -1 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $entry} {
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    error "pins: no port matches $entry"
  }
  set names {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend names [lindex $pair 1]
  }
  return $names
}

# Find the strap intervals that pins on a layer must keep clear of
proc strap_intervals {block layer vertical clearance} {
  set intervals {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$vertical} {
          lappend intervals [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend intervals [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  return $intervals
}

# Place every group
set used {}
set keepouts {}
set placed 0
foreach group $pin_groups {
  set edge [dict get $group edge]
  set layers [dict get $group layers]
  lassign [dict get $group span] span_start span_end
  set vertical [expr {$edge in {north south}}]

  # Order the ports, bit by bit across buses when interleaved
  set lists {}
  foreach entry [dict get $group ports] {
    lappend lists [port_bits $block $entry]
  }
  set names {}
  if {[dict exists $group order] && [dict get $group order] eq "interleave"} {
    set width [llength [lindex $lists 0]]
    for {set bit 0} {$bit < $width} {incr bit} {
      foreach list $lists {
        lappend names [lindex $list $bit]
      }
    }
  } else {
    set names [concat {*}$lists]
  }

  # Spread the pins over the span
  if {$vertical} {
    set low [$die xMin]
    set length [$die dx]
  } else {
    set low [$die yMin]
    set length [$die dy]
  }
  set start [expr {$low + $span_start * $length}]
  set step [expr {($span_end - $span_start) * $length / [llength $names]}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set key $edge/$layer_name
    if {![dict exists $used $key]} {
      dict set used $key {}
    }
    if {![dict exists $keepouts $layer_name/$vertical]} {
      dict set keepouts $layer_name/$vertical [strap_intervals $block $layer $vertical [$layer getPitch]]
    }
    set blocked [dict get $keepouts $layer_name/$vertical]

    # Take the free track nearest the ideal position
    set ideal [expr {round($start + ($index + 0.5) * $step)}]
    set nearest [lsearch -bisect -integer -sorted $tracks $ideal]
    set choice ""
    for {set offset 0} {$offset < [llength $tracks]} {incr offset} {
      foreach candidate [list [expr {$nearest - $offset}] [expr {$nearest + 1 + $offset}]] {
        if {$candidate < 0 || $candidate >= [llength $tracks]} continue
        set position [lindex $tracks $candidate]
        if {[dict exists $used $key $position]} continue
        set clear 1
        foreach interval $blocked {
          if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set choice $position
          break
        }
      }
      if {$choice ne ""} break
    }
    if {$choice eq ""} {
      error "pins: no free track for $name on $layer_name"
    }
    dict set used $key $choice 1

    # Place the pin against the die edge
    set pin_width [expr {double([$layer getWidth]) / $units}]
    set along [expr {double($choice) / $units}]
    switch $edge {
      north {
        set location [list $along [expr {double([$die yMax]) / $units}]]
        set size [list $pin_width $pin_length]
      }
      south {
        set location [list $along [expr {double([$die yMin]) / $units}]]
        set size [list $pin_width $pin_length]
      }
      west {
        set location [list [expr {double([$die xMin]) / $units}] $along]
        set size [list $pin_length $pin_width]
      }
      east {
        set location [list [expr {double([$die xMax]) / $units}] $along]
        set size [list $pin_length $pin_width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
    incr placed
  }
  puts "pins: placed [llength $names] on the $edge edge ([join $layers /])"
}

# Check that every port has a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no group places [join $missing {, }]"
}
puts "pins: $placed pins placed"

write_db $build_dir/2_3_pins.odb
puts "pins: wrote $build_dir/2_3_pins.odb"
