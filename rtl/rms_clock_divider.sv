// Register clock divider

module rms_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_rst,
  input  logic axi_aresetn,
  input  logic scan_en,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_aclk,
  output logic axi_rst,
  output logic divided_edge_next
);

  logic axi_rst_next;
  logic both_reset;
  logic pass_q;
  logic gate_enable;

  // Register the register-port reset on the divided clock
  // Once both domains are in reset, the register port stays in reset until
  // the ring reset has ended, because axi_aclk runs at the ring rate then and
  // axi_aresetn would have one ring period to arrive.
  assign axi_rst_next = ~axi_aresetn | (axi_rst & ring_rst);

  always_ff @(posedge axi_clk) begin
    axi_rst <= axi_rst_next;
  end

  // Hold the gate open while both resets are low
  // The toggle flop then leaves the unknown state, and both domains see their
  // reset on every ring edge. The hold ends on the edge that samples rst_n
  // high, one edge ahead of the registered ring reset, so the gate blocks the
  // next edge and the register port samples axi_aresetn again only two ring
  // periods after the last edge at the ring rate.
  assign both_reset = ~rst_n & axi_rst_next;

  // Toggle the pass flag. It is the one flop outside the scan chains. Note
  // that axi_aresetn only matters on edges that the gate passes, so its path
  // to this flop spans two ring cycles.
  always_ff @(posedge clk) begin
    if (both_reset) begin
      pass_q <= 1'b1;
    end else begin
      pass_q <= ~pass_q;
    end
  end

  assign divided_edge_next = pass_q;

  // Gate every second edge, every edge in test mode
  assign gate_enable = pass_q | test_mode;

  rms_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // Forward the divided clock
  rms_clock_buffer u_forward (
    .clk_in  (axi_clk),
    .clk_out (axi_aclk)
  );

endmodule
