# Cluster stop tile settings

# Design
set design ring_tile
set build_dir build/ring_tile
set sdc_dir constraints/ring_tile
set rtl_files {
  rtl/rms_pkg.sv
  rtl/rms_clock_gate.sv
  rtl/rms_reserve.sv
  rtl/rms_slot.sv
  rtl/rms_inject_queue.sv
  rtl/rms_eject_queue.sv
  rtl/rms_agent_port.sv
  rtl/rms_snoop_table.sv
  rtl/ring_tile.sv
}

# Synthesis
set clock_period 943
set trial_parameters {EJECT_DEPTH}
set flavours {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set flop_dont_use {DFFHQNx2_* DFFHQNx3_* DFFL* DHL* DLL* DFFASR*}
set input_driver BUFx4_ASAP7_75t_R
set output_load 3
set abc_script {+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}}
# ABC times every input from zero, but the ring inputs arrive 250 ps into the cycle and the slot decision must
# then steer 288 selects, so the logic is mapped for a target well inside the period.
set abc_delay_target 550

# Floorplan
set utilization 0.52
set aspect_ratio 3.0
set core_margin {1.08 1.08}
set scan_enable_port scan_en
set scan_buffer BUFx4_ASAP7_75t_R

# Power grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set grid_pin_layer M6
set rail_width 0.018
set strap_layers {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}

# Extra straps over the ring spine, which carries the workload current
set spine_span {0.3 0.7}
set spine_strap_offset 2.7

# Pins, each group spread over its span of an edge (fractions from west or south)
# Interleaved groups alternate their buses bit by bit, and the north and south groups give each bit the same x.
set pin_length 0.4
set pin_groups {
  {edge north layers {M3 M5} span {0.02 0.98} ports {ring_sb_in ring_nb_out} order interleave}
  {edge south layers {M3 M5} span {0.02 0.98} ports {ring_sb_out ring_nb_in} order interleave}
  {edge west layers {M4} span {0.01 0.99} ports {agent_rx_flit agent_tx_flit} order interleave}
  {edge west layers {M6} span {0.48 0.52} ports {agent_rx_valid agent_rx_credit agent_tx_valid agent_tx_credit}}
  {edge east layers {M4} span {0.45 0.55} ports {rst_n stop_id cfg_ring_enable cfg_reserve_count clk stat_error scan_en test_mode}}
}

# Scan chains, one band of the tile each from north to south with its pins beside it
set scan_chains 8
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set centre [expr {1.0 - ($chain + 0.5) / $scan_chains}]
  lappend pin_groups [list edge east layers {M4} span [list [expr {$centre - 0.01}] [expr {$centre + 0.01}]] \
    ports [list scan_in\[$chain\] scan_out\[$chain\]]]
}

# Placement
set place_density 0.62
set port_buffer_padding 10
set routing_layers {M2 M6}
set place_repair_timing 1
set place_max_utilization 70

# Keep each ring output's register within 100 um of its pin (flow/place.tcl)
# Global placement spread the northbound lane's registers over the whole tile height. In the tree database of the
# flow of commit 4dda3f1 (one SS session), those within 30 um of the south edge, where the lane enters, missed the
# flow's tighter output budget by up to 15.1 ps (ring_nb_out[1], 120 um from its pin), while those 30 um or more
# from it met it by 18 ps or more, and the registers' own inputs met setup by 46 ps or more below 50 um.
set reach_ports {ring_nb_out[*] ring_sb_out[*]}
set reach_um 100.0
set reach_cone_limit 6
set reach_register_flavour SL

# Clock tree
# Clock wires are estimated on M5, whose resistance is a third of the platform's default clock wire.
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set insertion_target 250
set skew_limit 80

# Timing repair after the tree
# Hold is repaired with 6 ps to spare, because flat timing across the levels reads hold inside a tile 4 to 6 ps
# worse than the tile alone. The repair at global route asks for 10 ps and setup for 35 ps, because the
# legalization and routing after it took about 3.5 ps of hold, and the extracted wires about 32 ps of setup.
set hold_margin 6
set setup_margin 15
set route_hold_margin 10
set route_setup_margin 35

# A tighter budget on the northbound ring outputs for the flow's own repairs
# Tile 0's northbound ring output feeds the top's bridge arrival position, whose paths into the direct queue's
# clock gate enables and the arrival registers missed setup by 23.3 ps at SS, from a tile output that used all of
# its budget (+4.0 ps at SS on ring_nb_out). The flow's sessions give those outputs 20 ps less, so that repair
# leaves them earlier. The constraint files, the timing views and sign-off keep the budget of the specification.
set flow_budgets {
  func {set_output_delay {*}[at_mean_arrival ring_clk] -max 713 [get_ports {ring_nb_out[*]}]}
}

# Repair slew at global route with 25% to spare
# The global route's estimate read 257 ps on the select net whose far pins read 324.2 ps at FF once routed and
# extracted (sign-off of the RTL of ee435a9), and 13 nets of the tile read over 240 ps there.
set route_slew_margin 25
set repair_max_utilization 70

# Routing, on the placement's layers
set route_adjustment 0.25

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Views
set view_corners {SS FF}
