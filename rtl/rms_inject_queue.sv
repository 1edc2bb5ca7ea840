// Inject queue

module rms_inject_queue
  import rms_pkg::*;
#(
  parameter bit EARLY_WRITE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic                  push_lane,
  input  logic [FLIT_WIDTH-1:0] push_flit,
  input  logic [1:0]            pop,
  output logic [1:0]            head_valid,
  output logic [FLIT_WIDTH-1:0] head_south,
  output logic [FLIT_WIDTH-1:0] head_north,
  output logic                  full
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]    valid;
  logic [ENTRIES-1:0]    lane;
  // Packed, because synthesis reads an unpacked array as a memory and may join its rows into wider words,
  // which renames the registers after the joined words
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [FLIT_WIDTH-1:0] entry [ENTRIES];
  logic [ENTRIES-1:0]    in_lane [2];
  logic [ENTRIES-1:0]    head_select [2];
  logic [ENTRIES-1:0]    free_select;
  logic [ENTRIES-1:0]    pushed;
  logic [ENTRIES-1:0]    popped;
  logic [ENTRIES-1:0]    valid_next;
  logic [ENTRIES-1:0]    lane_next;
  logic [1:0]            head_valid_choice [4];
  logic [ENTRIES-1:0]    written;

  // Pick the oldest entry of each lane
  assign in_lane[0] = valid & ~lane;
  assign in_lane[1] = valid & lane;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        head_select[l][i] = in_lane[l][i] && !(|(older[i] & in_lane[l]));
      end
    end
  end

  // Pick the lowest free entry
  always_comb begin
    free_select = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_select = '0;
        free_select[i] = 1'b1;
      end
    end
  end

  // Update entry state
  assign pushed = push ? free_select : '0;
  assign popped = (pop[0] ? head_select[0] : '0) | (pop[1] ? head_select[1] : '0);
  assign valid_next = (valid & ~popped) | pushed;
  assign full = &valid;

  // Choose the entry that is written
  // With EARLY_WRITE, the lowest free entry takes the flit, its lane and its age in every cycle, pushed or
  // not, so that its clock gate enable and those flops wait for the valid flags alone and not for the push
  // decision. A free entry's lane and age are read only once it is valid, and a push always takes that entry.
  if (EARLY_WRITE) begin : g_early_write
    assign written = free_select;
    assign lane_next = (lane & ~free_select) | (push_lane ? free_select : '0);
  end else begin : g_push_write
    assign written = pushed;
    assign lane_next = push ? (lane & ~free_select) | (push_lane ? free_select : '0) : lane;
  end

  // Prepare the head flags for every combination of this cycle's inserts
  always_comb begin
    for (int combination = 0; combination < 4; combination++) begin
      logic [ENTRIES-1:0] remaining;
      remaining = valid & ~(combination[0] ? head_select[0] : '0) & ~(combination[1] ? head_select[1] : '0);
      remaining = remaining | pushed;
      head_valid_choice[combination][0] = |(remaining & ~lane_next);
      head_valid_choice[combination][1] = |(remaining & lane_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      lane <= '0;
      head_valid <= '0;
    end else begin
      valid <= valid_next;
      lane <= lane_next;
      head_valid <= head_valid_choice[pop];
    end
  end

  // Record which entries a new one is younger than
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        older[i] <= '0;
      end else if (written[i]) begin
        older[i] <= valid & ~popped;
      end else begin
        older[i] <= older[i] & ~written;
      end
    end
  end

  // Entry storage
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                  entry_clk;
    logic [FLIT_WIDTH-1:0] stored;

    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (written[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_flit;
    end

    assign entry[i] = stored;
  end

  // Select the heads
  always_comb begin
    head_south = '0;
    head_north = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_south = head_south | (entry[i] & {FLIT_WIDTH{head_select[0][i]}});
      head_north = head_north | (entry[i] & {FLIT_WIDTH{head_select[1][i]}});
    end
  end

endmodule
