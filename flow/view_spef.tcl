# Parasitics of one corner

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set corner $::env(CORNER)
set spef $::env(VIEWS_DIR)/${design}_$corner.spef
read_db $build_dir/6_final.odb

# Extract the wires under the corner's name
# The kit has one set of extraction rules, so every corner gets the same resistance and capacitance.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
puts "view_spef: wrote $spef"
