// The AXI4-Lite channels run on axi_clk and hold one write and one read at a time. An accepted request is
// handed to the register file on clk as a level that stays high until the register file raises its done
// flag, and the done flag falls again once the request has dropped; both clocks are synchronous, so these
// paths are timed and need no synchronizer. axi_rst_n clears only this module, and the readies, BVALID and
// RVALID fall with the pin itself because the synchronized copy arrives two edges later.
module ksd_axi_channel (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_request,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic        write_strobe_full,
  input  logic        write_done,
  input  logic        write_error,
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic        read_done,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  // Reset and core state on axi_clk
  logic axi_running;
  logic core_running;

  ksd_sync_2ff u_axi_reset_sync (
    .clk      (axi_clk),
    .async_in (axi_rst_n),
    .sync_out (axi_running)
  );

  ksd_sync_2ff u_core_reset_sync (
    .clk      (axi_clk),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  // Write channel
  logic write_ready_q;
  logic write_accepted;
  logic write_confirmed;
  logic bvalid_q;
  logic bresp_error;

  wire write_accept = write_ready_q && core_running;
  wire write_idle = !write_ready_q && !write_accepted && !write_confirmed && !write_request && !bvalid_q
                    && !write_done;

  // The request reaches clk two edges after the handshake. An axi_rst_n that drops the readies at the pin
  // just before that handshake has cleared this module by then, so a write the master never saw
  // accepted cannot take effect.
  always_ff @(posedge axi_clk) begin
    if (!axi_running) begin
      write_ready_q <= 1'b0;
      write_accepted <= 1'b0;
      write_confirmed <= 1'b0;
      write_request <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      write_ready_q <= s_axi_awvalid && s_axi_wvalid && write_idle;
      write_accepted <= write_accept;
      write_confirmed <= write_accepted;
      if (write_confirmed)
        write_request <= 1'b1;
      else if (write_done)
        write_request <= 1'b0;
      if (write_request && write_done)
        bvalid_q <= 1'b1;
      else if (s_axi_bready)
        bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      write_address <= s_axi_awaddr;
      write_data <= s_axi_wdata;
      write_strobe_full <= &s_axi_wstrb;
    end
  end

  // The response bits are cleared with the channel, so BRESP and RRESP are known from reset on
  always_ff @(posedge axi_clk) begin
    if (!axi_running)
      bresp_error <= 1'b0;
    else if (write_request && write_done)
      bresp_error <= write_error;
  end

  // Read channel
  logic read_ready_q;
  logic rvalid_q;
  logic rresp_error;

  wire read_accept = read_ready_q && core_running;
  wire read_idle = !read_ready_q && !read_request && !rvalid_q && !read_done;

  always_ff @(posedge axi_clk) begin
    if (!axi_running) begin
      read_ready_q <= 1'b0;
      read_request <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      read_ready_q <= s_axi_arvalid && read_idle;
      if (read_accept)
        read_request <= 1'b1;
      else if (read_done)
        read_request <= 1'b0;
      if (read_request && read_done)
        rvalid_q <= 1'b1;
      else if (s_axi_rready)
        rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept)
      read_address <= s_axi_araddr;
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_running)
      rresp_error <= 1'b0;
    else if (read_request && read_done)
      rresp_error <= read_error;
  end

  always_ff @(posedge axi_clk) begin
    if (read_request && read_done)
      s_axi_rdata <= read_data;
  end

  // Port gates. While the core is in reset the readies stay low at the pins and nothing is accepted.
  assign s_axi_awready = write_ready_q && core_running && axi_rst_n;
  assign s_axi_wready = write_ready_q && core_running && axi_rst_n;
  assign s_axi_bvalid = bvalid_q && axi_rst_n;
  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_arready = read_ready_q && core_running && axi_rst_n;
  assign s_axi_rvalid = rvalid_q && axi_rst_n;
  assign s_axi_rresp = {rresp_error, 1'b0};

endmodule
