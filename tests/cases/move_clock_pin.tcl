# Clock pin moved off the trunk's root

# Move clk along the east edge to the strip's middle
read_db $::env(INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bterm [$block findBTerm clk]
set box [$bterm getBBox]
set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
set die [$block getDieArea]
place_pin -pin_name clk -layer [$layer getName] \
  -location [list [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units / 2}]] \
  -pin_size [list [expr {double([$box dx]) / $units}] [expr {double([$box dy]) / $units}]] -force_to_die_boundary
write_db $::env(OUTPUT)
puts "move_clock_pin: wrote $::env(OUTPUT)"
