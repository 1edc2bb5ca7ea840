# Cells moved to the SLVT flavour

# Give every LVT and RVT cell its SLVT twin, which has the same outline and pins
read_db $::env(INPUT)
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  if {[$inst swapMaster $twin]} {
    incr swapped
  }
}
if {$swapped == 0} {
  error "no cell has an SLVT twin"
}
write_db $::env(OUTPUT)
puts "swap_to_slvt: $swapped cells swapped, wrote $::env(OUTPUT)"
