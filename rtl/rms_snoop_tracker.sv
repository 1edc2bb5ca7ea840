// Snoop tracker

module rms_snoop_tracker (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            enable,

  input  logic            req_accept,
  output logic            req_accept_ok,
  output logic            snoop_room,
  output logic [2:0]      take_index,
  input  logic            take_snoop,
  input  logic            take_request,
  input  logic            release_entry,
  input  logic [2:0]      release_index,
  input  logic            release_reserve,

  input  logic            activate,
  input  logic [2:0]      activate_index,
  input  logic [41:0]     activate_region,
  input  logic [7:0]      activate_targets,
  input  logic [5:0]      activate_mesh_tag,
  input  logic            activate_back,
  input  logic            activate_write,
  input  logic            activate_way_valid,
  input  logic [2:0]      activate_way,

  input  logic [41:0]     lookup_region,
  output logic            lookup_held,
  output logic [2:0]      lookup_held_index,
  output logic [7:0]      lookup_busy_ways,
  output logic            lookup_allocating,

  output logic            write_waiting,

  input  logic            hazard,
  output logic            write_request,
  output logic [2:0]      write_index,
  output logic [7:0]      write_set,
  output logic [2:0]      write_way,
  output logic            write_back,
  input  logic            write_grant,

  input  logic            answer_valid,
  input  logic [2:0]      answer_index,
  input  logic [3:0]      answer_stop,
  output logic            answer_expected,
  output logic            answer_forward,
  output logic [5:0]      answer_mesh_tag,

  output logic            complete_request,
  output logic [5:0]      complete_mesh_tag,
  input  logic            complete_grant,

  output logic [7:0]      freed,
  output logic            idle
);

  typedef enum logic [2:0] {
    FREE,
    TAKEN,
    ACTIVE,
    WRITE,
    COMPLETE
  } entry_state_t;

  entry_state_t [7:0]  state_q;
  entry_state_t [7:0]  state_next;
  logic [3:0]          reserved_q;
  logic [7:0]          freeing;
  logic                accepted_q;
  logic                taken_q;
  logic                returned_q;
  logic [3:0]          spare_q;
  logic                plain_release;
  logic [1:0]          freed_count;
  logic [1:0]          freed_count_q;
  logic [4:0]          spare_base;
  logic [1:0]          spare_taken;
  logic                spare_one;
  logic                spare_two;

  // Entry storage, loaded through the entry's clock gate
  logic [41:0]         region_q [8];
  logic [7:0]          targets_q [8];
  logic [7:0]          answered_q [8];
  logic [5:0]          mesh_tag_q [8];
  logic                back_q [8];
  logic                write_q [8];
  logic                way_valid_q [8];
  logic [2:0]          way_q [8];

  logic [7:0]          holding;
  logic [7:0]          region_match;
  logic [7:0]          set_match;
  logic [7:0]          done;
  logic [7:0]          write_next;
  logic [7:0]          write_first_q;
  logic [7:0]          answer_bit;
  logic [2:0]          complete_index;

  // Lowest free entry for the next lookup
  always_comb begin
    take_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (state_q[i] == FREE) begin
        take_index = 3'(i);
      end
    end
  end

  // Compare the lookup in M2 with every entry that holds a region
  always_comb begin
    lookup_held_index = 3'd0;
    lookup_busy_ways = 8'd0;
    lookup_allocating = 1'b0;
    for (int i = 0; i < 8; i++) begin
      holding[i] = (state_q[i] == ACTIVE) | (state_q[i] == WRITE) | (state_q[i] == COMPLETE);
      region_match[i] = holding[i] & (region_q[i] == lookup_region);
      set_match[i] = holding[i] & (region_q[i][7:0] == lookup_region[7:0]);
      if (set_match[i] && way_valid_q[i]) begin
        lookup_busy_ways[way_q[i]] = 1'b1;
      end
      if (set_match[i] && back_q[i]) begin
        lookup_allocating = 1'b1;
      end
    end
    for (int i = 7; i >= 0; i--) begin
      if (region_match[i]) begin
        lookup_held_index = 3'(i);
      end
    end
    lookup_held = region_match != 8'd0;
  end

  // Offer the lowest waiting write once no operation in M2 or M3 will write.
  // Any set counts, which keeps the set compares off the path into M1, and
  // the choice is made a cycle ahead from the next states for the same reason.
  always_comb begin
    write_next = 8'd0;
    for (int i = 7; i >= 0; i--) begin
      if (state_next[i] == WRITE) begin
        write_next = 8'(1 << i);
      end
    end
  end

  always_comb begin
    write_index = 3'd0;
    write_set = 8'd0;
    write_way = 3'd0;
    write_back = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (write_first_q[i]) begin
        write_index = 3'(i);
        write_set = region_q[i][7:0];
        write_way = way_q[i];
        write_back = back_q[i];
      end
    end
    write_waiting = write_first_q != 8'd0;
    write_request = write_waiting & ~hazard;
  end

  // Match an answer to its entry
  always_comb begin
    answer_bit = 8'(1 << answer_stop[2:0]);
    answer_expected = (state_q[answer_index] == ACTIVE)
                    & ~answer_stop[3]
                    & ((targets_q[answer_index] & ~answered_q[answer_index] & answer_bit) != 8'd0);
    answer_forward = answer_expected & ~back_q[answer_index];
    answer_mesh_tag = mesh_tag_q[answer_index];
  end

  // Offer the lowest finished cross-die snoop for its COMPLETE
  always_comb begin
    complete_request = 1'b0;
    complete_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (state_q[i] == COMPLETE) begin
        complete_request = 1'b1;
        complete_index = 3'(i);
      end
    end
    complete_mesh_tag = mesh_tag_q[complete_index];
  end

  // Move entries between states
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      done[i] = answered_q[i] == targets_q[i];
      state_next[i] = state_q[i];
      case (state_q[i])
        FREE: begin
          if ((take_snoop || take_request) && take_index == 3'(i)) begin
            state_next[i] = TAKEN;
          end
        end
        TAKEN: begin
          if (activate && activate_index == 3'(i)) begin
            state_next[i] = ACTIVE;
          end else if (release_entry && release_index == 3'(i)) begin
            state_next[i] = FREE;
          end
        end
        ACTIVE: begin
          if (done[i]) begin
            state_next[i] = write_q[i] ? WRITE : COMPLETE;
          end
        end
        WRITE: begin
          if (write_grant && write_index == 3'(i)) begin
            state_next[i] = back_q[i] ? FREE : COMPLETE;
          end
        end
        COMPLETE: begin
          if (complete_grant && complete_index == 3'(i)) begin
            state_next[i] = FREE;
          end
        end
        default: begin
          state_next[i] = FREE;
        end
      endcase
    end
  end

  // Name the entries freed in this cycle. The vector leaves a cycle later,
  // when the states show them free, and a replay that waits on one wakes then.
  always_comb begin
    freeing = 8'd0;
    if (release_entry) begin
      freeing[release_index] = 1'b1;
    end
    if (write_grant && write_back) begin
      freeing[write_index] = 1'b1;
    end
    if (complete_grant) begin
      freeing[complete_index] = 1'b1;
    end
  end

  // Count spare entries, those free and not reserved. Frees count one cycle
  // late, which only delays their use, and keeps the late M3 events off the
  // path. The snoop take and the accept come late too, so both thresholds
  // are chosen by them from values prepared ahead.
  always_comb begin
    plain_release = release_entry & ~release_reserve;
    freed_count = 2'(plain_release) + 2'(write_grant & write_back) + 2'(complete_grant);
    spare_base = 5'(spare_q) + 5'(freed_count_q);
    spare_taken = 2'(take_snoop) + 2'(req_accept);
    spare_one = spare_base >= 5'(1) + 5'(spare_taken);
    spare_two = spare_base >= 5'(2) + 5'(spare_taken);
  end

  // Keep one spare entry aside while the bridge may accept a read, so that
  // snoops never take the entry that an accepted read needs
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= {8{FREE}};
      write_first_q <= 8'd0;
      spare_q <= 4'd8;
      freed_count_q <= 2'd0;
      freed <= 8'd0;
      req_accept_ok <= 1'b0;
      snoop_room <= 1'b0;
    end else begin
      state_q <= state_next;
      write_first_q <= write_next;
      spare_q <= 4'(spare_base - 5'(spare_taken));
      freed <= freeing;
      freed_count_q <= freed_count;
      req_accept_ok <= enable & spare_one;
      snoop_room <= enable ? spare_two : spare_one;
    end
  end

  // Load each entry through its own clock gate, and its answers through a second one
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        load;
    logic        answer;
    logic        load_clk;
    logic        answer_clk;
    logic [41:0] region;
    logic [7:0]  targets;
    logic [7:0]  answered;
    logic [5:0]  mesh_tag;
    logic        back;
    logic        write;
    logic        way_valid;
    logic [2:0]  way;

    assign load = activate & (activate_index == 3'(i));
    assign answer = answer_valid & answer_expected & (answer_index == 3'(i));

    rms_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    rms_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (load | answer),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge load_clk) begin
      region <= activate_region;
      targets <= activate_targets;
      mesh_tag <= activate_mesh_tag;
      back <= activate_back;
      write <= activate_write;
      way_valid <= activate_way_valid;
      way <= activate_way;
    end

    always_ff @(posedge answer_clk) begin
      answered <= load ? 8'd0 : (answered | answer_bit);
    end

    assign region_q[i] = region;
    assign targets_q[i] = targets;
    assign answered_q[i] = answered;
    assign mesh_tag_q[i] = mesh_tag;
    assign back_q[i] = back;
    assign write_q[i] = write;
    assign way_valid_q[i] = way_valid;
    assign way_q[i] = way;
  end

  // Count the reservations for the empty flag only, a cycle late. A replayed
  // read gives its entry back as a reservation.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= 4'd0;
      accepted_q <= 1'b0;
      taken_q <= 1'b0;
      returned_q <= 1'b0;
    end else begin
      accepted_q <= req_accept;
      taken_q <= take_request;
      returned_q <= release_entry & release_reserve;
      reserved_q <= reserved_q + 4'(accepted_q) - 4'(taken_q) + 4'(returned_q);
    end
  end

  assign idle = (state_q == {8{FREE}}) & (reserved_q == 4'd0) & ~accepted_q & ~taken_q & ~returned_q;

endmodule
