// Self-checking testbench of ksd_top, written from the Interface of ksd_top
module ksd_tb;
  import ksd_tb_pkg::*;

  // Ports of the block
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic fill_valid;
  logic fill_ready;
  logic fill_last;
  logic [1023:0] fill_data;
  logic [7:0] digit_valid;
  logic [7:0] digit_last;
  logic [31:0] digit_count;
  logic [4095:0] digit_data;
  logic [7:0] credit_return;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  ksd_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .digit_valid(digit_valid),
    .digit_last(digit_last),
    .digit_count(digit_count),
    .digit_data(digit_data),
    .credit_return(credit_return),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------
  // Check groups and verdict

  localparam int G_DIGITS = 0;
  localparam int G_CREDIT = 1;
  localparam int G_FILL = 2;
  localparam int G_AXI = 3;
  localparam int G_RESET = 4;
  localparam int G_REGS = 5;
  localparam int G_ERROR = 6;
  localparam int G_FIGURES = 7;
  localparam int G_LATENCY = 8;
  localparam int G_SAME_CYCLE = 9;
  localparam int G_DRAIN = 10;
  localparam int GROUPS = 11;

  string group_name [GROUPS];
  int checks [GROUPS];
  int failures [GROUPS];
  int failures_total;
  bit monitors_on;

  initial begin
    group_name[G_DIGITS] = "digit beats";
    group_name[G_CREDIT] = "credit";
    group_name[G_FILL] = "fill";
    group_name[G_AXI] = "axi protocol";
    group_name[G_RESET] = "reset";
    group_name[G_REGS] = "registers";
    group_name[G_ERROR] = "error flags";
    group_name[G_FIGURES] = "figures";
    group_name[G_LATENCY] = "latency";
    group_name[G_SAME_CYCLE] = "same-cycle outcomes";
    group_name[G_DRAIN] = "completion";
  end

  longint cycle;
  longint axi_cycle;

  function automatic void fail(int group, string what);
    checks[group]++;
    failures[group]++;
    failures_total++;
    if (failures_total <= 40) begin
      $display("BENCH FAIL %s: %s (clk edge %0d, %0t)", group_name[group], what, cycle, $realtime);
    end
  endfunction

  function automatic void pass(int group);
    checks[group]++;
  endfunction

  function automatic void check(int group, bit ok, string what);
    if (ok) begin
      pass(group);
    end else begin
      fail(group, what);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Random numbers (own generator, so runs repeat whatever the simulator seeds)

  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    logic [63:0] value;
    value = random64();
    return low + int'(value % 64'(high - low + 1));
  endfunction

  function automatic logic [59:0] random_modulus();
    logic [59:0] q;
    q = 60'(random64());
    q[59:40] = q[59:40] | 20'h1;
    q[0] = 1'b1;
    return q;
  endfunction

  // ---------------------------------------------------------------------
  // Clocks: axi_clk rises with every second rising edge of clk

  real period_ns;
  int period_ps;
  int low_ps;
  int high_ps;
  event pre_clk;
  event pre_axi;
  bit axi_phase;
  longint last_axi_edge;
  longint watchdog_cycles;
  string test_name;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    high_ps = period_ps - low_ps;
    clk = 1'b0;
    axi_clk = 1'b0;
    axi_phase = 1'b0;
    cycle = 0;
    axi_cycle = 0;
    forever begin
      #((low_ps - 1) / 1000.0);
      cycle = cycle + 1;
      if (!axi_phase) begin
        axi_cycle = axi_cycle + 1;
        last_axi_edge = cycle;
      end
      -> pre_clk;
      if (!axi_phase) begin
        -> pre_axi;
      end
      #0.001;
      clk = 1'b1;
      axi_clk = !axi_phase;
      axi_phase = !axi_phase;
      #(high_ps / 1000.0);
      clk = 1'b0;
      if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
        fail(G_DRAIN, $sformatf("watchdog: run %s still going after %0d clk cycles", test_name, cycle));
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------
  // Register model

  logic [59:0] mod_value [16];
  bit mod_valid [16];
  bit stage_valid;
  int stage_index;
  logic [31:0] stage_word;
  int limit_model;
  int limit_now;
  int limit_old;
  longint limit_strict_from;
  bit limit_pending;
  int limit_pending_value;
  bit expect_range;
  bit expect_framing;
  longint core_release_axi_cycle;

  // ---------------------------------------------------------------------
  // Tiles as the block should hold them, in descriptor order

  localparam int MAX_TILES = 2048;
  localparam int STORE_SLOTS = 16;

  int tile_lines [MAX_TILES];
  int tile_passes [MAX_TILES];
  int tile_index [MAX_TILES];
  int tile_group [MAX_TILES];
  int tile_boundary [MAX_TILES];
  logic [63:0] tile_q [MAX_TILES];
  logic [63:0] tile_q_alternative [MAX_TILES];
  bit tile_either [MAX_TILES];
  int tile_filled [MAX_TILES];
  longint tile_fill_first [MAX_TILES];
  longint tile_fill_last [MAX_TILES];
  longint tile_first_beat [MAX_TILES][SLICES];
  logic [1023:0] beat_store [STORE_SLOTS * 512];
  int tiles_pushed;
  int tile_base;
  int fill_tile;

  // per slice stream position and credit
  int slice_tile [SLICES];
  int slice_pass [SLICES];
  int slice_pointer [SLICES];
  int outstanding [SLICES];
  int credit_owed [SLICES];
  int credit_mode [SLICES];
  int credit_percent [SLICES];
  bit credit_force [SLICES];
  longint slice_residues [SLICES];
  longint slice_beats [SLICES];
  longint slice_tile_residues [SLICES];
  bit keep_owed_credit;

  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_STALL = 1;
  localparam int CREDIT_RANDOM = 2;

  // statistics for the figures
  localparam int STAT_TILES = 64;
  localparam int STAT_PASSES = 8;
  localparam int STAT_CYCLES = 65536;
  longint pass_first [STAT_TILES][STAT_PASSES];
  longint pass_last [STAT_TILES][STAT_PASSES];
  int residues_at [STAT_CYCLES];
  bit fill_at [STAT_CYCLES];

  // digit vectors and boundary tiles of the reference model
  localparam int BOUNDARY_LINES = 128;
  localparam int BOUNDARY_ROWS = 32 * BOUNDARY_LINES;
  logic [191:0] vectors [512];
  logic [191:0] boundary [BOUNDARY_ROWS];
  logic [63:0] boundary_hits [BOUNDARY_ROWS];

  // ---------------------------------------------------------------------
  // Fill source (the scratchpad)

  localparam int KIND_BELOW_Q = 0;
  localparam int KIND_VECTORS = 1;
  localparam int KIND_ANY = 2;
  localparam int KIND_AT_OR_ABOVE_Q = 3;
  localparam int KIND_BOUNDARY = 4;
  localparam int MAX_SOURCE = 2048;

  int source_lines [MAX_SOURCE];
  int source_kind [MAX_SOURCE];
  int source_group [MAX_SOURCE];
  logic [63:0] source_q [MAX_SOURCE];
  logic [63:0] source_seed [MAX_SOURCE];
  int source_last_at [MAX_SOURCE];
  int source_head;
  int source_count;
  int source_beat;
  bit fill_enable;
  int fill_gap_percent;
  int hold_beat;
  longint hold_until;

  function automatic logic [63:0] source_residue(int id, int coefficient);
    logic [63:0] value;
    value = mix64(source_seed[id] ^ 64'(coefficient));
    case (source_kind[id])
      KIND_VECTORS: value = vectors[64 * source_group[id] + (coefficient % 64)][127:64];
      KIND_BOUNDARY: value = boundary[BOUNDARY_LINES * source_group[id] + coefficient / 64][127:64];
      KIND_ANY: value = value;
      KIND_AT_OR_ABOVE_Q: value = source_q[id] + (value % (64'hFFFF_FFFF_FFFF_FFFF - source_q[id]));
      default: value = value % source_q[id];
    endcase
    return value;
  endfunction

  function automatic logic [1023:0] source_data(int id, int beat);
    logic [1023:0] data;
    for (int c = 0; c < 16; c++) begin
      data[64 * c +: 64] = source_residue(id, 16 * beat + c);
    end
    return data;
  endfunction

  function automatic void add_source(int lines, logic [63:0] q, int kind, int group);
    int id;
    id = source_count % MAX_SOURCE;
    source_lines[id] = lines;
    source_q[id] = q;
    source_kind[id] = kind;
    source_group[id] = group;
    source_seed[id] = random64();
    source_last_at[id] = 4 * lines - 1;
    source_count = source_count + 1;
  endfunction

  function automatic void clear_source();
    source_head = source_count;
    source_beat = 0;
  endfunction

  // ---------------------------------------------------------------------
  // Model state changes

  function automatic int store_index(int tile, int beat);
    return (tile % STORE_SLOTS) * 512 + beat;
  endfunction

  function automatic void clear_statistics();
    for (int t = 0; t < STAT_TILES; t++) begin
      for (int p = 0; p < STAT_PASSES; p++) begin
        pass_first[t][p] = -1;
        pass_last[t][p] = -1;
      end
    end
    for (int c = 0; c < STAT_CYCLES; c++) begin
      residues_at[c] = 0;
      fill_at[c] = 1'b0;
    end
  endfunction

  function automatic void core_model_reset();
    for (int m = 0; m < 16; m++) begin
      mod_value[m] = '0;
      mod_valid[m] = 1'b0;
    end
    stage_valid = 1'b0;
    limit_model = CREDIT_LIMIT_RESET;
    limit_now = CREDIT_LIMIT_RESET;
    limit_old = CREDIT_LIMIT_RESET;
    limit_strict_from = 0;
    limit_pending = 1'b0;
    expect_range = 1'b0;
    expect_framing = 1'b0;
    tile_base = tiles_pushed;
    fill_tile = tiles_pushed;
    for (int s = 0; s < SLICES; s++) begin
      slice_tile[s] = tiles_pushed;
      slice_pass[s] = 0;
      slice_pointer[s] = 0;
      outstanding[s] = 0;
      slice_tile_residues[s] = 0;
      if (!keep_owed_credit) begin
        credit_owed[s] = 0;
      end
    end
  endfunction

  function automatic int push_tile(int index, int lines, int passes, int group);
    int t;
    t = tiles_pushed;
    tile_lines[t] = lines;
    tile_passes[t] = passes;
    tile_index[t] = index;
    tile_group[t] = group;
    tile_boundary[t] = desc_boundary_next;
    tile_q[t] = 64'(mod_value[index]);
    tile_q_alternative[t] = 64'(mod_value[index]);
    tile_either[t] = 1'b0;
    tile_filled[t] = 0;
    tile_fill_first[t] = -1;
    tile_fill_last[t] = -1;
    for (int s = 0; s < SLICES; s++) begin
      tile_first_beat[t][s] = -1;
    end
    tiles_pushed = tiles_pushed + 1;
    return t;
  endfunction

  function automatic int unstarted_tiles();
    int count;
    count = 0;
    for (int t = tile_base; t < tiles_pushed; t++) begin
      if (tile_filled[t] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit all_delivered();
    for (int s = 0; s < SLICES; s++) begin
      if (slice_tile[s] != tiles_pushed) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit tile_delivered(int t);
    for (int s = 0; s < SLICES; s++) begin
      if (slice_tile[s] <= t) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // Register write and read predictions (applied when the request is accepted)

  int desc_group_next;
  int desc_boundary_next;
  bit write_either_applies;
  logic [11:0] write_either_address;
  logic [31:0] write_either_data;
  bit desc_tentative;
  int desc_tentative_source;

  function automatic bit mapped(logic [11:0] address);
    if (address == ADDR_ID || address == ADDR_STATUS || address == ADDR_ERROR) begin
      return 1'b1;
    end
    if (address == ADDR_CREDIT_LIMIT || address == ADDR_DESC) begin
      return 1'b1;
    end
    return address >= ADDR_MOD_BASE && address < ADDR_MOD_BASE + 12'h080 && address[1:0] == 2'b00;
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data);
    int index;
    logic [59:0] q;
    if (address == ADDR_ERROR) begin
      if (data[0]) begin
        expect_range = 1'b0;
      end
      if (data[1]) begin
        expect_framing = 1'b0;
      end
    end else if (address == ADDR_CREDIT_LIMIT) begin
      limit_model = int'(data[7:0]);
      limit_old = limit_now;
      limit_now = int'(data[7:0]);
      limit_strict_from = 64'h7FFF_FFFF_FFFF_FFFF;
      limit_pending = 1'b1;
      limit_pending_value = int'(data[7:0]);
    end else if (address >= ADDR_MOD_BASE) begin
      index = int'((address - ADDR_MOD_BASE) >> 3);
      if (!address[2]) begin
        stage_valid = 1'b1;
        stage_index = index;
        stage_word = data;
      end else begin
        q = {data[27:0], stage_word};
        stage_valid = 1'b0;
        mod_value[index] = q;
        mod_valid[index] = 1'b1;
        for (int t = tile_base; t < tiles_pushed; t++) begin
          if (tile_index[t] == index && tile_filled[t] == 0) begin
            tile_either[t] = 1'b1;
            tile_q_alternative[t] = 64'(q);
          end
        end
      end
    end
  endfunction

  // Returns the expected response of a write accepted now, and applies its effect
  function automatic int write_accepted(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int index;
    int lines;
    int passes;
    logic [59:0] q;
    int expected;
    write_either_applies = 1'b0;
    desc_tentative = 1'b0;
    if (!rst_n) begin
      return EXPECT_SLVERR;
    end
    if (!mapped(address) || strobe != 4'hF) begin
      return EXPECT_SLVERR;
    end
    if (address == ADDR_ID || address == ADDR_STATUS) begin
      return EXPECT_EITHER;
    end
    expected = EXPECT_OKAY;
    if (address == ADDR_CREDIT_LIMIT && data[7:0] == 8'd0) begin
      expected = EXPECT_SLVERR;
    end
    if (address == ADDR_DESC) begin
      index = int'(data[3:0]);
      lines = int'(data[15:8]);
      passes = int'(data[23:16]);
      if (lines == 0 || lines > 128 || passes == 0 || !mod_valid[index]) begin
        return EXPECT_SLVERR;
      end
      if (unstarted_tiles() >= 4) begin
        expected = EXPECT_EITHER;
        desc_tentative = 1'b1;
      end
      void'(push_tile(index, lines, passes, desc_group_next));
      return expected;
    end
    if (address >= ADDR_MOD_BASE && address[2]) begin
      index = int'((address - ADDR_MOD_BASE) >> 3);
      q = {data[27:0], stage_word};
      if (!stage_valid || stage_index != index || data[31:28] != 4'd0 || !q[0] || q < 60'd3) begin
        stage_valid = 1'b0;
        return EXPECT_SLVERR;
      end
    end
    if (expected == EXPECT_OKAY) begin
      if (core_release_axi_cycle >= 0 && axi_cycle - core_release_axi_cycle < 12) begin
        // requests just after rst_n ends may still meet the core in reset
        write_either_applies = 1'b1;
        write_either_address = address;
        write_either_data = data;
        return EXPECT_EITHER;
      end
      apply_write(address, data);
    end
    return expected;
  endfunction

  function automatic int read_accepted(logic [11:0] address, output logic [31:0] value, output bit known);
    int index;
    value = '0;
    known = 1'b1;
    if (!rst_n) begin
      return EXPECT_SLVERR;
    end
    if (!mapped(address)) begin
      return EXPECT_SLVERR;
    end
    if (core_release_axi_cycle >= 0 && axi_cycle - core_release_axi_cycle < 12) begin
      known = 1'b0;
      return EXPECT_EITHER;
    end
    case (address)
      ADDR_ID: value = ID_VALUE;
      ADDR_STATUS: known = 1'b0;
      ADDR_ERROR: known = 1'b0;
      ADDR_CREDIT_LIMIT: value = 32'(limit_model);
      ADDR_DESC: value = '0;
      default: begin
        index = int'((address - ADDR_MOD_BASE) >> 3);
        value = address[2] ? {4'd0, mod_value[index][59:32]} : mod_value[index][31:0];
      end
    endcase
    return EXPECT_OKAY;
  endfunction

  // ---------------------------------------------------------------------
  // AXI4-Lite master

  logic bready_level;
  logic rready_level;
  logic bready_want;
  logic rready_want;
  assign s_axi_bready = bready_level;
  assign s_axi_rready = rready_level;

  // inputs change on falling edges, away from every sampling edge
  always @(negedge axi_clk) begin
    if (ready_random) begin
      bready_level <= bready_want && random_range(0, 2) == 0;
      rready_level <= rready_want && random_range(0, 2) == 0;
    end else begin
      bready_level <= bready_want;
      rready_level <= rready_want;
    end
  end

  // Chained requests put the next address and data on the pins right after a handshake
  bit write_chain;
  logic [11:0] write_chain_address;
  logic [31:0] write_chain_data;
  bit read_chain;
  logic [11:0] read_chain_address;
  bit ready_random;

  longint last_write_accept_axi;
  longint last_read_accept_axi;
  longint last_write_start_axi;
  longint last_read_start_axi;
  longint last_write_accept_clk;

  task automatic write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output int result, output int expected);
    int waited;
    bit accepted;
    result = RESULT_TIMEOUT;
    expected = EXPECT_EITHER;
    accepted = 1'b0;
    @(posedge axi_clk);
    if (!axi_rst_n) begin
      result = RESULT_LOST;
      return;
    end
    last_write_start_axi = axi_cycle;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (!accepted && waited < 400) begin
      @(pre_axi);
      if (!axi_rst_n) begin
        result = RESULT_LOST;
        break;
      end
      if (s_axi_awready && s_axi_wready) begin
        accepted = 1'b1;
        last_write_accept_axi = axi_cycle;
        last_write_accept_clk = cycle;
        expected = write_accepted(address, data, strobe);
      end
      waited++;
    end
    @(negedge axi_clk);
    if (accepted && write_chain && axi_rst_n) begin
      // AXI lets the next request follow the handshake at once
      s_axi_awaddr = write_chain_address;
      s_axi_wdata = write_chain_data;
      s_axi_wstrb = 4'hF;
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (!accepted) begin
      if (result == RESULT_TIMEOUT) begin
        fail(G_AXI, $sformatf("write to 0x%03h not accepted in 400 axi_clk cycles", address));
      end
      return;
    end
    waited = 0;
    while (waited < 400) begin
      @(pre_axi);
      if (!axi_rst_n) begin
        result = RESULT_LOST;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        result = int'(s_axi_bresp);
        return;
      end
      waited++;
    end
    result = RESULT_TIMEOUT;
    fail(G_AXI, $sformatf("no write response for 0x%03h in 400 axi_clk cycles", address));
  endtask

  task automatic read_transfer(input logic [11:0] address, output logic [31:0] data, output int result,
                               output int expected, output logic [31:0] value, output bit known);
    int waited;
    bit accepted;
    result = RESULT_TIMEOUT;
    expected = EXPECT_EITHER;
    known = 1'b0;
    value = '0;
    data = '0;
    accepted = 1'b0;
    @(posedge axi_clk);
    if (!axi_rst_n) begin
      result = RESULT_LOST;
      return;
    end
    last_read_start_axi = axi_cycle;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (!accepted && waited < 400) begin
      @(pre_axi);
      if (!axi_rst_n) begin
        result = RESULT_LOST;
        break;
      end
      if (s_axi_arready) begin
        accepted = 1'b1;
        last_read_accept_axi = axi_cycle;
        expected = read_accepted(address, value, known);
      end
      waited++;
    end
    @(negedge axi_clk);
    if (accepted && read_chain && axi_rst_n) begin
      s_axi_araddr = read_chain_address;
    end else begin
      s_axi_arvalid = 1'b0;
    end
    if (!accepted) begin
      if (result == RESULT_TIMEOUT) begin
        fail(G_AXI, $sformatf("read of 0x%03h not accepted in 400 axi_clk cycles", address));
      end
      return;
    end
    waited = 0;
    while (waited < 400) begin
      @(pre_axi);
      if (!axi_rst_n) begin
        result = RESULT_LOST;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        result = int'(s_axi_rresp);
        data = s_axi_rdata;
        return;
      end
      waited++;
    end
    result = RESULT_TIMEOUT;
    fail(G_AXI, $sformatf("no read response for 0x%03h in 400 axi_clk cycles", address));
  endtask

  // One process runs each channel; callers post a request and wait for it,
  // which keeps the protocol code out of every caller's coroutine
  bit write_busy;
  logic [11:0] write_post_address;
  logic [31:0] write_post_data;
  logic [3:0] write_post_strobe;
  int write_reply_result;
  int write_reply_expected;
  bit read_busy;
  logic [11:0] read_post_address;
  logic [31:0] read_reply_data;
  int read_reply_result;
  int read_reply_expected;
  logic [31:0] read_reply_value;
  bit read_reply_known;

  initial begin
    write_busy = 1'b0;
    forever begin
      wait (write_busy);
      write_transfer(write_post_address, write_post_data, write_post_strobe, write_reply_result, write_reply_expected);
      write_busy = 1'b0;
    end
  end

  initial begin
    read_busy = 1'b0;
    forever begin
      wait (read_busy);
      read_transfer(read_post_address, read_reply_data, read_reply_result, read_reply_expected, read_reply_value,
                    read_reply_known);
      read_busy = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int result, output int expected);
    wait (!write_busy);
    write_post_address = address;
    write_post_data = data;
    write_post_strobe = strobe;
    write_busy = 1'b1;
    wait (!write_busy);
    result = write_reply_result;
    expected = write_reply_expected;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int result,
                          output int expected, output logic [31:0] value, output bit known);
    wait (!read_busy);
    read_post_address = address;
    read_busy = 1'b1;
    wait (!read_busy);
    data = read_reply_data;
    result = read_reply_result;
    expected = read_reply_expected;
    value = read_reply_value;
    known = read_reply_known;
  endtask

  // Write with the response judged against the model; returns the response
  task automatic write_register_body(input logic [11:0] address, input logic [31:0] data, output int result,
                                     input logic [3:0] strobe, input string what);
    int expected;
    axi_write(address, data, strobe, result, expected);
    if (result < 0) begin
      return;
    end
    if (expected == EXPECT_EITHER) begin
      if (desc_tentative && result == int'(RESP_SLVERR)) begin
        tiles_pushed = tiles_pushed - 1;
        check(G_REGS, tile_filled[tiles_pushed] == 0, "a refused descriptor got fill beats");
      end
      if (write_either_applies && result == int'(RESP_OKAY)) begin
        apply_write(write_either_address, write_either_data);
        limit_pending = 1'b0;
        limit_strict_from = cycle + 2;
      end
      pass(G_REGS);
      return;
    end
    check(G_REGS, result == expected,
          $sformatf("write 0x%08h to 0x%03h (strobe %b) %s: response %0d, expected %0d",
                    data, address, strobe, what, result, expected));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input string what = "");
    int result;
    write_register(address, data, result, 4'hF, what);
  endtask

  task automatic read_register_body(input logic [11:0] address, output logic [31:0] data, output int result,
                                    input string what);
    int expected;
    logic [31:0] value;
    bit known;
    axi_read(address, data, result, expected, value, known);
    if (result < 0) begin
      return;
    end
    if (expected == EXPECT_EITHER) begin
      check(G_REGS, result != int'(RESP_SLVERR) || data == 32'd0,
            $sformatf("read of 0x%03h %s: SLVERR with data 0x%08h", address, what, data));
      return;
    end
    check(G_REGS, result == expected,
          $sformatf("read of 0x%03h %s: response %0d, expected %0d", address, what, result, expected));
    if (result == int'(RESP_SLVERR)) begin
      check(G_REGS, data == 32'd0, $sformatf("read of 0x%03h %s: SLVERR with data 0x%08h", address, what, data));
    end else if (known) begin
      check(G_REGS, data == value,
            $sformatf("read of 0x%03h %s: 0x%08h, expected 0x%08h", address, what, data, value));
    end
  endtask

  task automatic read_expect_body(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                                  input int group, input string what);
    logic [31:0] data;
    int result;
    read_register_body(address, data, result, what);
    if (result < 0) begin
      fail(group, $sformatf("%s: read of 0x%03h did not complete", what, address));
      return;
    end
    check(group, result == int'(RESP_OKAY) && (data & mask) == (value & mask),
          $sformatf("%s: read 0x%08h (response %0d), expected 0x%08h under mask 0x%08h",
                    what, data, result, value, mask));
  endtask

  // ---------------------------------------------------------------------
  // AXI protocol monitor

  logic prev_awready;
  logic prev_arready;
  logic prev_bvalid;
  logic prev_bready;
  logic [1:0] prev_bresp;
  logic prev_rvalid;
  logic prev_rready;
  logic [1:0] prev_rresp;
  logic [31:0] prev_rdata;
  bit prev_axi_reset;
  bit write_open;
  bit write_open_in_core_reset;
  bit read_open;
  bit read_open_in_core_reset;
  int core_reset_axi_edges;

  always @(pre_axi) begin
    if (monitors_on) begin
      if (!axi_rst_n) begin
        check(G_RESET, !s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
              "an AXI ready or valid is high while axi_rst_n is low");
        write_open = 1'b0;
        read_open = 1'b0;
      end else begin
        if (!rst_n) begin
          core_reset_axi_edges++;
        end else begin
          core_reset_axi_edges = 0;
        end
        if (core_reset_axi_edges >= 3) begin
          check(G_RESET, !s_axi_awready && !s_axi_wready && !s_axi_arready,
                "AWREADY, WREADY or ARREADY high from the second axi_clk edge after rst_n fell");
        end
        if (s_axi_awready != s_axi_wready) begin
          fail(G_AXI, "AWREADY and WREADY differ");
        end
        if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
          fail(G_AXI, "AWREADY raised without both AWVALID and WVALID");
        end
        if (s_axi_awready && prev_awready && !prev_axi_reset) begin
          fail(G_AXI, "AWREADY high for two cycles in a row");
        end
        if (s_axi_arready && prev_arready && !prev_axi_reset) begin
          fail(G_AXI, "ARREADY high for two cycles in a row");
        end
        if (prev_bvalid && !prev_bready && !prev_axi_reset) begin
          check(G_AXI, s_axi_bvalid && s_axi_bresp == prev_bresp, "BVALID or BRESP changed before it was taken");
        end
        if (prev_rvalid && !prev_rready && !prev_axi_reset) begin
          check(G_AXI, s_axi_rvalid && s_axi_rresp == prev_rresp && s_axi_rdata == prev_rdata,
                "RVALID, RRESP or RDATA changed before it was taken");
        end
        if (s_axi_bvalid && !write_open) begin
          fail(G_AXI, "BVALID with no write outstanding");
        end
        if (s_axi_rvalid && !read_open) begin
          fail(G_AXI, "RVALID with no read outstanding");
        end
        if (s_axi_bvalid && s_axi_bready) begin
          if (write_open_in_core_reset) begin
            check(G_RESET, s_axi_bresp == RESP_SLVERR, "a write accepted while rst_n was low did not get SLVERR");
          end
          write_open = 1'b0;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          if (read_open_in_core_reset) begin
            check(G_RESET, s_axi_rresp == RESP_SLVERR && s_axi_rdata == 32'd0,
                  "a read accepted while rst_n was low did not get SLVERR with data 0");
          end
          read_open = 1'b0;
        end
        if (s_axi_awvalid && s_axi_wvalid && s_axi_awready) begin
          if (write_open) begin
            fail(G_AXI, "a second write accepted before the first was answered");
          end
          write_open = 1'b1;
          write_open_in_core_reset = !rst_n;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          if (read_open) begin
            fail(G_AXI, "a second read accepted before the first was answered");
          end
          read_open = 1'b1;
          read_open_in_core_reset = !rst_n;
        end
      end
    end
    prev_awready = s_axi_awready;
    prev_arready = s_axi_arready;
    prev_bvalid = s_axi_bvalid;
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid;
    prev_rready = s_axi_rready;
    prev_rresp = s_axi_rresp;
    prev_rdata = s_axi_rdata;
    prev_axi_reset = !axi_rst_n;
  end

  // ---------------------------------------------------------------------
  // Resets take effect without a clock edge

  always @(negedge rst_n) begin
    if (monitors_on) begin
      core_model_reset();
      #0.001;
      check(G_RESET, fill_ready == 1'b0 && digit_valid == 8'd0,
            "fill_ready or digit_valid still high 1 ps after rst_n fell");
    end
  end

  always @(negedge axi_rst_n) begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (monitors_on) begin
      #0.001;
      check(G_RESET, !s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
            "an AXI ready or valid still high 1 ps after axi_rst_n fell");
    end
  end

  // ---------------------------------------------------------------------
  // Scoreboard of the digit beats, fill monitor, credit monitor and drivers

  logic fill_valid_next;
  logic fill_last_next;
  int fill_data_next_id;
  int fill_data_next_beat;
  bit previous_fill_ready;
  longint fill_ready_rise;
  logic [1023:0] fill_data_next;
  logic [7:0] credit_next;
  logic [511:0] held_data [SLICES];
  bit held_known [SLICES];
  longint last_fill_accept;
  longint total_fill_beats;

  function automatic bit beat_matches(int s, int t, int pointer, int count, logic [511:0] data, logic [63:0] q);
    int k;
    logic [63:0] x;
    for (int i = 0; i < count; i++) begin
      k = pointer + i;
      if (k >> 1 >= tile_filled[t] || k >= 8 * tile_lines[t]) begin
        return 1'b0;
      end
      x = beat_store[store_index(t, k >> 1)][64 * (2 * s + (k & 1)) +: 64];
      if (data[64 * i +: 64] != lane_word(x, q)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void take_beat(int s, logic last, int count, logic [511:0] data);
    int t;
    int pass_length;
    int pointer;
    int k;
    int j;
    int c;
    logic [63:0] x;
    logic [63:0] q;
    logic [63:0] lane;
    logic [63:0] want;
    bit match_first;
    bit match_second;
    int row;
    t = slice_tile[s];
    slice_beats[s]++;
    if (t >= tiles_pushed) begin
      fail(G_DIGITS, $sformatf("slice %0d sent a beat with no tile left to stream", s));
      return;
    end
    pass_length = 8 * tile_lines[t];
    pointer = slice_pointer[s];
    if (count < 2 || count > 8 || count % 2 != 0) begin
      fail(G_DIGITS, $sformatf("slice %0d: digit_count %0d", s, count));
    end
    if (pointer + count > pass_length) begin
      fail(G_DIGITS, $sformatf("slice %0d: beat of %0d residues at %0d crosses the end of a pass of %0d",
                               s, count, pointer, pass_length));
    end
    if (last != (pointer + count == pass_length)) begin
      fail(G_DIGITS, $sformatf("slice %0d: digit_last %0d on a beat ending at residue %0d of %0d",
                               s, last, pointer + count, pass_length));
    end
    if (tile_either[t]) begin
      match_first = beat_matches(s, t, pointer, count, data, tile_q[t]);
      match_second = beat_matches(s, t, pointer, count, data, tile_q_alternative[t]);
      if (match_first && !match_second) begin
        tile_either[t] = 1'b0;
      end else if (match_second && !match_first) begin
        tile_q[t] = tile_q_alternative[t];
        tile_either[t] = 1'b0;
      end
    end
    q = tile_q[t];
    for (int i = 0; i < LANES; i++) begin
      lane = data[64 * i +: 64];
      if (i < count && pointer + i < pass_length) begin
        k = pointer + i;
        j = k >> 1;
        c = 2 * s + (k & 1);
        if (j >= tile_filled[t]) begin
          fail(G_DIGITS, $sformatf("slice %0d streamed residue %0d of tile %0d before fill beat %0d arrived",
                                   s, k, t - tile_base, j));
        end else begin
          x = beat_store[store_index(t, j)][64 * c +: 64];
          want = lane_word(x, q);
          if (lane !== want) begin
            fail(G_DIGITS, $sformatf("slice %0d tile %0d pass %0d residue %0d lane %0d: 0x%016h, expected 0x%016h (x 0x%016h q 0x%016h)",
                                     s, t - tile_base, slice_pass[s], k, i, lane, want, x, q));
          end else begin
            pass(G_DIGITS);
          end
          if (tile_group[t] >= 0 && j < 4) begin
            want = vectors[64 * tile_group[t] + 16 * j + c][63:0];
            check(G_DIGITS, lane === want,
                  $sformatf("slice %0d residue %0d: 0x%016h, reference model gives 0x%016h", s, k, lane, want));
          end
          if (tile_boundary[t] >= 0) begin
            row = BOUNDARY_LINES * tile_boundary[t] + k / 8;
            check(G_DIGITS, lane === boundary[row][63:0],
                  $sformatf("slice %0d lane %0d boundary row %0d (x 0x%016h q 0x%016h): 0x%016h, reference model gives 0x%016h",
                            s, i, row, x, q, lane, boundary[row][63:0]));
            boundary_hits[row][8 * s + i] = 1'b1;
          end
          if (x >= q) begin
            expect_range = 1'b1;
          end
        end
      end else if (lane !== 64'd0) begin
        fail(G_DIGITS, $sformatf("slice %0d: lane %0d above the count %0d is 0x%016h", s, i, count, lane));
      end
    end
    if (tile_first_beat[t][s] < 0) begin
      tile_first_beat[t][s] = cycle;
    end
    if (t - tile_base < STAT_TILES && slice_pass[s] < STAT_PASSES && t >= tile_base) begin
      if (pass_first[t - tile_base][slice_pass[s]] < 0) begin
        pass_first[t - tile_base][slice_pass[s]] = cycle;
      end
      pass_last[t - tile_base][slice_pass[s]] = cycle;
    end
    if (cycle < STAT_CYCLES) begin
      residues_at[cycle] += count;
    end
    slice_residues[s] += count;
    slice_tile_residues[s] += count;
    slice_pointer[s] = pointer + count;
    if (slice_pointer[s] >= pass_length) begin
      slice_pointer[s] = 0;
      slice_pass[s]++;
      if (slice_pass[s] == tile_passes[t]) begin
        check(G_DIGITS, slice_tile_residues[s] == 64'(8 * tile_lines[t] * tile_passes[t]),
              $sformatf("slice %0d delivered %0d residues of tile %0d, expected 8 L P = %0d",
                        s, slice_tile_residues[s], t - tile_base, 8 * tile_lines[t] * tile_passes[t]));
        slice_tile_residues[s] = 0;
        slice_pass[s] = 0;
        slice_tile[s]++;
      end
    end
  endfunction

  function automatic void take_fill_beat();
    int t;
    int j;
    t = fill_tile;
    while (t < tiles_pushed && tile_filled[t] == 4 * tile_lines[t]) begin
      t++;
    end
    fill_tile = t;
    if (t >= tiles_pushed) begin
      fail(G_FILL, "a fill beat was accepted with no descriptor waiting for it");
      return;
    end
    j = tile_filled[t];
    beat_store[store_index(t, j)] = fill_data;
    if (fill_last != (j == 4 * tile_lines[t] - 1)) begin
      expect_framing = 1'b1;
    end
    if (j == 0) begin
      tile_fill_first[t] = cycle;
    end
    tile_fill_last[t] = cycle;
    tile_filled[t] = j + 1;
    last_fill_accept = cycle;
    total_fill_beats++;
    if (cycle < STAT_CYCLES) begin
      fill_at[cycle] = 1'b1;
    end
  endfunction

  function automatic bit fill_wanted();
    for (int t = fill_tile; t < tiles_pushed; t++) begin
      if (tile_filled[t] < 4 * tile_lines[t]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(pre_clk) begin
    bit accepted;
    bit offer;
    int id;
    int prior;
    int limit_in_force;
    if (monitors_on) begin
      // limit in force from the edge that issues the write response
      // the edge that launched the response may still send under the old limit
      if (limit_pending && s_axi_bvalid && axi_rst_n) begin
        limit_strict_from = cycle + 1;
        limit_pending = 1'b0;
      end
      limit_in_force = cycle >= limit_strict_from ? limit_now : (limit_now > limit_old ? limit_now : limit_old);

      if (!rst_n) begin
        check(G_RESET, fill_ready == 1'b0 && digit_valid == 8'd0, "fill_ready or digit_valid high while rst_n is low");
      end
      if (fill_ready && !previous_fill_ready) begin
        fill_ready_rise = cycle;
      end
      previous_fill_ready = fill_ready;

      // fill
      accepted = fill_valid && fill_ready;
      if (accepted) begin
        if (!rst_n) begin
          fail(G_RESET, "a fill beat was accepted while rst_n was low");
        end else begin
          take_fill_beat();
        end
      end else if (fill_ready && rst_n && !fill_wanted()) begin
        fail(G_FILL, "fill_ready is high with no tile left to fill");
      end

      // between beats: no last flag or count, and the digits of the last beat stay
      for (int s = 0; s < SLICES; s++) begin
        if (!rst_n) begin
          held_known[s] = 1'b0;
        end else if (digit_valid[s]) begin
          held_data[s] = digit_data[512 * s +: 512];
          held_known[s] = 1'b1;
        end else begin
          if (digit_last[s] || digit_count[4 * s +: 4] != 4'd0) begin
            fail(G_DIGITS, $sformatf("slice %0d: digit_last %0d and digit_count %0d with digit_valid low",
                                     s, digit_last[s], digit_count[4 * s +: 4]));
          end
          if (held_known[s] && digit_data[512 * s +: 512] != held_data[s]) begin
            fail(G_DIGITS, $sformatf("slice %0d: digit_data changed with digit_valid low", s));
          end
        end
      end

      // digit beats and credit
      for (int s = 0; s < SLICES; s++) begin
        prior = outstanding[s];
        if (digit_valid[s] && rst_n) begin
          if (prior >= limit_in_force) begin
            fail(G_CREDIT, $sformatf("slice %0d sent a beat with %0d outstanding and a limit of %0d", s, prior, limit_in_force));
          end else begin
            pass(G_CREDIT);
          end
          take_beat(s, digit_last[s], int'(digit_count[4 * s +: 4]), digit_data[512 * s +: 512]);
          outstanding[s] = outstanding[s] + 1;
          credit_owed[s] = credit_owed[s] + 1;
        end
        if (credit_return[s] && prior > 0) begin
          outstanding[s] = outstanding[s] - 1;
        end
      end

      // next credit pulses
      for (int s = 0; s < SLICES; s++) begin
        credit_next[s] = 1'b0;
        if (credit_force[s]) begin
          credit_next[s] = 1'b1;
        end else if (credit_owed[s] > 0) begin
          case (credit_mode[s])
            CREDIT_PROMPT: credit_next[s] = 1'b1;
            CREDIT_RANDOM: credit_next[s] = random_range(0, 99) < credit_percent[s];
            default: credit_next[s] = 1'b0;
          endcase
          if (credit_next[s]) begin
            credit_owed[s] = credit_owed[s] - 1;
          end
        end
      end
    end else begin
      accepted = 1'b0;
      credit_next = '0;
    end

    // next fill beat from the source
    if (accepted) begin
      source_beat++;
      if (source_beat == 4 * source_lines[source_head % MAX_SOURCE]) begin
        source_head++;
        source_beat = 0;
      end
    end
    id = source_head % MAX_SOURCE;
    offer = fill_enable && source_head < source_count;
    if (offer && source_beat >= hold_beat && cycle + 1 < hold_until) begin
      offer = 1'b0;
    end
    if (offer && fill_gap_percent > 0 && (accepted || !fill_valid)) begin
      if (random_range(0, 99) < fill_gap_percent) begin
        offer = 1'b0;
      end
    end
    fill_valid_next = offer;
    if (offer && (accepted || !fill_valid || fill_data_next_id != id || fill_data_next_beat != source_beat)) begin
      fill_data_next = source_data(id, source_beat);
      fill_data_next_id = id;
      fill_data_next_beat = source_beat;
    end
    fill_last_next = offer && source_beat == source_last_at[id];
  end

  always @(negedge clk) begin
    fill_valid <= fill_valid_next;
    fill_last <= fill_last_next;
    fill_data <= fill_data_next;
    credit_return <= credit_next;
  end

  // ---------------------------------------------------------------------
  // Common steps

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_axi(input int count);
    repeat (count) @(posedge axi_clk);
  endtask

  task automatic load_modulus(input int index, input logic [59:0] q);
    write_ok(mod_lo_address(index), q[31:0], "modulus low word");
    write_ok(mod_hi_address(index), {4'd0, q[59:32]}, "modulus high word");
  endtask

  // Queue a tile at the source and its descriptor; returns the tile number
  task automatic add_tile(input int index, input int lines, input int passes, input int kind, output int tile,
                          input int group = -1);
    int result;
    add_source(lines, 64'(mod_value[index]), kind, group);
    desc_group_next = (kind == KIND_VECTORS) ? group : -1;
    desc_boundary_next = (kind == KIND_BOUNDARY) ? group : -1;
    tile = tiles_pushed;
    write_register(ADDR_DESC, desc_word(index, lines, passes), result, 4'hF, "descriptor");
    desc_group_next = -1;
    desc_boundary_next = -1;
    if (result != int'(RESP_OKAY)) begin
      source_count = source_count - 1;
      tile = -1;
    end
  endtask

  task automatic add_tile_quiet(input int index, input int lines, input int passes, input int kind);
    int tile;
    add_tile(index, lines, passes, kind, tile);
  endtask

  task automatic wait_room(input int most_unstarted, input int limit_cycles);
    int waited;
    waited = 0;
    while (unstarted_tiles() > most_unstarted && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    check(G_DRAIN, waited < limit_cycles, "descriptor queue did not drain");
  endtask

  task automatic wait_drained_body(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (!all_delivered() && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (!all_delivered()) begin
      fail(G_DRAIN, $sformatf("%s: not every tile delivered after %0d cycles (tiles %0d; slices at %0d %0d %0d %0d %0d %0d %0d %0d; fill tile %0d has %0d beats)",
                              what, limit_cycles, tiles_pushed - tile_base,
                              slice_tile[0] - tile_base, slice_tile[1] - tile_base, slice_tile[2] - tile_base,
                              slice_tile[3] - tile_base, slice_tile[4] - tile_base, slice_tile[5] - tile_base,
                              slice_tile[6] - tile_base, slice_tile[7] - tile_base, fill_tile - tile_base,
                              fill_tile < tiles_pushed ? tile_filled[fill_tile] : -1));
    end else begin
      pass(G_DRAIN);
    end
    // beats still in flight would show up here
    wait_clk(30);
    for (int s = 0; s < SLICES; s++) begin
      check(G_DRAIN, slice_tile[s] == tiles_pushed && slice_pointer[s] == 0 && slice_pass[s] == 0,
            $sformatf("%s: slice %0d sent more than its tiles", what, s));
    end
  endtask

  task automatic set_credit(input int mode, input int percent);
    for (int s = 0; s < SLICES; s++) begin
      credit_mode[s] = mode;
      credit_percent[s] = percent;
    end
  endtask

  task automatic check_error_flags(input string what);
    read_expect(ADDR_ERROR, {30'd0, expect_framing, expect_range}, 32'hFFFF_FFFF, G_ERROR, what);
  endtask

  task automatic clear_error_flags();
    write_ok(ADDR_ERROR, 32'h3, "ERROR clear");
  endtask

  task automatic check_reset_values(input string what);
    int result;
    logic [31:0] data;
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, G_RESET, {what, ": ID"});
    read_expect(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, G_RESET, {what, ": STATUS"});
    read_expect(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, G_RESET, {what, ": ERROR"});
    read_expect(ADDR_CREDIT_LIMIT, 32'(limit_model), 32'hFFFF_FFFF, G_RESET, {what, ": CREDIT_LIMIT"});
    read_expect(mod_lo_address(0), 32'd0, 32'hFFFF_FFFF, G_RESET, {what, ": MOD_LO[0]"});
    read_expect(mod_hi_address(1), 32'd0, 32'hFFFF_FFFF, G_RESET, {what, ": MOD_HI[1]"});
    // every entry is never-loaded again
    axi_write_raw(ADDR_DESC, desc_word(0, 1, 1), result);
    check(G_RESET, result == int'(RESP_SLVERR), $sformatf("%s: descriptor of modulus 0 got %0d after rst_n", what, result));
  endtask

  // Write outside the model, for requests whose outcome is the check
  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, output int result,
                               input logic [3:0] strobe = 4'hF);
    int expected;
    axi_write(address, data, strobe, result, expected);
    if (desc_tentative || (address == ADDR_DESC && result == int'(RESP_SLVERR) && expected == EXPECT_OKAY)) begin
      if (result != int'(RESP_OKAY)) begin
        tiles_pushed = tiles_pushed - 1;
      end
    end
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output int result);
    int expected;
    logic [31:0] value;
    bit known;
    axi_read(address, data, result, expected, value, known);
  endtask

  task automatic pulse_core_reset(input real offset, input int length_cycles);
    @(posedge clk);
    #(offset * period_ns);
    rst_n = 1'b0;
    #(length_cycles * period_ns);
    rst_n = 1'b1;
    core_release_axi_cycle = axi_cycle;
  endtask

  task automatic start_traffic_defaults();
    fill_enable = 1'b1;
    fill_gap_percent = 0;
    hold_beat = 1 << 30;
    hold_until = 0;
    for (int s = 0; s < SLICES; s++) begin
      credit_force[s] = 1'b0;
    end
  endtask

  // Register operations and waits run in one process of their own, for the
  // same reason as the channel processes
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_READ_EXPECT = 2;
  localparam int OP_DRAIN = 3;

  bit op_busy;
  int op_kind;
  logic [11:0] op_address;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  logic [3:0] op_strobe;
  int op_group;
  int op_limit;
  string op_what;
  int op_result;
  logic [31:0] op_data_out;

  initial begin
    op_busy = 1'b0;
    forever begin
      wait (op_busy);
      case (op_kind)
        OP_WRITE: write_register_body(op_address, op_data, op_result, op_strobe, op_what);
        OP_READ: read_register_body(op_address, op_data_out, op_result, op_what);
        OP_READ_EXPECT: read_expect_body(op_address, op_data, op_mask, op_group, op_what);
        default: wait_drained_body(op_limit, op_what);
      endcase
      op_busy = 1'b0;
    end
  end

  task automatic run_operation(input int kind, input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] mask, input logic [3:0] strobe, input int group, input int limit,
                               input string what);
    wait (!op_busy);
    op_kind = kind;
    op_address = address;
    op_data = data;
    op_mask = mask;
    op_strobe = strobe;
    op_group = group;
    op_limit = limit;
    op_what = what;
    op_busy = 1'b1;
    wait (!op_busy);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output int result,
                                input logic [3:0] strobe = 4'hF, input string what = "");
    run_operation(OP_WRITE, address, data, '0, strobe, 0, 0, what);
    result = op_result;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output int result,
                               input string what = "");
    run_operation(OP_READ, address, '0, '0, 4'hF, 0, 0, what);
    data = op_data_out;
    result = op_result;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input int group, input string what);
    run_operation(OP_READ_EXPECT, address, value, mask, 4'hF, group, 0, what);
  endtask

  task automatic wait_drained(input int limit_cycles, input string what);
    run_operation(OP_DRAIN, '0, '0, '0, 4'hF, 0, limit_cycles, what);
  endtask

  // ---------------------------------------------------------------------
  // Run: sustained workload and the two throughput figures

  task automatic run_workload();
    int passes [6];
    int tile;
    int first_tile;
    real rate;
    real stream_rate;
    real fill_rate;
    real three_pass_rate;
    longint residues;
    bit fill_seen;
    int stream_passes;
    passes = '{4, 3, 4, 4, 4, 4};
    start_traffic_defaults();
    set_credit(CREDIT_PROMPT, 100);
    for (int m = 0; m < 4; m++) begin
      load_modulus(m, random_modulus());
    end
    first_tile = tiles_pushed;
    clear_statistics();
    for (int t = 0; t < 6; t++) begin
      wait_room(2, 20000);
      add_tile(t % 4, 128, passes[t], KIND_ANY, tile);
    end
    wait_drained(20000, "workload");

    // fill figure: the next tile's fill while a tile of 128 lines and P >= 4 streams
    fill_rate = 1.0e9;
    three_pass_rate = -1.0;
    for (int t = 1; t < 6; t++) begin
      residues = 0;
      for (longint c = tile_fill_first[first_tile + t]; c <= tile_fill_last[first_tile + t]; c++) begin
        residues += residues_at[c];
      end
      rate = real'(residues) / real'(tile_fill_last[first_tile + t] - tile_fill_first[first_tile + t] + 1);
      if (passes[t - 1] >= 4) begin
        if (rate < fill_rate) begin
          fill_rate = rate;
        end
      end else begin
        three_pass_rate = rate;
      end
    end

    // stream figure: whole passes with no fill beat accepted
    stream_rate = 1.0e9;
    stream_passes = 0;
    for (int t = 0; t < 6; t++) begin
      for (int p = 0; p < passes[t]; p++) begin
        fill_seen = 1'b0;
        for (longint c = pass_first[t][p]; c <= pass_last[t][p]; c++) begin
          fill_seen |= fill_at[c];
        end
        if (!fill_seen && pass_first[t][p] >= 0) begin
          rate = real'(8 * 8 * 128) / real'(pass_last[t][p] - pass_first[t][p] + 1);
          stream_passes++;
          if (rate < stream_rate) begin
            stream_rate = rate;
          end
        end
      end
    end
    check(G_FIGURES, stream_passes > 0, "no whole pass ran without a fill");
    $display("FIGURE stream_residues_per_cycle %0.2f", stream_rate);
    $display("FIGURE fill_residues_per_cycle %0.2f", fill_rate);
    $display("CHECK figures: lowest of %0d passes with no fill pending %0.2f, lowest of 4 fills after a 4-pass tile %0.2f, fill after a 3-pass tile %0.2f",
             stream_passes, stream_rate, fill_rate, three_pass_rate);
    check(G_FIGURES, stream_rate >= 64.0, $sformatf("stream_residues_per_cycle %0.2f is below 64", stream_rate));
    check(G_FIGURES, fill_rate >= 48.0, $sformatf("fill_residues_per_cycle %0.2f is below 48", fill_rate));
    check_error_flags("workload end");
  endtask

  // ---------------------------------------------------------------------
  // Run: credit back pressure

  task automatic stalled_slices_reach(input int limit, input string what);
    for (int s = 0; s < SLICES; s++) begin
      if (credit_mode[s] == CREDIT_STALL) begin
        check(G_CREDIT, outstanding[s] == limit,
              $sformatf("%s: stalled slice %0d holds %0d beats outstanding, expected the limit %0d", what, s, outstanding[s], limit));
      end
    end
  endtask

  task automatic run_credit();
    int tile_a;
    int tile_b;
    int tile;
    int waited;
    int result;
    bit apart;
    start_traffic_defaults();
    for (int m = 0; m < 3; m++) begin
      load_modulus(m, random_modulus());
    end
    write_ok(ADDR_CREDIT_LIMIT, 32'd4, "limit before traffic");
    read_expect(ADDR_CREDIT_LIMIT, 32'd4, 32'hFFFF_FFFF, G_CREDIT, "limit read back");
    for (int s = 0; s < SLICES; s++) begin
      credit_mode[s] = CREDIT_RANDOM;
      credit_percent[s] = 25 + 9 * s;
    end
    credit_mode[3] = CREDIT_STALL;

    // a long stall of slice 3 while the others move on to the next tile
    add_tile(0, 16, 2, KIND_BELOW_Q, tile_a);
    add_tile(1, 16, 2, KIND_BELOW_Q, tile_b);
    add_tile_quiet(2, 8, 1, KIND_BELOW_Q);
    add_tile_quiet(0, 4, 3, KIND_BELOW_Q);
    wait_clk(150);
    stalled_slices_reach(4, "long stall, limit 4");
    write_ok(ADDR_CREDIT_LIMIT, 32'd2, "limit lowered during traffic");
    wait_clk(120);
    write_ok(ADDR_CREDIT_LIMIT, 32'd7, "limit raised during traffic");
    wait_clk(120);
    write_register(ADDR_CREDIT_LIMIT, 32'd0, result, 4'hF, "limit 0");
    check(G_CREDIT, result == int'(RESP_SLVERR), "CREDIT_LIMIT 0 was not refused");
    read_expect(ADDR_CREDIT_LIMIT, 32'd7, 32'hFFFF_FFFF, G_CREDIT, "limit kept after a refused 0");
    waited = 0;
    apart = 1'b0;
    while (waited < 4000 && !apart) begin
      wait_clk(10);
      waited += 10;
      apart = slice_tile[3] == tile_a;
      for (int s = 0; s < SLICES; s++) begin
        if (s != 3 && slice_tile[s] <= tile_b) begin
          apart = 1'b0;
        end
      end
    end
    check(G_CREDIT, apart, "the other slices did not finish the next tile while slice 3 was stalled");
    stalled_slices_reach(7, "long stall, limit 7");
    write_ok(ADDR_CREDIT_LIMIT, 32'd1, "limit 1 during traffic");
    wait_clk(60);
    credit_mode[3] = CREDIT_RANDOM;
    credit_percent[3] = 50;
    wait_clk(200);
    write_ok(ADDR_CREDIT_LIMIT, 32'd3, "limit 3 during traffic");
    wait_drained(12000, "credit, long stall");
    $display("CHECK credit: slice 3 stalled while the others finished tiles %0d and %0d with moduli of their own", tile_a - tile_base, tile_b - tile_base);

    // limit 1 with prompt credit: a beat and a credit often share an edge
    write_ok(ADDR_CREDIT_LIMIT, 32'd1, "limit 1");
    set_credit(CREDIT_PROMPT, 100);
    add_tile_quiet(1, 8, 2, KIND_BELOW_Q);
    wait_drained(4000, "credit, limit 1");

    // every slice stalled: each stops at exactly the limit
    write_ok(ADDR_CREDIT_LIMIT, 32'd5, "limit 5");
    set_credit(CREDIT_STALL, 0);
    add_tile_quiet(2, 4, 2, KIND_BELOW_Q);
    wait_clk(200);
    stalled_slices_reach(5, "all stalled, limit 5");
    write_ok(ADDR_CREDIT_LIMIT, 32'd6, "limit raised while stalled");
    wait_clk(60);
    stalled_slices_reach(6, "all stalled, limit raised to 6");
    set_credit(CREDIT_RANDOM, 40);
    wait_drained(4000, "credit, all stalled");

    // pulses with nothing outstanding are ignored, so the limit still holds afterwards
    settle_credit("before credit pulses at zero");
    for (int pulse = 0; pulse < 3; pulse++) begin
      for (int s = 0; s < SLICES; s++) begin
        credit_force[s] = 1'b1;
      end
      wait_clk(1);
      for (int s = 0; s < SLICES; s++) begin
        credit_force[s] = 1'b0;
      end
      wait_clk(2);
    end
    wait_clk(10);
    write_ok(ADDR_CREDIT_LIMIT, 32'd3, "limit 3 after credit pulses at zero");
    set_credit(CREDIT_STALL, 0);
    add_tile_quiet(0, 4, 2, KIND_BELOW_Q);
    wait_clk(150);
    stalled_slices_reach(3, "stalled after credit pulses at zero, limit 3");
    set_credit(CREDIT_PROMPT, 100);
    wait_drained(3000, "credit pulses at zero");

    // read-ahead: with no credit at all, the 48 beats of a tile of 8 lines and 6 passes go into the
    // elastic buffer, so its tile buffer frees and the next-but-one tile fills before any credit returns
    settle_credit("before the read-ahead");
    write_ok(ADDR_CREDIT_LIMIT, 32'd2, "limit 2 for the read-ahead");
    set_credit(CREDIT_STALL, 0);
    add_tile(0, 8, 6, KIND_BELOW_Q, tile_a);
    add_tile(1, 1, 1, KIND_BELOW_Q, tile_b);
    add_tile(2, 2, 1, KIND_BELOW_Q, tile);
    waited = 0;
    while (tile_filled[tile] < 8 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(G_CREDIT, tile_filled[tile] == 8,
          $sformatf("read-ahead: %0d of 8 beats of the next-but-one tile accepted in %0d cycles with no credit returned",
                    tile_filled[tile], waited));
    wait_clk(40);
    stalled_slices_reach(2, "read-ahead, limit 2");
    for (int s = 0; s < SLICES; s++) begin
      check(G_CREDIT, slice_tile[s] == tile_a && credit_owed[s] == 2,
            $sformatf("read-ahead: slice %0d sent %0d beats with no credit returned, expected 2", s, credit_owed[s]));
    end
    $display("CHECK credit: with no credit returned, the next-but-one tile filled %0d cycles after its descriptor", waited);
    set_credit(CREDIT_PROMPT, 100);
    wait_drained(4000, "read-ahead");
    check_error_flags("credit end");
  endtask

  // Prompt credit until every slice has nothing outstanding
  task automatic settle_credit(input string what);
    bit settled;
    set_credit(CREDIT_PROMPT, 100);
    settled = 1'b0;
    for (int waited = 0; waited < 200 && !settled; waited++) begin
      @(posedge clk);
      settled = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        if (outstanding[s] != 0 || credit_owed[s] != 0) begin
          settled = 1'b0;
        end
      end
    end
    wait_clk(10);
    check(G_CREDIT, settled, $sformatf("%s: beats still outstanding", what));
  endtask

  // ---------------------------------------------------------------------
  // Run: rst_n alone

  task automatic run_reset_core();
    real offsets [3];
    int tile_a;
    int tile_b;
    int result;
    int expected;
    int pending_result;
    int pending_expected;
    logic [31:0] data;
    logic [31:0] pending_data;
    logic [31:0] value;
    bit known;
    int latency;
    string where;
    offsets = '{0.15, 0.5, 0.85};
    for (int iteration = 0; iteration < 3; iteration++) begin
      start_traffic_defaults();
      load_modulus(0, random_modulus());
      load_modulus(1, random_modulus());
      write_ok(ADDR_CREDIT_LIMIT, 32'd8, "limit 8");
      set_credit(CREDIT_RANDOM, 60);
      add_tile(0, 32, 3, KIND_BELOW_Q, tile_a);
      add_tile(1, 32, 2, KIND_BELOW_Q, tile_b);
      while (tile_filled[tile_b] < 40 + 20 * iteration) begin
        @(posedge clk);
      end
      check(G_RESET, !tile_delivered(tile_a), "bench: the first tile ended before the reset");

      // a response presented when rst_n falls stays until taken
      pending_result = RESULT_TIMEOUT;
      if (iteration == 1) begin
        rready_want = 1'b0;
        fork
          axi_read(ADDR_CREDIT_LIMIT, pending_data, pending_result, pending_expected, value, known);
        join_none
        wait (s_axi_rvalid);
      end
      if (iteration == 2) begin
        bready_want = 1'b0;
        fork
          axi_write(ADDR_CREDIT_LIMIT, 32'd5, 4'hF, pending_result, pending_expected);
        join_none
        wait (s_axi_bvalid);
      end

      @(posedge clk);
      #(offsets[iteration] * period_ns);
      rst_n = 1'b0;
      if (iteration != 1) begin
        // the scratchpad port is reset with the block
        clear_source();
      end
      fork
        begin
          #(32 * period_ns);
          rst_n = 1'b1;
          core_release_axi_cycle = axi_cycle;
        end
        begin
          if (iteration == 0) begin
            // credits returned during the reset are not counted
            wait_clk(3);
            for (int s = 0; s < SLICES; s++) begin
              credit_force[s] = 1'b1;
            end
            wait_clk(4);
            for (int s = 0; s < SLICES; s++) begin
              credit_force[s] = 1'b0;
            end
          end else begin
            wait_axi(6);
            check(G_RESET, iteration == 1 ? s_axi_rvalid : s_axi_bvalid,
                  "a response presented when rst_n fell was withdrawn");
            rready_want = 1'b1;
            bready_want = 1'b1;
            wait_axi(2);
          end
          if (iteration == 2) begin
            // raised while the core is in reset: waits, and is answered after it
            write_register(ADDR_CREDIT_LIMIT, 32'd9, result, 4'hF, "write raised in core reset");
            $display("CHECK reset_core: CREDIT_LIMIT write raised during rst_n got response %0d", result);
          end
        end
      join
      if (iteration == 1) begin
        check(G_RESET, pending_result == int'(RESP_OKAY) && pending_data == 32'd8,
              $sformatf("read answered across rst_n: response %0d data %0d, expected OKAY and 8", pending_result, pending_data));
      end
      if (iteration == 2) begin
        check(G_RESET, pending_result == int'(RESP_OKAY),
              $sformatf("write answered across rst_n: response %0d, expected OKAY", pending_result));
      end

      // first cycle after the reset ends: credit, a fill with no descriptor, an access
      if (iteration == 0) begin
        for (int s = 0; s < SLICES; s++) begin
          credit_force[s] = 1'b1;
        end
        @(posedge clk);
        for (int s = 0; s < SLICES; s++) begin
          credit_force[s] = 1'b0;
        end
      end
      if (iteration != 1) begin
        add_source(4, 64'd1001, KIND_ANY, -1);
      end
      read_register(ADDR_ID, data, result, "first access after rst_n");
      check(G_RESET, result == int'(RESP_OKAY) || result == int'(RESP_SLVERR),
            "the first access after rst_n did not complete");
      wait_clk(40);
      check_reset_values($sformatf("after rst_n at offset %0.2f", offsets[iteration]));

      if (iteration == 0) begin
        // the count restarts at zero: each stalled slice sends exactly 16 beats
        clear_source();
        set_credit(CREDIT_STALL, 0);
        load_modulus(0, random_modulus());
        add_tile_quiet(0, 8, 3, KIND_BELOW_Q);
        wait_clk(200);
        stalled_slices_reach(CREDIT_LIMIT_RESET, "after rst_n with credits returned across it");
        set_credit(CREDIT_PROMPT, 100);
        wait_drained(3000, "after rst_n");
      end

      if (iteration == 1) begin
        // mis-framed resume: the old tile's remaining beats fill a new tile of 2 lines
        load_modulus(1, random_modulus());
        set_credit(CREDIT_PROMPT, 100);
        write_ok(ADDR_DESC, desc_word(1, 2, 1), "descriptor after rst_n");
        wait_drained(3000, "mis-framed resume");
        check(G_FILL, expect_framing, "bench: the resumed beats were framed correctly");
        check_error_flags("after a mis-framed resume");
        clear_source();
        clear_error_flags();
        check_error_flags("framing error cleared");
        // fill_last early in a tile: the count still decides where the tile ends
        add_source(2, 64'(mod_value[1]), KIND_BELOW_Q, -1);
        source_last_at[(source_count - 1) % MAX_SOURCE] = 4;
        write_ok(ADDR_DESC, desc_word(1, 2, 2), "descriptor with an early fill_last");
        wait_drained(3000, "early fill_last");
        check_error_flags("after an early fill_last");
        clear_error_flags();
      end

      if (iteration == 2) begin
        clear_source();
        set_credit(CREDIT_PROMPT, 100);
        wait_drained(2000, "after rst_n");
      end
    end

    // a read accepted on the first axi_clk edge after rst_n falls gets SLVERR
    start_traffic_defaults();
    axi_read_raw(ADDR_ID, data, result);
    latency = int'(last_read_accept_axi - last_read_start_axi);
    fork
      axi_read(ADDR_ID, data, result, expected, value, known);
      begin
        @(posedge axi_clk);
        if (latency > 1) begin
          wait_axi(latency - 1);
        end
        #(period_ns);
        rst_n = 1'b0;
        #(32 * period_ns);
        rst_n = 1'b1;
        core_release_axi_cycle = axi_cycle;
      end
    join
    where = int'(last_read_accept_axi - last_read_start_axi) == latency ? "in reset" : "after reset";
    $display("CHECK reset_core: read raised %0d axi_clk edges before rst_n fell was accepted %0d edges after it (%s), response %0d data 0x%08h",
             latency, int'(last_read_accept_axi - last_read_start_axi) - latency + 1, where, result, data);
    if (int'(last_read_accept_axi - last_read_start_axi) == latency) begin
      check(G_RESET, result == int'(RESP_SLVERR) && data == 32'd0, "a read accepted as rst_n fell did not get SLVERR with data 0");
    end
    wait_axi(8);
    check_reset_values("after rst_n during a read");

    // rst_n in scan test mode, where the pin reaches the core without the synchronizer. test_mode only
    // changes while rst_n holds the block in reset.
    write_ok(ADDR_CREDIT_LIMIT, 32'd9, "limit before the test-mode reset");
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b0;
    #(2 * period_ns);
    test_mode = 1'b1;
    #(30 * period_ns);
    rst_n = 1'b1;
    core_release_axi_cycle = axi_cycle;
    wait_axi(12);
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, G_RESET, "ID after rst_n in test mode");
    read_expect(ADDR_CREDIT_LIMIT, 32'd16, 32'hFFFF_FFFF, G_RESET, "CREDIT_LIMIT after rst_n in test mode");
    @(posedge clk);
    #(0.6 * period_ns);
    rst_n = 1'b0;
    #(2 * period_ns);
    test_mode = 1'b0;
    #(30 * period_ns);
    rst_n = 1'b1;
    core_release_axi_cycle = axi_cycle;
    wait_axi(12);
    check_reset_values("after leaving test mode");
    small_tile_after_reset("after leaving test mode");
  endtask

  // ---------------------------------------------------------------------
  // Run: axi_rst_n alone

  task automatic run_reset_axi();
    real offsets [3];
    int tile;
    int result;
    int expected;
    logic [31:0] data;
    logic [31:0] value;
    bit known;
    start_traffic_defaults();
    offsets = '{0.2, 0.55, 0.9};
    for (int m = 0; m < 3; m++) begin
      load_modulus(m, random_modulus());
    end
    write_ok(ADDR_CREDIT_LIMIT, 32'd6, "limit 6");
    set_credit(CREDIT_RANDOM, 50);
    add_tile_quiet(0, 64, 3, KIND_BELOW_Q);
    add_tile(1, 64, 2, KIND_BELOW_Q, tile);
    add_tile_quiet(2, 16, 2, KIND_BELOW_Q);
    add_tile_quiet(0, 8, 1, KIND_BELOW_Q);
    for (int iteration = 0; iteration < 3; iteration++) begin
      while (tile_filled[tile] < 30 + 60 * iteration) begin
        @(posedge clk);
      end
      if (iteration == 0) begin
        rready_want = 1'b0;
        fork
          axi_read(ADDR_STATUS, data, result, expected, value, known);
        join_none
        wait (s_axi_rvalid);
      end else if (iteration == 1) begin
        bready_want = 1'b0;
        fork
          axi_write(ADDR_ERROR, 32'd0, 4'hF, result, expected);
        join_none
        wait (s_axi_bvalid);
      end else begin
        // a write accepted just prior the reset: its response is lost
        fork
          axi_write(ADDR_CREDIT_LIMIT, 32'd6, 4'hF, result, expected);
        join_none
        wait (s_axi_awvalid && s_axi_awready);
      end
      @(posedge axi_clk);
      #(offsets[iteration] * 2.0 * period_ns);
      axi_rst_n = 1'b0;
      #(8 * 2.0 * period_ns);
      axi_rst_n = 1'b1;
      rready_want = 1'b1;
      bready_want = 1'b1;
      wait_axi(1);
      // first cycle after it ends
      read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, G_RESET, "first read after axi_rst_n");
      write_ok(ADDR_CREDIT_LIMIT, 32'd6, "first write after axi_rst_n");
      read_expect(ADDR_CREDIT_LIMIT, 32'd6, 32'hFFFF_FFFF, G_RESET, "CREDIT_LIMIT kept across axi_rst_n");
      read_expect(mod_lo_address(2), 32'(mod_value[2][31:0]), 32'hFFFF_FFFF, G_RESET, "modulus kept across axi_rst_n");
    end
    wait_drained(20000, "axi_rst_n alone");
    check(G_RESET, tiles_pushed - tile_base == 4, "tiles lost across axi_rst_n");
    check_error_flags("after axi_rst_n");
    read_expect(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, G_RESET, "idle after the queued tiles");
  endtask

  // ---------------------------------------------------------------------
  // Run: both resets

  task automatic random_traffic(input int cycles);
    int count;
    start_traffic_defaults();
    fill_gap_percent = random_range(0, 30);
    for (int m = 0; m < 2; m++) begin
      load_modulus(m, random_modulus());
    end
    write_ok(ADDR_CREDIT_LIMIT, 32'(random_range(1, 16)), "random limit");
    for (int s = 0; s < SLICES; s++) begin
      credit_mode[s] = CREDIT_RANDOM;
      credit_percent[s] = random_range(20, 100);
    end
    count = random_range(2, 3);
    for (int t = 0; t < count; t++) begin
      add_tile_quiet(random_range(0, 1), random_range(1, 24), random_range(1, 3), KIND_BELOW_Q);
    end
    wait_clk(cycles);
  endtask

  task automatic small_tile_after_reset(input string what);
    start_traffic_defaults();
    set_credit(CREDIT_PROMPT, 100);
    clear_source();
    load_modulus(3, random_modulus());
    add_tile_quiet(3, 2, 2, KIND_BELOW_Q);
    wait_drained(2000, what);
    check_error_flags(what);
  endtask

  task automatic run_reset_both();
    int phase;
    real offset;
    int release_kind;
    int result;
    int expected;
    logic [31:0] data;
    string what;
    for (int iteration = 0; iteration < 6; iteration++) begin
      random_traffic(random_range(40, 300));
      phase = iteration % 2;
      offset = (iteration / 2) % 2 == 0 ? 0.3 : 0.7;
      release_kind = iteration % 3;
      what = $sformatf("both resets, clk edge %0d of the axi_clk cycle, offset %0.1f, release %0d", phase, offset, release_kind);
      // assert inside a transfer between the clocks: right after a write is accepted
      fork
        axi_write(ADDR_CREDIT_LIMIT, 32'd3, 4'hF, result, expected);
      join_none
      wait (s_axi_awvalid && s_axi_awready);
      @(posedge axi_clk);
      if (phase == 1) begin
        @(posedge clk);
      end
      #(offset * period_ns);
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      clear_source();
      fork
        begin
          #((release_kind == 0 ? 16 : release_kind == 1 ? 32 : 40) * period_ns);
          axi_rst_n = 1'b1;
        end
        begin
          #(32 * period_ns);
          rst_n = 1'b1;
          core_release_axi_cycle = axi_cycle;
        end
      join
      wait_axi(1);
      read_register(ADDR_ID, data, result, "first access after both resets");
      check(G_RESET, result == int'(RESP_OKAY) || result == int'(RESP_SLVERR), "first access after both resets did not complete");
      wait_axi(12);
      check_reset_values(what);
      small_tile_after_reset(what);
    end
  endtask

  // ---------------------------------------------------------------------
  // Run: AXI error responses and same-cycle outcomes

  task automatic expect_response(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int want, input string what);
    int result;
    write_register(address, data, result, strobe, what);
    check(G_REGS, result == want, $sformatf("%s: response %0d, expected %0d", what, result, want));
  endtask

  task automatic expect_modulus(input int index, input logic [59:0] q, input string what);
    read_expect(mod_lo_address(index), q[31:0], 32'hFFFF_FFFF, G_REGS, {what, " (low word)"});
    read_expect(mod_hi_address(index), {4'd0, q[59:32]}, 32'hFFFF_FFFF, G_REGS, {what, " (high word)"});
  endtask

  task automatic unmapped(input logic [11:0] address);
    logic [31:0] data;
    int result;
    axi_read_raw(address, data, result);
    check(G_REGS, result == int'(RESP_SLVERR) && data == 32'd0,
          $sformatf("read of unmapped 0x%03h: response %0d data 0x%08h", address, result, data));
    axi_write_raw(address, 32'hFFFF_FFFF, result);
    check(G_REGS, result == int'(RESP_SLVERR), $sformatf("write to unmapped 0x%03h: response %0d", address, result));
  endtask

  task automatic run_axi_errors();
    logic [59:0] q;
    logic [59:0] q_old;
    logic [59:0] q_new;
    logic [31:0] data;
    int result;
    int okays;
    int tile;
    int tile_second;
    int tile_third;
    start_traffic_defaults();
    set_credit(CREDIT_PROMPT, 100);

    // reset values of every register
    check_reset_values("after power-up reset");
    for (int m = 0; m < 16; m++) begin
      expect_modulus(m, '0, $sformatf("MOD[%0d] after reset", m));
    end
    read_expect(ADDR_DESC, 32'd0, 32'hFFFF_FFFF, G_REGS, "DESC reads as 0");

    // moduli: high word with nothing staged, both orders, mismatched index
    expect_response(mod_hi_address(0), 32'd1, 4'hF, int'(RESP_SLVERR), "MOD_HI[0] with nothing staged");
    expect_modulus(0, '0, "MOD[0] unchanged");
    q = random_modulus();
    load_modulus(0, q);
    expect_modulus(0, q, "MOD[0] low then high");
    q = random_modulus();
    expect_response(mod_hi_address(1), {4'd0, q[59:32]}, 4'hF, int'(RESP_SLVERR), "MOD_HI[1] before its low word");
    write_ok(mod_lo_address(1), q[31:0]);
    expect_response(mod_hi_address(1), {4'd0, q[59:32]}, 4'hF, int'(RESP_OKAY), "MOD_HI[1] after its low word");
    expect_modulus(1, q, "MOD[1] high, low, high");
    write_ok(mod_lo_address(2), 32'h1234_5679);
    expect_response(mod_hi_address(3), 32'h0000_0100, 4'hF, int'(RESP_SLVERR), "MOD_HI[3] after MOD_LO[2]");
    expect_response(mod_hi_address(2), 32'h0000_0100, 4'hF, int'(RESP_SLVERR), "MOD_HI[2] after a refused high word");
    expect_modulus(2, '0, "MOD[2] unchanged");
    expect_modulus(3, '0, "MOD[3] unchanged");
    // all low words first, then the high words
    write_ok(mod_lo_address(4), 32'h0000_0011);
    write_ok(mod_lo_address(5), 32'h0000_0013);
    expect_response(mod_hi_address(4), 32'h0000_0001, 4'hF, int'(RESP_SLVERR), "MOD_HI[4] with MOD_LO[5] staged");
    expect_response(mod_hi_address(5), 32'h0000_0001, 4'hF, int'(RESP_SLVERR), "MOD_HI[5] after the staging emptied");
    expect_modulus(4, '0, "MOD[4] not torn");
    expect_modulus(5, '0, "MOD[5] not torn");
    // bits 31:28, even q, q below 3
    write_ok(mod_lo_address(6), 32'h0000_0001);
    expect_response(mod_hi_address(6), 32'h1000_0000, 4'hF, int'(RESP_SLVERR), "MOD_HI[6] with bit 28 set");
    write_ok(mod_lo_address(6), 32'h0000_0001);
    expect_response(mod_hi_address(6), 32'h8000_0000, 4'hF, int'(RESP_SLVERR), "MOD_HI[6] with bit 31 set");
    write_ok(mod_lo_address(7), 32'hFFFF_FFFE);
    expect_response(mod_hi_address(7), 32'h0FFF_FFFF, 4'hF, int'(RESP_SLVERR), "even q");
    write_ok(mod_lo_address(7), 32'h0000_0001);
    expect_response(mod_hi_address(7), 32'h0000_0000, 4'hF, int'(RESP_SLVERR), "q = 1");
    write_ok(mod_lo_address(7), 32'h0000_0000);
    expect_response(mod_hi_address(7), 32'h0000_0000, 4'hF, int'(RESP_SLVERR), "q = 0");
    write_ok(mod_lo_address(7), 32'h0000_0002);
    expect_response(mod_hi_address(7), 32'h0000_0000, 4'hF, int'(RESP_SLVERR), "q = 2");
    expect_modulus(6, '0, "MOD[6] unchanged");
    expect_modulus(7, '0, "MOD[7] unchanged");
    write_ok(mod_lo_address(7), 32'h0000_0003);
    expect_response(mod_hi_address(7), 32'h0000_0000, 4'hF, int'(RESP_OKAY), "q = 3");
    write_ok(mod_lo_address(6), 32'hFFFF_FFFF);
    expect_response(mod_hi_address(6), 32'h0FFF_FFFF, 4'hF, int'(RESP_OKAY), "q = 2^60 - 1");
    expect_modulus(6, 60'hFFF_FFFF_FFFF_FFFF, "MOD[6] = 2^60 - 1");
    expect_modulus(7, 60'd3, "MOD[7] = 3");

    // strobes other than 1111
    write_ok(mod_lo_address(8), 32'h0000_0101);
    expect_response(mod_lo_address(8), 32'h0000_0777, 4'b0011, int'(RESP_SLVERR), "MOD_LO[8] with strobe 0011");
    expect_response(mod_hi_address(8), 32'h0000_0001, 4'hF, int'(RESP_OKAY), "MOD_HI[8] after a refused low word");
    expect_modulus(8, 60'h1_0000_0101, "MOD[8] kept the staged word of the accepted write");
    expect_response(ADDR_CREDIT_LIMIT, 32'd9, 4'b1110, int'(RESP_SLVERR), "CREDIT_LIMIT with strobe 1110");
    expect_response(ADDR_CREDIT_LIMIT, 32'd9, 4'b0000, int'(RESP_SLVERR), "CREDIT_LIMIT with strobe 0000");
    expect_response(ADDR_CREDIT_LIMIT, 32'd9, 4'b0001, int'(RESP_SLVERR), "CREDIT_LIMIT with strobe 0001");
    read_expect(ADDR_CREDIT_LIMIT, 32'd16, 32'hFFFF_FFFF, G_REGS, "CREDIT_LIMIT unchanged by strobes");
    expect_response(ADDR_DESC, desc_word(0, 1, 1), 4'b0111, int'(RESP_SLVERR), "DESC with strobe 0111");
    expect_response(ADDR_ERROR, 32'd3, 4'b0001, int'(RESP_SLVERR), "ERROR with strobe 0001");
    read_expect(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, G_REGS, "nothing queued by a refused descriptor");

    // unmapped addresses
    unmapped(12'h014);
    unmapped(12'h018);
    unmapped(12'h0FC);
    unmapped(12'h180);
    unmapped(12'h184);
    unmapped(12'h800);
    unmapped(12'hFFC);
    expect_modulus(0, mod_value[0], "MOD[0] unchanged by unmapped writes");
    read_expect(ADDR_CREDIT_LIMIT, 32'd16, 32'hFFFF_FFFF, G_REGS, "CREDIT_LIMIT unchanged by unmapped writes");

    // credit limit 0
    expect_response(ADDR_CREDIT_LIMIT, 32'd0, 4'hF, int'(RESP_SLVERR), "CREDIT_LIMIT 0");
    read_expect(ADDR_CREDIT_LIMIT, 32'd16, 32'hFFFF_FFFF, G_REGS, "CREDIT_LIMIT kept after 0");
    expect_response(ADDR_CREDIT_LIMIT, 32'd255, 4'hF, int'(RESP_OKAY), "CREDIT_LIMIT 255");
    read_expect(ADDR_CREDIT_LIMIT, 32'd255, 32'hFFFF_FFFF, G_REGS, "CREDIT_LIMIT 255 read back");
    write_ok(ADDR_CREDIT_LIMIT, 32'd16);

    // descriptor rules
    expect_response(ADDR_DESC, desc_word(0, 0, 1), 4'hF, int'(RESP_SLVERR), "DESC with L = 0");
    expect_response(ADDR_DESC, desc_word(0, 129, 1), 4'hF, int'(RESP_SLVERR), "DESC with L = 129");
    expect_response(ADDR_DESC, desc_word(0, 255, 1), 4'hF, int'(RESP_SLVERR), "DESC with L = 255");
    expect_response(ADDR_DESC, desc_word(0, 1, 0), 4'hF, int'(RESP_SLVERR), "DESC with P = 0");
    expect_response(ADDR_DESC, desc_word(9, 1, 1), 4'hF, int'(RESP_SLVERR), "DESC of never-loaded modulus 9");
    expect_response(ADDR_DESC, desc_word(4, 1, 1), 4'hF, int'(RESP_SLVERR), "DESC of refused modulus 4");
    read_expect(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, G_REGS, "nothing queued by refused descriptors");

    // queue full, with no fill beats offered
    fill_enable = 1'b0;
    okays = 0;
    result = int'(RESP_OKAY);
    while (result == int'(RESP_OKAY) && okays < 8) begin
      add_source(1, 64'(mod_value[0]), KIND_BELOW_Q, -1);
      axi_write_raw(ADDR_DESC, desc_word(0, 1, 1), result);
      if (result == int'(RESP_OKAY)) begin
        okays++;
      end else begin
        source_count = source_count - 1;
      end
    end
    check(G_REGS, okays == 5 || okays == 6, $sformatf("%0d descriptors accepted before the queue was full, expected 4 queued plus 1 or 2 filling", okays));
    read_register(ADDR_STATUS, data, result, "queue full");
    check(G_REGS, data[2:0] == 3'd4 && int'(data[2:0]) + int'(data[5:4]) == okays && !data[8],
          $sformatf("STATUS 0x%08h with %0d descriptors accepted", data, okays));
    $display("CHECK axi_errors: %0d descriptors accepted with no fill, STATUS 0x%08h", okays, data);
    fill_enable = 1'b1;
    wait_drained(4000, "queue full");
    read_expect(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, G_REGS, "idle after the full queue");

    // torn-write attempt while a tile runs
    q_old = random_modulus();
    q_new = q_old ^ 60'h800_0000_0000_0000;
    q_new[0] = 1'b1;
    load_modulus(10, q_old);
    write_ok(ADDR_CREDIT_LIMIT, 32'd2);
    set_credit(CREDIT_RANDOM, 30);
    add_tile(10, 16, 3, KIND_BELOW_Q, tile);
    while (tile_filled[tile] < 8) begin
      @(posedge clk);
    end
    write_ok(mod_lo_address(10), q_new[31:0], "staged low word while a tile runs");
    add_tile(10, 4, 1, KIND_BELOW_Q, tile_second);
    while (tile_filled[tile_second] < 1) begin
      @(posedge clk);
    end
    check(G_REGS, !tile_either[tile_second], "bench: the staged word changed the model");
    expect_modulus(10, q_old, "committed modulus while a low word is staged");
    write_ok(mod_hi_address(10), {4'd0, q_new[59:32]}, "high word while tiles run");
    add_tile(10, 4, 1, KIND_BELOW_Q, tile_third);
    set_credit(CREDIT_PROMPT, 100);
    wait_drained(6000, "torn-write attempt");
    check(G_REGS, tile_q[tile] == 64'(q_old) && tile_q[tile_second] == 64'(q_old) && tile_q[tile_third] == 64'(q_new),
          "bench: tiles of the torn-write attempt took the wrong moduli");
    write_ok(ADDR_CREDIT_LIMIT, 32'd16);

    same_cycle_read_write();
    same_cycle_sweeps();
    chained_requests();
    address_sweep();
    check_error_flags("axi_errors end");
  endtask

  // Each handshake is followed at once by the next ARVALID, or AWVALID and WVALID, and responses are taken
  // at random. The protocol monitor fails any request accepted before the one ahead of it is answered.
  task automatic chained_requests();
    logic [11:0] reads [8];
    logic [11:0] writes [6];
    logic [31:0] values [6];
    logic [59:0] q;
    logic [31:0] data;
    int result;
    q = random_modulus();
    reads = '{ADDR_ID, ADDR_CREDIT_LIMIT, 12'h014, 12'h100, 12'h104, ADDR_STATUS, ADDR_DESC, 12'h108};
    writes = '{ADDR_CREDIT_LIMIT, 12'h110, 12'h114, 12'h014, ADDR_ERROR, ADDR_CREDIT_LIMIT};
    values = '{32'd22, q[31:0], {4'd0, q[59:32]}, 32'hFFFF_FFFF, 32'd0, 32'd16};
    ready_random = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 8; i++) begin
        read_chain = i < 7;
        read_chain_address = reads[(i + 1) % 8];
        read_register(reads[i], data, result, "chained read");
        check(G_AXI, result >= 0, "chained read did not complete");
      end
      read_chain = 1'b0;
      for (int i = 0; i < 6; i++) begin
        write_chain = i < 5;
        write_chain_address = writes[(i + 1) % 6];
        write_chain_data = values[(i + 1) % 6];
        write_register(writes[i], values[i], result, 4'hF, "chained write");
        check(G_AXI, result >= 0, "chained write did not complete");
      end
      write_chain = 1'b0;
    end
    ready_random = 1'b0;
    expect_modulus(2, q, "MOD[2] written by chained writes");
    read_expect(ADDR_CREDIT_LIMIT, 32'd16, 32'hFFFF_FFFF, G_REGS, "CREDIT_LIMIT after chained writes");
  endtask

  // Each listed address is tried with one address bit flipped. An unlisted result gets SLVERR, reads as 0
  // while every register holds a value other than 0, and changes nothing when written.
  task automatic address_sweep();
    logic [11:0] listed [37];
    logic [11:0] address;
    bit tried [4096];
    logic [31:0] data;
    logic [59:0] q;
    int result;
    int count;
    start_traffic_defaults();
    set_credit(CREDIT_PROMPT, 100);
    listed[0] = ADDR_ID;
    listed[1] = ADDR_STATUS;
    listed[2] = ADDR_ERROR;
    listed[3] = ADDR_CREDIT_LIMIT;
    listed[4] = ADDR_DESC;
    for (int i = 0; i < 32; i++) begin
      listed[5 + i] = ADDR_MOD_BASE + 12'(4 * i);
    end
    for (int a = 0; a < 4096; a++) begin
      tried[a] = 1'b0;
    end
    for (int m = 0; m < 16; m++) begin
      load_modulus(m, random_modulus());
    end
    write_ok(ADDR_CREDIT_LIMIT, 32'd23);

    // both error flags, from an early fill_last and residues at or above q
    add_source(1, 64'(mod_value[0]), KIND_AT_OR_ABOVE_Q, -1);
    source_last_at[(source_count - 1) % MAX_SOURCE] = 0;
    write_ok(ADDR_DESC, desc_word(0, 1, 1), "tile that raises both error flags");
    wait_drained(2000, "tile that raises both error flags");
    check(G_ERROR, expect_range && expect_framing, "bench: the tile did not raise both error flags");
    check_error_flags("before the address sweep");

    // a staged low word that the sweep must leave in place
    q = random_modulus();
    write_ok(mod_lo_address(5), q[31:0], "low word staged across the sweep");
    fill_enable = 1'b0;
    count = 0;
    for (int i = 0; i < 37; i++) begin
      for (int b = 0; b < 12; b++) begin
        address = listed[i] ^ (12'd1 << b);
        if (!mapped(address) && !tried[address]) begin
          tried[address] = 1'b1;
          count++;
          read_register(address, data, result, "with one address bit flipped");
          axi_write_raw(address, 32'hFFFF_FFFF, result);
          check(G_REGS, result == int'(RESP_SLVERR), $sformatf("write of 1s to unlisted 0x%03h: response %0d", address, result));
          axi_write_raw(address, desc_word(1, 1, 1), result);
          check(G_REGS, result == int'(RESP_SLVERR), $sformatf("descriptor word to unlisted 0x%03h: response %0d", address, result));
        end
      end
    end
    fill_enable = 1'b1;
    check_error_flags("after the address sweep");
    read_expect(ADDR_CREDIT_LIMIT, 32'd23, 32'hFFFF_FFFF, G_REGS, "CREDIT_LIMIT after the address sweep");
    read_expect(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, G_REGS, "nothing queued by the address sweep");
    for (int m = 0; m < 16; m++) begin
      expect_modulus(m, mod_value[m], $sformatf("MOD[%0d] after the address sweep", m));
    end
    expect_response(mod_hi_address(5), {4'd0, q[59:32]}, 4'hF, int'(RESP_OKAY), "MOD_HI[5] with the word staged before the sweep");
    expect_modulus(5, q, "MOD[5] committed after the address sweep");
    clear_error_flags();
    write_ok(ADDR_CREDIT_LIMIT, 32'd16);
    $display("CHECK axi_errors: %0d unlisted addresses one bit from a listed one read and written twice each", count);
  endtask

  // A read and a write of one register accepted on one edge: the read sees the old value
  task automatic same_cycle_read_write();
    int write_result;
    int write_expected;
    int read_result;
    int read_expected;
    logic [31:0] data;
    logic [31:0] value;
    bit known;
    bit met;
    met = 1'b0;
    for (int attempt = 0; attempt < 5 && !met; attempt++) begin
      write_ok(ADDR_CREDIT_LIMIT, 32'd20 + 32'(attempt));
      fork
        begin
          wait_axi(attempt == 2 ? 1 : attempt == 4 ? 2 : 0);
          axi_write(ADDR_CREDIT_LIMIT, 32'd40 + 32'(attempt), 4'hF, write_result, write_expected);
        end
        begin
          wait_axi(attempt == 1 ? 1 : attempt == 3 ? 2 : 0);
          axi_read(ADDR_CREDIT_LIMIT, data, read_result, read_expected, value, known);
        end
      join
      if (last_write_accept_axi == last_read_accept_axi) begin
        met = 1'b1;
        check(G_SAME_CYCLE, read_result == int'(RESP_OKAY) && data == 32'd20 + 32'(attempt),
              $sformatf("read and write of CREDIT_LIMIT on one edge: read %0d, expected the old %0d", data, 20 + attempt));
      end
      check(G_SAME_CYCLE, write_result == int'(RESP_OKAY), "write beside a read was refused");
    end
    check(G_SAME_CYCLE, met, $sformatf("a read and a write raised together were never accepted on one edge (write at %0d, read at %0d)",
                                       last_write_accept_axi, last_read_accept_axi));
    read_expect(ADDR_CREDIT_LIMIT, 32'(limit_model), 32'hFFFF_FFFF, G_SAME_CYCLE, "write beside a read took effect");
    write_ok(ADDR_CREDIT_LIMIT, 32'd16);
  endtask

  // Two events raced over a range of clk offsets. The bench cannot see the
  // internal cycle of either, so it checks that exactly one switch between
  // the two legal outcomes appears, and that each outcome is consistent.
  int sweep_outcome [16];

  task automatic report_sweep(input string what, input int points, input int early_outcome);
    int switches;
    string text;
    switches = 0;
    text = "";
    for (int i = 0; i < points; i++) begin
      text = {text, $sformatf("%0d", sweep_outcome[i])};
      if (i > 0 && sweep_outcome[i] != sweep_outcome[i - 1]) begin
        switches++;
      end
    end
    check(G_SAME_CYCLE, switches == 1 && sweep_outcome[0] == early_outcome,
          $sformatf("%s: outcomes over the offsets %s, expected one switch from %0d", what, text, early_outcome));
    $display("CHECK same-cycle %s: outcomes over offsets %s", what, text);
  endtask

  // Both buffers held: a long tile stalled by credit, the next one filled,
  // and the given descriptors queued behind them
  int race_long_tile;

  task automatic race_setup(input int queued, input int head_index);
    int tile;
    fill_enable = 1'b1;
    hold_beat = 1 << 30;
    set_credit(CREDIT_STALL, 0);
    add_tile(11, 16, 8, KIND_BELOW_Q, race_long_tile);
    add_tile(11, 1, 1, KIND_BELOW_Q, tile);
    wait (tile_filled[tile] == 4);
    wait_clk(120);
    for (int i = 0; i < queued; i++) begin
      add_tile_quiet(i == 0 ? head_index : 11, 1, 1, KIND_BELOW_Q);
    end
    wait_clk(10);
  endtask

  // Start a write at axi_clk edge start_edge and release the stalled tile
  // so that the next fill starts near the write's acceptance plus offset
  task automatic race_write(input logic [11:0] address, input logic [31:0] data, input int offset,
                            input int accept_latency, input int ready_delay, output int result);
    longint start_edge;
    longint release_cycle;
    int expected;
    start_edge = last_axi_edge + 2 * ((ready_delay + 40) / 2);
    release_cycle = start_edge + accept_latency - ready_delay + offset;
    fork
      begin
        while (cycle < release_cycle) begin
          @(posedge clk);
        end
        set_credit(CREDIT_PROMPT, 100);
      end
      begin
        while (cycle < start_edge - 1) begin
          @(posedge clk);
        end
        axi_write(address, data, 4'hF, result, expected);
        if (desc_tentative && result != int'(RESP_OKAY)) begin
          tiles_pushed = tiles_pushed - 1;
        end
      end
    join
  endtask

  task automatic same_cycle_sweeps();
    int result;
    int tile_m;
    int accept_latency;
    int ready_delay;
    longint released;
    logic [31:0] data;
    logic [59:0] q_old;
    logic [59:0] q_new;
    int offset;
    longint start_edge;

    set_credit(CREDIT_PROMPT, 100);
    write_ok(ADDR_CREDIT_LIMIT, 32'd16);
    load_modulus(11, random_modulus());

    // clk edges from a write's start to its acceptance
    write_ok(ADDR_ERROR, 32'd0);
    accept_latency = int'(last_write_accept_clk - (last_axi_edge - 2 * (axi_cycle - last_write_start_axi)));
    // clk edges from the release of a stalled tile to fill_ready for the next
    race_setup(1, 11);
    released = cycle;
    set_credit(CREDIT_PROMPT, 100);
    fill_ready_rise = -1;
    wait (fill_ready_rise > 0);
    ready_delay = int'(fill_ready_rise - released);
    wait_drained(3000, "race calibration");
    $display("CHECK same-cycle: a write is accepted %0d clk edges after it starts; fill_ready rises %0d clk edges after a stalled tile is released",
             accept_latency, ready_delay);

    // ERROR.FRAMING written 1 as a framing error arrives
    for (int point = 0; point < 16; point++) begin
      offset = point - 4;
      fill_enable = 1'b1;
      add_source(1, 64'(mod_value[11]), KIND_BELOW_Q, -1);
      source_last_at[(source_count - 1) % MAX_SOURCE] = 1000;
      hold_beat = 3;
      hold_until = cycle + 100000;
      write_ok(ADDR_DESC, desc_word(11, 1, 1));
      wait (tile_filled[tiles_pushed - 1] == 3);
      wait_clk(4);
      start_edge = last_axi_edge + 40;
      hold_until = start_edge + accept_latency + offset;
      while (cycle < start_edge - 1) begin
        @(posedge clk);
      end
      write_ok(ADDR_ERROR, 32'h2, "ERROR.FRAMING clear in the race");
      wait_drained(500, "framing race");
      read_register(ADDR_ERROR, data, result, "after the framing race");
      sweep_outcome[point] = int'(data[1]);
      hold_beat = 1 << 30;
      expect_framing = 1'b0;
      clear_error_flags();
    end
    report_sweep("ERROR.FRAMING cleared as a framing error arrives (1 = bit kept)", 16, 0);

    // descriptor write with four queued, as the next fill starts
    for (int point = 0; point < 16; point++) begin
      offset = point;
      race_setup(4, 11);
      add_source(1, 64'(mod_value[11]), KIND_BELOW_Q, -1);
      race_write(ADDR_DESC, desc_word(11, 1, 1), offset, accept_latency, ready_delay, result);
      if (result != int'(RESP_OKAY)) begin
        source_count = source_count - 1;
      end
      sweep_outcome[point] = result == int'(RESP_OKAY) ? 1 : 0;
      wait_drained(4000, "queue race");
    end
    report_sweep("DESC written with four queued as a fill starts (1 = OKAY)", 16, 1);

    // MOD_HI committed as a tile of that index starts its fill
    for (int point = 0; point < 16; point++) begin
      offset = point;
      q_old = random_modulus();
      q_new = q_old ^ 60'h400_0000_0000_0000;
      load_modulus(12, q_old);
      race_setup(1, 12);
      tile_m = tiles_pushed - 1;
      write_ok(mod_lo_address(12), q_new[31:0]);
      race_write(mod_hi_address(12), {4'd0, q_new[59:32]}, offset, accept_latency, ready_delay, result);
      check(G_SAME_CYCLE, result == int'(RESP_OKAY), "MOD_HI in the race was refused");
      wait_drained(4000, "modulus race");
      check(G_SAME_CYCLE, !tile_either[tile_m], "bench: the racing tile's modulus was not resolved");
      sweep_outcome[point] = tile_q[tile_m] == 64'(q_old) ? 1 : 0;
    end
    report_sweep("MOD_HI committed as its tile's fill starts (1 = old value)", 16, 1);
    hold_beat = 1 << 30;
    set_credit(CREDIT_PROMPT, 100);
  endtask

  // ---------------------------------------------------------------------
  // Run: residues at and above q

  task automatic run_range();
    logic [63:0] q;
    logic [63:0] x;
    int tile;
    int mismatches;
    start_traffic_defaults();
    set_credit(CREDIT_PROMPT, 100);
    $readmemh("tests/cases/digit_vectors.hex", vectors);

    // the bench's digit function against the reference model
    mismatches = 0;
    for (int v = 0; v < 512; v++) begin
      if (lane_word(vectors[v][127:64], vectors[v][191:128]) != vectors[v][63:0]) begin
        mismatches++;
      end
    end
    check(G_DIGITS, mismatches == 0, $sformatf("%0d of 512 reference vectors disagree with the bench's digit function", mismatches));

    // in range only: no error
    load_modulus(0, 60'hFFF_FFFF_FFFF_FFFF);
    add_tile_quiet(0, 2, 1, KIND_BELOW_Q);
    load_modulus(1, 60'd3);
    add_tile_quiet(1, 1, 2, KIND_BELOW_Q);
    wait_drained(2000, "in-range residues");
    check(G_ERROR, !expect_range, "bench: an in-range tile had residues at or above q");
    check_error_flags("after in-range residues only");

    // every vector group: q - 1, q, q + 1, 2^64 - 1 and random residues
    for (int group = 0; group < 8; group++) begin
      q = vectors[64 * group][191:128];
      load_modulus(2 + group, q[59:0]);
      add_tile(2 + group, 1, 1, KIND_VECTORS, tile, group);
      wait_drained(1000, $sformatf("vector group %0d", group));
      check(G_ERROR, expect_range, "bench: a vector group had no residue at or above q");
      check_error_flags($sformatf("after vector group %0d (q 0x%015h)", group, q));
      clear_error_flags();
      check_error_flags("ERROR.RANGE cleared");
    end

    // residues at or above q through every lane, with random moduli
    for (int i = 0; i < 2; i++) begin
      load_modulus(12 + i, random_modulus());
      add_tile_quiet(12 + i, 3, 1, KIND_AT_OR_ABOVE_Q);
      add_tile_quiet(12 + i, 2, 2, KIND_ANY);
    end
    wait_drained(3000, "random residues at or above q");
    check_error_flags("after random residues at or above q");
    clear_error_flags();

    // the lanes still hold residues at or above q: a cleared flag stays clear while idle and over a tile
    // wholly below q
    wait_clk(60);
    check_error_flags("ERROR.RANGE cleared, idle after residues at or above q");
    add_tile_quiet(12, 4, 1, KIND_BELOW_Q);
    wait_drained(2000, "in-range tile after residues at or above q");
    check(G_ERROR, !expect_range, "bench: the in-range tile had residues at or above q");
    wait_clk(60);
    check_error_flags("after an in-range tile following residues at or above q");
    $display("CHECK range: 512 reference vectors over 8 moduli (3, 2^60 - 1 and others) streamed and matched");
    stream_boundary_tiles();
  endtask

  // Boundary tiles of the reference model. Each row fills one line, and each tile streams alone, so that
  // with no fill pending every window starts at a multiple of 8 and the row reaches every lane of every
  // slice. Each tile lies wholly below q or wholly at or above it, which ERROR.RANGE shows.
  task automatic stream_boundary_tiles();
    logic [63:0] q;
    int tiles;
    int rows;
    int mismatches;
    int missed;
    int tile;
    $readmemh("tests/cases/boundary_vectors.hex", boundary);
    rows = 0;
    mismatches = 0;
    while (rows < BOUNDARY_ROWS && boundary[rows][191:128] != 64'd0) begin
      if (lane_word(boundary[rows][127:64], boundary[rows][191:128]) != boundary[rows][63:0]) begin
        mismatches++;
      end
      rows++;
    end
    tiles = rows / BOUNDARY_LINES;
    check(G_DIGITS, tiles > 0 && rows % BOUNDARY_LINES == 0, $sformatf("boundary file holds %0d rows", rows));
    check(G_DIGITS, mismatches == 0, $sformatf("%0d of %0d boundary rows disagree with the bench's digit function", mismatches, rows));

    for (int b = 0; b < tiles; b++) begin
      q = boundary[BOUNDARY_LINES * b][191:128];
      load_modulus(b % 16, q[59:0]);
      add_tile(b % 16, BOUNDARY_LINES, 1, KIND_BOUNDARY, tile, b);
      wait_drained(2000, $sformatf("boundary tile %0d", b));
      check(G_ERROR, expect_range == (boundary[BOUNDARY_LINES * b][127:64] >= q),
            $sformatf("bench: boundary tile %0d mixes residues below and at or above q", b));
      check_error_flags($sformatf("after boundary tile %0d (q 0x%015h)", b, q));
      clear_error_flags();
    end

    missed = 0;
    for (int r = 0; r < rows; r++) begin
      if (boundary_hits[r] != '1) begin
        missed++;
        if (missed <= 4) begin
          fail(G_DIGITS, $sformatf("boundary row %0d reached the slices and lanes 0x%016h only", r, boundary_hits[r]));
        end
      end
    end
    check(G_DIGITS, missed == 0, $sformatf("%0d boundary rows missed some lane of some slice", missed));
    $display("CHECK range: %0d boundary tiles of %0d rows each streamed, every row on all 64 lanes", tiles, BOUNDARY_LINES);
  endtask

  // ---------------------------------------------------------------------
  // Run: framing of the digit stream

  task automatic run_framing();
    int sizes_lines [8];
    int sizes_passes [8];
    start_traffic_defaults();
    set_credit(CREDIT_PROMPT, 100);
    for (int m = 0; m < 3; m++) begin
      load_modulus(m, random_modulus());
    end

    // one-line tiles back to back
    for (int t = 0; t < 4; t++) begin
      add_tile_quiet(t % 3, 1, 1, KIND_BELOW_Q);
    end
    add_tile_quiet(0, 1, 3, KIND_BELOW_Q);
    wait_drained(2000, "one-line tiles");

    // 128 lines, one pass, with the next tile filling
    add_tile_quiet(1, 128, 1, KIND_BELOW_Q);
    add_tile_quiet(2, 128, 1, KIND_BELOW_Q);
    add_tile_quiet(0, 1, 1, KIND_BELOW_Q);
    add_tile_quiet(1, 128, 2, KIND_BELOW_Q);
    wait_drained(6000, "128-line tiles");

    // credit stalls, fill gaps and odd lengths
    sizes_lines = '{1, 3, 5, 2, 7, 1, 16, 1};
    sizes_passes = '{2, 2, 1, 3, 1, 1, 2, 4};
    write_ok(ADDR_CREDIT_LIMIT, 32'd3);
    for (int s = 0; s < SLICES; s++) begin
      credit_mode[s] = CREDIT_RANDOM;
      credit_percent[s] = 15 + 10 * s;
    end
    fill_gap_percent = 30;
    for (int t = 0; t < 8; t++) begin
      wait_room(2, 8000);
      add_tile_quiet(t % 3, sizes_lines[t], sizes_passes[t], KIND_BELOW_Q);
    end
    wait_drained(10000, "credit stalls");
    for (int s = 0; s < SLICES; s++) begin
      check(G_DIGITS, slice_residues[s] == slice_residues[0], "slices delivered different residue totals");
    end
    $display("CHECK framing: %0d tiles, %0d residues per slice, %0d beats on slice 0", tiles_pushed - tile_base,
             slice_residues[0], slice_beats[0]);
    check_error_flags("framing end");
  endtask

  // ---------------------------------------------------------------------
  // Run: first beat after the last fill beat

  task automatic run_latency();
    int lines [5];
    int tile;
    int worst;
    int latency;
    start_traffic_defaults();
    set_credit(CREDIT_PROMPT, 100);
    load_modulus(0, random_modulus());
    lines = '{1, 2, 8, 128, 4};
    worst = 0;
    for (int i = 0; i < 5; i++) begin
      if (i == 4) begin
        // last beat held back, so the slices wait for it alone
        hold_beat = 15;
        hold_until = cycle + 60;
      end
      add_tile(0, lines[i], 1, KIND_BELOW_Q, tile);
      wait_drained(3000, "latency tile");
      hold_beat = 1 << 30;
      for (int s = 0; s < SLICES; s++) begin
        latency = int'(tile_first_beat[tile][s] - tile_fill_last[tile]);
        if (latency > worst) begin
          worst = latency;
        end
        check(G_LATENCY, latency <= 18,
              $sformatf("L = %0d: slice %0d sent its first beat %0d cycles after the last fill beat", lines[i], s, latency));
      end
    end
    $display("CHECK latency: worst %0d cycles from the last fill beat to a slice's first beat (limit 18)", worst);
  endtask

  // ---------------------------------------------------------------------
  // Run: random traffic

  task automatic run_random(input int seed);
    int choice;
    int index;
    int lines;
    int busy [16];
    start_traffic_defaults();
    for (int m = 0; m < 16; m++) begin
      load_modulus(m, random_modulus());
    end
    for (int step = 0; step < 60; step++) begin
      choice = random_range(0, 9);
      if (choice < 5) begin
        wait_room(3, 20000);
        index = random_range(0, 7);
        choice = random_range(0, 9);
        lines = choice < 4 ? random_range(1, 4) : choice < 8 ? random_range(5, 32) : random_range(33, 128);
        add_tile_quiet(index, lines, random_range(1, 4), KIND_BELOW_Q);
      end else if (choice == 5) begin
        for (int s = 0; s < SLICES; s++) begin
          credit_mode[s] = random_range(0, 3) == 0 ? CREDIT_PROMPT : CREDIT_RANDOM;
          credit_percent[s] = random_range(5, 100);
        end
      end else if (choice == 6) begin
        write_ok(ADDR_CREDIT_LIMIT, 32'(random_range(1, 24)), "random limit");
      end else if (choice == 7) begin
        fill_gap_percent = random_range(0, 60);
      end else if (choice == 8) begin
        // reload an index that no unfinished tile uses
        index = random_range(8, 15);
        load_modulus(index, random_modulus());
      end else begin
        wait_clk(random_range(1, 200));
      end
    end
    set_credit(CREDIT_PROMPT, 100);
    fill_gap_percent = 0;
    wait_drained(40000, "random");
    check_error_flags("random end");
    read_expect(ADDR_STATUS, STATUS_RESET, 32'hFFFF_FFFF, G_REGS, "idle at the end");
    $display("CHECK random: seed %0d, %0d tiles, %0d residues per slice", seed, tiles_pushed - tile_base, slice_residues[0]);
  endtask

  // ---------------------------------------------------------------------
  // Verdict

  function automatic void finish_run();
    for (int g = 0; g < GROUPS; g++) begin
      if (checks[g] > 0) begin
        $display("CHECK %s: %0d checks, %0d failed", group_name[g], checks[g], failures[g]);
      end
    end
    if (failures_total == 0 && checks[G_DRAIN] + checks[G_REGS] > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in run %s", failures_total, test_name);
    end
    $finish;
  endfunction

  // ---------------------------------------------------------------------
  // Main sequence

  initial begin
    int seed;
    monitors_on = 1'b0;
    failures_total = 0;
    for (int g = 0; g < GROUPS; g++) begin
      checks[g] = 0;
      failures[g] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed) * 64'h1000_0000_01B3 + 64'(test_name.len());
    watchdog_cycles = 200000;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_last = 1'b0;
    fill_data = '0;
    fill_valid_next = 1'b0;
    fill_last_next = 1'b0;
    fill_data_next = '0;
    fill_data_next_id = -1;
    fill_data_next_beat = -1;
    credit_return = '0;
    credit_next = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    bready_want = 1'b1;
    rready_want = 1'b1;
    bready_level = 1'b1;
    rready_level = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    keep_owed_credit = 1'b0;
    tiles_pushed = 0;
    source_head = 0;
    source_count = 0;
    source_beat = 0;
    desc_group_next = -1;
    desc_boundary_next = -1;
    total_fill_beats = 0;
    last_fill_accept = -1;
    core_release_axi_cycle = -1;
    last_write_accept_axi = -1;
    last_read_accept_axi = -1;
    write_open = 1'b0;
    read_open = 1'b0;
    write_open_in_core_reset = 1'b0;
    read_open_in_core_reset = 1'b0;
    core_reset_axi_edges = 0;
    prev_awready = 1'b0;
    prev_arready = 1'b0;
    prev_bvalid = 1'b0;
    prev_rvalid = 1'b0;
    prev_bready = 1'b1;
    prev_rready = 1'b1;
    prev_axi_reset = 1'b1;
    desc_tentative = 1'b0;
    write_either_applies = 1'b0;
    write_chain = 1'b0;
    read_chain = 1'b0;
    ready_random = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      credit_mode[s] = CREDIT_PROMPT;
      credit_percent[s] = 100;
      credit_force[s] = 1'b0;
      credit_owed[s] = 0;
      held_known[s] = 1'b0;
      slice_residues[s] = 0;
      slice_beats[s] = 0;
    end
    start_traffic_defaults();
    fill_enable = 1'b0;
    core_model_reset();
    clear_statistics();
    for (int v = 0; v < 512; v++) begin
      vectors[v] = '0;
    end
    for (int r = 0; r < BOUNDARY_ROWS; r++) begin
      boundary[r] = '0;
      boundary_hits[r] = '0;
    end

    // power-up reset of both domains
    repeat (40) @(posedge clk);
    #(0.3 * period_ns);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    monitors_on = 1'b1;
    repeat (20) @(posedge clk);

    case (test_name)
      "workload": run_workload();
      "credit": run_credit();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "axi_errors": run_axi_errors();
      "range": run_range();
      "framing": run_framing();
      "latency": run_latency();
      "random": run_random(seed);
      default: fail(G_DRAIN, $sformatf("unknown test %s", test_name));
    endcase
    wait_clk(20);
    finish_run();
  end

endmodule
