// Forwarded clock buffer

module rms_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  // Keep one named cell as the source pin of the forwarded clock
  BUFx4_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
