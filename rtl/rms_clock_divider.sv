// Register clock divider

module rms_clock_divider (
  input  logic clk,
  input  logic ring_rst,
  input  logic axi_aresetn,
  input  logic scan_en,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_aclk,
  output logic divided_edge_next
);

  logic both_reset;
  logic pass_q;
  logic gate_enable;

  // Hold the gate open while both resets are low. The toggle flop then
  // leaves the unknown state, and the register domain sees its reset on
  // every ring edge. Either reset alone leaves the clock divided.
  assign both_reset = ring_rst & ~axi_aresetn;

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
