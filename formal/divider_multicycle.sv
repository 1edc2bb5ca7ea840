// Divider toggle flop proof

module divider_multicycle (
  input logic clk,
  input logic ring_rst,
  input logic axi_aresetn,
  input logic scan_en,
  input logic test_mode
);

  logic axi_clk;
  logic axi_aclk;
  logic pass;
  logic past_valid = 1'b0;

  rms_clock_divider u_divider (
    .clk               (clk),
    .ring_rst          (ring_rst),
    .axi_aresetn       (axi_aresetn),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .axi_clk           (axi_clk),
    .axi_aclk          (axi_aclk),
    .divided_edge_next (pass)
  );

  // Check that an edge the gate blocks always loads 1
  // The flop starts in any state and the ports change freely, so its value after a blocked edge never depends on
  // axi_aresetn, and the port's path to it spans two ring cycles.
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    if (past_valid && !$past(pass)) begin
      assert (pass);
    end
  end

endmodule
