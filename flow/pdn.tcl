# Taps and power grid

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Insert well taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} $strap_layers {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Add the spine's M5 straps halfway between the regular ones
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_width [expr {double([$core dx]) / $units}]
lassign $spine_span spine_start spine_end
set spine_x0 [expr {$core_x + $spine_start * $core_width}]
set spine_x1 [expr {$core_x + $spine_end * $core_width}]
set m5 [dict get $strap_layers M5]
set m5_pitch [dict get $m5 pitch]
set first [expr {[dict get $m5 offset] + $spine_strap_offset}]
set first [expr {$first + ceil(($spine_x0 - $core_x - $first) / $m5_pitch) * $m5_pitch}]
set count [expr {int(floor(($spine_x1 - $core_x - $first) / $m5_pitch)) + 1}]
add_pdn_stripe -grid core -layer M5 -width [dict get $m5 width] -spacing [dict get $m5 spacing] \
  -pitch $m5_pitch -offset $first -number_of_straps $count
puts [format "pdn: %d spine strap pairs on M5 from x = %.3f um" $count [expr {$core_x + $first}]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Add the spine's M6 straps halfway between the regular ones
# pdngen draws horizontal straps across the whole core only, so these short ones are drawn here, with the
# M5 to M6 via that pdngen made for the regular crossings.
set m6 [dict get $strap_layers M6]
set m6_width [expr {round([dict get $m6 width] * $units)}]
set m6_shift [expr {round($spine_strap_offset * $units)}]
set m5_layer [[ord::get_db_tech] findLayer M5]
set m6_layer [[ord::get_db_tech] findLayer M6]
set spine_left [expr {round($spine_x0 * $units)}]
set spine_right [expr {round($spine_x1 * $units)}]
set added 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set verticals {}
  set horizontals {}
  set via ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {$via eq "" && [$box getBlockVia] ne "NULL"} {
          set candidate [$box getBlockVia]
          if {[[$candidate getBottomLayer] getName] eq "M5" && [[$candidate getTopLayer] getName] eq "M6"} {
            set via $candidate
          }
        }
        continue
      }
      if {[$box getTechLayer] eq $m5_layer && [$box xMin] >= $spine_left && [$box xMax] <= $spine_right} {
        lappend verticals [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {[$box getTechLayer] eq $m6_layer && [$box getWireShapeType] eq "STRIPE"} {
        lappend horizontals [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {$via eq ""} {
    error "pdn: no M5 to M6 via found on $name"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set top [[$block getCoreArea] yMax]
  foreach y [lsort -integer -unique $horizontals] {
    set y [expr {$y + $m6_shift}]
    if {$y + $m6_width / 2 > $top} continue
    odb::dbSBox_create $swire $m6_layer $spine_left [expr {$y - $m6_width / 2}] $spine_right \
      [expr {$y + $m6_width / 2 + $m6_width % 2}] STRIPE
    foreach x $verticals {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
    incr added
  }
}
puts "pdn: $added spine straps on M6"

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_2_pdn.odb
puts "pdn: wrote $build_dir/2_2_pdn.odb"
