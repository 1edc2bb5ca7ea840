// Cluster stop tile

module ring_tile
  import rms_pkg::*;
#(
  parameter int EJECT_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [FLIT_WIDTH-1:0] ring_sb_in,
  output logic [FLIT_WIDTH-1:0] ring_sb_out,
  input  logic [FLIT_WIDTH-1:0] ring_nb_in,
  output logic [FLIT_WIDTH-1:0] ring_nb_out,
  input  logic                  agent_rx_valid,
  input  logic [FLIT_WIDTH-1:0] agent_rx_flit,
  output logic                  agent_rx_credit,
  output logic                  agent_tx_valid,
  output logic [FLIT_WIDTH-1:0] agent_tx_flit,
  input  logic                  agent_tx_credit,
  input  logic [2:0]            stop_id,
  input  logic                  cfg_ring_enable,
  input  logic [7:0]            cfg_reserve_count,
  output logic                  stat_error,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  logic                  rst;
  logic [3:0]            stop_number;
  logic                  ring_enable;
  logic [7:0]            reserve_count;

  logic                  rx_valid;
  logic [FLIT_WIDTH-1:0] rx_flit;
  flit_t                 received;
  flit_t                 inject_flit;
  logic                  is_snoop_response;
  logic                  match;
  logic                  push;
  logic                  drop;
  logic                  push_lane;

  logic [1:0]            head_valid;
  logic [FLIT_WIDTH-1:0] head_south;
  logic [FLIT_WIDTH-1:0] head_north;
  logic [7:0]            snoop_free;

  logic                  south_room_normal;
  logic                  south_room_token;
  logic                  south_eject;
  logic                  south_eject_token;
  logic                  south_insert;
  logic                  south_token_placed;
  logic                  south_claim_taken;
  logic                  south_want_token;
  logic                  south_valid;
  logic                  south_token;
  logic [FLIT_WIDTH-1:0] south_flit;
  logic                  south_pop;

  logic                  north_room_normal;
  logic                  north_room_token;
  logic                  north_eject;
  logic                  north_eject_token;
  logic                  north_insert;
  logic                  north_token_placed;
  logic                  north_claim_taken;
  logic                  north_want_token;
  logic                  north_valid;
  logic                  north_token;
  logic [FLIT_WIDTH-1:0] north_flit;
  logic                  north_pop;
  logic                  send_next;

  // Register the reset and the control inputs
  always_ff @(posedge clk) begin
    rst <= !rst_n;
    stop_number <= {1'b0, stop_id};
    ring_enable <= cfg_ring_enable;
    reserve_count <= cfg_reserve_count;
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Agent port
  rms_agent_port u_agent_port (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ring_enable     (ring_enable),
    .stop            (stop_number[2:0]),
    .agent_rx_valid  (agent_rx_valid),
    .agent_rx_flit   (agent_rx_flit),
    .agent_rx_credit (agent_rx_credit),
    .agent_tx_valid  (agent_tx_valid),
    .agent_tx_flit   (agent_tx_flit),
    .agent_tx_credit (agent_tx_credit),
    .rx_valid        (rx_valid),
    .rx_flit         (rx_flit),
    .leave_south     (south_insert),
    .leave_north     (north_insert),
    .drop            (drop),
    .south_valid     (south_valid),
    .south_token     (south_token),
    .south_flit      (south_flit),
    .south_pop       (south_pop),
    .north_valid     (north_valid),
    .north_token     (north_token),
    .north_flit      (north_flit),
    .north_pop       (north_pop),
    .send_next       (send_next)
  );

  // Check an SRSP against the snoop table
  assign received = flit_t'(rx_flit);
  assign is_snoop_response = received.header.message_class == CLASS_SRSP;
  assign push = rx_valid && (!is_snoop_response || match);
  assign drop = rx_valid && is_snoop_response && !match;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_error <= 1'b0;
    end else begin
      stat_error <= drop;
    end
  end

  // Stamp the source and choose the lane
  always_comb begin
    inject_flit = received;
    inject_flit.header.valid = 1'b1;
    inject_flit.header.source = stop_number;
    inject_flit.header.reservation = '0;
  end

  assign push_lane = !received.header.destination[3] && received.header.destination[3:0] > stop_number ? LANE_SOUTH : LANE_NORTH;

  rms_snoop_table u_snoop_table (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .allocate_south (south_eject && ring_sb_in[286:285] == CLASS_SNP),
    .tag_south      (ring_sb_in[272:267]),
    .allocate_north (north_eject && ring_nb_in[286:285] == CLASS_SNP),
    .tag_north      (ring_nb_in[272:267]),
    .free           (snoop_free),
    .lookup_valid   (rx_valid && is_snoop_response),
    .lookup_tag     (received.header.tag),
    .match          (match)
  );

  rms_inject_queue u_inject_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_lane  (push_lane),
    .push_flit  (inject_flit),
    .pop        ({north_insert, south_insert}),
    .head_valid (head_valid),
    .head_south (head_south),
    .head_north (head_north),
    .full       ()
  );

  // Southbound lane
  rms_slot #(
    .LANE  (LANE_SOUTH),
    .RETRY (1'b0)
  ) u_slot_south (
    .clk           (clk),
    .rst           (rst),
    .stop          (stop_number),
    .ring_in       (ring_sb_in),
    .ring_out      (ring_sb_out),
    .room_normal   ({4{south_room_normal}}),
    .room_token    ({4{south_room_token}}),
    .room_allocate (1'b1),
    .snoop_free    (snoop_free),
    .head_valid    (head_valid[0]),
    .head_flit     (head_south),
    .want_token    (south_want_token),
    .eject         (south_eject),
    .eject_token   (south_eject_token),
    .insert        (south_insert),
    .token_placed  (south_token_placed),
    .claim_taken   (south_claim_taken)
  );

  rms_reserve u_reserve_south (
    .clk           (clk),
    .rst           (rst),
    .reserve_count (reserve_count),
    .head_valid    (head_valid[0]),
    .insert        (south_insert),
    .token_placed  (south_token_placed),
    .claim_taken   (south_claim_taken),
    .want_token    (south_want_token)
  );

  // Keep no entry for token flits on this lane, which takes them like any other flit
  rms_eject_queue #(
    .DEPTH      (EJECT_DEPTH),
    .KEEP_ENTRY (1'b0)
  ) u_eject_south (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (south_eject),
    .write_hint  (1'b0),
    .push_token  (south_eject_token),
    .push_flit   (ring_sb_in),
    .room_normal (south_room_normal),
    .room_token  (south_room_token),
    .out_valid   (south_valid),
    .out_token   (south_token),
    .out_flit    (south_flit),
    .pop         (south_pop),
    .pop_next    (1'b0)
  );

  // Northbound lane
  rms_slot #(
    .LANE  (LANE_NORTH),
    .RETRY (1'b0)
  ) u_slot_north (
    .clk           (clk),
    .rst           (rst),
    .stop          (stop_number),
    .ring_in       (ring_nb_in),
    .ring_out      (ring_nb_out),
    .room_normal   ({4{north_room_normal}}),
    .room_token    ({4{north_room_token}}),
    .room_allocate (1'b1),
    .snoop_free    (snoop_free),
    .head_valid    (head_valid[1]),
    .head_flit     (head_north),
    .want_token    (north_want_token),
    .eject         (north_eject),
    .eject_token   (north_eject_token),
    .insert        (north_insert),
    .token_placed  (north_token_placed),
    .claim_taken   (north_claim_taken)
  );

  rms_reserve u_reserve_north (
    .clk           (clk),
    .rst           (rst),
    .reserve_count (reserve_count),
    .head_valid    (head_valid[1]),
    .insert        (north_insert),
    .token_placed  (north_token_placed),
    .claim_taken   (north_claim_taken),
    .want_token    (north_want_token)
  );

  // Keep one entry for token flits, which the port takes first
  rms_eject_queue #(
    .DEPTH      (EJECT_DEPTH),
    .KEEP_ENTRY (1'b1)
  ) u_eject_north (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (north_eject),
    .write_hint  (1'b0),
    .push_token  (north_eject_token),
    .push_flit   (ring_nb_in),
    .room_normal (north_room_normal),
    .room_token  (north_room_token),
    .out_valid   (north_valid),
    .out_token   (north_token),
    .out_flit    (north_flit),
    .pop         (north_pop),
    .pop_next    (send_next)
  );

endmodule
