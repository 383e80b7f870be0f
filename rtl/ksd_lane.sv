// A lane centers one residue x of modulus q into (-q/2, q/2] and splits it into four balanced base-2^16
// digits. The first stage forms x - q in 16-bit carry-select blocks beside the comparison x > floor(q/2),
// keeps the centered value and flags x >= q. The second stage adds 0x8000 to every 16-bit field and flips
// its top bit, which is the same as adding to each field the carry that the field below passes up.
module ksd_lane (
  input  logic        clk,
  input  logic        load_centered,
  input  logic        load_digits,
  input  logic [63:0] residue,
  input  logic [59:0] modulus,
  output logic        range_error,
  output logic [63:0] digits
);

  // Difference in carry-select blocks
  // Each upper 16-bit block forms its result for both incoming borrows at once. Its outgoing no-borrow flag
  // is x >= q within the block when nothing is borrowed from it, else x > q.
  logic [63:0] subtrahend;
  logic [63:0] half;
  logic [4:1]  borrow_free;
  logic [63:0] difference;
  logic [3:0]  greater;
  logic [2:1]  difference_ones;
  logic [2:1]  residue_ones;

  assign subtrahend = {4'b0000, modulus};
  assign half = {5'b00000, modulus[59:1]};

  for (genvar k = 0; k < 4; k++) begin : blocks
    logic [15:0] operand;
    logic [15:0] removed;
    logic [15:0] exact;
    logic        above;

    assign operand = residue[16*k +: 16];
    assign removed = subtrahend[16*k +: 16];
    assign exact = operand - removed;
    assign above = operand > half[16*k +: 16];

    if (k == 0) begin : lowest
      assign difference[15:0] = exact;
      assign borrow_free[1] = operand >= removed;
      assign greater[0] = above;
    end else begin : upper
      logic [15:0] lowered;

      assign lowered = operand + ~removed;
      assign difference[16*k +: 16] = borrow_free[k] ? exact : lowered;
      assign borrow_free[k+1] = borrow_free[k] ? operand >= removed : operand > removed;

      // Comparison with floor(q/2)
      assign greater[k] = above || (operand == half[16*k +: 16] && greater[k-1]);

      if (k < 3) begin : middle
        assign difference_ones[k] = borrow_free[k] ? &exact[14:0] : &lowered[14:0];
        assign residue_ones[k] = &operand[14:0];
      end
    end
  end

  // Centered value
  // Stage 2 needs to know which middle fields hold 0x7fff in bits 14:0. These flags are formed per block
  // for both borrows and registered here, so the field carries in stage 2 start from registers.
  logic [63:0] centered;
  logic [2:1]  centered_ones;

  always_ff @(posedge clk)
    if (load_centered) begin
      centered <= greater[3] ? difference : residue;
      centered_ones <= greater[3] ? difference_ones : residue_ones;
      range_error <= borrow_free[4];
    end

  // Digits
  // Each upper field's increment is formed apart from its incoming carry, which only selects, so the
  // carries from the fields below don't ripple through the increment.
  logic [3:1]  carry;
  logic [63:0] rounded;

  assign rounded[15:0] = centered[15:0];
  assign carry[1] = centered[15];

  for (genvar d = 1; d < 4; d++) begin : fields
    logic [15:0] field;
    logic [15:0] incremented;

    assign field = centered[16*d +: 16];
    assign incremented = field + 16'd1;
    assign rounded[16*d +: 16] = carry[d] ? incremented : field;

    if (d < 3) begin : passed
      assign carry[d+1] = field[15] || (carry[d] && centered_ones[d]);
    end
  end

  always_ff @(posedge clk)
    if (load_digits)
      digits <= rounded;

endmodule
