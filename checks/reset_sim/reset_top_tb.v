// Four-state reset simulation of the ksd_top netlist with its eight slices
`timescale 1ns/1ps
module reset_top_tb;

  localparam real HALF_PERIOD = 0.4715;
  localparam integer RESET_CYCLES = 32;
  localparam integer AXI_RESET_CYCLES = 8;
  localparam integer SETTLE_CYCLES = 4;
  localparam integer CHECK_CYCLES = 100;
  localparam integer RELEASE_CYCLES = RESET_CYCLES > 2 * AXI_RESET_CYCLES ? RESET_CYCLES : 2 * AXI_RESET_CYCLES;

  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg axi_phase = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;

  wire          fill_ready;
  wire [7:0]    digit_valid;
  wire [7:0]    digit_last;
  wire [31:0]   digit_count;
  wire [4095:0] digit_data;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire [1:0]    s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire [31:0]   s_axi_rdata;
  wire [1:0]    s_axi_rresp;
  wire [35:0]   scan_out;

  // Functional mode, every input idle
  ksd_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .fill_valid    (1'b0),
    .fill_ready    (fill_ready),
    .fill_last     (1'b0),
    .fill_data     (1024'd0),
    .digit_valid   (digit_valid),
    .digit_last    (digit_last),
    .digit_count   (digit_count),
    .digit_data    (digit_data),
    .credit_return (8'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // axi_clk rises with every second rising edge of clk
  always begin
    #(HALF_PERIOD);
    clk = 1'b1;
    axi_clk = ~axi_phase;
    axi_phase = ~axi_phase;
    #(HALF_PERIOD);
    clk = 1'b0;
  end

  // Control outputs: each must be known once the resets have ended, and all but the responses idle
  localparam integer CONTROLS = 11;
  reg [8*24-1:0] name [0:CONTROLS-1];
  wire [CONTROLS-1:0] unknown;
  wire [CONTROLS-1:0] busy;

  assign unknown[0] = ^fill_ready === 1'bx;
  assign unknown[1] = ^digit_valid === 1'bx;
  assign unknown[2] = ^digit_last === 1'bx;
  assign unknown[3] = ^digit_count === 1'bx;
  assign unknown[4] = ^s_axi_awready === 1'bx;
  assign unknown[5] = ^s_axi_wready === 1'bx;
  assign unknown[6] = ^s_axi_bvalid === 1'bx;
  assign unknown[7] = ^s_axi_bresp === 1'bx;
  assign unknown[8] = ^s_axi_arready === 1'bx;
  assign unknown[9] = ^s_axi_rvalid === 1'bx;
  assign unknown[10] = ^s_axi_rresp === 1'bx;

  assign busy[0] = fill_ready !== 1'b0;
  assign busy[1] = digit_valid !== 8'd0;
  assign busy[2] = digit_last !== 8'd0;
  assign busy[3] = digit_count !== 32'd0;
  assign busy[4] = s_axi_awready !== 1'b0;
  assign busy[5] = s_axi_wready !== 1'b0;
  assign busy[6] = s_axi_bvalid !== 1'b0;
  assign busy[7] = 1'b0;
  assign busy[8] = s_axi_arready !== 1'b0;
  assign busy[9] = s_axi_rvalid !== 1'b0;
  assign busy[10] = 1'b0;

  initial begin
    name[0] = "fill_ready";
    name[1] = "digit_valid";
    name[2] = "digit_last";
    name[3] = "digit_count";
    name[4] = "s_axi_awready";
    name[5] = "s_axi_wready";
    name[6] = "s_axi_bvalid";
    name[7] = "s_axi_bresp";
    name[8] = "s_axi_arready";
    name[9] = "s_axi_rvalid";
    name[10] = "s_axi_rresp";
  end

  // Data outputs, reported only
  function integer unknown_bits;
    input [4095:0] value;
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < 4096; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  integer cycle;
  integer index;
  integer slice;
  integer errors;
  integer last_unknown [0:CONTROLS-1];
  integer unknown_samples [0:CONTROLS-1];
  integer busy_samples [0:CONTROLS-1];

  initial begin
    errors = 0;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      last_unknown[index] = -1;
      unknown_samples[index] = 0;
      busy_samples[index] = 0;
    end

    // Both resets from the first edge, each for its own minimum length, released between edges
    for (cycle = 1; cycle <= RELEASE_CYCLES + SETTLE_CYCLES + CHECK_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      @(negedge clk);
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
      if (cycle == 2 * AXI_RESET_CYCLES)
        axi_rst_n = 1'b1;
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (unknown[index])
          last_unknown[index] = cycle;
        if (cycle > RELEASE_CYCLES + SETTLE_CYCLES && unknown[index]) begin
          errors = errors + 1;
          unknown_samples[index] = unknown_samples[index] + 1;
          if (errors <= 10)
            $display("unknown: %0s in cycle %0d after release", name[index], cycle - RELEASE_CYCLES);
        end else if (cycle > RELEASE_CYCLES + SETTLE_CYCLES && busy[index]) begin
          errors = errors + 1;
          busy_samples[index] = busy_samples[index] + 1;
          if (errors <= 10)
            $display("not idle: %0s in cycle %0d after release", name[index], cycle - RELEASE_CYCLES);
        end
      end
    end

    for (index = 0; index < CONTROLS; index = index + 1)
      $display("control %0s last unknown in cycle %0d of %0d, unknown after release %0d, busy after release %0d",
               name[index], last_unknown[index], cycle - 1, unknown_samples[index], busy_samples[index]);
    $display("reset released after cycle %0d, axi_rst_n after cycle %0d, checked from cycle %0d", RESET_CYCLES,
             2 * AXI_RESET_CYCLES, RELEASE_CYCLES + SETTLE_CYCLES + 1);
    $display("value s_axi_bresp %b s_axi_rresp %b", s_axi_bresp, s_axi_rresp);
    for (slice = 0; slice < 8; slice = slice + 1)
      $display("data digit_data slice %0d unknown bits %0d of 512", slice,
               unknown_bits({3584'd0, digit_data[512*slice +: 512]}));
    $display("data s_axi_rdata unknown bits %0d of 32", unknown_bits({4064'd0, s_axi_rdata}));
    $display("data scan_out unknown bits %0d of 36", unknown_bits({4060'd0, scan_out}));
    if (errors != 0)
      $display("RESET FAIL: %0d control output samples unknown or not idle after release", errors);
    else
      $display("RESET PASS: %0d control outputs known and idle for %0d cycles after release", CONTROLS,
               CHECK_CYCLES);
    $finish;
  end

endmodule
