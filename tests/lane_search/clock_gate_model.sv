// latch-based gate as the kit's cell behaves, for simulation without the cell library
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic en_l;
  always_latch if (!clk) en_l = enable | test_enable;
  assign gated_clk = clk & en_l;
endmodule
