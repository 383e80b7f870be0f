// The register file holds the block's registers on clk, so that rst_n alone clears them and axi_rst_n never
// does. It answers the request levels of the AXI channel: a read is served on the first clk edge that sees
// it, and a write is captured, checked and applied on the next two edges. The write's done flag is held
// back until a new CREDIT_LIMIT has passed the broadcast stages and the slices' send decision. While the
// block is in reset every request still completes, with SLVERR and no effect.
module ksd_register_file (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        write_request,
  input  logic [11:0] write_address,
  input  logic [31:0] write_data,
  input  logic        write_strobe_full,
  output logic        write_done,
  output logic        write_error,
  input  logic        read_request,
  input  logic [11:0] read_address,
  output logic        read_done,
  output logic        read_error,
  output logic [31:0] read_data,

  input  logic [2:0]  queued_count,
  input  logic [1:0]  active_count,
  input  logic        range_error_event,
  input  logic        framing_error_event,
  output logic        descriptor_push,
  output logic [3:0]  descriptor_modulus,
  output logic [7:0]  descriptor_lines,
  output logic [7:0]  descriptor_passes,
  input  logic [3:0]  modulus_index,
  output logic [59:0] modulus_value,

  output logic [7:0]  credit_limit
);

  localparam logic [31:0] BLOCK_ID = 32'h4B53_4401;

  // Register contents
  logic [7:0]  credit_limit_q;
  logic        range_flag;
  logic        framing_flag;
  logic [15:0] loaded;
  logic        staged_valid;
  logic [3:0]  staged_index;
  logic [31:0] staged_word;
  logic [59:0] modulus_table [16];

  // Write request capture
  logic        write_seen;
  logic        write_strobe;
  logic [3:0]  write_delay;
  logic [11:0] address_q;
  logic [31:0] data_q;
  logic        strobe_full_q;

  wire write_start = write_request && !write_seen;

  always_ff @(posedge clk) begin
    write_seen <= write_request;
    write_strobe <= write_start;
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      address_q <= write_address;
      data_q <= write_data;
      strobe_full_q <= write_strobe_full;
    end
  end

  // Write decode
  wire select_error = address_q == 12'h008;
  wire select_limit = address_q == 12'h00C;
  wire select_descriptor = address_q == 12'h010;
  wire select_modulus = address_q[11:7] == 5'b00010 && address_q[1:0] == 2'b00;
  wire select_low = select_modulus && !address_q[2];
  wire select_high = select_modulus && address_q[2];
  wire [3:0] entry = address_q[6:3];
  wire write_listed = address_q == 12'h000 || address_q == 12'h004 || select_error || select_limit
                      || select_descriptor || select_modulus;

  // Write rules
  wire [59:0] new_modulus = {data_q[27:0], staged_word};
  wire limit_refused = select_limit && data_q[7:0] == 8'd0;
  wire descriptor_refused = select_descriptor && (data_q[15:8] == 8'd0 || data_q[15:8] > 8'd128
                            || data_q[23:16] == 8'd0 || !loaded[data_q[3:0]] || queued_count == 3'd4);
  wire high_refused = select_high && (!staged_valid || staged_index != entry || data_q[31:28] != 4'd0
                      || !new_modulus[0] || new_modulus[59:1] == 59'd0);
  wire write_refused = !strobe_full_q || !write_listed || limit_refused || descriptor_refused || high_refused;
  wire write_apply = write_strobe && !write_refused;
  wire high_written = write_strobe && strobe_full_q && select_high;

  // reset_n falls between clk edges, so only registers that it clears take it as data. write_apply leaves
  // it out: the modulus table, the staged word and the queue entries keep what they load, and loaded,
  // staged_valid and the queue count hide them after a reset.
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_error <= 1'b1;
    else if (write_strobe)
      write_error <= write_refused;
  end

  // Write response. A new CREDIT_LIMIT passes two broadcast stages, the slice's input register and the
  // slice's send decision before it governs the beats that leave. The done flag therefore rises four clk
  // edges after the write is applied, and BVALID one axi_clk cycle after that.
  always_ff @(posedge clk) begin
    write_delay <= {write_delay[2:0], write_strobe};
    if (write_delay[3])
      write_done <= 1'b1;
    else if (!write_seen)
      write_done <= 1'b0;
  end

  // Register updates
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_limit_q <= 8'd16;
      range_flag <= 1'b0;
      framing_flag <= 1'b0;
      loaded <= 16'd0;
      staged_valid <= 1'b0;
    end else begin
      if (write_apply && select_limit)
        credit_limit_q <= data_q[7:0];
      range_flag <= range_error_event || (range_flag && !(write_apply && select_error && data_q[0]));
      framing_flag <= framing_error_event || (framing_flag && !(write_apply && select_error && data_q[1]));
      if (write_apply && select_high)
        loaded[entry] <= 1'b1;
      if (write_apply && select_low)
        staged_valid <= 1'b1;
      else if (high_written)
        staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_apply && select_low) begin
      staged_word <= data_q;
      staged_index <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (write_apply && select_high)
      modulus_table[entry] <= new_modulus;
  end

  assign credit_limit = credit_limit_q;

  // Descriptor push
  assign descriptor_push = write_apply && select_descriptor;
  assign descriptor_modulus = data_q[3:0];
  assign descriptor_lines = data_q[15:8];
  assign descriptor_passes = data_q[23:16];

  // Modulus of the tile that starts
  assign modulus_value = modulus_table[modulus_index];

  // Read decode
  wire read_modulus = read_address[11:7] == 5'b00010 && read_address[1:0] == 2'b00;
  wire [3:0] read_entry = read_address[6:3];
  wire read_listed = read_address == 12'h000 || read_address == 12'h004 || read_address == 12'h008
                     || read_address == 12'h00C || read_address == 12'h010 || read_modulus;

  // Read data; a never-loaded modulus reads as 0
  wire [59:0] read_table = loaded[read_entry] ? modulus_table[read_entry] : 60'd0;
  wire [31:0] status_word = {23'd0, queued_count == 3'd0 && active_count == 2'd0, 2'd0, active_count, 1'b0,
                             queued_count};
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      12'h000: read_value = BLOCK_ID;
      12'h004: read_value = status_word;
      12'h008: read_value = {30'd0, framing_flag, range_flag};
      12'h00C: read_value = {24'd0, credit_limit_q};
      default: begin
        if (read_modulus && !read_address[2])
          read_value = read_table[31:0];
        if (read_modulus && read_address[2])
          read_value = {4'd0, read_table[59:32]};
      end
    endcase
  end

  // Read response, one clk edge after the request rises. The error bit alone sees reset_n, and the data
  // follow it, so a read that meets the reset's fall returns either the whole value or SLVERR with 0.
  wire read_start = read_request && !read_done;
  logic [31:0] read_value_q;

  always_ff @(posedge clk) begin
    read_done <= read_request;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_error <= 1'b1;
    else if (read_start)
      read_error <= !read_listed;
  end

  always_ff @(posedge clk) begin
    if (read_start)
      read_value_q <= read_value;
  end

  assign read_data = read_error ? 32'd0 : read_value_q;

endmodule
