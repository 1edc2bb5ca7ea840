# Ring pin moved to the wrong edge

# Move ring_sb_in[5] from the north edge to the south edge at the same x
read_db $::env(INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bterm [$block findBTerm {ring_sb_in[5]}]
set box [$bterm getBBox]
set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
place_pin -pin_name {ring_sb_in[5]} -layer [$layer getName] -location [list $x 0] \
  -pin_size [list [expr {double([$box dx]) / $units}] [expr {double([$box dy]) / $units}]] -force_to_die_boundary
write_db $::env(OUTPUT)
puts "move_ring_pin: wrote $::env(OUTPUT)"
