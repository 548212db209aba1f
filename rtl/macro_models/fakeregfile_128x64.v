module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);

  output reg [63:0]  rdata_out;
  input      [6:0]   raddr_in;
  input              ren_in;
  input              rclk;
  input      [63:0]  wdata_in;
  input      [6:0]   waddr_in;
  input              wen_in;
  input      [63:0]  wmask_in;
  input              wclk;

  reg [63:0] memory [0:127];

  // a read of the address written at the same edge returns the old word
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
