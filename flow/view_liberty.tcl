# Timing view of one corner

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)

# Name the macro views of a corner that the settings leave out
# The settings give macro views at SS and FF alone, for the flow's two-corner sessions.
if {[info exists macro_liberty] && ![dict exists $macro_liberty $corner]} {
  dict set macro_liberty $corner [string map [list _SS.lib _$corner.lib] [dict get $macro_liberty SS]]
}
open_stage $build_dir/6_final.odb $corner
set ::clock_tree_built 1

# Read the functional constraints without input drivers
# The top's constraints drive every input in any session, and write_timing_model would add that driver into
# every arc, so set_driving_cell is skipped while they are read.
set ::timing_view 1
set skipped_drivers 0
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
prepare_timing $sdc_dir/func.sdc
rename set_driving_cell ""
rename flow_set_driving_cell set_driving_cell
puts "view_liberty: skipped $skipped_drivers driver settings of $sdc_dir/func.sdc"

# Read the corner's parasitics after the constraints, because a load set after them is timed wrongly
read_spef $views_dir/${design}_$corner.spef

# Write the Liberty model
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "view_liberty: wrote $views_dir/${design}_$corner.lib"
