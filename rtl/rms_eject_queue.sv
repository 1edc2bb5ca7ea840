// Eject queue

module rms_eject_queue
  import rms_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter bit KEEP_ENTRY = 1'b1,
  parameter bit EARLY_WRITE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic                  write_hint,
  input  logic                  push_token,
  input  logic [FLIT_WIDTH-1:0] push_flit,
  output logic                  room_normal,
  output logic                  room_token,
  output logic                  out_valid,
  output logic                  out_token,
  output logic [FLIT_WIDTH-1:0] out_flit,
  input  logic                  pop,
  input  logic                  pop_next
);

  // Entries 0 to SHARED-1 form a FIFO, and entry SHARED is kept for token flits
  localparam int SHARED = KEEP_ENTRY ? DEPTH - 1 : DEPTH;

  logic [SHARED-1:0]     fifo_valid;
  logic [SHARED-1:0]     write_pointer;
  logic [SHARED-1:0]     read_pointer;
  logic                  reserved_valid;
  logic [SHARED-1:0]     fifo_valid_next;
  logic [SHARED-1:0]     write_pointer_next;
  logic [SHARED-1:0]     read_pointer_next;
  logic                  reserved_next;
  logic [SHARED-1:0]     fifo_after_pop;
  logic                  reserved_after_pop;
  logic                  full_idle;
  logic                  full_shared_push;
  logic                  to_reserved;
  logic                  room_normal_idle;
  logic                  room_normal_push;
  logic                  kept_room_idle;
  logic                  kept_room_push;
  logic                  room_token_idle;
  logic                  room_token_push;
  logic                  push_reserved;
  logic                  push_shared;
  logic                  pop_reserved;
  logic                  pop_shared;
  logic [SHARED-1:0]     write_enable;
  logic                  kept_enable;
  logic                  unused_write_hint;
  logic [FLIT_WIDTH-1:0] entry [SHARED];
  logic [FLIT_WIDTH-1:0] fifo_head;
  logic [FLIT_WIDTH-1:0] kept_flit;

  function automatic logic [SHARED-1:0] advance(input logic [SHARED-1:0] pointer);
    for (int i = 0; i < SHARED; i++) begin
      advance[(i + 1) % SHARED] = pointer[i];
    end
  endfunction

  // Route a token flit to the kept entry while it is free or leaving
  assign to_reserved = KEEP_ENTRY && push_token && (!reserved_valid || pop);
  assign push_reserved = push && to_reserved;
  assign push_shared = push && !push_reserved;
  assign pop_reserved = pop && reserved_valid;
  assign pop_shared = pop && !reserved_valid;

  // Update the FIFO and the kept entry
  assign write_pointer_next = push_shared ? advance(write_pointer) : write_pointer;
  assign read_pointer_next = pop_shared ? advance(read_pointer) : read_pointer;
  assign reserved_next = (reserved_valid && !pop_reserved) || push_reserved;
  assign fifo_valid_next = fifo_after_pop | (push_shared ? write_pointer : '0);

  // Prepare the room flags with and without a push, since the push is decided late
  // The kept entry also has room when the port takes it in the next cycle, because a token flit arriving
  // in that cycle is written as the old one leaves.
  assign fifo_after_pop = fifo_valid & ~(pop_shared ? read_pointer : '0);
  assign reserved_after_pop = reserved_valid && !pop_reserved;
  assign full_idle = |(fifo_after_pop & write_pointer);
  assign full_shared_push = |((fifo_after_pop | write_pointer) & advance(write_pointer));
  assign room_normal_idle = !full_idle;
  assign room_normal_push = to_reserved ? !full_idle : !full_shared_push;
  assign kept_room_idle = KEEP_ENTRY && (!reserved_after_pop || pop_next);
  assign kept_room_push = to_reserved ? KEEP_ENTRY && pop_next : kept_room_idle;
  assign room_token_idle = room_normal_idle || kept_room_idle;
  assign room_token_push = room_normal_push || kept_room_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_valid <= '0;
      write_pointer <= SHARED'(1);
      read_pointer <= SHARED'(1);
      reserved_valid <= 1'b0;
      room_normal <= 1'b1;
      room_token <= 1'b1;
    end else begin
      fifo_valid <= fifo_valid_next;
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      reserved_valid <= reserved_next;
      room_normal <= push ? room_normal_push : room_normal_idle;
      room_token <= push ? room_token_push : room_token_idle;
    end
  end

  // Enable the entry clock gates
  // With EARLY_WRITE, the free entries under the write pointers take every flit for which write_hint is set,
  // pushed or not, so that the gate enables wait for the hint alone and not for the push decision. The valid
  // flags and pointers still follow push, so a flit that is not pushed is written over later. write_hint must
  // be set whenever push is. The entry under the write pointer is taken as free only when it holds nothing
  // at the start of the cycle, which keeps the pop off the enables: room_normal, which a shared push needs,
  // is set exactly when that entry is empty.
  if (EARLY_WRITE) begin : g_early_write
    assign write_enable = write_hint ? write_pointer & ~fifo_valid : '0;
    assign kept_enable = write_hint && to_reserved;
  end else begin : g_push_write
    assign write_enable = push_shared ? write_pointer : '0;
    assign kept_enable = push_reserved;
  end
  assign unused_write_hint = write_hint;

  // Shared entry storage

  for (genvar i = 0; i < SHARED; i++) begin : g_entry
    logic                  entry_clk;
    logic [FLIT_WIDTH-1:0] stored;

    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_flit;
    end

    assign entry[i] = stored;
  end

  // Kept entry storage
  if (KEEP_ENTRY) begin : g_kept
    logic                  kept_clk;
    logic [FLIT_WIDTH-1:0] stored;

    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (kept_enable),
      .test_enable (scan_en),
      .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
      stored <= push_flit;
    end

    assign kept_flit = stored;
  end else begin : g_no_kept
    assign kept_flit = '0;
  end

  // Present the kept entry first
  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < SHARED; i++) begin
      fifo_head = fifo_head | (entry[i] & {FLIT_WIDTH{read_pointer[i]}});
    end
  end

  assign out_valid = reserved_valid || |(fifo_valid & read_pointer);
  assign out_token = reserved_valid;
  assign out_flit = reserved_valid ? kept_flit : fifo_head;

endmodule
