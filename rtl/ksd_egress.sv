// The egress holds digit beats in eight buffer lanes until the array has credit for them. A beat written at
// one edge can be read from the next, and it leaves only while the beats outstanding at the array stay below
// the credit limit. The output registers feed both the north and the east copy of the digit port.
module ksd_egress #(
  parameter int LANES_FED = 8
) (
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        beat_valid,
  input  logic [1:0]                  beat_code,
  input  logic                        beat_last,
  input  logic [LANES_FED-1:0][63:0]  beat_digits,

  input  logic                        credit,
  input  logic [7:0]                  credit_limit,
  output logic                        beat_leaves,

  output logic                        digit_valid,
  output logic                        digit_last,
  output logic [3:0]                  digit_count,
  output logic [511:0]                digit_data
);

  // Pointers and outstanding count
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [7:0] outstanding;
  logic       returned;

  assign beat_leaves = write_pointer != read_pointer && outstanding < credit_limit;
  assign returned = credit && outstanding != 8'd0;

  always_ff @(posedge clk)
    if (!reset_n)
      write_pointer <= '0;
    else if (beat_valid)
      write_pointer <= write_pointer + 6'd1;

  always_ff @(posedge clk)
    if (!reset_n)
      read_pointer <= '0;
    else if (beat_leaves)
      read_pointer <= read_pointer + 6'd1;

  always_ff @(posedge clk)
    if (!reset_n)
      outstanding <= '0;
    else if (beat_leaves != returned)
      outstanding <= beat_leaves ? outstanding + 8'd1 : outstanding - 8'd1;

  // Beat length and last flag
  logic [1:0] entry_code [64];
  logic       entry_last [64];
  logic [1:0] leaving_code;
  logic       leaving_last;

  always_ff @(posedge clk)
    if (beat_valid) begin
      entry_code[write_pointer] <= beat_code;
      entry_last[write_pointer] <= beat_last;
    end

  always_ff @(posedge clk)
    if (beat_leaves) begin
      leaving_code <= entry_code[read_pointer];
      leaving_last <= entry_last[read_pointer];
    end

  // Buffer lanes
  logic [LANES_FED-1:0][63:0] leaving_digits;

  for (genvar i = 0; i < LANES_FED; i++) begin : lanes
    ksd_digit_buffer u_buffer (
      .clk           (clk),
      .write         (beat_valid),
      .write_address (write_pointer),
      .write_data    (beat_digits[i]),
      .read          (beat_leaves),
      .read_address  (read_pointer),
      .read_data     (leaving_digits[i])
    );
  end

  // Output registers
  logic                       sent;
  logic [LANES_FED-1:0][63:0] digit_lanes;

  // Length and last flag are zero between beats, so they settle during reset like the valid bit.
  // The code is the window in residue pairs, with four pairs coded as 0.
  always_ff @(posedge clk) begin
    sent <= beat_leaves;
    digit_valid <= sent;
    digit_last <= sent && leaving_last;
    digit_count <= sent ? {leaving_code == 2'd0, leaving_code, 1'b0} : 4'd0;
  end

  always_ff @(posedge clk)
    if (sent)
      digit_lanes <= leaving_digits;

  assign digit_data = 512'(digit_lanes);

endmodule
