// Four-state reset simulation of the ksd_slice netlist
`timescale 1ns/1ps
module reset_slice_tb;

  localparam real HALF_PERIOD = 0.4715;
  localparam integer RESET_CYCLES = 32;
  localparam integer SETTLE_CYCLES = 4;
  localparam integer CHECK_CYCLES = 100;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  wire         digit_n_valid;
  wire         digit_n_last;
  wire [3:0]   digit_n_count;
  wire [511:0] digit_n_data;
  wire         digit_e_valid;
  wire         digit_e_last;
  wire [3:0]   digit_e_count;
  wire [511:0] digit_e_data;
  wire         status_release;
  wire         status_range_error;
  wire [3:0]   scan_out;

  // Functional mode, every input idle
  ksd_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (4'b0000),
    .scan_out           (scan_out),
    .fill_valid         (1'b0),
    .fill_data          (128'd0),
    .cfg_valid          (1'b0),
    .cfg_modulus        (60'd0),
    .cfg_lines          (8'd0),
    .cfg_passes         (8'd0),
    .cfg_credit_limit   (8'd16),
    .digit_n_valid      (digit_n_valid),
    .digit_n_last       (digit_n_last),
    .digit_n_count      (digit_n_count),
    .digit_n_data       (digit_n_data),
    .digit_e_valid      (digit_e_valid),
    .digit_e_last       (digit_e_last),
    .digit_e_count      (digit_e_count),
    .digit_e_data       (digit_e_data),
    .credit_n           (1'b0),
    .credit_e           (1'b0),
    .status_release     (status_release),
    .status_range_error (status_range_error)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // Control outputs: each must be known, and at its idle value, once the reset has ended
  localparam integer CONTROLS = 8;
  reg [8*24-1:0] name [0:CONTROLS-1];
  wire [CONTROLS-1:0] unknown;
  wire [CONTROLS-1:0] busy;

  assign unknown[0] = ^digit_n_valid === 1'bx;
  assign unknown[1] = ^digit_n_last === 1'bx;
  assign unknown[2] = ^digit_n_count === 1'bx;
  assign unknown[3] = ^digit_e_valid === 1'bx;
  assign unknown[4] = ^digit_e_last === 1'bx;
  assign unknown[5] = ^digit_e_count === 1'bx;
  assign unknown[6] = ^status_release === 1'bx;
  assign unknown[7] = ^status_range_error === 1'bx;

  assign busy[0] = digit_n_valid !== 1'b0;
  assign busy[1] = digit_n_last !== 1'b0;
  assign busy[2] = digit_n_count !== 4'd0;
  assign busy[3] = digit_e_valid !== 1'b0;
  assign busy[4] = digit_e_last !== 1'b0;
  assign busy[5] = digit_e_count !== 4'd0;
  assign busy[6] = status_release !== 1'b0;
  assign busy[7] = status_range_error !== 1'b0;

  initial begin
    name[0] = "digit_n_valid";
    name[1] = "digit_n_last";
    name[2] = "digit_n_count";
    name[3] = "digit_e_valid";
    name[4] = "digit_e_last";
    name[5] = "digit_e_count";
    name[6] = "status_release";
    name[7] = "status_range_error";
  end

  // Data outputs, reported only
  function integer unknown_bits;
    input [511:0] value;
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < 512; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  integer cycle;
  integer index;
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

    // Reset from the first edge for its minimum length, released between edges
    for (cycle = 1; cycle <= RESET_CYCLES + SETTLE_CYCLES + CHECK_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      @(negedge clk);
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (unknown[index])
          last_unknown[index] = cycle;
        if (cycle > RESET_CYCLES + SETTLE_CYCLES && unknown[index]) begin
          errors = errors + 1;
          unknown_samples[index] = unknown_samples[index] + 1;
          if (errors <= 10)
            $display("unknown: %0s in cycle %0d after release", name[index], cycle - RESET_CYCLES);
        end else if (cycle > RESET_CYCLES + SETTLE_CYCLES && busy[index]) begin
          errors = errors + 1;
          busy_samples[index] = busy_samples[index] + 1;
          if (errors <= 10)
            $display("not idle: %0s in cycle %0d after release", name[index], cycle - RESET_CYCLES);
        end
      end
    end

    for (index = 0; index < CONTROLS; index = index + 1)
      $display("control %0s last unknown in cycle %0d of %0d, unknown after release %0d, busy after release %0d",
               name[index], last_unknown[index], cycle - 1, unknown_samples[index], busy_samples[index]);
    $display("reset released after cycle %0d, checked from cycle %0d", RESET_CYCLES, RESET_CYCLES + SETTLE_CYCLES + 1);
    $display("data digit_n_data unknown bits %0d of 512", unknown_bits(digit_n_data));
    $display("data digit_e_data unknown bits %0d of 512", unknown_bits(digit_e_data));
    $display("data scan_out unknown bits %0d of 4", unknown_bits({508'd0, scan_out}));
    if (errors != 0)
      $display("RESET FAIL: %0d control output samples unknown or not idle after release", errors);
    else
      $display("RESET PASS: %0d control outputs known and idle for %0d cycles after release", CONTROLS,
               CHECK_CYCLES);
    $finish;
  end

endmodule
