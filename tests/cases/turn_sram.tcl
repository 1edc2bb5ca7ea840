# SRAM turned away from the channel

# Mirror the first SRAM of the west column in place, so that its pins face the west edge
read_db $::env(INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set turned ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  if {[$box xMax] < $centre} {
    set turned $inst
    break
  }
}
if {$turned eq ""} {
  error "turn_sram: no SRAM in the west column"
}
lassign [$turned getLocation] x y
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation $x $y
puts "turn_sram: [$turned getName] now [$turned getOrient]"
write_db $::env(OUTPUT)
puts "turn_sram: wrote $::env(OUTPUT)"
