// The scheduler owns the two tile halves of a slice and drives the eight residue banks as four bank pairs.
// A fill pair is written to the fill half in the cycle after it reaches the input register, and in the same
// cycle the stream half gets a read window of up to four residue pairs that stops before the fill's bank pair
// and at the pass end. The window comes from registered state only, so a full buffer stops the very next read.
module ksd_bank_scheduler #(
  parameter int PAIRS = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic                     fill_valid,
  input  logic                     cfg_valid,
  input  logic [59:0]              cfg_modulus,
  input  logic [7:0]               cfg_lines,
  input  logic [7:0]               cfg_passes,
  input  logic                     beat_leaves,

  output logic [3:0]               pair_enable,
  output logic [3:0]               pair_write,
  output logic [3:0][7:0]          pair_address,

  output logic [2*PAIRS-1:0][3:0]  lane_bank,
  output logic                     read_valid,
  output logic [1:0]               read_code,
  output logic                     read_last,
  output logic [2*PAIRS-1:0][59:0] beat_modulus,
  output logic                     status_release
);

  // Half ownership
  logic       fill_half;
  logic       stream_half;
  logic [1:0] ready;

  // Tile settings per half
  logic [59:0] modulus [2];
  logic [6:0]  final_line [2];
  logic [7:0]  final_pass [2];

  // Positions
  logic [8:0] fill_pair;
  logic [8:0] read_pair;
  logic [7:0] pass_count;

  // Buffer reservation
  logic [5:0] reserved;
  logic       has_space;

  // Settings capture
  always_ff @(posedge clk)
    if (cfg_valid) begin
      modulus[fill_half] <= cfg_modulus;
      final_line[fill_half] <= 7'(cfg_lines - 8'd1);
      final_pass[fill_half] <= cfg_passes - 8'd1;
    end

  // Fill position
  logic fill_done;

  assign fill_done = fill_valid && fill_pair == {final_line[fill_half], 2'b11};

  always_ff @(posedge clk)
    if (!reset_n)
      fill_pair <= '0;
    else if (fill_valid)
      fill_pair <= fill_done ? 9'd0 : fill_pair + 9'd1;

  always_ff @(posedge clk)
    if (!reset_n)
      fill_half <= 1'b0;
    else if (fill_done)
      fill_half <= !fill_half;

  // Window length in residue pairs
  logic [1:0] slot;
  logic [6:0] line;
  logic [1:0] phase;
  logic [2:0] fill_limit;
  logic [2:0] end_limit;
  logic       in_final_line;
  logic [2:0] window;
  logic       issue;

  assign slot = read_pair[1:0];
  assign line = read_pair[8:2];

  // While streaming, the fill half is always the other half. Under the two bank maps the fill's bank pair
  // then holds the stream's residue pair at offset 3 - ((p/2 + j) mod 4) from the pointer.
  assign phase = slot + fill_pair[1:0];
  assign fill_limit = fill_valid ? {1'b0, ~phase} : 3'd4;

  assign in_final_line = line == final_line[stream_half];
  assign end_limit = in_final_line ? 3'd4 - {1'b0, slot} : 3'd4;

  always_comb begin
    window = 3'(PAIRS);
    if (fill_limit < window)
      window = fill_limit;
    if (end_limit < window)
      window = end_limit;
    if (!(ready[stream_half] && has_space))
      window = 3'd0;
  end

  assign issue = window != 3'd0;

  // Bank pair controls
  logic [6:0] line_after;

  assign line_after = line + 7'd1;

  for (genvar b = 0; b < 4; b++) begin : pairs
    logic [1:0] stored_slot;
    logic [1:0] offset;
    logic       read_now;
    logic       fill_now;

    assign stored_slot = 2'(b) ^ {2{stream_half}};
    assign offset = stored_slot - slot;
    assign read_now = {1'b0, offset} < window;
    assign fill_now = fill_valid && (fill_pair[1:0] ^ {2{fill_half}}) == 2'(b);

    assign pair_enable[b] = read_now || fill_now;
    assign pair_write[b] = fill_now;
    assign pair_address[b] = fill_now ? {fill_half, fill_pair[8:2]}
                                      : {stream_half, stored_slot < slot ? line_after : line};
  end

  // Crossbar selects for the next read
  for (genvar i = 0; i < 2 * PAIRS; i++) begin : lanes
    logic [1:0] lane_slot;

    assign lane_slot = slot + 2'(i / 2);
    assign lane_bank[i] = 3'(i / 2) < window ? 4'b0001 << (lane_slot ^ {2{stream_half}}) : 4'b0000;
  end

  // Pass and tile ends
  logic pass_end;
  logic on_final_pass;
  logic release_half;

  assign pass_end = in_final_line && window == end_limit;
  assign on_final_pass = pass_count == final_pass[stream_half];
  assign release_half = pass_end && on_final_pass;

  always_ff @(posedge clk)
    if (!reset_n)
      read_pair <= '0;
    else
      read_pair <= pass_end ? 9'd0 : read_pair + 9'(window);

  always_ff @(posedge clk)
    if (!reset_n)
      pass_count <= '0;
    else if (pass_end)
      pass_count <= on_final_pass ? 8'd0 : pass_count + 8'd1;

  always_ff @(posedge clk)
    if (!reset_n)
      stream_half <= 1'b0;
    else if (release_half)
      stream_half <= !stream_half;

  for (genvar h = 0; h < 2; h++) begin : halves
    always_ff @(posedge clk)
      if (!reset_n)
        ready[h] <= 1'b0;
      else if (fill_done && fill_half == 1'(h))
        ready[h] <= 1'b1;
      else if (release_half && stream_half == 1'(h))
        ready[h] <= 1'b0;
  end

  // Buffer reservation
  // A read reserves its buffer entry at issue and frees it when the beat leaves. The flag assumes a read in
  // the cycle it is computed, so the count never passes 63 and the 6-bit buffer pointers can't wrap onto
  // a stored beat.
  always_ff @(posedge clk)
    if (!reset_n)
      reserved <= '0;
    else if (issue != beat_leaves)
      reserved <= issue ? reserved + 6'd1 : reserved - 6'd1;

  always_ff @(posedge clk)
    has_space <= reserved <= 6'd61;

  // Read stage
  logic read_half;

  always_ff @(posedge clk) begin
    read_valid <= issue;
    status_release <= release_half;
  end

  always_ff @(posedge clk)
    if (issue) begin
      read_half <= stream_half;
      read_code <= window[1:0];
      read_last <= pass_end;
    end

  // Modulus travels with the beat
  // Each lane gets its own copy, because one register driving the compare and subtract logic of all
  // lanes missed setup through its buffer tree. Keep stops synthesis from merging the equal copies.
  for (genvar i = 0; i < 2 * PAIRS; i++) begin : copies
    logic [59:0] lane_modulus;

    (* keep *)
    always_ff @(posedge clk)
      if (read_valid)
        lane_modulus <= modulus[read_half];

    assign beat_modulus[i] = lane_modulus;
  end

endmodule
