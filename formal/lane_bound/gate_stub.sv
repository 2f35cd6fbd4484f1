// abstract.py turns each clock gate into the load enable of its flip-flops
(* blackbox *)
module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
endmodule
