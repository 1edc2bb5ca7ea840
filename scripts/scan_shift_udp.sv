// Flop and latch primitives of the ASAP7 cell models

// The kit's sequential cells are built on the altos_* tables. Under Verilator
// the table flops update at once, so a flop on a later clock leaf already sees
// the new value of its neighbour on the same edge. These modules take the
// tables' place with nonblocking updates. Each set or reset input is active
// high, and the x handling of the tables (xcr and the notifier v) is dropped.

// Check modules, which only feed the tables' x handling
module altos_dff_err (output logic q, input logic clk, d);
  assign q = 1'b0;
endmodule

module altos_dff_r_err (output logic q, input logic clk, d, r);
  assign q = 1'b0;
endmodule

module altos_dff_s_err (output logic q, input logic clk, d, s);
  assign q = 1'b0;
endmodule

module altos_dff_sr_err (output logic q, input logic clk, d, s, r);
  assign q = 1'b0;
endmodule

// Rising-edge flops
module altos_dff (output logic q, input logic v, clk, d, xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_r (output logic q, input logic v, clk, d, r, xcr);
  always @(posedge clk or posedge r) q <= r ? 1'b0 : d;
endmodule

module altos_dff_s (output logic q, input logic v, clk, d, s, xcr);
  always @(posedge clk or posedge s) q <= s ? 1'b1 : d;
endmodule

// Reset wins over set in the _0 table, set over reset in the _1 table
module altos_dff_sr_0 (output logic q, input logic v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r) q <= r ? 1'b0 : s ? 1'b1 : d;
endmodule

module altos_dff_sr_1 (output logic q, input logic v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r) q <= s ? 1'b1 : r ? 1'b0 : d;
endmodule

// Latches, open while clk is high
module altos_latch (output logic q, input logic v, clk, d);
  always_latch if (clk) q = d;
endmodule

module altos_latch_r (output logic q, input logic v, clk, d, r);
  always_latch if (r) q = 1'b0; else if (clk) q = d;
endmodule

module altos_latch_s (output logic q, input logic v, clk, d, s);
  always_latch if (s) q = 1'b1; else if (clk) q = d;
endmodule

module altos_latch_sr_0 (output logic q, input logic v, clk, d, s, r);
  always_latch if (r) q = 1'b0; else if (s) q = 1'b1; else if (clk) q = d;
endmodule

module altos_latch_sr_1 (output logic q, input logic v, clk, d, s, r);
  always_latch if (s) q = 1'b1; else if (r) q = 1'b0; else if (clk) q = d;
endmodule
