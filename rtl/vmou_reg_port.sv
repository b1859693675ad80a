// ============================================================================
// vmou_reg_port.sv
// Register port, clock crossings and register bank
// ============================================================================

module vmou_reg_port #(
  parameter int ENTRIES = 64
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rg_req,
  input  logic        rg_write,
  input  logic [7:0]  rg_addr,
  input  logic [31:0] rg_wdata,
  output logic        rg_ack,
  output logic [31:0] rg_rdata,
  input  logic        ev_alloc,
  input  logic        ev_commit,
  input  logic [1:0]  ev_snoop_hit,
  input  logic        ev_replay,
  input  logic [6:0]  stat_in_use,
  input  logic [7:0]  stat_hold,
  input  logic [7:0]  stat_parked,
  input  logic        stat_replay_pending,
  input  logic        stat_store_pending,
  input  logic [79:0] stat_domain_count,
  output logic        ctrl_intake_stop
);

  logic        cfg_rst_n_sync;
  logic        cfg_rst;
  logic        req_cfg;
  logic        write_cfg;
  logic [7:0]  addr_cfg;
  logic [31:0] wdata_cfg;
  logic        ack_cfg;
  logic        ack_port;
  logic [31:0] rdata_cfg;

  logic        port_rst_n;
  logic        port_rst;
  logic        req_core;
  logic        ack_core;
  logic        bank_hold;
  logic        access;
  logic        served_q;
  logic        confirmed_q;
  logic        rdata_clk;
  logic [31:0] rdata_core;
  logic [31:0] bank_rdata;

  // ==========================================================================
  // cfg_clk side
  // ==========================================================================

  vmou_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_rst_n_sync)
  );

  assign cfg_rst = ~cfg_rst_n_sync;

  // port registers
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_cfg <= 1'b0;
    end else begin
      req_cfg <= rg_req;
    end
  end

  // The qualified fields load only with a new request and then hold, so
  // that whatever the requester drives in its own reset never reaches a
  // bank access still under way on the core side.
  always_ff @(posedge cfg_clk) begin
    if (rg_req & ~req_cfg) begin
      write_cfg <= rg_write;
      addr_cfg  <= rg_addr;
      wdata_cfg <= rg_wdata;
    end
  end

  // acknowledge crossing
  vmou_sync u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (ack_core),
    .q   (ack_cfg)
  );

  // read data
  // rdata_core holds from before ack_core rises until the next request, so it
  // is taken once, in the cycle the synchronized acknowledge is first seen,
  // and rg_ack follows a cycle later with the data already in place.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ack_port <= 1'b0;
    end else begin
      ack_port <= ack_cfg;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      rdata_cfg <= 32'd0;
    end else if (ack_cfg & ~ack_port) begin
      rdata_cfg <= rdata_core;
    end
  end

  assign rg_ack   = ack_port & cfg_rst_n;
  assign rg_rdata = rdata_cfg;

  // ==========================================================================
  // core_clk side
  // ==========================================================================

  // The port registers follow cfg_rst_n, not the core reset, so that a
  // handshake in progress survives a core reset.
  vmou_reset_sync u_port_reset (
    .clk       (core_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (port_rst_n)
  );

  assign port_rst = ~port_rst_n;

  // request crossing
  vmou_sync u_req_sync (
    .clk (core_clk),
    .rst (port_rst),
    .d   (req_cfg),
    .q   (req_core)
  );

  // The core reset is asserted between edges, so the access decision takes it
  // through two core_clk flops, and every element that samples the decision
  // sees the same value at an edge.
  vmou_sync u_bank_hold_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (rst),
    .q   (bank_hold)
  );

  // one access per request, held off while the bank is in reset
  assign access = req_core & ~ack_core & ~served_q & ~confirmed_q & ~bank_hold;

  // The bank's registers take the core reset at their own edges within the
  // first two after its assertion, which bank_hold shows one or two edges
  // later. An access is acknowledged only if bank_hold stayed low for the two
  // edges after it; otherwise it met a bank in reset and is made again once
  // the reset has ended. These flops have no reset of their own: the port
  // reset clears the synchronized request, and they follow it within two
  // edges, whereas a port reset reaching them at different edges could let
  // one request make two accesses.
  always_ff @(posedge core_clk) begin
    served_q    <= access;
    confirmed_q <= served_q & ~bank_hold;
  end

  always_ff @(posedge core_clk) begin
    if (confirmed_q & ~bank_hold) begin
      ack_core <= 1'b1;
    end else if (!req_core) begin
      ack_core <= 1'b0;
    end
  end

  // read data
  vmou_clock_gate u_rdata_gate (
    .clk         (core_clk),
    .enable      (access | port_rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (port_rst) begin
      rdata_core <= 32'd0;
    end else begin
      rdata_core <= bank_rdata;
    end
  end

  // register bank
  vmou_regs #(
    .ENTRIES (ENTRIES)
  ) u_regs (
    .core_clk            (core_clk),
    .rst                 (rst),
    .write               (access & write_cfg),
    .addr                (addr_cfg),
    .wdata               (wdata_cfg),
    .rdata               (bank_rdata),
    .ev_alloc            (ev_alloc),
    .ev_commit           (ev_commit),
    .ev_snoop_hit        (ev_snoop_hit),
    .ev_replay           (ev_replay),
    .stat_in_use         (stat_in_use),
    .stat_hold           (stat_hold),
    .stat_parked         (stat_parked),
    .stat_replay_pending (stat_replay_pending),
    .stat_store_pending  (stat_store_pending),
    .stat_domain_count   (stat_domain_count),
    .ctrl_intake_stop    (ctrl_intake_stop)
  );

endmodule
