# Timing view of one corner

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set corner $::env(CORNER)
open_stage $build_dir/3_2_place.odb $corner

# Read the functional constraints without input drivers
set ::timing_view 1
prepare_timing $sdc_dir/func.sdc
estimate_parasitics -placement

# Write the Liberty model
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
puts "timing_view: wrote $build_dir/${design}_$corner.lib"
