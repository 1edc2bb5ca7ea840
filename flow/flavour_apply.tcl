# Final database with flavour swaps

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# Swap the listed cells
set channel [open $build_dir/reports/flavour_swaps.txt]
set count 0
foreach {name master} [read $channel] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set new [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "flavour_apply: cannot swap $name to $master"
  }
  $inst swapMaster $new
  incr count
}
close $channel
puts "flavour_apply: $count cells swapped"

# Write the database, the DEF and the netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
puts "flavour_apply: wrote $build_dir/6_final.odb, .def and .v"
