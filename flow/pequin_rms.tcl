# Top level settings

# Design
set design pequin_rms
set build_dir build/pequin_rms
set sdc_dir constraints/pequin_rms
set rtl_files {
  rtl/rms_pkg.sv
  rtl/rms_clock_gate.sv
  rtl/rms_clock_buffer.sv
  rtl/rms_clock_divider.sv
  rtl/rms_reserve.sv
  rtl/rms_slot.sv
  rtl/rms_inject_queue.sv
  rtl/rms_eject_queue.sv
  rtl/rms_agent_port.sv
  rtl/rms_snoop_table.sv
  rtl/ring_tile.sv
  rtl/rms_secded_encode.sv
  rtl/rms_secded_decode.sv
  rtl/rms_sram_256x64.sv
  rtl/rms_snoop_tracker.sv
  rtl/rms_allocator.sv
  rtl/rms_mbist.sv
  rtl/rms_directory.sv
  rtl/rms_mesh_port.sv
  rtl/rms_regs.sv
  rtl/rms_bridge.sv
  rtl/pequin_rms.sv
}

# Synthesis
# The tile is hardened on its own, so only its ports are read here, and its sizing parameter is dropped from the
# instances. The directory SRAMs come from the kit's view.
set clock_period 943
set trial_parameters {}
set black_boxes {ring_tile {EJECT_DEPTH}}
set synth_liberty [list $kit_dir/lib/NLDM/fakeram_256x64.lib]
set flavours {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set flop_dont_use {DFFHQNx2_* DFFHQNx3_* DFFL* DHL* DLL* DFFASR*}
set input_driver BUFx4_ASAP7_75t_R
set output_load 3
set abc_script {+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}}

# Exceptions of the sessions that load both corners
# With the slow and fast corners in one session, OpenSTA gives the divided clock the slow corner's latency up to
# its gate at the fast corner too, so hold from ring_clk into axi_clk reads short there (-109.3 ps for +1.1 ps
# with the fast corner alone in tests/cases/two_corner_divided_clock.tcl). The hold repairs would then put delay
# cells on paths that meet hold, and those miss setup at SS. The flow's sessions therefore leave out that hold,
# the ECO stage mends it from one-corner probes, and sign-off, one corner at a time, times it.
set two_corner_exceptions {
  func {set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks axi_clk]}
}

# Macros
# The tile abstract is written after the tile's placement. Until then the floorplan takes an abstract of the
# tile's pin stage, which has the same outline and pins.
set tile_master ring_tile
set tile_lef build/ring_tile/ring_tile.lef
set tile_early_odb build/ring_tile/2_3_pins.odb
set sram_master fakeram_256x64
set sram_lef $kit_dir/lef/fakeram_256x64.lef
set macro_liberty [dict create \
  SS [list $kit_dir/lib/NLDM/fakeram_256x64.lib build/ring_tile/ring_tile_SS.lib] \
  FF [list $kit_dir/lib/NLDM/fakeram_256x64.lib build/ring_tile/ring_tile_FF.lib]]

# Floorplan
# Tiles and SRAMs sit on an 8.64 um grid in y, where rows (0.27 um), M4 tracks (48 nm) and M6 tracks (64 nm)
# meet, so that every tile's M6 pins lie on the top's M6 tracks, and the strip's side margin keeps the M3, M5 and
# M7 tracks of the tiles on the top's tracks. On a 2.16 um grid the tiles' 140.4 um pitch moved their M6 pins
# off the top's tracks by 16, 32 or 48 nm in turn, and the router shorted the agent control pins of the six
# tiles that were off. The channels of 4.32 um keep the tiles 138.24 um apart. The macro halo keeps cells off the SRAMs' pin edges and
# off the tiles' ring edges. A column of rows west of the tiles holds the agent ports' buffers alone, and a column
# east of them the cells that drive or take the tiles' east pins, so that no net has to cross a tile. Each is two
# multiples of 1.728 um wide, so that the tiles stay on the site, M3 and M5 grids.
set utilization 0.52
set core_margin {1.296 1.08}
set agent_column 3.456
set east_column 3.456
set macro_grid_y 8.64
set tile_channel_min 4.32
set tile_channel_max 10.0
set sram_columns 2
set sram_rows 4
set sram_pitch_y 43.2
set macro_halo {1.08 0.54}
set port_buffer BUFx2_ASAP7_75t_L
set fold_buffer BUFx4_ASAP7_75t_L
set scan_enable_port scan_en
set divider_gate_pattern *u_clock_divider*u_gate*

