// Bridge stop

module rms_bridge
  import rms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [7:0]            cfg_reserve_count,

  input  logic [FLIT_WIDTH-1:0] ring_arrival_in,
  output logic [FLIT_WIDTH-1:0] ring_departure_out,

  input  logic                  rsp_in_valid,
  input  logic [FLIT_WIDTH-1:0] rsp_in_flit,
  output logic                  rsp_free,
  output logic                  mesh_req_valid,
  output logic [FLIT_WIDTH-1:0] mesh_req_flit,
  input  logic                  mesh_req_ready,

  output logic                  dir_req_valid,
  output logic [FLIT_WIDTH-1:0] dir_req_flit,
  input  logic                  dir_req_ready,
  input  logic                  dir_req_accept_ok,
  output logic                  dir_req_accept,
  output logic                  dir_srsp_valid,
  output logic [FLIT_WIDTH-1:0] dir_srsp_flit,
  input  logic                  dir_srsp_ready,
  input  logic                  dir_ring_valid,
  input  logic [FLIT_WIDTH-1:0] dir_ring_flit,
  output logic                  dir_ring_ready,
  input  logic                  dir_mesh_req_valid,
  input  logic [FLIT_WIDTH-1:0] dir_mesh_req_flit,
  output logic                  dir_mesh_req_ready
);

  // Two shared entries sustain one flit per cycle, and the direct and SRSP
  // queues add the token entry
  localparam int EJECT_DEPTH = 3;
  localparam int LOOKUP_DEPTH = 2;

  flit_t                 arriving;
  logic [FLIT_WIDTH-1:0] arrival_out;
  logic [3:0]            room_normal;
  logic [3:0]            room_token;
  logic                  arrival_eject;
  logic                  arrival_token;

  logic                  req_push;
  logic                  arrival_lookup;
  logic                  lookup_push;
  logic                  lookup_room;
  logic                  addressed;
  logic                  req_hint;
  logic                  srsp_hint;
  logic                  direct_push;
  logic                  direct_room_normal;
  logic                  direct_room_token;
  logic                  direct_valid;
  logic [FLIT_WIDTH-1:0] direct_head;
  logic                  direct_pop;

  logic                  srsp_push;
  logic                  srsp_room_normal;
  logic                  srsp_room_token;
  logic                  srsp_valid;
  logic [FLIT_WIDTH-1:0] srsp_head;

  logic                  rsp_head_valid;
  logic [FLIT_WIDTH-1:0] rsp_head;
  logic                  dir_head_valid;
  logic [FLIT_WIDTH-1:0] dir_head;
  logic                  dir_push;
  logic                  dir_full;
  logic [7:0]            reserve_count;
  logic                  prefer_dir_q;
  logic                  pick_dir;
  logic                  head_valid;
  flit_t                 head_flit;
  logic                  want_token;
  logic                  insert;
  logic                  token_placed;
  logic                  claim_taken;

  logic                  prefer_dir_mesh_q;
  logic                  pick_dir_mesh;

  // Outputs left open
  logic                  unused_arrival_insert;
  logic                  unused_arrival_token_placed;
  logic                  unused_arrival_claim_taken;
  logic                  unused_lookup_room_token;
  logic                  unused_lookup_token;
  logic                  unused_direct_token;
  logic                  unused_srsp_token;
  logic                  unused_rsp_north_valid;
  logic [FLIT_WIDTH-1:0] unused_rsp_north;
  logic                  unused_dir_north_valid;
  logic [FLIT_WIDTH-1:0] unused_dir_north;
  logic                  unused_departure_eject;
  logic                  unused_departure_eject_token;

  assign arriving = flit_t'(ring_arrival_in);

  // Give the arrival position room by class. An RSP addressed to the bridge
  // is ejected and dropped, so that it cannot circle the ring.
  // Every REQ takes the direct queue's room, and a READ or EVICT also needs
  // lookup queue room and a tracker entry. Lookups that wait for the
  // directory then never turn away a WRITE, such as the write-back that an
  // allocation waits for.
  assign room_normal = {srsp_room_normal, 1'b0, 1'b1, direct_room_normal};
  assign room_token = {srsp_room_token, 1'b0, 1'b1, direct_room_token};

  // Arrival position, northbound. A REQ that cannot be queued leaves as a retry.
  rms_slot #(
    .LANE  (LANE_NORTH),
    .RETRY (1'b1)
  ) u_arrival (
    .clk           (clk),
    .rst           (rst),
    .stop          (BRIDGE_STOP),
    .ring_in       (ring_arrival_in),
    .ring_out      (arrival_out),
    .room_normal   (room_normal),
    .room_token    (room_token),
    .room_allocate (dir_req_accept_ok & lookup_room),
    .snoop_free    (8'd0),
    .head_valid    (1'b0),
    .head_flit     ('0),
    .want_token    (1'b0),
    .eject         (arrival_eject),
    .eject_token   (arrival_token),
    .insert        (unused_arrival_insert),
    .token_placed  (unused_arrival_token_placed),
    .claim_taken   (unused_arrival_claim_taken)
  );

  // Sort ejected flits by class, and REQs by whether they need a lookup
  assign req_push = arrival_eject & (arriving.header.message_class == CLASS_REQ);
  assign srsp_push = arrival_eject & (arriving.header.message_class == CLASS_SRSP);
  assign arrival_lookup = (arriving.header.opcode == OP_READ) | (arriving.header.opcode == OP_EVICT);
  assign lookup_push = req_push & arrival_lookup;
  assign direct_push = req_push & ~arrival_lookup;
  assign dir_req_accept = lookup_push;

  // Hint the queues' entry writes from the class and destination alone
  // The push also waits for the room flags and the opcode, which would lengthen the paths from the ring into
  // the entries' clock gate enables.
  assign addressed = arriving.header.valid & (arriving.header.destination[3:0] == BRIDGE_STOP);
  assign req_hint = addressed & (arriving.header.message_class == CLASS_REQ);
  assign srsp_hint = addressed & (arriving.header.message_class == CLASS_SRSP);

  // Lookup queue for the directory
  // It keeps no entry for token flits, because its room reaches the slot
  // check without the token case. A READ in a token slot that finds it full
  // leaves as a RETRY, which its source ejects before the slot returns to the
  // token's owner.
  rms_eject_queue #(
    .DEPTH       (LOOKUP_DEPTH),
    .KEEP_ENTRY  (1'b0),
    .EARLY_WRITE (1'b1)
  ) u_lookup_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (lookup_push),
    .write_hint  (req_hint),
    .push_token  (arrival_token),
    .push_flit   (arriving),
    .room_normal (lookup_room),
    .room_token  (unused_lookup_room_token),
    .out_valid   (dir_req_valid),
    .out_token   (unused_lookup_token),
    .out_flit    (dir_req_flit),
    .pop         (dir_req_valid & dir_req_ready),
    .pop_next    (1'b0)
  );

  // Direct queue for WRITE and READ_NC, which go to the mesh without a lookup
  rms_eject_queue #(
    .DEPTH       (EJECT_DEPTH),
    .EARLY_WRITE (1'b1)
  ) u_direct_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (direct_push),
    .write_hint  (req_hint),
    .push_token  (arrival_token),
    .push_flit   (arriving),
    .room_normal (direct_room_normal),
    .room_token  (direct_room_token),
    .out_valid   (direct_valid),
    .out_token   (unused_direct_token),
    .out_flit    (direct_head),
    .pop         (direct_pop),
    .pop_next    (1'b0)
  );

  rms_eject_queue #(
    .DEPTH       (EJECT_DEPTH),
    .EARLY_WRITE (1'b1)
  ) u_srsp_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (srsp_push),
    .write_hint  (srsp_hint),
    .push_token  (arrival_token),
    .push_flit   (arriving),
    .room_normal (srsp_room_normal),
    .room_token  (srsp_room_token),
    .out_valid   (srsp_valid),
    .out_token   (unused_srsp_token),
    .out_flit    (srsp_head),
    .pop         (dir_srsp_valid & dir_srsp_ready),
    .pop_next    (1'b0)
  );

  // Share the mesh REQ output with the directory, alternating when both wait
  assign pick_dir_mesh = dir_mesh_req_valid & (~direct_valid | prefer_dir_mesh_q);
  assign mesh_req_valid = direct_valid | dir_mesh_req_valid;
  assign mesh_req_flit = pick_dir_mesh ? dir_mesh_req_flit : direct_head;
  assign dir_mesh_req_ready = mesh_req_ready & pick_dir_mesh;
  assign direct_pop = mesh_req_ready & direct_valid & ~pick_dir_mesh;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_dir_mesh_q <= 1'b0;
    end else if (mesh_req_valid & mesh_req_ready) begin
      prefer_dir_mesh_q <= ~pick_dir_mesh;
    end
  end

  // Pass SRSPs to the directory
  assign dir_srsp_valid = srsp_valid;
  assign dir_srsp_flit = srsp_head;

  // Inject share for mesh RSPs, sized to the mesh RSP credits
  rms_inject_queue u_rsp_share (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (rsp_in_valid),
    .push_lane  (LANE_SOUTH),
    .push_flit  (rsp_in_flit),
    .pop        ({1'b0, insert & ~pick_dir}),
    .head_valid ({unused_rsp_north_valid, rsp_head_valid}),
    .head_south (rsp_head),
    .head_north (unused_rsp_north),
    .full       ()
  );

  // Inject share for the directory output
  // Its entries are written early, because the directory's ring output valid comes late in the cycle.
  assign dir_push = dir_ring_valid & dir_ring_ready;
  assign dir_ring_ready = ~dir_full;

  rms_inject_queue #(
    .EARLY_WRITE (1'b1)
  ) u_dir_share (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (dir_push),
    .push_lane  (LANE_SOUTH),
    .push_flit  (dir_ring_flit),
    .pop        ({1'b0, insert & pick_dir}),
    .head_valid ({unused_dir_north_valid, dir_head_valid}),
    .head_south (dir_head),
    .head_north (unused_dir_north),
    .full       (dir_full)
  );

  // Offer one head to the departure position, alternating when both wait
  assign pick_dir = dir_head_valid & (~rsp_head_valid | prefer_dir_q);
  assign head_valid = rsp_head_valid | dir_head_valid;
  assign rsp_free = insert & ~pick_dir;

  // Name the bridge as source at the departure, not in the shares
  // Every flit that the shares hold already names it. Kept there, the top
  // source bit would be a flop that only ever loads a 1, which synthesis
  // removes and the RTL comparison finds unpaired.
  always_comb begin
    head_flit = flit_t'(pick_dir ? dir_head : rsp_head);
    head_flit.header.source = BRIDGE_STOP;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_dir_q <= 1'b0;
    end else if (insert) begin
      prefer_dir_q <= ~pick_dir;
    end
  end

  // Departure position, southbound
  rms_slot #(
    .LANE  (LANE_SOUTH),
    .RETRY (1'b0)
  ) u_departure (
    .clk           (clk),
    .rst           (rst),
    .stop          (BRIDGE_STOP),
    .ring_in       (arrival_out),
    .ring_out      (ring_departure_out),
    .room_normal   (4'd0),
    .room_token    (4'd0),
    .room_allocate (1'b0),
    .snoop_free    (8'd0),
    .head_valid    (head_valid),
    .head_flit     (head_flit),
    .want_token    (want_token),
    .eject         (unused_departure_eject),
    .eject_token   (unused_departure_eject_token),
    .insert        (insert),
    .token_placed  (token_placed),
    .claim_taken   (claim_taken)
  );

  // Place the token without waiting while the directory share is full. The
  // directory stops taking REQs then, and behind same-slot RETRYs the claims
  // are nearly the bridge's only way onto the ring.
  assign reserve_count = dir_full ? 8'd0 : cfg_reserve_count;

  rms_reserve u_reserve (
    .clk           (clk),
    .rst           (rst),
    .reserve_count (reserve_count),
    .head_valid    (head_valid),
    .insert        (insert),
    .token_placed  (token_placed),
    .claim_taken   (claim_taken),
    .want_token    (want_token)
  );

endmodule
