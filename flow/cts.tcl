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
# the west edge, spread far enough with the default to reach 76.7 ps of clock slew at TT against 60 ps. They hold
# 20 sinks at most: leaves of 30 eject queue registers reached 60 to 68 ps at TT in the tile run of flow commit
# 3f118f1. Sinks that the builder still leaves far from their leaf are then moved to a nearer leaf of their tree.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -sink_clustering_max_diameter 25 -sink_clustering_size 20 -repair_clock_nets
source flow/clock_sinks.tcl
reattach_far_sinks 30

source flow/cts_repair.tcl
