// Constants and reference functions of the ksd_top testbench
package ksd_tb_pkg;

  localparam int SLICES = 8;
  localparam int LANES = 8;
  localparam int MAX_LINES = 128;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_CREDIT_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_DESC = 12'h010;
  localparam logic [11:0] ADDR_MOD_BASE = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4B53_4401;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0100;
  localparam int CREDIT_LIMIT_RESET = 16;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Outcomes that the bench predicts for a request
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_SLVERR = 2;
  localparam int EXPECT_EITHER = 3;
  localparam int RESULT_LOST = -1;
  localparam int RESULT_TIMEOUT = -2;

  localparam logic [63:0] DIGIT_OFFSET = 64'h8000_8000_8000_8000;

  function automatic logic [11:0] mod_lo_address(int index);
    return ADDR_MOD_BASE + 12'(8 * index);
  endfunction

  function automatic logic [11:0] mod_hi_address(int index);
    return ADDR_MOD_BASE + 12'(8 * index + 4);
  endfunction

  function automatic logic [31:0] desc_word(int index, int lines, int passes);
    return {8'd0, 8'(passes), 8'(lines), 4'd0, 4'(index)};
  endfunction

  // Digits section: center, add the offset, flip bit 15 of each digit
  function automatic logic [63:0] lane_word(logic [63:0] x, logic [63:0] q);
    logic [63:0] centered;
    centered = (x > (q >> 1)) ? x - q : x;
    return (centered + DIGIT_OFFSET) ^ DIGIT_OFFSET;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

endpackage
