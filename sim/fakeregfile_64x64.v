module fakeregfile_64x64 (
  input wclk,
  input wen_in,
  input [5:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input rclk,
  input ren_in,
  input [5:0] raddr_in,
  output reg [63:0] rdata_out
);
  reg [63:0] mem [0:63];

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];
endmodule