# Power grid
# The tile's grid ends on M6. The top adds M7 straps across every tile M6 strap, above each of the tile's M5
# strap pairs, and an M8 and M9 mesh that is nearly solid. Its M5 straps in the channels sit on the tile's own
# M5 strap positions, which the ring pins keep clear of.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set tile_strap_offset 1.38
set strap_layers {
  M5 {width 0.12 spacing 0.072 pitch 5.4}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 0.2 pitch 5.4}
  M8 {width 1.6 spacing 0.4 pitch 4.0 offset 0.4}
  M9 {width 1.6 spacing 0.4 pitch 4.0 offset 0.4}
}
set cut_pitches {M6 0.078 M8 0.114}

# Package bumps on a 50 um grid, rails alternating along the strip
set bump_pitch 50.0
set bump_pad 16.0
set bump_point_pitch 4.0
set bump_point_size 1.0
set supply_voltage 0.7

# Pins, each group spread over its span of an edge (fractions from west or south)
# The agent ports are placed with the floorplan beside their tile's pins, and clk beside the middle channel.
set pin_length 0.4
set pin_groups {
  {edge north layers {M3 M5} span {0.02 0.98} ports {mesh_rx_flit mesh_tx_flit} order interleave}
  {edge north layers {M3 M5} span {0.30 0.40} ports {mesh_rx_valid mesh_rx_credit mesh_tx_valid mesh_tx_credit}}
  {edge north layers {M3 M5} span {0.55 0.95} ports {axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready axi_rdata axi_rresp irq}}
  {edge north layers {M3 M5} span {0.40 0.55} ports {axi_aclk axi_aresetn rst_n scan_en test_mode scan_in}}
  {edge south layers {M3 M5} span {0.80 0.95} ports {scan_out}}
}

# Scan chains from scan_in through the top's flops into tile 0, then through the tiles to scan_out
set scan_chains 8
set scan_buffer BUFx4_ASAP7_75t_R
set scan_exit_script flow/top_scan_exit.tcl

# Placement
set place_density 0.62
set routing_layers {M2 M7}
set place_repair_timing 1
set place_max_utilization 95

# Clock tree
# The clock enters on the east edge 62.2 um south of the strip's middle, the point of the plan's window nearest
# the balance between the tiles' trunk and the register region's feed (the clock budget in the top's chapter).
# A port buffer beside it drives the tiles' trunk, a binary tree of equal branches rooted at the middle of the
# tile column, and a feed of repeaters to the middle of the register region. Both are SLVT buffers on wires of
# double width and spacing on M6 and M7. The register region's tree is the tree builder's, in SLVT buffers, with
# every clock gate split into gates of at most 20 registers that hang one level above a leaf of that tree, at
# most gate_leaf_limit to a net. Pad buffers of about 30 ps at SS then delay every branch to the latest branch's
# mean. The SRAM clock pins hang on the region tree's nearest leaf.
set clock_wire_layer M7
set clock_buffer BUFx12_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_stage_length 140.0
set gate_stage_length 190.0
set trunk_rule {M6 {spacing 0.064} M7 {spacing 0.064}}
set clock_pad_buffer BUFx4_ASAP7_75t_L
set gate_master ICGx5_ASAP7_75t_SL
set gate_fanout 20
set gate_span 30.0
set gate_leaf_limit 4
set gate_group_size 16
set gate_feed_lead 0
set register_group_size 16
set cluster_size 25
set cluster_diameter 35
set trunk_inset 3.0
set pad_delay 30
set balance_rounds 4
set insertion_target 600
set skew_limit 100

# Slew margin of the test controls' repair on a global route's wires in the tree stage, in percent
set test_control_slew_margin 20

# Timing repair after the tree, with the tile's margins
set hold_margin 6
set setup_margin 15

# Leave hold at global route to the tree stage
# The tree stage mends hold from one-corner probes on a global route's wires. The route stage's hold repair loads
# both corners and, bound by setup or not, puts HB4 delay cells of over 100 ps on setup paths, so its margin of
# -1 ns leaves every endpoint to the tree stage's mend.
set route_hold_margin -1000
set route_setup_margin 35
set repair_max_utilization 95

# Keep the clock tree's cells in place in the legalization after the repairs at global route (flow/route.tcl)
set route_keep_clock_cells 1

# Keep the delay cells of the tree stage's hold mend through the setup repair at global route
set route_setup_options {-skip_buffer_removal}

# Routing
# The top's derating is lower than the tile's, because its overflow lies in the SRAM band alone. Clock nets are
# kept to M6 and M7, the layers that the tree stage estimates them on. Left free on M2 to M7, the trunk's and the
# region feed's wires took lower layers, and the mean insertion rose from 674.6 ps at placement to 865.9 ps at
# global route (723.8 ps on M6 and M7), with hold at -96.0 ps at FF into the bridge's registers.
set route_adjustment 0.15
set route_clock_layers {M6 M7}

# ECO
# The routed database passes through the ECO stage (flow/top_eco.tcl) on its way to the final stage.
set final_input 5_2_eco.odb

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Views
set view_corners {SS FF}
