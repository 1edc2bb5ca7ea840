# Top level taps and power grid

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]

# Cut the rows around the macros and insert well taps and end caps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Legalize the agent buffers in the column west of the tiles, fix them, and block the rest of the column
# Left open, the column drew tie cells, inverters and clock pads whose loads are tile pins on the east edge, and
# about 60 nets then crossed the tiles, which leave no horizontal layer free. An exclusive region for the buffers
# left 1,931 cells over the tiles, beyond the legalizer's reach, and a blockage over the whole column failed the
# placement check on the buffers and end caps inside it. Each buffer takes a free site in the row nearest its tile
# pin, or in the nearest row with one, and each free span left in a row gets a blockage of its own.
set tile_x [expr {1 << 62}]
set tile_low [expr {1 << 62}]
set tile_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set box [$inst getBBox]
    set tile_x [expr {min($tile_x, [$box xMin])}]
    set tile_low [expr {min($tile_low, [$box yMin])}]
    set tile_high [expr {max($tile_high, [$box yMax])}]
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set cell [$inst getBBox]
    if {[$cell xMin] < $tile_x} {
      dict lappend taps [$cell yMin] [list [$cell xMin] [$cell xMax]]
    }
  }
}
set slots {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $tile_x || [$box yMin] < $tile_low || [$box yMax] > $tile_high} continue
  set taken [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]
  dict set slots [$box yMin] [list $row $taken]
}
set rows_y [lsort -integer [dict keys $slots]]
set placed_buffers 0
set buffers {}
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} {
    lappend buffers [list $inst [lindex [$inst getLocation] 1]]
  }
}
foreach entry [lsort -integer -index 1 $buffers] {
  lassign $entry inst target
  set width [[$inst getMaster] getWidth]
  set nearest [lsearch -bisect -integer $rows_y $target]
  set done 0
  for {set step 0} {$step < [llength $rows_y] && !$done} {incr step} {
    foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step + 1}]] {
      if {$done || $index < 0 || $index >= [llength $rows_y]} continue
      set y [lindex $rows_y $index]
      lassign [dict get $slots $y] row taken
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      for {set x [$box xMin]} {$x + $width <= [$box xMax]} {incr x $site} {
        set free 1
        foreach span $taken {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend taken [list $x [expr {$x + $width}]]
          dict set slots $y [list $row $taken]
          set done 1
          incr placed_buffers
          break
        }
      }
    }
  }
  if {!$done} {
    error "pdn: no site in the column for [$inst getName]"
  }
}
set blockages 0
dict for {y entry} $slots {
  lassign $entry row taken
  set box [$row getBBox]
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    if {[lindex $span 0] > $start} {
      odb::dbBlockage_create $block $start [$box yMin] [lindex $span 0] [$box yMax]
      incr blockages
    }
    set start [expr {max($start, [lindex $span 1])}]
  }
  if {$start < [$box xMax]} {
    odb::dbBlockage_create $block $start [$box yMin] [$box xMax] [$box yMax]
    incr blockages
  }
}
puts "pdn: fixed $placed_buffers agent buffers in the column and blocked its $blockages free spans"

# Connect the supplies of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
source flow/tie_supplies.tcl
puts "pdn: supply pins tied, [tie_supplies $block] kept cells among them"
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the tile's M5 strap pairs from the gaps between its ring pins
# The tile keeps its ring pins clear of its own M5 straps, so the channels between tiles get their M5 straps at
# the same x, and the straight ring wires pass between them.
set tile_inst ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set tile_inst $inst
    break
  }
}
set m5 [$tech findLayer M5]
set tile_box [$tile_inst getBBox]
set pin_x {}
foreach iterm [$tile_inst getITerms] {
  if {![string match ring_* [[$iterm getMTerm] getName]]} continue
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $m5} continue
      set y [expr {[$box yMax] + [$tile_box yMin]}]
      if {$y == [$tile_box yMax]} {
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2 + [$tile_box xMin]}]
      }
    }
  }
}
set pin_x [lsort -integer $pin_x]
set m5_strap [dict get $strap_layers M5]
set pair_width [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set needed [expr {round(($pair_width + 2 * [$m5 getSpacing] / double($units)) * $units)}]
set pair_starts {}
foreach left [lrange $pin_x 0 end-1] right [lrange $pin_x 1 end] {
  if {$right - $left - [$m5 getWidth] >= $needed} {
    lappend pair_starts [expr {($left + $right) / 2.0 / $units - $pair_width / 2 - $core_x}]
  }
}
puts "pdn: [llength $pair_starts] M5 strap pairs on the tile's positions"

# Give each column beside the tiles a pair of its own, since no tile strap reaches its rows
set core_width [expr {double([$core dx]) / $units}]
lappend pair_starts [expr {$agent_column / 2 - $pair_width / 2}]
lappend pair_starts [expr {$core_width - $east_column / 2 - $pair_width / 2}]

# Build the rails and straps
# M8 and M9 carry only power and are nearly solid, so that the bumps, one per rail every 100 um, feed the strip
# with little drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach start $pair_starts {
  add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch [dict get $m5_strap pitch] -offset $start -number_of_straps 1
}

# Centre an M7 pair on each M5 pair, so that every tile strap crossing below is fed straight from above
set m7_strap [dict get $strap_layers M7]
set m7_width [dict get $m7_strap width]
set m7_spacing [dict get $m7_strap spacing]
foreach start $pair_starts {
  set centre [expr {$start + $pair_width / 2}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch [dict get $m7_strap pitch] \
    -offset [expr {$centre - $m7_width - $m7_spacing / 2}] -number_of_straps 1
}
foreach layer {M6 M8 M9} {
  set strap [dict get $strap_layers $layer]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Connect the layers
# The default via arrays break the kit's cut spacing above M5, so those connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $cut_pitches M6]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitches M8]

# Join the tiles' M6 grid from the M7 straps, and the SRAMs' M4 pins from the M5 straps
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [dict get $cut_pitches M6]
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_2_pdn.odb
puts "pdn: wrote $build_dir/2_2_pdn.odb"
