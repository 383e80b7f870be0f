// Behavioural model of the ASAP7 fakeregfile_64x64 macro, one write and one read port.
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [5:0]  waddr_in,
  input  wire [5:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // The macro gives no defined data when an entry is read in the cycle it is written.
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= (wen_in && waddr_in == raddr_in) ? 64'bx : memory[raddr_in];

endmodule
