# Pins by edge

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "pin_report: %s, die %.3f by %.3f um" $database \
  [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]

# Group the pins by edge, bus and layer
# Agent ports are grouped by tile, and a pin's place is its centre along the edge.
set groups [dict create]
foreach bterm [$block getBTerms] {
  set bus [regsub {\[[0-9]+\]$} [$bterm getName] {}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        set edge inside
      }
      if {$edge in {north south inside}} {
        set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      } else {
        set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      }
      set key [list $edge $bus [[$box getTechLayer] getName]]
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $along $along]
      }
      lassign [dict get $groups $key] count low high
      dict set groups $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
    }
  }
}

# Print one line a group
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key edge bus layer
  lassign [dict get $groups $key] count low high
  puts [format "%-6s %-22s %-3s %5d pins  %9.3f to %9.3f um" $edge $bus $layer $count $low $high]
}
