// Bank schedule monitor of the ksd_top testbench, bound into ksd_tb by make check-window
// It reads the bank macros' pins, which the sign-off bench may not reach, so it runs in its own build.
// An empty window is taken as a credit stall unless fewer than 56 of the 64 buffer entries are issued and
// not yet sent, since the buffer's own count runs a few cycles ahead of the digit port.
module ksd_bank_window;
  import ksd_tb_pkg::*;

  // Bank pins
  logic [SLICES-1:0][7:0] bank_enable;
  logic [SLICES-1:0][7:0] bank_write;
  logic [SLICES-1:0][7:0][7:0] bank_address;
  logic [SLICES-1:0][7:0][63:0] bank_data;

  for (genvar s = 0; s < SLICES; s++) begin : slices
    for (genvar b = 0; b < 8; b++) begin : banks
      assign bank_enable[s][b] = ksd_tb.dut.gen_slice[s].u_slice.banks[b].u_bank.u_ram.ce_in;
      assign bank_write[s][b] = ksd_tb.dut.gen_slice[s].u_slice.banks[b].u_bank.u_ram.we_in;
      assign bank_address[s][b] = ksd_tb.dut.gen_slice[s].u_slice.banks[b].u_bank.u_ram.addr_in;
      assign bank_data[s][b] = ksd_tb.dut.gen_slice[s].u_slice.banks[b].u_bank.u_ram.wd_in;
    end
  end

  // Slice state as the plan gives it
  localparam int QUEUE = 2;

  int fill_tile [SLICES];
  int fill_pair [SLICES];
  int fill_half [SLICES];
  int ready_count [SLICES];
  int ready_tile [SLICES][QUEUE];
  int ready_half [SLICES][QUEUE];
  longint ready_since [SLICES][QUEUE];
  bit streaming [SLICES];
  int stream_tile [SLICES];
  int stream_half [SLICES];
  int stream_pass [SLICES];
  int pointer [SLICES];
  longint issued [SLICES];
  longint sent [SLICES];

  int hold_off;
  bit previous_reset_n;
  longint windows;
  longint stalls;
  longint pairs_written;
  longint failed;

  function automatic int bank_of(int half, int k);
    if (half == 0) begin
      return k % 8;
    end
    return (6 - 2 * (k / 2) + k % 2 + 256) % 8;
  endfunction

  function automatic string mask_text(logic [7:0] mask);
    string text;
    text = "";
    for (int b = 0; b < 8; b++) begin
      if (mask[b]) begin
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", b)};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  function automatic void window_fail(int s, string what);
    failed++;
    ksd_tb.failures_total++;
    if (failed <= 20) begin
      $display("BENCH FAIL bank window: slice %0d: %s (clk edge %0d, %0t)", s, what, ksd_tb.cycle, $realtime);
    end
  endfunction

  function automatic void clear_slice(int s);
    fill_tile[s] = ksd_tb.tile_base;
    fill_pair[s] = 0;
    fill_half[s] = 0;
    ready_count[s] = 0;
    streaming[s] = 1'b0;
    stream_tile[s] = -1;
    stream_half[s] = 0;
    stream_pass[s] = 0;
    pointer[s] = 0;
    issued[s] = 0;
    sent[s] = 0;
  endfunction

  // Reads of one cycle
  function automatic void judge_reads(int s, logic [7:0] reads, logic [7:0] writes);
    int lines;
    int n;
    int k;
    int b;
    logic [7:0] window;
    logic [7:0] want_address;

    if (!streaming[s] && ready_count[s] > 0 && ready_since[s][0] < ksd_tb.cycle) begin
      streaming[s] = 1'b1;
      stream_tile[s] = ready_tile[s][0];
      stream_half[s] = ready_half[s][0];
      stream_pass[s] = 0;
      pointer[s] = 0;
      ready_tile[s][0] = ready_tile[s][1];
      ready_half[s][0] = ready_half[s][1];
      ready_since[s][0] = ready_since[s][1];
      ready_count[s]--;
    end

    if (!streaming[s]) begin
      if (reads != 8'd0) begin
        window_fail(s, $sformatf("banks %s read with no filled tile to stream", mask_text(reads)));
      end
      return;
    end

    // Window of this cycle
    lines = ksd_tb.tile_lines[stream_tile[s]];
    n = 0;
    window = 8'd0;
    while (n < LANES && pointer[s] + n < 8 * lines) begin
      k = pointer[s] + n;
      if (writes[bank_of(stream_half[s], k)] || writes[bank_of(stream_half[s], k + 1)]) begin
        break;
      end
      window[bank_of(stream_half[s], k)] = 1'b1;
      window[bank_of(stream_half[s], k + 1)] = 1'b1;
      n += 2;
    end

    if (reads == 8'd0) begin
      stalls++;
      if (n > 0 && issued[s] - sent[s] < 56) begin
        window_fail(s, $sformatf("no read at residue %0d of pass %0d with %0d beats in the buffer, the window is banks %s",
                                 pointer[s], stream_pass[s], issued[s] - sent[s], mask_text(window)));
      end
      return;
    end
    issued[s]++;
    if (reads != window) begin
      window_fail(s, $sformatf("banks %s read, the window at residue %0d of pass %0d (half %0d, fill banks %s) is banks %s",
                               mask_text(reads), pointer[s], stream_pass[s], stream_half[s], mask_text(writes),
                               mask_text(window)));
    end
    for (int i = 0; i < n; i++) begin
      k = pointer[s] + i;
      b = bank_of(stream_half[s], k);
      want_address = {1'(stream_half[s]), 7'(k / 8)};
      if (reads[b] && bank_address[s][b] != want_address) begin
        window_fail(s, $sformatf("bank %0d read at address 0x%02h for residue %0d, expected 0x%02h",
                                 b, bank_address[s][b], k, want_address));
      end
    end
    windows++;

    pointer[s] += n;
    if (pointer[s] == 8 * lines) begin
      pointer[s] = 0;
      stream_pass[s]++;
      if (stream_pass[s] == ksd_tb.tile_passes[stream_tile[s]]) begin
        streaming[s] = 1'b0;
      end
    end
  endfunction

  // Fill writes of one cycle
  function automatic void judge_writes(int s, logic [7:0] writes);
    int t;
    int j;
    int pair;
    logic [7:0] want;
    logic [7:0] want_address;
    logic [127:0] want_data;

    if (writes == 8'd0) begin
      return;
    end
    t = fill_tile[s];
    j = fill_pair[s];
    if (t >= ksd_tb.tiles_pushed || j >= ksd_tb.tile_filled[t]) begin
      window_fail(s, $sformatf("banks %s written before their fill beat was accepted", mask_text(writes)));
      return;
    end
    if (j == 0) begin
      for (int r = 0; r < ready_count[s]; r++) begin
        if (ready_half[s][r] == fill_half[s]) begin
          window_fail(s, $sformatf("fill of half %0d starts while a filled tile waits in it", fill_half[s]));
        end
      end
      if (streaming[s] && stream_half[s] == fill_half[s]) begin
        window_fail(s, $sformatf("fill of half %0d starts while that half streams", fill_half[s]));
      end
    end

    pair = fill_half[s] == 0 ? j % 4 : 3 - j % 4;
    want = 8'b11 << (2 * pair);
    want_address = {1'(fill_half[s]), 7'(j / 4)};
    want_data = ksd_tb.beat_store[(t % ksd_tb.STORE_SLOTS) * 512 + j][128 * s +: 128];
    if (writes != want) begin
      window_fail(s, $sformatf("banks %s written, fill pair %0d of half %0d goes to banks %s",
                               mask_text(writes), j, fill_half[s], mask_text(want)));
    end else if (bank_address[s][2 * pair] != want_address || bank_address[s][2 * pair + 1] != want_address) begin
      window_fail(s, $sformatf("fill pair %0d written at addresses 0x%02h and 0x%02h, expected 0x%02h",
                               j, bank_address[s][2 * pair], bank_address[s][2 * pair + 1], want_address));
    end else if ({bank_data[s][2 * pair + 1], bank_data[s][2 * pair]} != want_data) begin
      window_fail(s, $sformatf("fill pair %0d written with other data than fill beat %0d", j, j));
    end
    pairs_written++;

    fill_pair[s] = j + 1;
    if (fill_pair[s] == 4 * ksd_tb.tile_lines[t]) begin
      if (ready_count[s] == QUEUE) begin
        window_fail(s, "a third tile filled while two were waiting");
      end else begin
        ready_tile[s][ready_count[s]] = t;
        ready_half[s][ready_count[s]] = fill_half[s];
        ready_since[s][ready_count[s]] = ksd_tb.cycle;
        ready_count[s]++;
      end
      fill_tile[s] = t + 1;
      fill_pair[s] = 0;
      fill_half[s] = 1 - fill_half[s];
    end
  endfunction

  // Each cycle, just before the clock edge
  // A reset shorter than the specification's 32 cycles may reach the slices after rst_n rises, so the
  // monitor waits that long from every fall of rst_n before it judges the banks again.
  initial begin
    hold_off = 0;
    previous_reset_n = 1'b0;
    windows = 0;
    stalls = 0;
    pairs_written = 0;
    failed = 0;
  end

  always @(ksd_tb.pre_clk) begin
    logic [7:0] writes;
    logic [7:0] reads;
    if (!ksd_tb.rst_n && previous_reset_n) begin
      hold_off = 32;
    end
    previous_reset_n = ksd_tb.rst_n;
    if (hold_off > 0) begin
      hold_off--;
    end
    if (!ksd_tb.monitors_on || !ksd_tb.rst_n || hold_off > 0) begin
      for (int s = 0; s < SLICES; s++) begin
        clear_slice(s);
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        writes = bank_enable[s] & bank_write[s];
        reads = bank_enable[s] & ~bank_write[s];
        judge_reads(s, reads, writes);
        judge_writes(s, writes);
        if (ksd_tb.digit_valid[s]) begin
          sent[s]++;
        end
      end
    end
  end

  final begin
    $display("WINDOW CHECK %0d windows, %0d stalls, %0d fill pairs, %0d failed", windows, stalls, pairs_written, failed);
  end

endmodule

bind ksd_tb ksd_bank_window bank_window ();
