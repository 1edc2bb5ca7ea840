// Directory allocation

module rms_allocator #(
  parameter int SLOTS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  output logic [2:0]  victim_way,

  input  logic        miss,
  input  logic [7:0]  in_use,
  input  logic        set_allocating,
  input  logic        victim_busy,
  input  logic [2:0]  miss_index,
  input  logic [51:0] miss_address,
  input  logic [3:0]  miss_source,
  input  logic [5:0]  miss_tag,
  input  logic [6:0]  miss_check,
  output logic        fill,
  output logic [2:0]  fill_way,
  output logic        evict,
  output logic        retry,

  input  logic [2:0]  write_index,
  input  logic        write_issue,
  output logic [63:0] write_word,

  output logic        release_valid,
  output logic [3:0]  release_source,
  output logic [5:0]  release_tag,
  output logic [51:0] release_address,
  input  logic        release_ready,

  output logic        idle
);

  localparam logic [1:0] STATE_SHARED = 2'd1;

  logic [SLOTS-1:0]       slot_valid_q;
  logic [SLOTS-1:0]       slot_written_q;
  logic [2:0]             slot_index_q [SLOTS];
  logic [51:0]            slot_address_q [SLOTS];
  logic [3:0]             slot_source_q [SLOTS];
  logic [5:0]             slot_tag_q [SLOTS];
  logic [6:0]             slot_check_q [SLOTS];
  logic [2:0]             pointer_q;

  logic                   slot_free;
  int unsigned            free_slot;
  logic [SLOTS-1:0]       write_match;
  logic [63:0]            match_word;
  int unsigned            release_slot;

  // Offer the way under the round-robin pointer as the victim. It comes
  // straight from a register, because M2 selects the victim's word with it.
  assign victim_way = pointer_q;

  // Take the lowest invalid way
  always_comb begin
    fill_way = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!in_use[i]) begin
        fill_way = 3'(i);
      end
    end
  end

  // Find a free slot for a parked read
  always_comb begin
    slot_free = 1'b0;
    free_slot = 0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid_q[s]) begin
        slot_free = 1'b1;
        free_slot = s;
      end
    end
  end

  // Decide the miss. A set with an allocation in flight takes no second one,
  // because both could place the same region in two ways. A victim that the
  // tracker holds is not evicted, and the read is retried.
  always_comb begin
    fill = miss & ~set_allocating & (in_use != 8'hFF);
    evict = miss & ~set_allocating & (in_use == 8'hFF) & ~victim_busy & slot_free;
    retry = miss & ~fill & ~evict;
  end

  // Give the new entry of a finished back-invalidation
  always_comb begin
    match_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      write_match[s] = slot_valid_q[s] & ~slot_written_q[s] & (slot_index_q[s] == write_index);
      if (write_match[s]) begin
        match_word = {slot_check_q[s], slot_address_q[s][51:18], STATE_SHARED, 8'(1 << slot_source_q[s][2:0]), 13'd0};
      end
    end
    write_word = match_word;
  end

  // Offer a written slot's read to the mesh
  always_comb begin
    release_valid = 1'b0;
    release_slot = 0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_valid_q[s] && slot_written_q[s]) begin
        release_valid = 1'b1;
        release_slot = s;
      end
    end
    release_source = slot_source_q[release_slot];
    release_tag = slot_tag_q[release_slot];
    release_address = slot_address_q[release_slot];
  end

  // Park, mark written, release
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      slot_written_q <= '0;
      pointer_q <= 3'd0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (evict && free_slot == s) begin
          slot_valid_q[s] <= 1'b1;
          slot_written_q[s] <= 1'b0;
        end else if (write_issue && write_match[s]) begin
          slot_written_q[s] <= 1'b1;
        end else if (release_valid && release_ready && release_slot == s) begin
          slot_valid_q[s] <= 1'b0;
        end
      end
      if (evict || (retry && in_use == 8'hFF)) begin
        pointer_q <= pointer_q + 3'd1;
      end
    end
  end

  // Store a parked read through the slot's clock gate
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        gated_clk;
    logic [2:0]  index;
    logic [51:0] address;
    logic [3:0]  source;
    logic [5:0]  tag;
    logic [6:0]  check;

    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (evict & (free_slot == s)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      index <= miss_index;
      address <= miss_address;
      source <= miss_source;
      tag <= miss_tag;
      check <= miss_check;
    end

    assign slot_index_q[s] = index;
    assign slot_address_q[s] = address;
    assign slot_source_q[s] = source;
    assign slot_tag_q[s] = tag;
    assign slot_check_q[s] = check;
  end

  assign idle = slot_valid_q == '0;

endmodule
