# Abstract view

source flow/platform.tcl
source flow/$::env(LEVEL).tcl

# Take the routed database once it exists, else the placed one
if {[file exists $build_dir/6_final.odb]} {
  read_db $build_dir/6_final.odb
} else {
  read_db $build_dir/3_2_place.odb
}

# Write the LEF with the grid pins and every used layer blocked
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
puts "abstract: wrote $build_dir/$design.lef"
