// Divider reset timing proof

module divider_multicycle (
  input logic clk,
  input logic rst_n,
  input logic axi_aresetn
);

  logic       started = 1'b0;
  logic       ring_rst;
  logic [2:0] port_history;
  logic       late_aresetn;
  logic       axi_clk;
  logic       late_axi_clk;
  logic       axi_aclk;
  logic       late_axi_aclk;
  logic       axi_rst;
  logic       late_axi_rst;
  logic       pass;
  logic       late_pass;
  logic       passed_edge = 1'b0;
  logic       ring_rate = 1'b0;
  logic       ring_rate_seen = 1'b0;

  // Register the ring reset as the top does
  always_ff @(posedge clk) begin
    ring_rst <= ~rst_n;
  end

  // Show the second divider axi_aresetn one ring period late
  // Both dividers start alike, and the ports change only after a rising edge of their clock, so the second one
  // samples every change of axi_aresetn one ring edge after the first does. Wherever the first samples a change
  // launched on the edge before, the second still sees the old value.
  always @($global_clock) begin
    started <= 1'b1;
    port_history <= {port_history[1:0], axi_aresetn};
  end

  assign late_aresetn = started ? port_history[2] : axi_aresetn;

  // Divider on time
  rms_clock_divider u_divider (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_rst          (ring_rst),
    .axi_aresetn       (axi_aresetn),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .axi_clk           (axi_clk),
    .axi_aclk          (axi_aclk),
    .axi_rst           (axi_rst),
    .divided_edge_next (pass)
  );

  // Divider with the late port
  rms_clock_divider u_late (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_rst          (ring_rst),
    .axi_aresetn       (late_aresetn),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .axi_clk           (late_axi_clk),
    .axi_aclk          (late_axi_aclk),
    .axi_rst           (late_axi_rst),
    .divided_edge_next (late_pass)
  );

  // Toggle the clock on every step, low at the start
  // Each reset changes only on a rising edge of its own clock: rst_n of clk, axi_aresetn of the forwarded clock.
  // The test controls stay low, as in function mode.
  always @($global_clock) begin
    if (!started) begin
      assume (!clk);
      assume (pass == late_pass);
      assume (axi_rst == late_axi_rst);
      assume (port_history == {3{axi_aresetn}});
    end else begin
      assume (clk != $past(clk));
      if (!$rose(clk)) begin
        assume ($stable(rst_n));
      end
      if (!$rose(axi_aclk)) begin
        assume ($stable(axi_aresetn));
      end
    end
  end

  // Check that the late port never changes either divider's state
  always @($global_clock) begin
    assert (pass == late_pass);
    assert (axi_rst == late_axi_rst);
    assert (axi_clk == late_axi_clk);
  end

  // Note the edges that the gate passes
  always @($global_clock) begin
    if (started && $rose(clk)) begin
      passed_edge <= $rose(axi_clk);
      ring_rate <= passed_edge && $rose(axi_clk);
      ring_rate_seen <= ring_rate_seen || (passed_edge && $rose(axi_clk));
    end
  end

  // Reach the states that matter
  // The two dividers sample different values at an edge of the ring rate and at a blocked edge, and the register
  // port leaves a reset of both domains.
  always @($global_clock) begin
    if (started && $rose(clk)) begin
      cover (ring_rate && $rose(axi_clk) && $past(axi_aresetn) != $past(late_aresetn));
      cover (!$rose(axi_clk) && $past(axi_aresetn) != $past(late_aresetn));
      cover (ring_rate_seen && $fell(axi_rst));
    end
  end

endmodule
