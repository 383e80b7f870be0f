// Reset synchronizer: asserts at once, releases on the second clock edge
module ksd_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan test takes the reset straight from the pin
  assign sync_reset_n = test_mode ? async_reset_n : stage2;

endmodule
