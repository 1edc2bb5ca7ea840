# Taps and power grid without spine straps

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
read_db $build_dir/2_1_floorplan.odb

# Insert well taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the regular straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} $strap_layers {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
puts "pdn: no spine straps"

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_2_pdn.odb
puts "pdn: wrote $build_dir/2_2_pdn.odb"
