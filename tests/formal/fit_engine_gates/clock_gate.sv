// the gate cell's function: a latch open while the clock is low, and an AND
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  always_latch
    if (!clk)
      open = enable | test_enable;

  assign gated_clk = clk & open;

endmodule
