// A slice holds two tile halves of 1,024 residues in eight residue banks and streams the tile in its stream
// half once per pass, in beats of up to eight residues, while the next tile fills the other half. Reads go
// through the crossbar and two lane stages into the digit buffer, which releases beats against array credit.
// Every input is registered at the boundary and every output comes from a register.
module ksd_slice #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  // The flow connects the scan ports when it stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic         cfg_valid,
  input  logic [59:0]  cfg_modulus,
  input  logic [7:0]   cfg_lines,
  input  logic [7:0]   cfg_passes,
  input  logic [7:0]   cfg_credit_limit,

  output logic         digit_n_valid,
  output logic         digit_n_last,
  output logic [3:0]   digit_n_count,
  output logic [511:0] digit_n_data,
  output logic         digit_e_valid,
  output logic         digit_e_last,
  output logic [3:0]   digit_e_count,
  output logic [511:0] digit_e_data,
  input  logic         credit_n,
  input  logic         credit_e,

  output logic         status_release,
  output logic         status_range_error
);

  // Lanes beyond eight can never be fed, and windows are even
  localparam int PAIRS = LANES >= 8 ? 4 : LANES / 2;
  localparam int LANES_FED = 2 * PAIRS;

  assign scan_out = 4'b0000;

  // Input registers
  logic         reset_n;
  logic         fill_valid_q;
  logic [127:0] fill_data_q;
  logic         cfg_valid_q;
  logic [59:0]  cfg_modulus_q;
  logic [7:0]   cfg_lines_q;
  logic [7:0]   cfg_passes_q;
  logic [7:0]   credit_limit_q;
  logic         credit_n_q;
  logic         credit_e_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    fill_valid_q <= fill_valid;
    fill_data_q <= fill_data;
    cfg_valid_q <= cfg_valid;
    cfg_modulus_q <= cfg_modulus;
    cfg_lines_q <= cfg_lines;
    cfg_passes_q <= cfg_passes;
    credit_limit_q <= cfg_credit_limit;
    credit_n_q <= credit_n;
    credit_e_q <= credit_e;
  end

  // Scheduler
  logic [3:0]                 pair_enable;
  logic [3:0]                 pair_write;
  logic [3:0][7:0]            pair_address;
  logic [LANES_FED-1:0][3:0]  lane_bank;
  logic                       read_valid;
  logic [1:0]                 read_code;
  logic                       read_last;
  logic [LANES_FED-1:0][59:0] beat_modulus;
  logic                       beat_leaves;

  ksd_bank_scheduler #(
    .PAIRS (PAIRS)
  ) u_scheduler (
    .clk            (clk),
    .reset_n        (reset_n),
    .fill_valid     (fill_valid_q),
    .cfg_valid      (cfg_valid_q),
    .cfg_modulus    (cfg_modulus_q),
    .cfg_lines      (cfg_lines_q),
    .cfg_passes     (cfg_passes_q),
    .beat_leaves    (beat_leaves),
    .pair_enable    (pair_enable),
    .pair_write     (pair_write),
    .pair_address   (pair_address),
    .lane_bank      (lane_bank),
    .read_valid     (read_valid),
    .read_code      (read_code),
    .read_last      (read_last),
    .beat_modulus   (beat_modulus),
    .status_release (status_release)
  );

  // Residue banks
  // Both maps put an even residue in the even bank of its pair, so the fill data needs no steering.
  logic [7:0][63:0] bank_data;

  for (genvar b = 0; b < 8; b++) begin : banks
    ksd_residue_bank u_bank (
      .clk        (clk),
      .enable     (pair_enable[b / 2]),
      .write      (pair_write[b / 2]),
      .address    (pair_address[b / 2]),
      .write_data (fill_data_q[64 * (b % 2) +: 64]),
      .read_data  (bank_data[b])
    );
  end

  // Crossbar
  logic [LANES_FED-1:0][63:0] residue;

  ksd_crossbar #(
    .LANES_FED (LANES_FED)
  ) u_crossbar (
    .clk       (clk),
    .lane_bank (lane_bank),
    .load      (read_valid),
    .bank_data (bank_data),
    .residue   (residue)
  );

  // Beat control alongside the crossbar and lanes
  logic       crossbar_valid;
  logic [1:0] crossbar_code;
  logic       crossbar_last;
  logic       centered_valid;
  logic [1:0] centered_code;
  logic       centered_last;
  logic       digits_valid;
  logic [1:0] digits_code;
  logic       digits_last;

  always_ff @(posedge clk) begin
    crossbar_valid <= read_valid;
    centered_valid <= crossbar_valid;
    digits_valid <= centered_valid;
  end

  always_ff @(posedge clk)
    if (read_valid) begin
      crossbar_code <= read_code;
      crossbar_last <= read_last;
    end

  always_ff @(posedge clk)
    if (crossbar_valid) begin
      centered_code <= crossbar_code;
      centered_last <= crossbar_last;
    end

  always_ff @(posedge clk)
    if (centered_valid) begin
      digits_code <= centered_code;
      digits_last <= centered_last;
    end

  // Lanes
  logic [LANES_FED-1:0]       range_error;
  logic [LANES_FED-1:0][63:0] digits;

  for (genvar i = 0; i < LANES_FED; i++) begin : lanes
    ksd_lane u_lane (
      .clk           (clk),
      .load_centered (crossbar_valid),
      .load_digits   (centered_valid),
      .residue       (residue[i]),
      .modulus       (beat_modulus[i]),
      .range_error   (range_error[i]),
      .digits        (digits[i])
    );
  end

  always_ff @(posedge clk)
    status_range_error <= centered_valid && |range_error;

  // Egress
  logic         digit_valid;
  logic         digit_last;
  logic [3:0]   digit_count;
  logic [511:0] digit_data;

  ksd_egress #(
    .LANES_FED (LANES_FED)
  ) u_egress (
    .clk          (clk),
    .reset_n      (reset_n),
    .beat_valid   (digits_valid),
    .beat_code    (digits_code),
    .beat_last    (digits_last),
    .beat_digits  (digits),
    .credit       (credit_n_q || credit_e_q),
    .credit_limit (credit_limit_q),
    .beat_leaves  (beat_leaves),
    .digit_valid  (digit_valid),
    .digit_last   (digit_last),
    .digit_count  (digit_count),
    .digit_data   (digit_data)
  );

  // North and east copies
  assign digit_n_valid = digit_valid;
  assign digit_n_last = digit_last;
  assign digit_n_count = digit_count;
  assign digit_n_data = digit_data;
  assign digit_e_valid = digit_valid;
  assign digit_e_last = digit_last;
  assign digit_e_count = digit_count;
  assign digit_e_data = digit_data;

endmodule
