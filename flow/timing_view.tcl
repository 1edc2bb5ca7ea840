# Timing view of one corner

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set corner $::env(CORNER)

# Take the routed database once it exists, else the placed one
set routed [file exists $build_dir/6_final.odb]
if {$routed} {
  open_stage $build_dir/6_final.odb $corner
  set ::clock_tree_built 1
} else {
  open_stage $build_dir/3_2_place.odb $corner
}

# Read the functional constraints without input drivers
set ::timing_view 1
prepare_timing $sdc_dir/func.sdc

# Read the extracted wires after the constraints, because a load set after them is timed wrongly
if {$routed} {
  read_spef $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

# Write the Liberty model
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
puts "timing_view: wrote $build_dir/${design}_$corner.lib"
