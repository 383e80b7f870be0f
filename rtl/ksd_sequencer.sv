// The sequencer keeps the descriptor queue and starts one tile's fill at a time, into the tile half that
// every slice fills next (half 0 after reset, then alternating). A half stays occupied from the start of
// its fill until each slice has pulsed status_release for it. Accepted beats are counted from the ingress
// register, one cycle behind the port, and fill_ready allows for the beat that may be taken on the
// current edge.
module ksd_sequencer (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       descriptor_push,
  input  logic [3:0] descriptor_modulus,
  input  logic [7:0] descriptor_lines,
  input  logic [7:0] descriptor_passes,
  output logic [2:0] queued_count,
  output logic [1:0] active_count,

  output logic       tile_start,
  output logic [3:0] start_modulus_index,
  output logic [7:0] start_lines,
  output logic [7:0] start_passes,

  input  logic       fill_valid,
  output logic       fill_ready_q,
  output logic       first_beat,
  input  logic       ingress_valid,
  input  logic       ingress_last,

  input  logic [7:0] release_pulse,
  input  logic [7:0] range_error_pulse,
  output logic       range_error_event,
  output logic       framing_error_event
);

  // Descriptor queue
  logic [3:0] queue_modulus [4];
  logic [7:0] queue_lines [4];
  logic [7:0] queue_passes [4];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;

  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      queue_modulus[tail] <= descriptor_modulus;
      queue_lines[tail] <= descriptor_lines;
      queue_passes[tail] <= descriptor_passes;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (descriptor_push)
        tail <= tail + 2'd1;
      if (tile_start)
        head <= head + 2'd1;
      if (descriptor_push && !tile_start)
        count <= count + 3'd1;
      else if (tile_start && !descriptor_push)
        count <= count - 3'd1;
    end
  end

  assign queued_count = count;
  assign start_modulus_index = queue_modulus[head];
  assign start_lines = queue_lines[head];
  assign start_passes = queue_passes[head];

  // Half ownership
  logic       next_half;
  logic [7:0] occupied0;
  logic [7:0] occupied1;
  logic [7:0] release_half;

  // The next half still holds the tile before the one filling, which is streaming
  wire next_half_busy = next_half ? occupied1 != 8'd0 : occupied0 != 8'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_half <= 1'b0;
      occupied0 <= 8'd0;
      occupied1 <= 8'd0;
      release_half <= 8'd0;
    end else begin
      if (tile_start)
        next_half <= !next_half;
      if (tile_start && !next_half)
        occupied0 <= 8'hFF;
      else
        occupied0 <= occupied0 & ~(release_pulse & ~release_half);
      if (tile_start && next_half)
        occupied1 <= 8'hFF;
      else
        occupied1 <= occupied1 & ~(release_pulse & release_half);
      release_half <= release_half ^ release_pulse;
    end
  end

  assign active_count = {1'b0, occupied0 != 8'd0} + {1'b0, occupied1 != 8'd0};

  // Fill counting, one cycle behind the port
  logic [9:0] beats_left;
  logic       first_pending;
  logic [3:0] gap_counter;

  assign tile_start = count != 3'd0 && beats_left == 10'd0 && !ingress_valid && !next_half_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_left <= 10'd0;
      first_pending <= 1'b0;
      gap_counter <= 4'd0;
    end else begin
      if (tile_start)
        beats_left <= {start_lines, 2'b00};
      else if (ingress_valid)
        beats_left <= beats_left - 10'd1;
      if (tile_start)
        first_pending <= 1'b1;
      else if (ingress_valid)
        first_pending <= 1'b0;
      gap_counter <= gap_counter + 4'd1;
    end
  end

  assign first_beat = first_pending && !ingress_valid;

  // fill_ready: beats left after this edge's beat, and one cycle in sixteen left to the banks while a tile
  // streams. fill_valid arrives late from the pins, so it only picks between two prepared values.
  wire [9:0] beats_open = beats_left - {9'd0, ingress_valid};
  wire bank_gap = gap_counter == 4'd14 && next_half_busy;
  wire ready_if_taken = beats_open > 10'd1 && !bank_gap;
  wire ready_if_not_taken = beats_open != 10'd0 && !bank_gap;
  wire beat_taken = fill_valid && fill_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      fill_ready_q <= 1'b0;
    else
      fill_ready_q <= beat_taken ? ready_if_taken : ready_if_not_taken;
  end

  // Errors
  assign framing_error_event = ingress_valid && ingress_last != (beats_left == 10'd1);
  assign range_error_event = range_error_pulse != 8'd0;

endmodule
