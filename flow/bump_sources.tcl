# Bump feed points for sign-off

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
read_db [expr {[info exists ::env(STAGE)] ? "$build_dir/$::env(STAGE).odb" : "$build_dir/2_2_pdn.odb"}]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]

# Collect each rail's M9 straps as x intervals with their y extent
proc rail_straps {block layer name} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  return $straps
}
set straps [dict create VDD [rail_straps $block $m9 VDD] VSS [rail_straps $block $m9 VSS]]

# Lay the bumps on the package grid over the strip, rails alternating along it
# A one-column strip gets a bump of each rail every two grid steps. Each bump becomes points on the M9 straps
# under its pad, spread over the pad, because one point per bump overstates the drop near it.
set pitch [expr {round($bump_pitch * $units)}]
set half_pad [expr {round($bump_pad * $units / 2)}]
set step [expr {round($bump_point_pitch * $units)}]
set columns [expr {max(1, [$die dx] / $pitch)}]
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set rows [expr {[$die dy] / $pitch}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    dict incr bumps $net
    foreach strap [dict get $straps $net] {
      lassign $strap x0 x1 y0 y1
      if {$x1 < $x - $half_pad || $x0 > $x + $half_pad} continue
      set centre [expr {($x0 + $x1) / 2}]
      for {set offset [expr {-$half_pad + $step / 2}]} {$offset < $half_pad} {incr offset $step} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $y0 || $point_y > $y1} continue
        dict lappend points $net [list $centre $point_y]
      }
    }
  }
}

# Print the sources table and keep a copy beside the build
set lines [list "\[power\]"]
foreach net {VDD VSS} {
  set entries {}
  foreach point [dict get $points $net] {
    lassign $point x y
    lappend entries [format {["M9", %.3f, %.3f]} [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  lappend lines "sources.$net = \["
  foreach entry $entries {
    lappend lines "  $entry,"
  }
  lappend lines "\]"
}
set table [open $build_dir/bump_sources.toml w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]

# Write the same points for OpenROAD's own drop analysis, one file a rail
foreach net {VDD VSS} voltage [list $supply_voltage 0.0] {
  set file [open $build_dir/bump_sources_$net.txt w]
  foreach point [dict get $points $net] {
    lassign $point x y
    puts $file [format "%.3f,%.3f,%.3f,%.3f" [expr {double($x) / $units}] [expr {double($y) / $units}] \
      $bump_point_size $voltage]
  }
  close $file
}
puts stderr [format "bump_sources: %d VDD and %d VSS bumps, %d and %d points, written to %s" \
  [dict get $bumps VDD] [dict get $bumps VSS] [llength [dict get $points VDD]] [llength [dict get $points VSS]] \
  $build_dir/bump_sources.toml]
