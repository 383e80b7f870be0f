// Register stages between the corner block and one slice: reset and credit limit out, status pulses back
module ksd_control_stages (
  input  logic       clk,

  input  logic       reset_n,
  input  logic [7:0] credit_limit,
  output logic       slice_reset_n,
  output logic [7:0] slice_credit_limit,

  input  logic       slice_release,
  input  logic       slice_range_error,
  output logic       release_pulse,
  output logic       range_error_pulse
);

  // Outward, matching the depth of the fill stages. Every slice keeps its own copy, which synthesis
  // would otherwise merge into one.
  logic       reset_n_strip;
  logic [7:0] credit_limit_strip;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n_strip <= reset_n;
    credit_limit_strip <= credit_limit;
    slice_reset_n <= reset_n_strip;
    slice_credit_limit <= credit_limit_strip;
  end

  // Back to the sequencer
  logic release_strip;
  logic range_error_strip;

  always_ff @(posedge clk) begin
    release_strip <= slice_release;
    range_error_strip <= slice_range_error;
    release_pulse <= release_strip;
    range_error_pulse <= range_error_strip;
  end

endmodule
