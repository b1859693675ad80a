// =============================================================================
// reset_check_tb.sv
// Four-state check of the outputs through reset
// =============================================================================

`timescale 1ns/1ps

module reset_check_tb;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  localparam real CORE_PERIOD  = 1.149;
  localparam real CFG_PERIOD   = 5.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  AFTER_CYCLES = 300;

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n  = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = 'x;
  logic [8:0]   scan_out;
  logic         vi_valid = 1'b0;
  logic [159:0] vi_op = 'x;
  logic         vi_ready;
  logic         cm_valid;
  logic [5:0]   cm_entry;
  logic [22:0]  cm_tag;
  logic [2:0]   cm_kind;
  logic         sn_inv0_valid = 1'b0;
  logic         sn_inv1_valid = 1'b0;
  logic [33:0]  sn_inv0_line = 'x;
  logic [33:0]  sn_inv1_line = 'x;
  logic [1:0]   sn_ack;
  logic [1:0]   sn_hit;
  logic         ls_iss0_valid;
  logic         ls_iss1_valid;
  logic [63:0]  ls_iss0_record;
  logic [63:0]  ls_iss1_record;
  logic [11:0]  ls_iss0_tag;
  logic [11:0]  ls_iss1_tag;
  logic         ls_iss0_replay;
  logic         ls_iss1_replay;
  logic         ls_iss0_credit = 1'b0;
  logic         ls_iss1_credit = 1'b0;
  logic         ls_cpl0_valid = 1'b0;
  logic         ls_cpl1_valid = 1'b0;
  logic [11:0]  ls_cpl0_tag = 'x;
  logic [11:0]  ls_cpl1_tag = 'x;
  logic [1:0]   ls_stage_credit = 2'b00;
  logic         ls_visible_valid = 1'b0;
  logic [2:0]   ls_visible_domain = 'x;
  logic         ls_rpl_valid;
  logic [5:0]   ls_rpl_entry;
  logic [7:0]   ls_hold;
  logic         rg_req = 1'b0;
  logic         rg_write = 1'bx;
  logic [7:0]   rg_addr = 'x;
  logic [31:0]  rg_wdata = 'x;
  logic         rg_ack;
  logic [31:0]  rg_rdata;

  vmou dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .vi_valid       (vi_valid),
    .vi_op          (vi_op),
    .vi_ready       (vi_ready),
    .cm_valid       (cm_valid),
    .cm_entry       (cm_entry),
    .cm_tag         (cm_tag),
    .cm_kind        (cm_kind),
    .sn_inv0_valid  (sn_inv0_valid),
    .sn_inv1_valid  (sn_inv1_valid),
    .sn_inv0_line   (sn_inv0_line),
    .sn_inv1_line   (sn_inv1_line),
    .sn_ack         (sn_ack),
    .sn_hit         (sn_hit),
    .ls_iss0_valid  (ls_iss0_valid),
    .ls_iss1_valid  (ls_iss1_valid),
    .ls_iss0_record (ls_iss0_record),
    .ls_iss1_record (ls_iss1_record),
    .ls_iss0_tag    (ls_iss0_tag),
    .ls_iss1_tag    (ls_iss1_tag),
    .ls_iss0_replay (ls_iss0_replay),
    .ls_iss1_replay (ls_iss1_replay),
    .ls_iss0_credit (ls_iss0_credit),
    .ls_iss1_credit (ls_iss1_credit),
    .ls_stage_credit (ls_stage_credit),
    .ls_cpl0_valid  (ls_cpl0_valid),
    .ls_cpl1_valid  (ls_cpl1_valid),
    .ls_cpl0_tag    (ls_cpl0_tag),
    .ls_cpl1_tag    (ls_cpl1_tag),
    .ls_visible_valid (ls_visible_valid),
    .ls_visible_domain (ls_visible_domain),
    .ls_rpl_valid   (ls_rpl_valid),
    .ls_rpl_entry   (ls_rpl_entry),
    .ls_hold        (ls_hold),
    .rg_req         (rg_req),
    .rg_write       (rg_write),
    .rg_addr        (rg_addr),
    .rg_wdata       (rg_wdata),
    .rg_ack         (rg_ack),
    .rg_rdata       (rg_rdata)
  );

  // ===========================================================================
  // Unknown outputs
  // ===========================================================================
  int core_samples;
  int cfg_samples;
  int unknowns;
  int commits;
  int issues;
  int snoop_acks;
  int snoop_hits;
  int replays;
  int holds;
  int register_acks;
  bit register_read;

  function automatic void report_unknown(string name, logic [255:0] value, string clock);
    unknowns++;
    if (unknowns <= 20) begin
      $error("%s unknown at %0.3f ns (%s, core_rst_n %b, cfg_rst_n %b): %0h",
             name, $realtime, clock, core_rst_n, cfg_rst_n, value);
    end
  endfunction

  function automatic void check_core_outputs();
    core_samples++;
    if ($isunknown(vi_ready))      report_unknown("vi_ready", vi_ready, "core");
    if ($isunknown(cm_valid))      report_unknown("cm_valid", cm_valid, "core");
    if ($isunknown(sn_ack))        report_unknown("sn_ack", sn_ack, "core");
    if ($isunknown(sn_hit))        report_unknown("sn_hit", sn_hit, "core");
    if ($isunknown(ls_iss0_valid)) report_unknown("ls_iss0_valid", ls_iss0_valid, "core");
    if ($isunknown(ls_iss1_valid)) report_unknown("ls_iss1_valid", ls_iss1_valid, "core");
    if ($isunknown(ls_rpl_valid))  report_unknown("ls_rpl_valid", ls_rpl_valid, "core");
    if ($isunknown(ls_hold))       report_unknown("ls_hold", ls_hold, "core");

    if (cm_valid === 1'b1) begin
      commits++;
      if ($isunknown({cm_entry, cm_tag, cm_kind}))
        report_unknown("cm_entry, cm_tag, cm_kind", {cm_entry, cm_tag, cm_kind}, "core");
    end
    if (ls_iss0_valid === 1'b1) begin
      issues++;
      if ($isunknown({ls_iss0_record, ls_iss0_tag, ls_iss0_replay}))
        report_unknown("ls_iss0_record, ls_iss0_tag, ls_iss0_replay",
                       {ls_iss0_record, ls_iss0_tag, ls_iss0_replay}, "core");
    end
    if (ls_iss1_valid === 1'b1) begin
      issues++;
      if ($isunknown({ls_iss1_record, ls_iss1_tag, ls_iss1_replay}))
        report_unknown("ls_iss1_record, ls_iss1_tag, ls_iss1_replay",
                       {ls_iss1_record, ls_iss1_tag, ls_iss1_replay}, "core");
    end
    if (ls_rpl_valid === 1'b1) begin
      replays++;
      if ($isunknown(ls_rpl_entry)) report_unknown("ls_rpl_entry", ls_rpl_entry, "core");
    end

    if (sn_ack !== 2'b00 && !$isunknown(sn_ack))   snoop_acks++;
    if (sn_hit !== 2'b00 && !$isunknown(sn_hit))   snoop_hits++;
    if (ls_hold !== 8'h00 && !$isunknown(ls_hold)) holds++;
  endfunction

  function automatic void check_cfg_outputs();
    cfg_samples++;
    if ($isunknown(rg_ack)) report_unknown("rg_ack", rg_ack, "cfg");
    if (rg_ack === 1'b1 && register_read && $isunknown(rg_rdata))
      report_unknown("rg_rdata", rg_rdata, "cfg");
  endfunction

  // Outputs are read 85% into each core_clk cycle and 90% into each cfg_clk
  // cycle. A first read before either clock has risen catches an output that
  // is not forced low by its reset while its flops are still unknown.
  initial begin
    #(0.25 * CORE_PERIOD);
    check_core_outputs();
    check_cfg_outputs();
  end

  always @(posedge core_clk) begin
    #(0.85 * CORE_PERIOD);
    check_core_outputs();
  end

  always @(posedge cfg_clk) begin
    #(0.9 * CFG_PERIOD);
    check_cfg_outputs();
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both resets fall at 0.1 ns, before either clock rises, with every flop and
  // memory unknown. A reset that is low from time zero would give the reset
  // synchronizers no falling edge, and they would only reset at the first clock
  // edge. Each reset is released 20% into a cycle of its own clock after 8
  // rising edges of that clock, so the core domain runs while cfg_clk's domain
  // is still in reset.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(0.2 * CORE_PERIOD);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #(0.2 * CFG_PERIOD);
    cfg_rst_n = 1'b1;
  end

  // ===========================================================================
  // Vector issue and snoop traffic
  // ===========================================================================

  function automatic logic [159:0] make_op(logic [2:0] kind, logic [2:0] domain, logic [2:0] last,
                                           logic [39:0] base, logic [22:0] optag);
    logic [159:0] op;
    op             = '0;
    op[2:0]        = kind;
    op[5:3]        = domain;
    op[8:6]        = last;
    op[10:9]       = 2'd3;
    op[16:11]      = 6'd5;
    op[56:17]      = base;
    op[72:57]      = 16'd64;
    op[136:73]     = '1;
    op[159:137]    = optag;
    return op;
  endfunction

  localparam int OPS = 6;

  logic [159:0] ops [OPS];
  int           accepted;

  initial begin
    ops[0] = make_op(3'd0, 3'd0, 3'd1, 40'h00_0000_1000, 23'h000101);
    ops[1] = make_op(3'd2, 3'd0, 3'd0, 40'h00_0000_0000, 23'h000102);
    ops[2] = make_op(3'd1, 3'd1, 3'd2, 40'h00_0000_2000, 23'h000103);
    ops[3] = make_op(3'd3, 3'd2, 3'd0, 40'h00_0000_3000, 23'h000104);
    ops[4] = make_op(3'd4, 3'd2, 3'd1, 40'h00_0000_4000, 23'h000105);
    ops[5] = make_op(3'd0, 3'd0, 3'd3, 40'h00_0000_1040, 23'h000106);
  end

  // Ops are offered from the first cycle after the core reset ends. Their data
  // is unknown whenever vi_valid is low.
  always @(posedge core_clk) begin
    if (vi_valid && vi_ready === 1'b1) begin
      accepted++;
    end
    #(0.25 * CORE_PERIOD);
    if (core_rst_n && accepted < OPS) begin
      vi_valid = 1'b1;
      vi_op    = ops[accepted];
    end else begin
      vi_valid = 1'b0;
      vi_op    = 'x;
    end
  end

  // Both lanes invalidate in the first 12 cycles after the core reset: lane 0
  // the line of the first load, lane 1 a line that no op holds.
  int core_cycle;

  always @(posedge core_clk) begin
    if (core_rst_n) core_cycle++;
    #(0.25 * CORE_PERIOD);
    if (core_rst_n && core_cycle < 12) begin
      sn_inv0_valid = 1'b1;
      sn_inv0_line  = 34'h40;
      sn_inv1_valid = 1'b1;
      sn_inv1_line  = 34'h3_0000_0000;
    end else begin
      sn_inv0_valid = 1'b0;
      sn_inv0_line  = 'x;
      sn_inv1_valid = 1'b0;
      sn_inv1_line  = 'x;
    end
  end

  // ===========================================================================
  // LSU
  // ===========================================================================

  // Each issued group returns its credit 2 cycles and completes 3 cycles after
  // its issue, on its own lane.
  logic [1:0]  credit_due [2];
  logic [2:0]  complete_due [2];
  logic [11:0] complete_tag [2][3];

  initial begin
    credit_due   = '{default: '0};
    complete_due = '{default: '0};
  end

  always @(posedge core_clk) begin
    logic [1:0]  issued;
    logic [11:0] issued_tag [2];
    issued        = {ls_iss1_valid === 1'b1, ls_iss0_valid === 1'b1};
    issued_tag[0] = ls_iss0_tag;
    issued_tag[1] = ls_iss1_tag;
    #(0.25 * CORE_PERIOD);
    for (int lane = 0; lane < 2; lane++) begin
      credit_due[lane]      = {credit_due[lane][0], issued[lane]};
      complete_due[lane]    = {complete_due[lane][1:0], issued[lane]};
      complete_tag[lane][2] = complete_tag[lane][1];
      complete_tag[lane][1] = complete_tag[lane][0];
      complete_tag[lane][0] = issued_tag[lane];
    end
    ls_iss0_credit = credit_due[0][1];
    ls_iss1_credit = credit_due[1][1];
    ls_cpl0_valid  = complete_due[0][2];
    ls_cpl1_valid  = complete_due[1][2];
    ls_cpl0_tag    = complete_due[0][2] ? complete_tag[0][2] : 'x;
    ls_cpl1_tag    = complete_due[1][2] ? complete_tag[1][2] : 'x;
  end

  // ===========================================================================
  // Register requests
  // ===========================================================================

  // A read of STATUS in the first cfg_clk cycle after its reset, a write of
  // CTRL, then a read of ALLOC_COUNT, each a full four-phase handshake.
  task automatic register_access(logic write, logic [7:0] address, logic [31:0] data);
    #(0.2 * CFG_PERIOD);
    rg_req        = 1'b1;
    rg_write      = write;
    rg_addr       = address;
    rg_wdata      = write ? data : 'x;
    register_read = !write;
    do @(posedge cfg_clk); while (rg_ack !== 1'b1);
    register_acks++;
    #(0.2 * CFG_PERIOD);
    rg_req   = 1'b0;
    rg_write = 1'bx;
    rg_addr  = 'x;
    rg_wdata = 'x;
    do @(posedge cfg_clk); while (rg_ack !== 1'b0);
  endtask

  initial begin
    wait (cfg_rst_n === 1'b0);
    wait (cfg_rst_n === 1'b1);
    @(posedge cfg_clk);
    register_access(1'b0, 8'h03, 32'h0);
    register_access(1'b1, 8'h02, 32'h0);
    register_access(1'b0, 8'h04, 32'h0);
  end

  // ===========================================================================
  // End of run
  // ===========================================================================

  // The run must also have moved traffic, or an idle design would pass.
  initial begin
    wait (cfg_rst_n === 1'b0 && core_rst_n === 1'b0);
    wait (cfg_rst_n === 1'b1 && core_rst_n === 1'b1);
    repeat (AFTER_CYCLES) @(posedge core_clk);
    #(0.9 * CORE_PERIOD);
    $display("reset check: %0d core_clk and %0d cfg_clk samples, %0d unknown", core_samples, cfg_samples,
             unknowns);
    $display("reset check: %0d of %0d ops taken, %0d commits, %0d groups issued, %0d replays",
             accepted, OPS, commits, issues, replays);
    $display("reset check: %0d cycles with sn_ack, %0d with sn_hit, %0d with ls_hold, %0d register acks",
             snoop_acks, snoop_hits, holds, register_acks);
    if (accepted != OPS || commits != OPS || issues == 0 || snoop_acks == 0 || register_acks != 3) begin
      $error("reset check: the traffic after reset did not complete");
    end else if (unknowns == 0) begin
      $display("reset check: PASS");
    end
    $finish;
  end

endmodule
