// Pequin-RMS top level

module pequin_rms
  import rms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  agent0_rx_valid,
  input  logic [FLIT_WIDTH-1:0] agent0_rx_flit,
  output logic                  agent0_rx_credit,
  output logic                  agent0_tx_valid,
  output logic [FLIT_WIDTH-1:0] agent0_tx_flit,
  input  logic                  agent0_tx_credit,

  input  logic                  agent1_rx_valid,
  input  logic [FLIT_WIDTH-1:0] agent1_rx_flit,
  output logic                  agent1_rx_credit,
  output logic                  agent1_tx_valid,
  output logic [FLIT_WIDTH-1:0] agent1_tx_flit,
  input  logic                  agent1_tx_credit,

  input  logic                  agent2_rx_valid,
  input  logic [FLIT_WIDTH-1:0] agent2_rx_flit,
  output logic                  agent2_rx_credit,
  output logic                  agent2_tx_valid,
  output logic [FLIT_WIDTH-1:0] agent2_tx_flit,
  input  logic                  agent2_tx_credit,

  input  logic                  agent3_rx_valid,
  input  logic [FLIT_WIDTH-1:0] agent3_rx_flit,
  output logic                  agent3_rx_credit,
  output logic                  agent3_tx_valid,
  output logic [FLIT_WIDTH-1:0] agent3_tx_flit,
  input  logic                  agent3_tx_credit,

  input  logic                  agent4_rx_valid,
  input  logic [FLIT_WIDTH-1:0] agent4_rx_flit,
  output logic                  agent4_rx_credit,
  output logic                  agent4_tx_valid,
  output logic [FLIT_WIDTH-1:0] agent4_tx_flit,
  input  logic                  agent4_tx_credit,

  input  logic                  agent5_rx_valid,
  input  logic [FLIT_WIDTH-1:0] agent5_rx_flit,
  output logic                  agent5_rx_credit,
  output logic                  agent5_tx_valid,
  output logic [FLIT_WIDTH-1:0] agent5_tx_flit,
  input  logic                  agent5_tx_credit,

  input  logic                  agent6_rx_valid,
  input  logic [FLIT_WIDTH-1:0] agent6_rx_flit,
  output logic                  agent6_rx_credit,
  output logic                  agent6_tx_valid,
  output logic [FLIT_WIDTH-1:0] agent6_tx_flit,
  input  logic                  agent6_tx_credit,

  input  logic                  agent7_rx_valid,
  input  logic [FLIT_WIDTH-1:0] agent7_rx_flit,
  output logic                  agent7_rx_credit,
  output logic                  agent7_tx_valid,
  output logic [FLIT_WIDTH-1:0] agent7_tx_flit,
  input  logic                  agent7_tx_credit,

  input  logic                  mesh_rx_valid,
  input  logic [FLIT_WIDTH-1:0] mesh_rx_flit,
  output logic [1:0]            mesh_rx_credit,
  output logic                  mesh_tx_valid,
  output logic [FLIT_WIDTH-1:0] mesh_tx_flit,
  input  logic [1:0]            mesh_tx_credit,

  output logic                  axi_aclk,
  input  logic                  axi_aresetn,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  irq,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  logic                  ring_rst;
  logic                  axi_rst;
  logic                  axi_clk;
  logic                  divided_edge_next;

  logic                  cfg_ring_enable;
  logic                  cfg_filter_enable;
  logic [7:0]            cfg_reserve_count;
  logic                  cfg_inject_single;
  logic                  cfg_inject_double;
  logic [7:0]            stat_error;
  logic [7:0]            stat_chain;
  logic [7:0]            tile_rst_n;
  logic [7:0]            tile_ring_enable;
  // Packed, because synthesis reads an unpacked array of settings as a
  // memory, joins its words and renames the registers after the joined words
  logic [7:0][7:0]       tile_reserve_count;

  logic [FLIT_WIDTH-1:0] ring_sb [8];
  logic [FLIT_WIDTH-1:0] ring_fold;
  logic [FLIT_WIDTH-1:0] ring_nb [7];
  logic [FLIT_WIDTH-1:0] ring_arrival;
  logic [7:0]            scan_link [9];

  logic                  snp_valid;
  logic [FLIT_WIDTH-1:0] snp_flit;
  logic                  snp_ready;
  logic                  rsp_valid;
  logic [FLIT_WIDTH-1:0] rsp_flit;
  logic                  rsp_free;
  logic                  mesh_req_valid;
  logic [FLIT_WIDTH-1:0] mesh_req_flit;
  logic                  mesh_req_ready;
  logic                  mesh_srsp_valid;
  logic [FLIT_WIDTH-1:0] mesh_srsp_flit;
  logic                  mesh_srsp_ready;

  logic                  dir_req_valid;
  logic [FLIT_WIDTH-1:0] dir_req_flit;
  logic                  dir_req_ready;
  logic                  dir_req_accept_ok;
  logic                  dir_req_accept;
  logic                  dir_srsp_valid;
  logic [FLIT_WIDTH-1:0] dir_srsp_flit;
  logic                  dir_srsp_ready;
  logic                  dir_ring_valid;
  logic [FLIT_WIDTH-1:0] dir_ring_flit;
  logic                  dir_ring_ready;
  logic                  dir_mesh_req_valid;
  logic [FLIT_WIDTH-1:0] dir_mesh_req_flit;
  logic                  dir_mesh_req_ready;

  logic                  init_done;
  logic                  tracker_empty;
  logic                  count_lookup;
  logic                  count_hit;
  logic                  ecc_corrected;
  logic                  ecc_uncorrectable;
  logic [7:0]            ecc_set;
  logic [2:0]            ecc_way;
  logic [1:0]            inject_armed;
  logic                  bist_start;
  logic                  bist_busy;
  logic                  bist_done;
  logic                  bist_pass;
  logic [7:0]            bist_fail_ways;

  // Register the ring reset
  always_ff @(posedge clk) begin
    ring_rst <= ~rst_n;
  end

  // Carry the reset and settings down the strip
  // One register stage a tile keeps every path within one tile pitch. Tile i
  // leaves reset i cycles after tile 0, long before the directory is ready.
  always_ff @(posedge clk) begin
    tile_rst_n[0] <= ~ring_rst;
    tile_ring_enable[0] <= cfg_ring_enable;
    tile_reserve_count[0] <= cfg_reserve_count;
    for (int tile = 1; tile < 8; tile++) begin
      tile_rst_n[tile] <= tile_rst_n[tile - 1];
      tile_ring_enable[tile] <= tile_ring_enable[tile - 1];
      tile_reserve_count[tile] <= tile_reserve_count[tile - 1];
    end
  end

  // Carry the tiles' error pulses up the strip
  // The same one stage a tile as the settings, so that tile 7's pulse never
  // crosses the strip in one cycle. Pulses that meet merge, which is enough
  // for a sticky status bit.
  always_ff @(posedge clk) begin
    stat_chain[7] <= stat_error[7];
    for (int tile = 6; tile >= 0; tile--) begin
      stat_chain[tile] <= stat_chain[tile + 1] | stat_error[tile];
    end
  end

  // Divide the ring clock and register the register-port reset
  rms_clock_divider u_clock_divider (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_rst          (ring_rst),
    .axi_aresetn       (axi_aresetn),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .axi_clk           (axi_clk),
    .axi_aclk          (axi_aclk),
    .axi_rst           (axi_rst),
    .divided_edge_next (divided_edge_next)
  );

  // Register file
  rms_regs u_regs (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .ring_rst          (ring_rst),
    .axi_rst           (axi_rst),
    .divided_edge_next (divided_edge_next),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .irq               (irq),
    .cfg_ring_enable   (cfg_ring_enable),
    .cfg_filter_enable (cfg_filter_enable),
    .cfg_reserve_count (cfg_reserve_count),
    .cfg_inject_single (cfg_inject_single),
    .cfg_inject_double (cfg_inject_double),
    .bist_start        (bist_start),
    .init_done         (init_done),
    .tracker_empty     (tracker_empty),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail_ways    (bist_fail_ways),
    .count_lookup      (count_lookup),
    .count_hit         (count_hit),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ecc_set           (ecc_set),
    .ecc_way           (ecc_way),
    .inject_armed      (inject_armed),
    .stop_error        (stat_chain[0])
  );

  // Mesh port
  rms_mesh_port u_mesh_port (
    .clk            (clk),
    .rst            (ring_rst),
    .scan_en        (scan_en),
    .credit_enable  (cfg_ring_enable),
    .mesh_rx_valid  (mesh_rx_valid),
    .mesh_rx_flit   (mesh_rx_flit),
    .mesh_rx_credit (mesh_rx_credit),
    .mesh_tx_valid  (mesh_tx_valid),
    .mesh_tx_flit   (mesh_tx_flit),
    .mesh_tx_credit (mesh_tx_credit),
    .snp_valid      (snp_valid),
    .snp_flit       (snp_flit),
    .snp_ready      (snp_ready),
    .rsp_valid      (rsp_valid),
    .rsp_flit       (rsp_flit),
    .rsp_free       (rsp_free),
    .req_valid      (mesh_req_valid),
    .req_flit       (mesh_req_flit),
    .req_ready      (mesh_req_ready),
    .srsp_valid     (mesh_srsp_valid),
    .srsp_flit      (mesh_srsp_flit),
    .srsp_ready     (mesh_srsp_ready)
  );

  // Directory
  rms_directory u_directory (
    .clk               (clk),
    .rst               (ring_rst),
    .scan_en           (scan_en),
    .cfg_filter_enable (cfg_filter_enable),
    .cfg_inject_single (cfg_inject_single),
    .cfg_inject_double (cfg_inject_double),
    .init_done         (init_done),
    .snp_in_valid      (snp_valid),
    .snp_in_flit       (snp_flit),
    .snp_in_ready      (snp_ready),
    .req_in_valid      (dir_req_valid),
    .req_in_flit       (dir_req_flit),
    .req_in_ready      (dir_req_ready),
    .req_accept_ok     (dir_req_accept_ok),
    .req_accept        (dir_req_accept),
    .srsp_in_valid     (dir_srsp_valid),
    .srsp_in_flit      (dir_srsp_flit),
    .srsp_in_ready     (dir_srsp_ready),
    .ring_out_valid    (dir_ring_valid),
    .ring_out_flit     (dir_ring_flit),
    .ring_out_ready    (dir_ring_ready),
    .mesh_req_valid    (dir_mesh_req_valid),
    .mesh_req_flit     (dir_mesh_req_flit),
    .mesh_req_ready    (dir_mesh_req_ready),
    .mesh_srsp_valid   (mesh_srsp_valid),
    .mesh_srsp_flit    (mesh_srsp_flit),
    .mesh_srsp_ready   (mesh_srsp_ready),
    .count_lookup      (count_lookup),
    .count_hit         (count_hit),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ecc_set           (ecc_set),
    .ecc_way           (ecc_way),
    .inject_armed      (inject_armed),
    .tracker_empty     (tracker_empty),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail_ways    (bist_fail_ways)
  );

  // Bridge stop
  rms_bridge u_bridge (
    .clk                (clk),
    .rst                (ring_rst),
    .scan_en            (scan_en),
    .cfg_reserve_count  (cfg_reserve_count),
    .ring_arrival_in    (ring_arrival),
    .ring_departure_out (ring_sb[0]),
    .rsp_in_valid       (rsp_valid),
    .rsp_in_flit        (rsp_flit),
    .rsp_free           (rsp_free),
    .mesh_req_valid     (mesh_req_valid),
    .mesh_req_flit      (mesh_req_flit),
    .mesh_req_ready     (mesh_req_ready),
    .dir_req_valid      (dir_req_valid),
    .dir_req_flit       (dir_req_flit),
    .dir_req_ready      (dir_req_ready),
    .dir_req_accept_ok  (dir_req_accept_ok),
    .dir_req_accept     (dir_req_accept),
    .dir_srsp_valid     (dir_srsp_valid),
    .dir_srsp_flit      (dir_srsp_flit),
    .dir_srsp_ready     (dir_srsp_ready),
    .dir_ring_valid     (dir_ring_valid),
    .dir_ring_flit      (dir_ring_flit),
    .dir_ring_ready     (dir_ring_ready),
    .dir_mesh_req_valid (dir_mesh_req_valid),
    .dir_mesh_req_flit  (dir_mesh_req_flit),
    .dir_mesh_req_ready (dir_mesh_req_ready)
  );

  // Start the tile chains at the scan inputs. The top's own flops are
  // stitched in ahead of tile 0 after placement.
  assign scan_link[0] = scan_in;
  assign scan_out = '0;

  // Cluster stops, north to south. Tile 7 turns the southbound lane into
  // the northbound one.
  ring_tile u_tile_0 (
    .clk               (clk),
    .rst_n             (tile_rst_n[0]),
    .ring_sb_in        (ring_sb[0]),
    .ring_sb_out       (ring_sb[1]),
    .ring_nb_in        (ring_nb[0]),
    .ring_nb_out       (ring_arrival),
    .agent_rx_valid    (agent0_rx_valid),
    .agent_rx_flit     (agent0_rx_flit),
    .agent_rx_credit   (agent0_rx_credit),
    .agent_tx_valid    (agent0_tx_valid),
    .agent_tx_flit     (agent0_tx_flit),
    .agent_tx_credit   (agent0_tx_credit),
    .stop_id           (3'd0),
    .cfg_ring_enable   (tile_ring_enable[0]),
    .cfg_reserve_count (tile_reserve_count[0]),
    .stat_error        (stat_error[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_link[0]),
    .scan_out          (scan_link[1])
  );

  // Cluster stop 1
  ring_tile u_tile_1 (
    .clk               (clk),
    .rst_n             (tile_rst_n[1]),
    .ring_sb_in        (ring_sb[1]),
    .ring_sb_out       (ring_sb[2]),
    .ring_nb_in        (ring_nb[1]),
    .ring_nb_out       (ring_nb[0]),
    .agent_rx_valid    (agent1_rx_valid),
    .agent_rx_flit     (agent1_rx_flit),
    .agent_rx_credit   (agent1_rx_credit),
    .agent_tx_valid    (agent1_tx_valid),
    .agent_tx_flit     (agent1_tx_flit),
    .agent_tx_credit   (agent1_tx_credit),
    .stop_id           (3'd1),
    .cfg_ring_enable   (tile_ring_enable[1]),
    .cfg_reserve_count (tile_reserve_count[1]),
    .stat_error        (stat_error[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_link[1]),
    .scan_out          (scan_link[2])
  );

  // Cluster stop 2
  ring_tile u_tile_2 (
    .clk               (clk),
    .rst_n             (tile_rst_n[2]),
    .ring_sb_in        (ring_sb[2]),
    .ring_sb_out       (ring_sb[3]),
    .ring_nb_in        (ring_nb[2]),
    .ring_nb_out       (ring_nb[1]),
    .agent_rx_valid    (agent2_rx_valid),
    .agent_rx_flit     (agent2_rx_flit),
    .agent_rx_credit   (agent2_rx_credit),
    .agent_tx_valid    (agent2_tx_valid),
    .agent_tx_flit     (agent2_tx_flit),
    .agent_tx_credit   (agent2_tx_credit),
    .stop_id           (3'd2),
    .cfg_ring_enable   (tile_ring_enable[2]),
    .cfg_reserve_count (tile_reserve_count[2]),
    .stat_error        (stat_error[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_link[2]),
    .scan_out          (scan_link[3])
  );

  // Cluster stop 3
  ring_tile u_tile_3 (
    .clk               (clk),
    .rst_n             (tile_rst_n[3]),
    .ring_sb_in        (ring_sb[3]),
    .ring_sb_out       (ring_sb[4]),
    .ring_nb_in        (ring_nb[3]),
    .ring_nb_out       (ring_nb[2]),
    .agent_rx_valid    (agent3_rx_valid),
    .agent_rx_flit     (agent3_rx_flit),
    .agent_rx_credit   (agent3_rx_credit),
    .agent_tx_valid    (agent3_tx_valid),
    .agent_tx_flit     (agent3_tx_flit),
    .agent_tx_credit   (agent3_tx_credit),
    .stop_id           (3'd3),
    .cfg_ring_enable   (tile_ring_enable[3]),
    .cfg_reserve_count (tile_reserve_count[3]),
    .stat_error        (stat_error[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_link[3]),
    .scan_out          (scan_link[4])
  );

  // Cluster stop 4
  ring_tile u_tile_4 (
    .clk               (clk),
    .rst_n             (tile_rst_n[4]),
    .ring_sb_in        (ring_sb[4]),
    .ring_sb_out       (ring_sb[5]),
    .ring_nb_in        (ring_nb[4]),
    .ring_nb_out       (ring_nb[3]),
    .agent_rx_valid    (agent4_rx_valid),
    .agent_rx_flit     (agent4_rx_flit),
    .agent_rx_credit   (agent4_rx_credit),
    .agent_tx_valid    (agent4_tx_valid),
    .agent_tx_flit     (agent4_tx_flit),
    .agent_tx_credit   (agent4_tx_credit),
    .stop_id           (3'd4),
    .cfg_ring_enable   (tile_ring_enable[4]),
    .cfg_reserve_count (tile_reserve_count[4]),
    .stat_error        (stat_error[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_link[4]),
    .scan_out          (scan_link[5])
  );

  // Cluster stop 5
  ring_tile u_tile_5 (
    .clk               (clk),
    .rst_n             (tile_rst_n[5]),
    .ring_sb_in        (ring_sb[5]),
    .ring_sb_out       (ring_sb[6]),
    .ring_nb_in        (ring_nb[5]),
    .ring_nb_out       (ring_nb[4]),
    .agent_rx_valid    (agent5_rx_valid),
    .agent_rx_flit     (agent5_rx_flit),
    .agent_rx_credit   (agent5_rx_credit),
    .agent_tx_valid    (agent5_tx_valid),
    .agent_tx_flit     (agent5_tx_flit),
    .agent_tx_credit   (agent5_tx_credit),
    .stop_id           (3'd5),
    .cfg_ring_enable   (tile_ring_enable[5]),
    .cfg_reserve_count (tile_reserve_count[5]),
    .stat_error        (stat_error[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_link[5]),
    .scan_out          (scan_link[6])
  );

  // Cluster stop 6
  ring_tile u_tile_6 (
    .clk               (clk),
    .rst_n             (tile_rst_n[6]),
    .ring_sb_in        (ring_sb[6]),
    .ring_sb_out       (ring_sb[7]),
    .ring_nb_in        (ring_nb[6]),
    .ring_nb_out       (ring_nb[5]),
    .agent_rx_valid    (agent6_rx_valid),
    .agent_rx_flit     (agent6_rx_flit),
    .agent_rx_credit   (agent6_rx_credit),
    .agent_tx_valid    (agent6_tx_valid),
    .agent_tx_flit     (agent6_tx_flit),
    .agent_tx_credit   (agent6_tx_credit),
    .stop_id           (3'd6),
    .cfg_ring_enable   (tile_ring_enable[6]),
    .cfg_reserve_count (tile_reserve_count[6]),
    .stat_error        (stat_error[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_link[6]),
    .scan_out          (scan_link[7])
  );

  // Cluster stop 7, with the fold
  ring_tile u_tile_7 (
    .clk               (clk),
    .rst_n             (tile_rst_n[7]),
    .ring_sb_in        (ring_sb[7]),
    .ring_sb_out       (ring_fold),
    .ring_nb_in        (ring_fold),
    .ring_nb_out       (ring_nb[6]),
    .agent_rx_valid    (agent7_rx_valid),
    .agent_rx_flit     (agent7_rx_flit),
    .agent_rx_credit   (agent7_rx_credit),
    .agent_tx_valid    (agent7_tx_valid),
    .agent_tx_flit     (agent7_tx_flit),
    .agent_tx_credit   (agent7_tx_credit),
    .stop_id           (3'd7),
    .cfg_ring_enable   (tile_ring_enable[7]),
    .cfg_reserve_count (tile_reserve_count[7]),
    .stat_error        (stat_error[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_link[7]),
    .scan_out          (scan_link[8])
  );

endmodule
