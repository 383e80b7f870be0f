// The fill distributor registers every beat at the fill pins and deals it to the slices through two more
// register stages per slice, so that each slice receives its residue pair in the same cycle. The tile's
// modulus, lines and passes are loaded at the ingress when the tile starts and follow the tile's first
// beat through the same stages, marked by cfg_valid.
module ksd_fill_distributor (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              fill_valid,
  input  logic              fill_last,
  input  logic [1023:0]     fill_data,
  input  logic              fill_ready_q,
  input  logic              first_beat,

  input  logic              tile_start,
  input  logic [59:0]       start_modulus,
  input  logic [7:0]        start_lines,
  input  logic [7:0]        start_passes,

  output logic              ingress_valid,
  output logic              ingress_last,

  output logic [7:0]        slice_fill_valid,
  output logic [7:0][127:0] slice_fill_data,
  output logic [7:0]        slice_cfg_valid,
  output logic [7:0][59:0]  slice_cfg_modulus,
  output logic [7:0][7:0]   slice_cfg_lines,
  output logic [7:0][7:0]   slice_cfg_passes
);

  // Ingress registers at the pins
  logic              ingress_cfg_valid;
  logic [7:0][127:0] ingress_data;
  logic [59:0]       ingress_modulus;
  logic [7:0]        ingress_lines;
  logic [7:0]        ingress_passes;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_valid <= 1'b0;
      ingress_cfg_valid <= 1'b0;
    end else begin
      ingress_valid <= fill_valid && fill_ready_q;
      ingress_cfg_valid <= fill_valid && fill_ready_q && first_beat;
    end
  end

  always_ff @(posedge clk) begin
    ingress_data <= fill_data;
    ingress_last <= fill_last;
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      ingress_modulus <= start_modulus;
      ingress_lines <= start_lines;
      ingress_passes <= start_passes;
    end
  end

  // Two stages to each slice. The valid flags carry no reset: the ingress holds them low through reset
  // and they clear on their own within two cycles. Each slice has its own copy of the flags and the tile
  // settings, placed along its own route, and keep stops synthesis from merging the copies into one.
  for (genvar s = 0; s < 8; s++) begin : gen_stage
    logic         strip_valid;
    logic         strip_cfg_valid;
    logic [127:0] strip_data;
    logic [59:0]  strip_modulus;
    logic [7:0]   strip_lines;
    logic [7:0]   strip_passes;

    (* keep *)
    always_ff @(posedge clk) begin
      strip_valid <= ingress_valid;
      strip_cfg_valid <= ingress_cfg_valid;
      slice_fill_valid[s] <= strip_valid;
      slice_cfg_valid[s] <= strip_cfg_valid;
    end

    // The strip stage loads in every cycle, and only the value that the slice stage takes with
    // strip_valid or strip_cfg_valid is passed on. Loaded on ingress_valid and ingress_cfg_valid, the
    // strip registers of all eight slices shared two clock gates whose enables crossed the die from
    // the ingress in one cycle, and failed setup by 124 and 279 ps on global routes.
    always_ff @(posedge clk) begin
      strip_data <= ingress_data[s];
      if (strip_valid)
        slice_fill_data[s] <= strip_data;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      strip_modulus <= ingress_modulus;
      strip_lines <= ingress_lines;
      strip_passes <= ingress_passes;
      if (strip_cfg_valid) begin
        slice_cfg_modulus[s] <= strip_modulus;
        slice_cfg_lines[s] <= strip_lines;
        slice_cfg_passes[s] <= strip_passes;
      end
    end
  end

endmodule
