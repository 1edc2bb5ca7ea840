// Snoop response table

module rms_snoop_table (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       allocate_south,
  input  logic [5:0] tag_south,
  input  logic       allocate_north,
  input  logic [5:0] tag_north,
  output logic [7:0] free,
  input  logic       lookup_valid,
  input  logic [5:0] lookup_tag,
  output logic       match
);

  logic [7:0] valid;
  logic [7:0] south_hit;
  logic [7:0] north_hit;
  logic [7:0] release_hit;
  logic [2:0] upper_tag [8];

  // Decode the entry of each tag
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      south_hit[i] = allocate_south && tag_south[2:0] == 3'(i);
      north_hit[i] = allocate_north && tag_north[2:0] == 3'(i);
      release_hit[i] = lookup_valid && match && lookup_tag[2:0] == 3'(i);
    end
  end

  // Match an SRSP against its entry
  assign match = valid[lookup_tag[2:0]] && upper_tag[lookup_tag[2:0]] == lookup_tag[5:3];
  assign free = ~valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~release_hit) | south_hit | north_hit;
    end
  end

  // Entry storage
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic       entry_clk;
    logic [2:0] stored;

    rms_clock_gate u_gate (
      .clk         (clk),
      .enable      (south_hit[i] || north_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= south_hit[i] ? tag_south[5:3] : tag_north[5:3];
    end

    assign upper_tag[i] = stored;
  end

endmodule
