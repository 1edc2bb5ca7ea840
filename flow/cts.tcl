# Clock tree and timing repair

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
open_stage_corners $build_dir/3_2_place.odb
prepare_timing $sdc_dir/func.sdc
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $build_dir/reports

# Build the tree
# Leaf clusters are kept within 25 um, because a cluster of the agent port's receive register, which runs along
# the west edge, spread far enough with the default to reach 76.7 ps of clock slew at TT against 60 ps.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -sink_clustering_max_diameter 25 -repair_clock_nets

source flow/cts_repair.tcl
