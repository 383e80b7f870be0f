// One lane of the digit buffer, 64 entries of 64 bits, one write and one read port.
module ksd_digit_buffer (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_regfile (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write),
    .ren_in    (read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
