// Snoop directory

module rms_directory
  import rms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  cfg_filter_enable,
  input  logic                  cfg_inject_single,
  input  logic                  cfg_inject_double,
  output logic                  init_done,

  input  logic                  snp_in_valid,
  input  logic [FLIT_WIDTH-1:0] snp_in_flit,
  output logic                  snp_in_ready,
  input  logic                  req_in_valid,
  input  logic [FLIT_WIDTH-1:0] req_in_flit,
  output logic                  req_in_ready,
  output logic                  req_accept_ok,
  input  logic                  req_accept,
  input  logic                  srsp_in_valid,
  input  logic [FLIT_WIDTH-1:0] srsp_in_flit,
  output logic                  srsp_in_ready,

  output logic                  ring_out_valid,
  output logic [FLIT_WIDTH-1:0] ring_out_flit,
  input  logic                  ring_out_ready,
  output logic                  mesh_req_valid,
  output logic [FLIT_WIDTH-1:0] mesh_req_flit,
  input  logic                  mesh_req_ready,
  output logic                  mesh_srsp_valid,
  output logic [FLIT_WIDTH-1:0] mesh_srsp_flit,
  input  logic                  mesh_srsp_ready,

  output logic                  count_lookup,
  output logic                  count_hit,
  output logic                  ecc_corrected,
  output logic                  ecc_uncorrectable,
  output logic [7:0]            ecc_set,
  output logic [2:0]            ecc_way,
  output logic [1:0]            inject_armed,
  output logic                  tracker_empty,

  input  logic                  bist_start,
  output logic                  bist_busy,
  output logic                  bist_done,
  output logic                  bist_pass,
  output logic [7:0]            bist_fail_ways
);

  localparam int RING_DEPTH = 4;
  localparam int ABSENT_DEPTH = 8;
  localparam int REQUEST_DEPTH = 4;
  localparam int REPLAY_DEPTH = 4;
  localparam int ALLOCATION_SLOTS = 2;

  localparam int RING_POINTER = $clog2(RING_DEPTH);
  localparam int ABSENT_POINTER = $clog2(ABSENT_DEPTH);
  localparam int REQUEST_POINTER = $clog2(REQUEST_DEPTH);
  localparam int REPLAY_POINTER = $clog2(REPLAY_DEPTH);

  // Entry fields: check 63:57, tag 56:23, state 22:21, presence 20:13, reserved 12:0
  localparam logic [1:0] STATE_SHARED = 2'd1;

  localparam logic [1:0] SNOOP_INVALIDATE = OP_SNOOP_INVALIDATE[1:0];
  localparam logic [1:0] SNOOP_BACK = OP_BACK_INVALIDATE[1:0];
  localparam logic [1:0] REQUEST_EVICT = OP_EVICT[1:0];

  typedef struct packed {
    logic        request;
    logic [1:0]  opcode;
    logic [3:0]  source;
    logic [5:0]  tag;
    logic [51:0] address;
    logic        scrub;
    logic [2:0]  scrub_way;
    logic        scrubbed;
  } operation_t;

  typedef struct packed {
    logic       valid;
    logic       lookup;
    logic       writer;
    logic       room_ring;
    logic       room_absent;
    logic       room_request;
    logic       room_replay;
    logic       replay;
    logic [REPLAY_POINTER-1:0] slot;
    logic [2:0] index;
  } control_t;

  typedef struct packed {
    logic        retry;
    logic [1:0]  opcode;
    logic [7:0]  target;
    logic [5:0]  tag;
    logic [51:0] address;
  } ring_entry_t;

  typedef struct packed {
    logic [3:0]  source;
    logic [5:0]  tag;
    logic        evict;
    logic [51:0] address;
  } request_entry_t;

  // Build the flits that leave the directory
  function automatic flit_t ring_flit(input ring_entry_t entry);
    flit_t flit;
    flit = '0;
    flit.header.valid = 1'b1;
    flit.header.message_class = entry.retry ? CLASS_RSP : CLASS_SNP;
    flit.header.source = BRIDGE_STOP;
    flit.header.destination = entry.target;
    flit.header.tag = entry.tag;
    flit.header.opcode = entry.retry ? OP_RETRY : {2'b00, entry.opcode};
    flit.data[51:0] = entry.address;
    return flit;
  endfunction

  function automatic flit_t request_flit(input request_entry_t entry);
    flit_t flit;
    flit = '0;
    flit.header.valid = 1'b1;
    flit.header.message_class = CLASS_REQ;
    flit.header.source = entry.source;
    flit.header.destination = {4'd0, BRIDGE_STOP};
    flit.header.tag = entry.tag;
    flit.header.opcode = entry.evict ? OP_EVICT : OP_READ;
    flit.data[51:0] = entry.address;
    return flit;
  endfunction

  function automatic flit_t answer_flit(input logic [3:0] source, input logic [5:0] tag,
                                        input logic [3:0] opcode, input logic [DATA_WIDTH-1:0] data);
    flit_t flit;
    flit = '0;
    flit.header.valid = 1'b1;
    flit.header.message_class = CLASS_SRSP;
    flit.header.source = source;
    flit.header.destination = {4'd0, BRIDGE_STOP};
    flit.header.tag = tag;
    flit.header.opcode = opcode;
    flit.data = data;
    return flit;
  endfunction

  function automatic logic [2:0] lowest(input logic [7:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  flit_t                  snoop_in;
  flit_t                  request_in;
  flit_t                  answer_in;

  // Initialisation and BIST
  logic                   init_active_q;
  logic [7:0]             init_set_q;
  logic                   init_done_q;
  logic                   mbist_enable;
  logic                   mbist_write;
  logic [7:0]             mbist_address;
  logic [63:0]            mbist_write_data;

  // SRAM ports
  logic [7:0]             sram_enable;
  logic [7:0]             sram_write;
  logic [7:0]             sram_address;
  logic [63:0]            sram_write_data;
  logic [7:0][63:0]       sram_read;

  // Error injection
  logic                   inject_single_q;
  logic                   inject_double_q;

  // Pipeline write, issued in the cycle after M3
  logic                   write_valid_q;
  logic [2:0]             write_way_q;
  logic [7:0]             write_set_q;
  logic [63:0]            write_word_q;
  logic                   write_corrected_q;

  // M1 choice
  operation_t             snoop_operation;
  operation_t             request_operation;
  operation_t             replay_operation;
  operation_t             issue_operation;
  control_t               issue_control;
  logic                   issue_pipe_write;
  logic                   issue_blind_write;
  logic                   slot_open;
  logic                   issue_replay;
  logic                   issue_snoop;
  logic                   issue_request;
  logic                   issue;
  logic                   issue_lookup;
  logic                   prefer_request_q;
  logic [1:0][7:0]        candidate_set;
  logic [1:0]             candidate_conflict;
  logic                   write_waiting;
  logic                   ring_room;
  logic                   absent_room;
  logic                   request_room;
  logic                   replay_room;
  logic [3:0]             ring_committed_q;
  logic [3:0]             absent_committed_q;
  logic [3:0]             request_committed_q;
  logic [3:0]             replay_committed_q;
  logic [3:0]             ring_committed;
  logic [3:0]             absent_committed;
  logic [3:0]             request_committed;
  logic [3:0]             replay_committed;
  logic [2:0]             ring_events_q;
  logic [2:0]             absent_events_q;
  logic [2:0]             request_events_q;
  logic [1:0]             replay_events_q;
  logic                   ring_take;
  logic                   ring_drop;
  logic                   absent_take;
  logic                   absent_drop;
  logic                   request_take;
  logic                   request_drop;
  logic                   replay_take;
  logic                   replay_drop;
  logic                   replay_eligible;
  logic                   snoop_eligible;
  logic                   request_eligible;
  logic                   operational_write;
  logic [63:0]            write_word;
  logic [2:0]             write_target_way;
  logic [7:0]             write_target_set;
  logic [63:0]            write_flip;

  // M2
  control_t               m2_control_q;
  operation_t             m2_operation_q;
  logic [7:0][6:0]        read_syndrome;
  logic [7:0]             tag_match;
  logic [7:0]             in_use;
  logic [7:0]             hit;
  logic [7:0]             hit_presence;
  logic                   ahead_snoop;
  logic                   m2_fresh_snoop;
  logic [REPLAY_DEPTH-1:0] m2_queued;
  logic [7:0]             busy_ways;
  logic                   victim_busy;
  logic [2:0]             aux_way;

  // M3
  control_t               m3_control_q;
  operation_t             m3_operation_q;
  logic [7:0]             m3_hit_q;
  logic [7:0]             m3_presence_q;
  logic [7:0]             m3_in_use_q;
  logic [7:0][6:0]        m3_syndrome_q;
  logic [43:0]            m3_aux_entry_q;
  logic [2:0]             m3_aux_way_q;
  logic                   m3_victim_busy_q;
  logic                   m3_held_q;
  logic                   m3_tracker_held_q;
  logic [2:0]             m3_held_index_q;
  logic                   m3_ahead_lookup_q;
  logic                   m3_ahead_fresh_q;
  logic                   m3_ahead_bypass_q;
  logic [2:0]             m3_ahead_index_q;
  logic [REPLAY_DEPTH-1:0] m3_queued_q;
  logic                   ahead_opened;
  logic                   ahead_kept;
  logic                   m3_holds;
  logic                   m3_waits;
  logic [2:0]             m3_wait_index;
  logic [REPLAY_DEPTH-1:0] m3_follow;
  logic                   m3_allocating_q;

  logic [7:0]             single_way;
  logic [7:0]             double_way;
  logic [7:0]             poisoned_way;
  logic                   any_poisoned;
  logic                   stubborn;
  logic                   uncorrectable;
  logic                   scrub_single;
  logic                   any_single;
  logic [7:0]             clean_hit;
  logic                   hit_clean;
  logic [2:0]             clean_way;
  logic [56:0]            scrub_entry;
  logic [63:0]            allocator_write_word;
  logic [33:0]            aux_tag;
  logic [7:0]             aux_presence;
  logic [7:0]             m3_set;
  logic [7:0]             requester;
  logic                   m3_lookup;
  logic                   m3_bypass;
  logic                   is_request;
  logic                   is_evict;
  logic                   is_read;
  logic                   is_snoop;
  logic                   error_case;
  logic                   scrub_write;
  logic                   scrub_clean;
  logic                   held_case;
  logic                   normal;
  logic                   snoop_hit;
  logic                   snoop_miss;
  logic                   read_hit;
  logic                   read_double;
  logic                   read_miss;
  logic                   evict_lookup;
  logic [7:0]             read_presence;
  logic [7:0]             evict_presence;
  logic                   read_update;
  logic                   evict_update;
  logic                   replay_wanted;
  logic                   replay_push;
  operation_t             replay_entry;
  logic                   replay_waits;
  logic                   retry;
  logic                   write_load;
  logic [2:0]             write_load_way;
  logic [43:0]            write_load_entry;
  logic [6:0]             write_load_check;
  logic [7:0]             new_presence;
  logic                   new_zero;
  logic [6:0]             base_check;
  logic [6:0]             presence_check;
  logic [6:0]             requester_check;
  logic [6:0]             scrub_check;
  logic                   request_push;
  logic                   request_fresh;
  logic                   ring_push;
  logic                   snoop_push;
  ring_entry_t            snoop_entry;
  ring_entry_t            ring_push_entry;
  logic                   absent_push;
  logic                   activate;
  logic [41:0]            activate_region;
  logic [7:0]             activate_targets;
  logic                   activate_write;
  logic                   activate_way_valid;
  logic [2:0]             activate_way;
  logic                   release_entry;

  // Tracker and allocator
  logic                   snoop_room;
  logic [2:0]             take_index;
  logic                   lookup_held;
  logic [2:0]             lookup_held_index;
  logic [7:0]             lookup_busy_ways;
  logic                   lookup_allocating;
  logic                   tracker_write_request;
  logic [2:0]             tracker_write_index;
  logic [7:0]             tracker_write_set;
  logic [2:0]             tracker_write_way;
  logic                   tracker_write_back;
  logic                   answer_valid;
  logic                   answer_expected;
  logic                   answer_forward;
  logic [5:0]             answer_mesh_tag;
  logic                   complete_request;
  logic [5:0]             complete_mesh_tag;
  logic                   complete_grant;
  logic [7:0]             freed;
  logic                   tracker_idle;
  logic [2:0]             victim_way;
  logic                   fill;
  logic [2:0]             fill_way;
  logic                   allocate_evict;
  logic                   allocate_retry;
  logic                   release_valid;
  logic [3:0]             release_source;
  logic [5:0]             release_tag;
  logic [51:0]            release_address;
  logic                   release_ready;
  logic                   allocator_idle;

  // Replay queue
  logic [REPLAY_DEPTH-1:0]  replay_valid_q;
  logic [REPLAY_DEPTH-1:0]  replay_waiting_q;
  logic [2:0]               replay_wait_q [REPLAY_DEPTH];
  operation_t               replay_operation_q [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0]  replay_older [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0]  replay_first_next [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0]  replay_valid_next;
  logic [REPLAY_DEPTH-1:0]  replay_waiting_next;
  logic [REPLAY_DEPTH-1:0]  replay_idle_q;
  logic [REPLAY_DEPTH-1:0]  replay_sent_q;
  logic [REPLAY_DEPTH-1:0]  replay_ready;
  logic [REPLAY_DEPTH-1:0]  replay_grant;
  logic [REPLAY_POINTER-1:0] replay_pick;
  logic [REPLAY_DEPTH-1:0]  replay_conflict_q;
  logic [REPLAY_DEPTH-1:0]  replay_conflict_next;
  logic [REPLAY_POINTER-1:0] replay_free;
  logic [REPLAY_POINTER-1:0] replay_target;
  logic                     replay_load_new;
  logic                     replay_release;
  logic [REPLAY_POINTER-1:0] replay_last_q;

  // Output queues
  ring_entry_t              ring_entry_q [RING_DEPTH];
  logic [RING_POINTER-1:0]  ring_head_q;
  logic [RING_POINTER-1:0]  ring_tail_q;
  logic [2:0]               ring_count_q;
  logic                     ring_write;
  logic                     ring_write_hint;
  logic                     ring_pop;
  logic [5:0]               absent_entry_q [ABSENT_DEPTH];
  logic [ABSENT_POINTER-1:0] absent_head_q;
  logic [ABSENT_POINTER-1:0] absent_tail_q;
  logic [3:0]               absent_count_q;
  logic                     absent_pop;
  request_entry_t           request_entry_q [REQUEST_DEPTH];
  logic [REQUEST_POINTER-1:0] request_head_q;
  logic [REQUEST_POINTER-1:0] request_tail_q;
  logic [2:0]               request_count_q;
  logic                     request_fresh_q;
  logic                     request_head_valid;
  logic                     request_pop;
  request_entry_t           request_out;
  logic                     pick_release;
  logic                     prefer_release_q;

  // Mesh SRSP arbitration
  logic                     forward_needed;
  logic [2:0]               srsp_request;
  logic [2:0]               srsp_grant;
  logic [1:0]               srsp_last_q;
  logic                     srsp_load;
  logic                     srsp_out_valid_q;
  logic                     srsp_clk;
  flit_t                    srsp_next;
  flit_t                    srsp_flit_q;
  flit_t                    srsp_out;

  assign snoop_in = flit_t'(snp_in_flit);
  assign request_in = flit_t'(req_in_flit);
  assign answer_in = flit_t'(srsp_in_flit);

  // Initialisation, BIST and the SRAM ports

  // Write every set invalid after reset and after BIST
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active_q <= 1'b1;
      init_set_q <= 8'd0;
      init_done_q <= 1'b0;
    end else if (bist_start && !bist_busy) begin
      init_done_q <= 1'b0;
    end else if (bist_done) begin
      init_active_q <= 1'b1;
      init_set_q <= 8'd0;
    end else if (init_active_q) begin
      init_set_q <= init_set_q + 8'd1;
      if (init_set_q == 8'd255) begin
        init_active_q <= 1'b0;
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_done = init_done_q;

  rms_mbist u_mbist (
    .clk             (clk),
    .rst             (rst),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .pass            (bist_pass),
    .fail_ways       (bist_fail_ways),
    .sram_enable     (mbist_enable),
    .sram_write      (mbist_write),
    .sram_address    (mbist_address),
    .sram_write_data (mbist_write_data),
    .sram_read_data  (sram_read)
  );

  // Take the word of a pipeline or tracker write, encoded when it was made.
  // An invalidated entry is the all-zero word, whose check bits are zero too.
  always_comb begin
    operational_write = issue_pipe_write | issue_blind_write;
    if (write_valid_q) begin
      write_word = write_word_q;
      write_target_way = write_way_q;
      write_target_set = write_set_q;
    end else begin
      write_word = tracker_write_back ? allocator_write_word : 64'd0;
      write_target_way = tracker_write_way;
      write_target_set = tracker_write_set;
    end
    write_flip = inject_double_q ? 64'h3 : {63'd0, inject_single_q};
  end

  // Drive the ways. BIST comes first, then initialisation, then the pipeline.
  // Scan shift turns every way off so that the macros keep their contents.
  always_comb begin
    if (bist_busy) begin
      sram_enable = {8{mbist_enable}};
      sram_write = {8{mbist_write}};
      sram_address = mbist_address;
      sram_write_data = mbist_write_data;
    end else if (init_active_q) begin
      sram_enable = 8'hFF;
      sram_write = 8'hFF;
      sram_address = init_set_q;
      sram_write_data = 64'd0;
    end else if (operational_write) begin
      sram_enable = 8'(1 << write_target_way);
      sram_write = 8'(1 << write_target_way);
      sram_address = write_target_set;
      sram_write_data = write_word ^ write_flip;
    end else begin
      sram_enable = {8{issue & issue_lookup}};
      sram_write = 8'd0;
      sram_address = issue_operation.address[17:10];
      sram_write_data = write_word;
    end
    sram_enable = sram_enable & ~{8{scan_en}};
  end

  for (genvar way = 0; way < 8; way++) begin : g_way
    rms_sram_256x64 u_sram (
      .clk          (clk),
      .enable       (sram_enable[way]),
      .write_enable (sram_write[way]),
      .address      (sram_address),
      .write_data   (sram_write_data),
      .read_data    (sram_read[way])
    );
  end

  // Arm an injection until the next write of the pipeline or the tracker
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_single_q <= 1'b0;
      inject_double_q <= 1'b0;
    end else if (operational_write) begin
      inject_single_q <= cfg_inject_single;
      inject_double_q <= cfg_inject_double;
    end else begin
      inject_single_q <= inject_single_q | cfg_inject_single;
      inject_double_q <= inject_double_q | cfg_inject_double;
    end
  end

  assign inject_armed = {inject_double_q, inject_single_q};

  // M1: choose the operation

  // Decode the candidates
  always_comb begin
    snoop_operation = '0;
    snoop_operation.opcode = snoop_in.header.opcode[1:0];
    snoop_operation.source = BRIDGE_STOP;
    snoop_operation.tag = snoop_in.header.tag;
    snoop_operation.address = snoop_in.data[51:0];

    request_operation = '0;
    request_operation.request = 1'b1;
    request_operation.opcode = (request_in.header.opcode == OP_EVICT) ? REQUEST_EVICT : 2'd0;
    request_operation.source = request_in.header.source;
    request_operation.tag = request_in.header.tag;
    request_operation.address = request_in.data[51:0];
  end

  // Check every replay in parallel and pick the oldest that may go. Whether
  // an entry waits is registered a cycle ahead, and the one sent to M2 in the
  // cycle before is masked here. The conditions common to all entries come in
  // after the pick. A replay keeps its entry, so it needs no replay room.
  always_comb begin
    for (int s = 0; s < REPLAY_DEPTH; s++) begin
      replay_ready[s] = replay_idle_q[s] & ~replay_sent_q[s] & ~replay_conflict_q[s]
                      & (replay_operation_q[s].request ? request_room : (absent_room & snoop_room));
    end
  end

  always_comb begin
    replay_pick = '0;
    replay_operation = '0;
    for (int s = 0; s < REPLAY_DEPTH; s++) begin
      replay_grant[s] = replay_ready[s] & ((replay_ready & replay_older[s]) == '0);
      if (replay_grant[s]) begin
        replay_pick = REPLAY_POINTER'(s);
      end
      replay_operation = operation_t'(replay_operation | (replay_operation_q[s] & {$bits(operation_t){replay_grant[s]}}));
    end
    replay_eligible = (replay_ready != '0) & ~write_waiting & ring_room;
  end

  // Find a cycle ahead which replays the next M2 and M3 will hold, to keep the
  // set compares off the path into M1. A replay that writes holds all others
  // for one cycle, which saves comparing the replays with each other.
  always_comb begin
    for (int s = 0; s < REPLAY_DEPTH; s++) begin
      logic [7:0] set;
      set = (replay_load_new && replay_free == REPLAY_POINTER'(s)) ? m3_set : replay_operation_q[s].address[17:10];
      replay_conflict_next[s] = (issue_request & cfg_filter_enable & (request_operation.address[17:10] == set))
                              | (issue_replay & issue_control.writer)
                              | (m2_control_q.valid & m2_control_q.writer & (m2_operation_q.address[17:10] == set));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_conflict_q <= '0;
    end else begin
      replay_conflict_q <= replay_conflict_next;
    end
  end

  // Hold a new candidate while M2 or M3 holds an operation that will write its set
  always_comb begin
    candidate_set[0] = snoop_operation.address[17:10];
    candidate_set[1] = request_operation.address[17:10];
    for (int c = 0; c < 2; c++) begin
      candidate_conflict[c] = (m2_control_q.valid & m2_control_q.writer & (m2_operation_q.address[17:10] == candidate_set[c]))
                            | (m3_control_q.valid & m3_control_q.writer & (m3_operation_q.address[17:10] == candidate_set[c]));
    end
  end

  // Count each queue's entries plus the reservations of M2 and M3. A
  // reservation counts in when its operation leaves M1, and out when its
  // result leaves the queue or M3 did not need it.
  always_comb begin
    ring_take = issue & issue_control.room_ring;
    ring_drop = m3_control_q.valid & m3_control_q.room_ring & ~ring_push;
    absent_take = issue & issue_control.room_absent;
    absent_drop = m3_control_q.valid & m3_control_q.room_absent & ~absent_push;
    request_take = issue & issue_control.room_request;
    request_drop = m3_control_q.valid & m3_control_q.room_request & ~request_push;
    replay_take = issue & issue_control.room_replay & ~issue_replay;
    replay_drop = m3_control_q.valid & m3_control_q.room_replay & ~replay_push;
  end

  // Add the events a cycle late, so that the late ones stay off the counts
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_committed_q <= 4'd0;
      absent_committed_q <= 4'd0;
      request_committed_q <= 4'd0;
      replay_committed_q <= 4'd0;
      ring_events_q <= 3'd0;
      absent_events_q <= 3'd0;
      request_events_q <= 3'd0;
      replay_events_q <= 2'd0;
    end else begin
      ring_committed_q <= ring_committed;
      absent_committed_q <= absent_committed;
      request_committed_q <= request_committed;
      replay_committed_q <= replay_committed;
      ring_events_q <= {ring_take, ring_drop, ring_out_valid & ring_out_ready};
      absent_events_q <= {absent_take, absent_drop, absent_pop};
      request_events_q <= {request_take, request_drop, request_pop};
      replay_events_q <= {replay_take, replay_drop};
    end
  end

  always_comb begin
    ring_committed = ring_committed_q + 4'(ring_events_q[2]) - 4'(ring_events_q[1]) - 4'(ring_events_q[0]);
    absent_committed = absent_committed_q + 4'(absent_events_q[2]) - 4'(absent_events_q[1]) - 4'(absent_events_q[0]);
    request_committed = request_committed_q + 4'(request_events_q[2]) - 4'(request_events_q[1]) - 4'(request_events_q[0]);
    replay_committed = replay_committed_q + 4'(replay_events_q[1]) - 4'(replay_events_q[0]);
  end

  // Keep the room flags in registers, off the path into M1. They count this
  // cycle's reservation but not yet this cycle's departures, which arrive late.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_room <= 1'b1;
      absent_room <= 1'b1;
      request_room <= 1'b1;
      replay_room <= 1'b1;
    end else begin
      ring_room <= ring_take ? (ring_committed < 4'(RING_DEPTH - 1)) : (ring_committed < 4'(RING_DEPTH));
      absent_room <= absent_take ? (absent_committed < 4'(ABSENT_DEPTH - 1)) : (absent_committed < 4'(ABSENT_DEPTH));
      request_room <= request_take ? (request_committed < 4'(REQUEST_DEPTH - 1)) : (request_committed < 4'(REQUEST_DEPTH));
      replay_room <= replay_take ? (replay_committed < 4'(REPLAY_DEPTH - 1)) : (replay_committed < 4'(REPLAY_DEPTH));
    end
  end

  // Check the new snoop and the new read. While a tracker write waits, every
  // lookup is held.
  always_comb begin
    snoop_eligible = snp_in_valid & snoop_room & ring_room
                   & (~cfg_filter_enable | (absent_room & replay_room & ~candidate_conflict[0] & ~write_waiting));
    request_eligible = req_in_valid & request_room
                     & (~cfg_filter_enable | (ring_room & ~candidate_conflict[1] & ~write_waiting));
  end

  // Writes first, then replays, then new snoops and reads in turn
  always_comb begin
    issue_pipe_write = write_valid_q;
    issue_blind_write = init_done_q & ~write_valid_q & tracker_write_request;
    slot_open = init_done_q & ~bist_start & ~write_valid_q & ~tracker_write_request;
    issue_replay = slot_open & replay_eligible;
    issue_snoop = slot_open & ~replay_eligible & snoop_eligible & (~request_eligible | ~prefer_request_q);
    issue_request = slot_open & ~replay_eligible & request_eligible & ~issue_snoop;
    issue = issue_replay | issue_snoop | issue_request;

    if (issue_replay) begin
      issue_operation = replay_operation;
    end else if (issue_snoop) begin
      issue_operation = snoop_operation;
    end else begin
      issue_operation = request_operation;
    end
    issue_lookup = issue_replay | cfg_filter_enable;

    issue_control.valid = issue;
    issue_control.lookup = issue_lookup;
    issue_control.writer = issue_lookup & (issue_operation.request | issue_operation.scrub);
    issue_control.room_ring = issue_lookup | ~issue_operation.request;
    issue_control.room_absent = issue_lookup & ~issue_operation.request;
    issue_control.room_request = issue_operation.request;
    issue_control.room_replay = issue_replay | (issue_lookup & (~issue_operation.request | replay_room));
    issue_control.replay = issue_replay;
    issue_control.slot = replay_pick;
    issue_control.index = take_index;
  end

  assign snp_in_ready = issue_snoop;
  assign req_in_ready = issue_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_request_q <= 1'b0;
    end else if (issue_snoop || issue_request) begin
      prefer_request_q <= issue_snoop;
    end
  end

  // M2: read, compare, select

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_control_q <= '0;
    end else begin
      m2_control_q <= issue ? issue_control : '0;
    end
  end

  // Pipeline data needs no reset or enable, because the stage's valid bit qualifies it
  always_ff @(posedge clk) begin
    m2_operation_q <= issue_operation;
  end

  // Compute each way's syndrome for the check in M3. The parity term is the
  // parity of the whole word, taken through the encoder's own parity bit.
  for (genvar way = 0; way < 8; way++) begin : g_syndrome
    logic [6:0] expected;

    rms_secded_encode u_encode (
      .data  (sram_read[way][56:0]),
      .check (expected)
    );

    assign read_syndrome[way][5:0] = expected[5:0] ^ sram_read[way][62:57];
    assign read_syndrome[way][6] = expected[6] ^ sram_read[way][63] ^ (^read_syndrome[way][5:0]);
  end

  // Compare tags in all ways and select the hit's presence vector
  always_comb begin
    hit_presence = 8'd0;
    for (int way = 0; way < 8; way++) begin
      tag_match[way] = sram_read[way][56:23] == m2_operation_q.address[51:18];
      in_use[way] = (sram_read[way][22:21] != 2'd0) & (sram_read[way][20:13] != 8'd0);
      hit[way] = tag_match[way] & in_use[way];
      hit_presence = hit_presence | (sram_read[way][20:13] & {8{hit[way]}});
    end
  end

  // Compare the lookup with the tracker, with the snoop just ahead and with
  // the snoops in the replay queue, all from registers. What the snoop ahead
  // does in M3 is taken in the next cycle. A new snoop also keeps behind every
  // older snoop of its region that has not been looked up.
  always_comb begin
    ahead_snoop = m3_control_q.valid & ~m3_operation_q.request
                & (m3_operation_q.address[51:10] == m2_operation_q.address[51:10]);
    m2_fresh_snoop = ~m2_control_q.replay & ~m2_operation_q.request;
    for (int s = 0; s < REPLAY_DEPTH; s++) begin
      m2_queued[s] = m2_fresh_snoop & replay_valid_q[s] & ~replay_operation_q[s].request
                   & ~(m3_control_q.valid & m3_control_q.replay & (m3_control_q.slot == REPLAY_POINTER'(s)))
                   & (replay_operation_q[s].address[51:10] == m2_operation_q.address[51:10]);
    end
    busy_ways = lookup_busy_ways;
    if (m3_control_q.valid && m3_control_q.lookup && !m3_operation_q.request && m3_set == m2_operation_q.address[17:10]) begin
      busy_ways = busy_ways | m3_hit_q;
    end
    victim_busy = busy_ways[victim_way];
    aux_way = m2_operation_q.scrub ? m2_operation_q.scrub_way : victim_way;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m3_control_q <= '0;
    end else begin
      m3_control_q <= m2_control_q;
    end
  end

  always_ff @(posedge clk) begin
    m3_operation_q <= m2_operation_q;
    m3_hit_q <= hit;
    m3_presence_q <= hit_presence;
    m3_in_use_q <= in_use;
    m3_syndrome_q <= read_syndrome;
    m3_aux_entry_q <= sram_read[aux_way][56:13];
    m3_aux_way_q <= aux_way;
    m3_victim_busy_q <= victim_busy;
    m3_held_q <= lookup_held | (m2_queued != '0) | (ahead_snoop & ~m3_control_q.lookup);
    m3_tracker_held_q <= lookup_held;
    m3_held_index_q <= lookup_held_index;
    m3_ahead_lookup_q <= ahead_snoop & m3_control_q.lookup;
    m3_ahead_fresh_q <= ahead_snoop & m3_control_q.lookup & m2_fresh_snoop;
    m3_ahead_bypass_q <= ahead_snoop & ~m3_control_q.lookup;
    m3_ahead_index_q <= m3_control_q.index;
    m3_queued_q <= m2_queued;
    m3_allocating_q <= lookup_allocating;
  end

  // M3: check, decide, answer

  // Take the outcome of the snoop ahead from the lookup counters' registers,
  // which keeps the late decisions of M3 off these paths. A snoop ahead that
  // opened its entry holds the region, and one that went back to the replay
  // queue keeps a new snoop of its region behind it.
  always_comb begin
    ahead_opened = (m3_ahead_lookup_q & count_hit) | m3_ahead_bypass_q;
    ahead_kept = m3_ahead_fresh_q & ~count_lookup;
    m3_holds = m3_held_q | ahead_opened | ahead_kept;
    m3_waits = m3_tracker_held_q | ahead_opened;
    m3_wait_index = ahead_opened ? m3_ahead_index_q : m3_held_index_q;
    m3_follow = m3_queued_q;
    if (ahead_kept) begin
      m3_follow[replay_last_q] = 1'b1;
    end
  end

  // Correct the word that a scrub replay selected
  rms_secded_decode u_scrub (
    .data         ({m3_aux_entry_q, 13'd0}),
    .syndrome     (m3_syndrome_q[m3_aux_way_q]),
    .corrected    (scrub_entry),
    .single_error (scrub_single),
    .double_error ()
  );

  // Classify every way's word. An operation scrubs once. A single-bit error
  // that outlasts its own scrub, such as a stuck bit, sends a snoop to all
  // stops and retries a read, because a later scrub could clear it.
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      single_way[way] = m3_syndrome_q[way][6];
      double_way[way] = ~m3_syndrome_q[way][6] & (m3_syndrome_q[way][5:0] != 6'd0);
    end
    stubborn = (single_way != 8'd0) & m3_operation_q.scrubbed;
    poisoned_way = double_way | (single_way & {8{m3_operation_q.scrubbed}});
    any_single = (single_way != 8'd0) & ~m3_operation_q.scrubbed;
    any_poisoned = poisoned_way != 8'd0;
    clean_hit = m3_hit_q & ~poisoned_way;
    hit_clean = clean_hit != 8'd0;
    clean_way = lowest(clean_hit);
  end

  // Sort the operation in M3
  always_comb begin
    aux_tag = m3_aux_entry_q[43:10];
    aux_presence = m3_aux_entry_q[7:0];
    m3_set = m3_operation_q.address[17:10];
    requester = 8'(1 << m3_operation_q.source[2:0]);

    m3_lookup = m3_control_q.valid & m3_control_q.lookup;
    m3_bypass = m3_control_q.valid & ~m3_control_q.lookup;
    is_request = m3_operation_q.request;
    is_evict = is_request & (m3_operation_q.opcode == REQUEST_EVICT);
    is_read = is_request & ~is_evict;
    is_snoop = ~is_request;

    error_case = m3_lookup & any_single;
    scrub_write = error_case & m3_operation_q.scrub & scrub_single;
    scrub_clean = m3_lookup & ~any_single & m3_operation_q.scrub;
    held_case = m3_lookup & ~any_single & ~m3_operation_q.scrub & (m3_holds | (is_request & stubborn));
    normal = m3_lookup & ~any_single & ~m3_operation_q.scrub & ~m3_holds & ~(is_request & stubborn);

    snoop_hit = normal & is_snoop & (any_poisoned | hit_clean);
    snoop_miss = normal & is_snoop & ~any_poisoned & ~hit_clean;
    read_hit = normal & is_read & hit_clean;
    read_double = normal & is_read & ~hit_clean & any_poisoned;
    read_miss = normal & is_read & ~hit_clean & ~any_poisoned;
    evict_lookup = normal & is_evict;

    uncorrectable = (normal & any_poisoned) | (held_case & ~m3_holds);

    read_presence = m3_presence_q | requester;
    evict_presence = m3_presence_q & ~requester;
    read_update = read_hit & (read_presence != m3_presence_q);
    evict_update = evict_lookup & hit_clean & (evict_presence != m3_presence_q);
  end

  // Replay on a single-bit error, after a scrub, or while the region is held
  always_comb begin
    replay_wanted = error_case | scrub_clean | (held_case & is_snoop);
    replay_push = replay_wanted & m3_control_q.room_replay;
    retry = is_request & ((replay_wanted & ~m3_control_q.room_replay) | held_case | allocate_retry);

    replay_entry = m3_operation_q;
    replay_entry.scrub = error_case & ~scrub_write;
    replay_entry.scrub_way = lowest(single_way);
    replay_entry.scrubbed = m3_operation_q.scrubbed | scrub_write;
    replay_waits = held_case & m3_waits & ~freed[m3_wait_index];
  end

  // Write a hit's new presence, a filled way, or a scrubbed word
  always_comb begin
    write_load = scrub_write | read_update | fill | evict_update;
    if (read_update) begin
      new_presence = read_presence;
    end else if (evict_update) begin
      new_presence = evict_presence;
    end else begin
      new_presence = requester;
    end
    new_zero = evict_update & (evict_presence == 8'd0);
    write_load_way = (read_update | evict_update) ? clean_way : fill_way;
    write_load_entry = new_zero ? 44'd0 : {m3_operation_q.address[51:18], STATE_SHARED, new_presence};
    write_load_check = new_zero ? 7'd0 : (base_check ^ presence_check);
    if (scrub_write) begin
      write_load_way = m3_operation_q.scrub_way;
      write_load_entry = scrub_entry[56:13];
      write_load_check = scrub_check;
    end
  end

  // Encode the tag and the presence vector apart, since the code is linear
  // and the vector is chosen late. The requester alone gives the check bits
  // of an entry parked for a back-invalidation.
  rms_secded_encode u_encode_base (
    .data  ({m3_operation_q.address[51:18], STATE_SHARED, 8'd0, 13'd0}),
    .check (base_check)
  );

  rms_secded_encode u_encode_presence (
    .data  ({36'd0, new_presence, 13'd0}),
    .check (presence_check)
  );

  rms_secded_encode u_encode_requester (
    .data  ({36'd0, requester, 13'd0}),
    .check (requester_check)
  );

  rms_secded_encode u_encode_scrub (
    .data  ({scrub_entry[56:13], 13'd0}),
    .check (scrub_check)
  );

  // Send the REQ on to the mesh. One that comes with a write is held back a cycle.
  assign request_push = read_hit | read_double | fill | evict_lookup | (m3_bypass & is_request);
  assign request_fresh = read_update | fill | evict_update;

  // Send a SNP to the stops, a back-invalidation, or a retry. Only the SNP
  // of a cross-die snoop may bypass the queue, so the late decisions of a read
  // stay off the path to the bridge.
  always_comb begin
    snoop_push = snoop_hit | (m3_bypass & is_snoop);
    snoop_entry.retry = 1'b0;
    snoop_entry.opcode = m3_operation_q.opcode;
    snoop_entry.target = (m3_control_q.lookup & ~any_poisoned) ? m3_presence_q : 8'hFF;
    snoop_entry.tag = {3'd0, m3_control_q.index};
    snoop_entry.address = m3_operation_q.address;

    ring_push = snoop_push | allocate_evict | retry;
    ring_push_entry = snoop_entry;
    if (retry) begin
      ring_push_entry.retry = 1'b1;
      ring_push_entry.target = {4'd0, m3_operation_q.source};
      ring_push_entry.tag = m3_operation_q.tag;
    end else if (allocate_evict) begin
      ring_push_entry.opcode = SNOOP_BACK;
      ring_push_entry.target = aux_presence;
      ring_push_entry.address = {aux_tag, m3_set, 10'd0};
    end
  end

  assign absent_push = snoop_miss;

  // Open a tracker entry for a hit or a back-invalidation, and free it otherwise
  always_comb begin
    activate = snoop_hit | (m3_bypass & is_snoop) | allocate_evict;
    activate_region = allocate_evict ? {aux_tag, m3_set} : m3_operation_q.address[51:10];
    if (allocate_evict) begin
      activate_targets = aux_presence;
    end else if (snoop_hit && !any_poisoned) begin
      activate_targets = m3_presence_q;
    end else begin
      activate_targets = 8'hFF;
    end
    activate_write = allocate_evict | (snoop_hit & hit_clean & (m3_operation_q.opcode == SNOOP_INVALIDATE));
    activate_way_valid = allocate_evict | (snoop_hit & hit_clean);
    activate_way = allocate_evict ? m3_aux_way_q : clean_way;
    release_entry = m3_control_q.valid & ~activate;
  end

  // Count lookups and report errors
  always_ff @(posedge clk) begin
    if (rst) begin
      count_lookup <= 1'b0;
      count_hit <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      ecc_set <= 8'd0;
      ecc_way <= 3'd0;
    end else begin
      count_lookup <= normal & is_snoop;
      count_hit <= snoop_hit;
      ecc_corrected <= issue_pipe_write & write_corrected_q;
      ecc_uncorrectable <= uncorrectable;
      if (uncorrectable) begin
        ecc_set <= m3_set;
        ecc_way <= lowest(poisoned_way);
      end else if (issue_pipe_write && write_corrected_q) begin
        ecc_set <= write_set_q;
        ecc_way <= write_way_q;
      end
    end
  end

  // Hold the pipeline write for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_load;
    end
  end

  always_ff @(posedge clk) begin
    write_way_q <= write_load_way;
    write_set_q <= m3_set;
    write_word_q <= {write_load_check, write_load_entry, 13'd0};
    write_corrected_q <= scrub_write;
  end

  // Tracker and allocation

  rms_snoop_tracker u_tracker (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .enable                (init_done_q),
    .req_accept            (req_accept),
    .req_accept_ok         (req_accept_ok),
    .snoop_room            (snoop_room),
    .take_index            (take_index),
    .take_snoop            (issue & ~issue_operation.request),
    .take_request          (issue & issue_operation.request),
    .release_entry         (release_entry),
    .release_index         (m3_control_q.index),
    .release_reserve       (is_request & replay_push),
    .activate              (activate),
    .activate_index        (m3_control_q.index),
    .activate_region       (activate_region),
    .activate_targets      (activate_targets),
    .activate_mesh_tag     (m3_operation_q.tag),
    .activate_back         (allocate_evict),
    .activate_write        (activate_write),
    .activate_way_valid    (activate_way_valid),
    .activate_way          (activate_way),
    .lookup_region         (m2_operation_q.address[51:10]),
    .lookup_held           (lookup_held),
    .lookup_held_index     (lookup_held_index),
    .lookup_busy_ways      (lookup_busy_ways),
    .lookup_allocating     (lookup_allocating),
    .write_waiting         (write_waiting),
    .hazard                ((m2_control_q.valid & m2_control_q.writer) | (m3_control_q.valid & m3_control_q.writer)),
    .write_request         (tracker_write_request),
    .write_index           (tracker_write_index),
    .write_set             (tracker_write_set),
    .write_way             (tracker_write_way),
    .write_back            (tracker_write_back),
    .write_grant           (issue_blind_write),
    .answer_valid          (answer_valid),
    .answer_index          (answer_in.header.tag[2:0]),
    .answer_stop           (answer_in.header.source),
    .answer_expected       (answer_expected),
    .answer_forward        (answer_forward),
    .answer_mesh_tag       (answer_mesh_tag),
    .complete_request      (complete_request),
    .complete_mesh_tag     (complete_mesh_tag),
    .complete_grant        (complete_grant),
    .freed                 (freed),
    .idle                  (tracker_idle)
  );

  rms_allocator #(
    .SLOTS (ALLOCATION_SLOTS)
  ) u_allocator (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .victim_way      (victim_way),
    .miss            (read_miss),
    .in_use          (m3_in_use_q),
    .set_allocating  (m3_allocating_q),
    .victim_busy     (m3_victim_busy_q),
    .miss_index      (m3_control_q.index),
    .miss_address    (m3_operation_q.address),
    .miss_source     (m3_operation_q.source),
    .miss_tag        (m3_operation_q.tag),
    .miss_check      (base_check ^ requester_check),
    .fill            (fill),
    .fill_way        (fill_way),
    .evict           (allocate_evict),
    .retry           (allocate_retry),
    .write_index     (tracker_write_index),
    .write_issue     (issue_blind_write & tracker_write_back),
    .write_word      (allocator_write_word),
    .release_valid   (release_valid),
    .release_source  (release_source),
    .release_tag     (release_tag),
    .release_address (release_address),
    .release_ready   (release_ready),
    .idle            (allocator_idle)
  );

  // Replay queue

  // Take a new operation into the lowest free entry. A replay that goes back
  // returns to its own entry, so it keeps its age, and frees it otherwise.
  always_comb begin
    replay_free = '0;
    for (int s = REPLAY_DEPTH - 1; s >= 0; s--) begin
      if (!replay_valid_q[s]) begin
        replay_free = REPLAY_POINTER'(s);
      end
    end
    replay_target = m3_control_q.replay ? m3_control_q.slot : replay_free;
    replay_load_new = replay_push & ~m3_control_q.replay;
    replay_release = m3_control_q.valid & m3_control_q.replay & ~replay_push;
  end

  // Keep the entry that the last M3 loaded, for the snoop behind it
  always_ff @(posedge clk) begin
    replay_last_q <= replay_target;
  end

  // Load at M3 and wake a waiting replay when its tracker entry is freed
  always_comb begin
    for (int s = 0; s < REPLAY_DEPTH; s++) begin
      replay_valid_next[s] = replay_valid_q[s];
      replay_waiting_next[s] = replay_waiting_q[s] & ~freed[replay_wait_q[s]];
      if (replay_push && replay_target == REPLAY_POINTER'(s)) begin
        replay_valid_next[s] = 1'b1;
        replay_waiting_next[s] = replay_waits;
      end else if (replay_release && m3_control_q.slot == REPLAY_POINTER'(s)) begin
        replay_valid_next[s] = 1'b0;
      end
    end
  end

  // Mark an entry idle for the next cycle when it is in the queue, waits for
  // no tracker entry and follows no older snoop of its region, and its replay
  // will not be in M3
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid_q <= '0;
      replay_waiting_q <= '0;
      replay_idle_q <= '0;
      replay_sent_q <= '0;
    end else begin
      replay_valid_q <= replay_valid_next;
      replay_waiting_q <= replay_waiting_next;
      for (int s = 0; s < REPLAY_DEPTH; s++) begin
        replay_idle_q[s] <= replay_valid_next[s] & ~replay_waiting_next[s] & ~replay_sent_q[s]
                          & ((replay_first_next[s] & replay_valid_next) == '0);
      end
      replay_sent_q <= replay_grant & {REPLAY_DEPTH{issue_replay}};
    end
  end

  // Keep the order of each pair of entries, and whether both are snoops of
  // one region. A new entry is younger than every entry in the queue, and the
  // snoops it must follow were found in its M2.
  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_replay_row
    for (genvar j = 0; j < REPLAY_DEPTH; j++) begin : g_replay_pair
      if (i < j) begin : g_pair
        logic first_older;
        logic same_region;
        logic first_older_next;
        logic same_region_next;

        always_comb begin
          first_older_next = first_older;
          same_region_next = same_region;
          if (replay_load_new && replay_free == REPLAY_POINTER'(i)) begin
            first_older_next = 1'b0;
            same_region_next = m3_follow[j];
          end else if (replay_load_new && replay_free == REPLAY_POINTER'(j)) begin
            first_older_next = 1'b1;
            same_region_next = m3_follow[i];
          end
        end

        always_ff @(posedge clk) begin
          first_older <= first_older_next;
          same_region <= same_region_next;
        end

        assign replay_older[j][i] = first_older;
        assign replay_older[i][j] = ~first_older;
        assign replay_first_next[j][i] = first_older_next & same_region_next;
        assign replay_first_next[i][j] = ~first_older_next & same_region_next;
      end else if (i == j) begin : g_self
        assign replay_older[i][i] = 1'b0;
        assign replay_first_next[i][i] = 1'b0;
      end
    end
  end

  for (genvar s = 0; s < REPLAY_DEPTH; s++) begin : g_replay
    logic       load;
    logic       gated_clk;
    logic [2:0] wait_index;
    operation_t operation;

    assign load = replay_push & (replay_target == REPLAY_POINTER'(s));

    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      wait_index <= m3_wait_index;
      operation <= replay_entry;
    end

    assign replay_wait_q[s] = wait_index;
    assign replay_operation_q[s] = operation;
  end

  // Ring output. An empty queue is bypassed so that a snoop's SNP leaves in M3.

  assign ring_write = ring_push & ~((ring_count_q == 3'd0) & ring_out_ready & snoop_push);

  // Write the entry under the tail for every operation in M3, pushed or not, so that the clock gate enables
  // wait for registers alone and not for the late ring decision. The tail entry is free unless the queue is
  // full, and a full queue frees it when the bridge takes the head.
  assign ring_write_hint = m3_control_q.valid & ((ring_count_q != 3'(RING_DEPTH)) | ring_out_ready);
  assign ring_pop = (ring_count_q != 3'd0) & ring_out_ready;
  assign ring_out_valid = (ring_count_q != 3'd0) | snoop_push;
  assign ring_out_flit = ring_flit((ring_count_q != 3'd0) ? ring_entry_q[ring_head_q] : snoop_entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_head_q <= '0;
      ring_tail_q <= '0;
      ring_count_q <= 3'd0;
    end else begin
      ring_head_q <= ring_head_q + RING_POINTER'(ring_pop);
      ring_tail_q <= ring_tail_q + RING_POINTER'(ring_write);
      ring_count_q <= ring_count_q + 3'(ring_write) - 3'(ring_pop);
    end
  end

  for (genvar i = 0; i < RING_DEPTH; i++) begin : g_ring
    logic        gated_clk;
    ring_entry_t entry;

    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_write_hint & (ring_tail_q == RING_POINTER'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= ring_push_entry;
    end

    assign ring_entry_q[i] = entry;
  end

  // Mesh REQ output

  assign request_head_valid = (request_count_q != 3'd0) & ~((request_count_q == 3'd1) & request_fresh_q);
  assign pick_release = release_valid & (~request_head_valid | prefer_release_q);
  assign mesh_req_valid = request_head_valid | release_valid;
  assign request_pop = mesh_req_ready & request_head_valid & ~pick_release;
  assign release_ready = mesh_req_ready & pick_release;

  always_comb begin
    if (pick_release) begin
      request_out.source = release_source;
      request_out.tag = release_tag;
      request_out.evict = 1'b0;
      request_out.address = release_address;
    end else begin
      request_out = request_entry_q[request_head_q];
    end
  end

  assign mesh_req_flit = request_flit(request_out);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_head_q <= '0;
      request_tail_q <= '0;
      request_count_q <= 3'd0;
      request_fresh_q <= 1'b0;
      prefer_release_q <= 1'b0;
    end else begin
      request_head_q <= request_head_q + REQUEST_POINTER'(request_pop);
      request_tail_q <= request_tail_q + REQUEST_POINTER'(request_push);
      request_count_q <= request_count_q + 3'(request_push) - 3'(request_pop);
      request_fresh_q <= request_push & request_fresh;
      if (mesh_req_valid && mesh_req_ready) begin
        prefer_release_q <= ~pick_release;
      end
    end
  end

  for (genvar i = 0; i < REQUEST_DEPTH; i++) begin : g_request
    logic           gated_clk;
    request_entry_t entry;

    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_push & (request_tail_q == REQUEST_POINTER'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry.source <= m3_operation_q.source;
      entry.tag <= m3_operation_q.tag;
      entry.evict <= is_evict;
      entry.address <= m3_operation_q.address;
    end

    assign request_entry_q[i] = entry;
  end

  // Mesh SRSP output register: misses, forwarded DIRTY answers and completions

  always_ff @(posedge clk) begin
    if (rst) begin
      absent_head_q <= '0;
      absent_tail_q <= '0;
      absent_count_q <= 4'd0;
    end else begin
      absent_head_q <= absent_head_q + ABSENT_POINTER'(absent_pop);
      absent_tail_q <= absent_tail_q + ABSENT_POINTER'(absent_push);
      absent_count_q <= absent_count_q + 4'(absent_push) - 4'(absent_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (absent_push) begin
      absent_entry_q[absent_tail_q] <= m3_operation_q.tag;
    end
  end

  // Take an answer at once unless it carries data for the mesh
  assign forward_needed = srsp_in_valid & (answer_in.header.tag[5:3] == 3'd0) & answer_forward
                        & (answer_in.header.opcode == OP_DIRTY);
  assign srsp_request = {forward_needed, complete_request, absent_count_q != 4'd0};

  // Serve the three sources in turn
  always_comb begin
    srsp_grant = 3'd0;
    case (srsp_last_q)
      2'd0: begin
        if (srsp_request[1]) srsp_grant = 3'b010;
        else if (srsp_request[2]) srsp_grant = 3'b100;
        else if (srsp_request[0]) srsp_grant = 3'b001;
      end
      2'd1: begin
        if (srsp_request[2]) srsp_grant = 3'b100;
        else if (srsp_request[0]) srsp_grant = 3'b001;
        else if (srsp_request[1]) srsp_grant = 3'b010;
      end
      default: begin
        if (srsp_request[0]) srsp_grant = 3'b001;
        else if (srsp_request[1]) srsp_grant = 3'b010;
        else if (srsp_request[2]) srsp_grant = 3'b100;
      end
    endcase
  end

  assign srsp_load = (srsp_request != 3'd0) & (~srsp_out_valid_q | mesh_srsp_ready);
  assign absent_pop = srsp_load & srsp_grant[0];
  assign complete_grant = srsp_load & srsp_grant[1];
  assign srsp_in_ready = forward_needed ? (srsp_load & srsp_grant[2]) : 1'b1;
  assign answer_valid = srsp_in_valid & srsp_in_ready & (answer_in.header.tag[5:3] == 3'd0) & answer_expected;

  always_comb begin
    if (srsp_grant[2]) begin
      srsp_next = answer_flit(answer_in.header.source, answer_mesh_tag, OP_DIRTY, answer_in.data);
    end else if (srsp_grant[1]) begin
      srsp_next = answer_flit(BRIDGE_STOP, complete_mesh_tag, OP_COMPLETE, '0);
    end else begin
      srsp_next = answer_flit(BRIDGE_STOP, absent_entry_q[absent_head_q], OP_NOT_PRESENT, '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      srsp_last_q <= 2'd2;
      srsp_out_valid_q <= 1'b0;
    end else begin
      srsp_out_valid_q <= srsp_load | (srsp_out_valid_q & ~mesh_srsp_ready);
      if (srsp_load) begin
        srsp_last_q <= srsp_grant[2] ? 2'd2 : (srsp_grant[1] ? 2'd1 : 2'd0);
      end
    end
  end

  // Load the flit through a clock gate
  rms_clock_gate u_srsp_gate (
    .clk         (clk),
    .enable      (srsp_load),
    .test_enable (scan_en),
    .gated_clk   (srsp_clk)
  );

  always_ff @(posedge srsp_clk) begin
    srsp_flit_q <= srsp_next;
  end

  // Set the fields that every SRSP carries after the register
  // A flop that only ever loads a 1 has no reset value to start from, so
  // synthesis removes it and the RTL comparison finds it unpaired.
  always_comb begin
    srsp_out = srsp_flit_q;
    srsp_out.header.valid = 1'b1;
    srsp_out.header.message_class = CLASS_SRSP;
    srsp_out.header.destination = {4'd0, BRIDGE_STOP};
  end

  assign mesh_srsp_flit = srsp_out;

  assign mesh_srsp_valid = srsp_out_valid_q;

  // Report an empty tracker only when nothing is in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_empty <= 1'b0;
    end else begin
      tracker_empty <= tracker_idle & allocator_idle & (replay_valid_q == '0)
                     & ~m2_control_q.valid & ~m3_control_q.valid & ~write_valid_q;
    end
  end

endmodule
