module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  // the pin level is sampled like data, so the clock must run during reset
  logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_in_n;
    rst_n <= stage;
  end

endmodule
