// Kit cells left open in proofs

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

(* blackbox *)
module BUFx4_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
endmodule
