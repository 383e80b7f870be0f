// Key-switch digit decomposer: eight slices around the fill distributor, sequencer and registers
module ksd_top (
  input  logic          clk,
  input  logic          axi_clk,
  // rst_n goes to the core reset synchronizer and to a plain one on axi_clk
  /* verilator lint_off SYNCASYNCNET */
  input  logic          rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic          axi_rst_n,

  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic          fill_last,
  input  logic [1023:0] fill_data,

  output logic [7:0]    digit_valid,
  output logic [7:0]    digit_last,
  output logic [31:0]   digit_count,
  output logic [4095:0] digit_data,
  input  logic [7:0]    credit_return,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  input  logic          scan_en,
  input  logic          test_mode,
  // The flow connects the top's own chains, scan_in[35:32], when it stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out
);

  // Core reset
  logic core_reset_n;

  ksd_reset_sync u_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (core_reset_n)
  );

  // AXI4-Lite channels
  logic        write_request;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic        write_strobe_full;
  logic        write_done;
  logic        write_error;
  logic        read_request;
  logic [11:0] read_address;
  logic        read_done;
  logic        read_error;
  logic [31:0] read_data;

  ksd_axi_channel u_axi_channel (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .core_rst_n        (rst_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe_full (write_strobe_full),
    .write_done        (write_done),
    .write_error       (write_error),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_done         (read_done),
    .read_error        (read_error),
    .read_data         (read_data)
  );

  // Registers
  logic [2:0]  queued_count;
  logic [1:0]  active_count;
  logic        range_error_event;
  logic        framing_error_event;
  logic        descriptor_push;
  logic [3:0]  descriptor_modulus;
  logic [7:0]  descriptor_lines;
  logic [7:0]  descriptor_passes;
  logic [3:0]  start_modulus_index;
  logic [59:0] start_modulus;
  logic [7:0]  credit_limit;

  ksd_register_file u_register_file (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .write_request       (write_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe_full   (write_strobe_full),
    .write_done          (write_done),
    .write_error         (write_error),
    .read_request        (read_request),
    .read_address        (read_address),
    .read_done           (read_done),
    .read_error          (read_error),
    .read_data           (read_data),
    .queued_count        (queued_count),
    .active_count        (active_count),
    .range_error_event   (range_error_event),
    .framing_error_event (framing_error_event),
    .descriptor_push     (descriptor_push),
    .descriptor_modulus  (descriptor_modulus),
    .descriptor_lines    (descriptor_lines),
    .descriptor_passes   (descriptor_passes),
    .modulus_index       (start_modulus_index),
    .modulus_value       (start_modulus),
    .credit_limit        (credit_limit)
  );

  // Sequencer
  logic       tile_start;
  logic [7:0] start_lines;
  logic [7:0] start_passes;
  logic       fill_ready_q;
  logic       first_beat;
  logic       ingress_valid;
  logic       ingress_last;
  logic [7:0] release_pulse;
  logic [7:0] range_error_pulse;

  ksd_sequencer u_sequencer (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .descriptor_push     (descriptor_push),
    .descriptor_modulus  (descriptor_modulus),
    .descriptor_lines    (descriptor_lines),
    .descriptor_passes   (descriptor_passes),
    .queued_count        (queued_count),
    .active_count        (active_count),
    .tile_start          (tile_start),
    .start_modulus_index (start_modulus_index),
    .start_lines         (start_lines),
    .start_passes        (start_passes),
    .fill_valid          (fill_valid),
    .fill_ready_q        (fill_ready_q),
    .first_beat          (first_beat),
    .ingress_valid       (ingress_valid),
    .ingress_last        (ingress_last),
    .release_pulse       (release_pulse),
    .range_error_pulse   (range_error_pulse),
    .range_error_event   (range_error_event),
    .framing_error_event (framing_error_event)
  );

  // The pin drops with rst_n itself, before the synchronized reset reaches the register
  assign fill_ready = fill_ready_q && rst_n;

  // Fill distribution
  logic [7:0]        slice_fill_valid;
  logic [7:0][127:0] slice_fill_data;
  logic [7:0]        slice_cfg_valid;
  logic [7:0][59:0]  slice_cfg_modulus;
  logic [7:0][7:0]   slice_cfg_lines;
  logic [7:0][7:0]   slice_cfg_passes;

  ksd_fill_distributor u_fill_distributor (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .fill_valid        (fill_valid),
    .fill_last         (fill_last),
    .fill_data         (fill_data),
    .fill_ready_q      (fill_ready_q),
    .first_beat        (first_beat),
    .tile_start        (tile_start),
    .start_modulus     (start_modulus),
    .start_lines       (start_lines),
    .start_passes      (start_passes),
    .ingress_valid     (ingress_valid),
    .ingress_last      (ingress_last),
    .slice_fill_valid  (slice_fill_valid),
    .slice_fill_data   (slice_fill_data),
    .slice_cfg_valid   (slice_cfg_valid),
    .slice_cfg_modulus (slice_cfg_modulus),
    .slice_cfg_lines   (slice_cfg_lines),
    .slice_cfg_passes  (slice_cfg_passes)
  );

  // Scan pipeline flops, one before and one after each slice chain. They pass the chain's data in
  // both modes, and the flow gives each its own data as scan input.
  logic [31:0] scan_in_stage;
  logic [31:0] slice_scan_out;
  logic [31:0] scan_out_stage;

  always_ff @(posedge clk) begin
    scan_in_stage <= scan_in[31:0];
    scan_out_stage <= slice_scan_out;
  end

  // Slices: 0 to 3 on the long arm use the north egress, 4 to 7 on the short arm the east one
  for (genvar s = 0; s < 8; s++) begin : gen_slice
    localparam bit LONG_ARM = s < 4;

    logic         slice_reset_n;
    logic [7:0]   slice_credit_limit;
    logic         slice_release;
    logic         slice_range_error;
    // One of the two egress copies stays open
    /* verilator lint_off UNUSEDSIGNAL */
    logic         north_valid;
    logic         north_last;
    logic [3:0]   north_count;
    logic [511:0] north_data;
    logic         east_valid;
    logic         east_last;
    logic [3:0]   east_count;
    logic [511:0] east_data;
    /* verilator lint_on UNUSEDSIGNAL */

    ksd_control_stages u_control (
      .clk                (clk),
      .reset_n            (core_reset_n),
      .credit_limit       (credit_limit),
      .slice_reset_n      (slice_reset_n),
      .slice_credit_limit (slice_credit_limit),
      .slice_release      (slice_release),
      .slice_range_error  (slice_range_error),
      .release_pulse      (release_pulse[s]),
      .range_error_pulse  (range_error_pulse[s])
    );

    ksd_slice u_slice (
      .clk                (clk),
      .rst_n              (slice_reset_n),
      .scan_en            (scan_en),
      .scan_in            (scan_in_stage[4*s +: 4]),
      .scan_out           (slice_scan_out[4*s +: 4]),
      .fill_valid         (slice_fill_valid[s]),
      .fill_data          (slice_fill_data[s]),
      .cfg_valid          (slice_cfg_valid[s]),
      .cfg_modulus        (slice_cfg_modulus[s]),
      .cfg_lines          (slice_cfg_lines[s]),
      .cfg_passes         (slice_cfg_passes[s]),
      .cfg_credit_limit   (slice_credit_limit),
      .digit_n_valid      (north_valid),
      .digit_n_last       (north_last),
      .digit_n_count      (north_count),
      .digit_n_data       (north_data),
      .digit_e_valid      (east_valid),
      .digit_e_last       (east_last),
      .digit_e_count      (east_count),
      .digit_e_data       (east_data),
      .credit_n           (LONG_ARM ? credit_return[s] : 1'b0),
      .credit_e           (LONG_ARM ? 1'b0 : credit_return[s]),
      .status_release     (slice_release),
      .status_range_error (slice_range_error)
    );

    // digit_valid drops with rst_n itself, like fill_ready
    if (LONG_ARM) begin : gen_north
      assign digit_valid[s] = north_valid && rst_n;
      assign digit_last[s] = north_last;
      assign digit_count[4*s +: 4] = north_count;
      assign digit_data[512*s +: 512] = north_data;
    end else begin : gen_east
      assign digit_valid[s] = east_valid && rst_n;
      assign digit_last[s] = east_last;
      assign digit_count[4*s +: 4] = east_count;
      assign digit_data[512*s +: 512] = east_data;
    end
  end

  // The flow stitches the top's own chains and drives these
  assign scan_out[35:32] = 4'b0000;

  assign scan_out[31:0] = scan_out_stage;

endmodule
