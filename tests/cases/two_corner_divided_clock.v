// Divided clock behind a clock gate, for the two-corner latency case

module two_corner_divided_clock (
  input  clk,
  input  test_enable,
  input  data_in,
  output data_out
);

  wire [7:0] trunk;
  wire       toggle;
  wire       ring_data;
  wire       divided;
  wire       divided_leaf;

  BUFx2_ASAP7_75t_R trunk_0 (.A(clk), .Y(trunk[0]));
  BUFx2_ASAP7_75t_R trunk_1 (.A(trunk[0]), .Y(trunk[1]));
  BUFx2_ASAP7_75t_R trunk_2 (.A(trunk[1]), .Y(trunk[2]));
  BUFx2_ASAP7_75t_R trunk_3 (.A(trunk[2]), .Y(trunk[3]));
  BUFx2_ASAP7_75t_R trunk_4 (.A(trunk[3]), .Y(trunk[4]));
  BUFx2_ASAP7_75t_R trunk_5 (.A(trunk[4]), .Y(trunk[5]));
  BUFx2_ASAP7_75t_R trunk_6 (.A(trunk[5]), .Y(trunk[6]));
  BUFx2_ASAP7_75t_R trunk_7 (.A(trunk[6]), .Y(trunk[7]));
  DFFHQNx1_ASAP7_75t_R toggle_reg (.CLK(trunk[7]), .D(toggle), .QN(toggle));
  DFFHQNx1_ASAP7_75t_R ring_reg (.CLK(trunk[7]), .D(data_in), .QN(ring_data));
  ICGx1_ASAP7_75t_R gate (.CLK(trunk[7]), .ENA(toggle), .SE(test_enable), .GCLK(divided));
  BUFx2_ASAP7_75t_R leaf (.A(divided), .Y(divided_leaf));
  DFFHQNx1_ASAP7_75t_R axi_reg (.CLK(divided_leaf), .D(ring_data), .QN(data_out));

endmodule
