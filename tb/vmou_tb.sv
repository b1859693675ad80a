// =============================================================================
// vmou_tb.sv
// Self-checking top-level testbench of the VMOU
// =============================================================================

`timescale 1ns/1ps

module vmou_tb;
  import vmou_tb_pkg::*;

  // ===========================================================================
  // Run options
  // ===========================================================================
  real   core_period = 1.149;
  real   cfg_period  = 5.0;
  string test        = "workload";
  bit    test_started  = 1'b0;
  bit    test_finished = 1'b0;
  int    seed        = 1;
  int    max_cycles  = 60000;

  // watchdog, and the parts of a run that starts again for each seed
  longint commits_seen        = 0;
  int     last_progress       = 0;
  int     earlier_cycles      = 0;
  int     earlier_ack_cycles  = 0;
  int     earlier_hold_cycles = 0;

  // own stream of each process that draws
  random_stream test_rng     = new(STREAM_TEST);
  random_stream intake_rng   = new(STREAM_INTAKE);
  random_stream snoop_rng    = new(STREAM_SNOOP);
  random_stream ops_rng      = new(STREAM_OPS);
  random_stream register_rng = new(STREAM_REGISTERS);

  // ===========================================================================
  // Clocks, resets and the drive and sample points of each cycle
  // ===========================================================================
  logic core_clk    = 1'b0;
  logic cfg_clk     = 1'b0;
  logic core_rst_n  = 1'b0;
  logic cfg_rst_n   = 1'b0;
  logic core_drive  = 1'b0;
  logic core_sample = 1'b0;
  logic cfg_drive   = 1'b0;
  logic cfg_sample  = 1'b0;

  // ===========================================================================
  // Design ports
  // ===========================================================================
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = 9'h000;
  logic [8:0]   scan_out;
  logic         vi_valid = 1'b0;
  logic [159:0] vi_op = '0;
  logic         vi_ready;
  logic         cm_valid;
  logic [5:0]   cm_entry;
  logic [22:0]  cm_tag;
  logic [2:0]   cm_kind;
  logic         sn_inv0_valid = 1'b0;
  logic [33:0]  sn_inv0_line  = '0;
  logic         sn_inv1_valid = 1'b0;
  logic [33:0]  sn_inv1_line  = '0;
  logic [1:0]   sn_ack;
  logic [1:0]   sn_hit;
  logic         ls_iss0_valid;
  logic [63:0]  ls_iss0_record;
  logic [11:0]  ls_iss0_tag;
  logic         ls_iss0_replay;
  logic         ls_iss0_credit;
  logic         ls_iss1_valid;
  logic [63:0]  ls_iss1_record;
  logic [11:0]  ls_iss1_tag;
  logic         ls_iss1_replay;
  logic         ls_iss1_credit;
  logic [1:0]   ls_stage_credit;
  logic         ls_cpl0_valid;
  logic [11:0]  ls_cpl0_tag;
  logic         ls_cpl1_valid;
  logic [11:0]  ls_cpl1_tag;
  logic         ls_visible_valid;
  logic [2:0]   ls_visible_domain;
  logic         ls_rpl_valid;
  logic [5:0]   ls_rpl_entry;
  logic [7:0]   ls_hold;
  logic         rg_req;
  logic         rg_write;
  logic [7:0]   rg_addr;
  logic [31:0]  rg_wdata;
  logic         rg_ack;
  logic [31:0]  rg_rdata;

  vmou dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .vi_valid          (vi_valid),
    .vi_op             (vi_op),
    .vi_ready          (vi_ready),
    .cm_valid          (cm_valid),
    .cm_entry          (cm_entry),
    .cm_tag            (cm_tag),
    .cm_kind           (cm_kind),
    .sn_inv0_valid     (sn_inv0_valid),
    .sn_inv0_line      (sn_inv0_line),
    .sn_inv1_valid     (sn_inv1_valid),
    .sn_inv1_line      (sn_inv1_line),
    .sn_ack            (sn_ack),
    .sn_hit            (sn_hit),
    .ls_iss0_valid     (ls_iss0_valid),
    .ls_iss0_record    (ls_iss0_record),
    .ls_iss0_tag       (ls_iss0_tag),
    .ls_iss0_replay    (ls_iss0_replay),
    .ls_iss0_credit    (ls_iss0_credit),
    .ls_iss1_valid     (ls_iss1_valid),
    .ls_iss1_record    (ls_iss1_record),
    .ls_iss1_tag       (ls_iss1_tag),
    .ls_iss1_replay    (ls_iss1_replay),
    .ls_iss1_credit    (ls_iss1_credit),
    .ls_stage_credit   (ls_stage_credit),
    .ls_cpl0_valid     (ls_cpl0_valid),
    .ls_cpl0_tag       (ls_cpl0_tag),
    .ls_cpl1_valid     (ls_cpl1_valid),
    .ls_cpl1_tag       (ls_cpl1_tag),
    .ls_visible_valid  (ls_visible_valid),
    .ls_visible_domain (ls_visible_domain),
    .ls_rpl_valid      (ls_rpl_valid),
    .ls_rpl_entry      (ls_rpl_entry),
    .ls_hold           (ls_hold),
    .rg_req            (rg_req),
    .rg_write          (rg_write),
    .rg_addr           (rg_addr),
    .rg_wdata          (rg_wdata),
    .rg_ack            (rg_ack),
    .rg_rdata          (rg_rdata)
  );

  // ===========================================================================
  // Models around the design
  // ===========================================================================
  vmou_lsu_model u_lsu (
    .core_rst_n        (core_rst_n),
    .core_drive        (core_drive),
    .core_sample       (core_sample),
    .ls_iss0_valid     (ls_iss0_valid),
    .ls_iss0_tag       (ls_iss0_tag),
    .ls_iss0_record    (ls_iss0_record),
    .ls_iss0_replay    (ls_iss0_replay),
    .ls_iss1_valid     (ls_iss1_valid),
    .ls_iss1_tag       (ls_iss1_tag),
    .ls_iss1_record    (ls_iss1_record),
    .ls_iss1_replay    (ls_iss1_replay),
    .cm_valid          (cm_valid),
    .cm_entry          (cm_entry),
    .cm_kind           (cm_kind),
    .ls_iss0_credit    (ls_iss0_credit),
    .ls_iss1_credit    (ls_iss1_credit),
    .ls_stage_credit   (ls_stage_credit),
    .ls_cpl0_valid     (ls_cpl0_valid),
    .ls_cpl0_tag       (ls_cpl0_tag),
    .ls_cpl1_valid     (ls_cpl1_valid),
    .ls_cpl1_tag       (ls_cpl1_tag),
    .ls_visible_valid  (ls_visible_valid),
    .ls_visible_domain (ls_visible_domain)
  );

  vmou_reg_driver u_reg (
    .cfg_rst_n  (cfg_rst_n),
    .cfg_drive  (cfg_drive),
    .cfg_sample (cfg_sample),
    .rg_req     (rg_req),
    .rg_write   (rg_write),
    .rg_addr    (rg_addr),
    .rg_wdata   (rg_wdata),
    .rg_ack     (rg_ack),
    .rg_rdata   (rg_rdata)
  );

  vmou_ref u_ref (
    .core_sample       (core_sample),
    .cfg_sample        (cfg_sample),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .vi_valid          (vi_valid),
    .vi_op             (vi_op),
    .vi_ready          (vi_ready),
    .cm_valid          (cm_valid),
    .cm_entry          (cm_entry),
    .cm_tag            (cm_tag),
    .cm_kind           (cm_kind),
    .sn_inv0_valid     (sn_inv0_valid),
    .sn_inv0_line      (sn_inv0_line),
    .sn_inv1_valid     (sn_inv1_valid),
    .sn_inv1_line      (sn_inv1_line),
    .sn_ack            (sn_ack),
    .sn_hit            (sn_hit),
    .ls_iss0_valid     (ls_iss0_valid),
    .ls_iss0_record    (ls_iss0_record),
    .ls_iss0_tag       (ls_iss0_tag),
    .ls_iss0_replay    (ls_iss0_replay),
    .ls_iss0_credit    (ls_iss0_credit),
    .ls_iss1_valid     (ls_iss1_valid),
    .ls_iss1_record    (ls_iss1_record),
    .ls_iss1_tag       (ls_iss1_tag),
    .ls_iss1_replay    (ls_iss1_replay),
    .ls_iss1_credit    (ls_iss1_credit),
    .ls_stage_credit   (ls_stage_credit),
    .ls_cpl0_valid     (ls_cpl0_valid),
    .ls_cpl0_tag       (ls_cpl0_tag),
    .ls_cpl1_valid     (ls_cpl1_valid),
    .ls_cpl1_tag       (ls_cpl1_tag),
    .ls_visible_valid  (ls_visible_valid),
    .ls_visible_domain (ls_visible_domain),
    .ls_rpl_valid      (ls_rpl_valid),
    .ls_rpl_entry      (ls_rpl_entry),
    .ls_hold           (ls_hold),
    .rg_req            (rg_req),
    .rg_write          (rg_write),
    .rg_addr           (rg_addr),
    .rg_wdata          (rg_wdata),
    .rg_ack            (rg_ack),
    .rg_rdata          (rg_rdata)
  );

  // ===========================================================================
  // Intake driver
  // ===========================================================================
  op_t vi_queue [$];
  int  vi_gap       = 0;
  int  vi_accepted  = 0;
  int  accept_cycle [int];

  always @(posedge core_drive) begin
    if (vi_queue.size() > 0 && (vi_gap == 0 || int'(intake_rng.range(99)) >= vi_gap)) begin
      vi_valid = 1'b1;
      vi_op    = vi_queue[0];
    end else begin
      vi_valid = 1'b0;
      vi_op    = {intake_rng.word(), intake_rng.word(), intake_rng.word(), intake_rng.word(), intake_rng.word()};
    end
  end

  always @(posedge core_sample) begin
    if (vi_valid === 1'b1 && vi_ready === 1'b1 && vi_queue.size() > 0) begin
      accept_cycle[int'(vi_queue[0].optag)] = core_cycle;
      void'(vi_queue.pop_front());
      vi_accepted++;
    end
  end

  // ===========================================================================
  // Snoop driver: planned invalidations and a background source
  // ===========================================================================
  typedef struct {
    int          cycle;
    int          lane;
    logic [33:0] line;
  } snoop_plan_t;

  snoop_plan_t snoop_plan [$];
  int  snoop_rate     = 0;
  int  snoop_aim      = 0;
  int  snoop_aim_kind = -1;
  bit  snoop_aim_live = 1'b0;
  op_t recent [$];

  function automatic logic [33:0] miss_line();
    return {2'b11, 32'(snoop_rng.word())};
  endfunction

  // A line anywhere in the range of a load or acquire in flight: in 7 of 10
  // picks one that is the oldest or second oldest op of its domain, so that
  // hits come just before and after it becomes protected, and otherwise one
  // of the six oldest loads and acquires.
  function automatic logic [33:0] live_line();
    int heads [$], aims [$], id;
    int ahead [DOMAINS];
    logic [33:0] low, high;
    foreach (ahead[d])
      ahead[d] = 0;
    foreach (u_ref.live[i]) begin
      id = u_ref.live[i];
      if (kind_markable(u_ref.o_op[id].kind)) begin
        if (ahead[u_ref.o_op[id].domain] < 2)
          heads.push_back(id);
        if (aims.size() < 6)
          aims.push_back(id);
      end
      ahead[u_ref.o_op[id].domain]++;
    end
    if (heads.size() > 0 && snoop_rng.range(9) < 7)
      id = heads[snoop_rng.range(heads.size() - 1)];
    else if (aims.size() > 0)
      id = aims[snoop_rng.range(aims.size() - 1)];
    else
      return miss_line();
    low  = u_ref.o_low[id];
    high = u_ref.o_high[id];
    if (high - low > 34'd4095)
      high = low + 34'd4095;
    return low + 34'(snoop_rng.range(int'(high - low)));
  endfunction

  function automatic logic [33:0] pick_line();
    if (snoop_aim_live && int'(snoop_rng.range(99)) < snoop_aim)
      return live_line();
    if (snoop_aim > 0 && recent.size() > 0 && int'(snoop_rng.range(99)) < snoop_aim) begin
      for (int tries = 0; tries < 4; tries++) begin
        op_t op;
        op = recent[snoop_rng.range(recent.size() - 1)];
        if (snoop_aim_kind < 0 || op.kind == 3'(snoop_aim_kind)) begin
          logic [33:0] low, high;
          low  = line_low(op);
          high = line_high(op);
          if (high - low > 34'd3)
            high = low + 34'd3;
          return low + 34'(snoop_rng.range(int'(high - low)));
        end
      end
    end
    return miss_line();
  endfunction

  always @(posedge core_drive) begin
    logic [1:0]  valid;
    logic [33:0] line [2];
    valid   = 2'b00;
    line[0] = 34'({snoop_rng.word(), snoop_rng.word()});
    line[1] = 34'({snoop_rng.word(), snoop_rng.word()});
    for (int i = 0; i < snoop_plan.size(); i++) begin
      if (snoop_plan[i].cycle == core_cycle) begin
        valid[snoop_plan[i].lane] = 1'b1;
        line[snoop_plan[i].lane]  = snoop_plan[i].line;
      end else if (snoop_plan[i].cycle < core_cycle) begin
        bench_error($sformatf("testbench: invalidation planned for cycle %0d was not driven", snoop_plan[i].cycle));
      end
    end
    while (snoop_plan.size() > 0 && snoop_plan[0].cycle <= core_cycle)
      void'(snoop_plan.pop_front());
    for (int lane = 0; lane < 2; lane++) begin
      if (!valid[lane] && snoop_rate > 0 && int'(snoop_rng.range(99)) < snoop_rate) begin
        valid[lane] = 1'b1;
        line[lane]  = pick_line();
      end
    end
    sn_inv0_valid = valid[0];
    sn_inv0_line  = line[0];
    sn_inv1_valid = valid[1];
    sn_inv1_line  = line[1];
  end

  // planned invalidations stay sorted by cycle
  function automatic void snoop_at(int cycle, int lane, logic [33:0] line);
    snoop_plan_t plan;
    int position;
    plan.cycle = cycle;
    plan.lane  = lane;
    plan.line  = line;
    position = snoop_plan.size();
    while (position > 0 && snoop_plan[position - 1].cycle > cycle)
      position--;
    snoop_plan.insert(position, plan);
  endfunction

  // ===========================================================================
  // Op source for sustained and random traffic
  // ===========================================================================
  localparam int GEN_OFF      = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM   = 2;
  localparam int GEN_TRAFFIC  = 3;
  localparam int GEN_STRESS   = 4;

  int gen_mode = GEN_OFF;

  // The queue is topped up as the sample pulse falls, after the handshake of
  // the cycle has been taken off it, so the order of the two is fixed.
  always @(negedge core_sample) begin
    if (gen_mode != GEN_OFF && vi_queue.size() < 3)
      send(generate_op(ops_rng));
  end

  // ===========================================================================
  // Ops for the tests
  // ===========================================================================
  int next_optag  = 1;
  int next_region = 1;

  // each directed op gets a 1 MiB region of its own, so ranges never overlap
  function automatic logic [39:0] fresh_base();
    logic [39:0] base;
    base = 40'(next_region) << 20;
    next_region++;
    return base | 40'(test_rng.range(16'hffff));
  endfunction

  function automatic op_t make_op(logic [2:0] kind, int domain, int groups, logic [39:0] base,
                                  logic [15:0] stride, logic [1:0] esize, random_stream rng);
    op_t op;
    op.optag  = 23'(next_optag);
    next_optag++;
    op.kind   = kind;
    op.domain = 3'(domain);
    op.last   = kind_has_groups(kind) ? 3'(groups - 1) : 3'(rng.word());
    op.esize  = esize;
    op.vreg   = 6'(rng.word());
    op.base   = base;
    op.stride = stride;
    op.mask   = {rng.word(), rng.word()};
    return op;
  endfunction

  function automatic op_t new_op(logic [2:0] kind, int domain, int groups = 1);
    return make_op(kind, domain, groups, fresh_base(), 16'(8 * test_rng.range(1, 512)), 2'(test_rng.word()), test_rng);
  endfunction

  function automatic void send(op_t op);
    vi_queue.push_back(op);
    recent.push_back(op);
    if (recent.size() > 32)
      void'(recent.pop_front());
  endfunction

  // random traffic shares sixteen regions, so that ranges and lines collide
  function automatic logic [39:0] pool_base(random_stream rng);
    return (40'(rng.range(15)) << 14) + 40'h00_0100_0000 + 40'(rng.range(16'h3fff));
  endfunction

  function automatic op_t generate_op(random_stream rng);
    int pick;
    logic [2:0] kind;
    int domain, groups;
    logic [15:0] stride;
    case (gen_mode)
      GEN_WORKLOAD: begin
        kind = rng.range(1) == 0 ? KIND_LOAD : KIND_STORE;
        return make_op(kind, rng.range(7), 2, {4'h0, 36'({rng.word(), rng.word()})} & ~40'h7,
                       16'd64, 2'(rng.word()), rng);
      end
      // loads over many lines, few domains, stores and barriers between them
      GEN_STRESS: begin
        pick = rng.range(99);
        kind = pick < 50 ? KIND_LOAD : pick < 60 ? KIND_ACQUIRE : pick < 82 ? KIND_STORE : pick < 90 ? KIND_FENCE
             : KIND_RELEASE;
        groups = kind_markable(kind) ? rng.range(4, 8) : rng.range(1, 4);
        return make_op(kind, rng.range(3), groups, pool_base(rng), 16'(64 * rng.range(2, 16)), 2'(rng.word()), rng);
      end
      GEN_TRAFFIC: begin
        pick = rng.range(99);
        kind = pick < 45 ? KIND_LOAD : pick < 85 ? KIND_STORE : pick < 92 ? KIND_ACQUIRE : KIND_FENCE;
        return make_op(kind, rng.range(7), rng.range(1, 4), pool_base(rng),
                       16'(64 * rng.range(0, 8)), 2'(rng.word()), rng);
      end
      default: begin
        pick = rng.range(99);
        kind = pick < 36 ? KIND_LOAD : pick < 66 ? KIND_STORE : pick < 74 ? KIND_FENCE
             : pick < 84 ? KIND_ACQUIRE : pick < 96 ? KIND_RELEASE : 3'(rng.range(5, 7));
        domain = rng.range(99) < 40 ? rng.range(1) : rng.range(7);
        groups = rng.range(99) < 60 ? rng.range(1, 2) : rng.range(1, 8);
        pick   = rng.range(5);
        stride = pick == 0 ? 16'd0 : pick == 1 ? 16'd8 : pick == 2 ? 16'd64 : pick == 3 ? 16'd256
               : pick == 4 ? 16'd4096 : 16'(rng.word());
        return make_op(kind, domain, groups, pool_base(rng), stride, 2'(rng.word()), rng);
      end
    endcase
  endfunction

  // ===========================================================================
  // Timing and waiting
  // ===========================================================================
  // cm_valid of an op that meets no older op comes 7 cycles after its last
  // completion
  localparam int COMMIT_LATENCY = 7;

  task automatic next_cycle();
    @(posedge core_clk);
    #(core_period * 0.1);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  function automatic void expect_true(bit condition, string text);
    if (!condition)
      bench_error(text);
  endfunction

  function automatic int ref_id(op_t op);
    return u_ref.find_op(op.optag);
  endfunction

  function automatic bit all_issued(op_t op);
    int id;
    id = ref_id(op);
    if (id < 0)
      return 1'b0;
    if (u_ref.o_commit[id] >= 0)
      return 1'b1;
    return u_ref.o_first_issue[id] != NEVER && u_ref.o_issued[id] == u_ref.all_groups(id);
  endfunction

  function automatic bit issued_any(op_t op);
    int id;
    id = ref_id(op);
    return id >= 0 && u_ref.o_first_issue[id] != NEVER;
  endfunction

  function automatic bit committed(op_t op);
    int id;
    id = ref_id(op);
    return id >= 0 && u_ref.o_commit[id] >= 0;
  endfunction

  task automatic wait_issued(op_t op, int timeout = 2000);
    int waited = 0;
    while (!all_issued(op)) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        bench_error($sformatf("%s optag 0x%06h not issued after %0d cycles", kind_name(op.kind), op.optag, timeout));
        return;
      end
    end
  endtask

  task automatic wait_committed(op_t op, int timeout = 3000);
    int waited = 0;
    while (!committed(op)) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        bench_error($sformatf("%s optag 0x%06h not committed after %0d cycles", kind_name(op.kind), op.optag, timeout));
        return;
      end
    end
  endtask

  task automatic wait_idle(int timeout = 6000);
    int waited = 0;
    while (vi_queue.size() > 0 || snoop_plan.size() > 0 || u_ref.live_count() > 0 || u_lsu.outstanding() > 0
           || u_ref.snoops_pending() > 0 || u_lsu.staged() > 0 || u_lsu.waiting_visible() > 0) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        bench_error($sformatf("no progress: %0d ops waiting, %0d in flight, %0d groups at the LSU, %0d staged, after %0d cycles",
                              vi_queue.size(), u_ref.live_count(), u_lsu.outstanding(), u_lsu.staged(), timeout));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic quiet_lsu();
    u_lsu.latency_min  = 1;
    u_lsu.latency_max  = 1;
    u_lsu.complete_pct = 100;
    u_lsu.complete_most = 2;
    u_lsu.credit_delay = 1;
    u_lsu.credit_hold  = 2'b00;
    u_lsu.credit_force = 2'b00;
    u_lsu.hold_domain  = 8'h00;
    u_lsu.hold_entry   = '0;
    u_lsu.hold_tag     = '0;
    u_lsu.visible_min  = 1;
    u_lsu.visible_max  = 4;
    u_lsu.visible_hold_entry  = '0;
    u_lsu.visible_hold_domain = 8'h00;
    u_lsu.visible_let  = '{default: 0};
    u_lsu.stage_force  = 2'b00;
    u_lsu.stage_most   = 2;
    u_lsu.stage_allow  = -1;
  endtask

  // A store (or another kind) ahead of an op in its domain, its group held at
  // the LSU until released with case_complete, so that the op is not the
  // oldest of its domain and an invalidation still marks it
  task automatic send_guard(int domain, output op_t guard, input logic [2:0] kind = KIND_STORE);
    guard = new_op(kind, domain, 1);
    send(guard);
    case_hold(guard);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    u_reg.read(addr, data);
    if (data !== expected)
      bench_error($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  // core_rst_n falls at the given fraction of a cycle, between two edges
  task automatic core_reset(real phase, int cycles);
    next_cycle();
    #((phase - 0.1) * core_period);
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_assert(real phase);
    @(posedge cfg_clk);
    #(phase * cfg_period);
    cfg_rst_n = 1'b0;
  endtask

  task automatic cfg_reset_release();
    @(posedge cfg_clk);
    #(cfg_period * 0.1);
    cfg_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Start and end of every run
  // ===========================================================================
  task automatic start_run();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (6) @(posedge core_clk);
    u_ref.checking = 1'b1;
    repeat (12) @(posedge cfg_clk);
    next_cycle();
    core_rst_n = 1'b1;
    cfg_reset_release();
    wait_cycles(8);
  endtask

  // a stream of fences, one a cycle, reuses entries as soon as they are freed
  task automatic fence_stream();
    for (int i = 0; i < 48; i++)
      send(new_op(KIND_FENCE, i % DOMAINS));
    wait_idle();
  endtask

  // one hold episode and some invalidations, so that every run measures both latencies
  task automatic probe();
    op_t load, fence, younger;
    quiet_lsu();
    u_lsu.hold_domain[0] = 1'b1;
    snoop_rate = 100;
    snoop_aim  = 0;
    load    = new_op(KIND_LOAD, 0, 2);
    fence   = new_op(KIND_FENCE, 0);
    younger = new_op(KIND_LOAD, 0, 1);
    send(load);
    send(fence);
    send(younger);
    wait_issued(load);
    wait_cycles(8);
    expect_true(ls_hold[0] === 1'b1, "probe: ls_hold[0] low while a fence waits behind an outstanding load");
    expect_true(!issued_any(younger), "probe: load behind the fence issued before the older load completed");
    u_lsu.hold_domain[0] = 1'b0;
    wait_cycles(20);
    snoop_rate = 0;
    wait_idle();
  endtask

  task automatic final_reads();
    logic [31:0] data;
    u_reg.read(REG_ALLOC_COUNT, data);
    u_reg.read(REG_COMMIT_COUNT, data);
    u_reg.read(REG_SNOOP_COUNT, data);
    u_reg.read(REG_REPLAY_COUNT, data);
    u_reg.read(REG_STATUS, data);
    u_reg.read(REG_CTRL, data);
    for (int d = 0; d < DOMAINS; d++)
      u_reg.read(REG_DOMAIN_COUNT + 8'(d), data);
  endtask

  // drain, final reads and the summary of one run, or of one seed of a run
  // that starts again for each seed
  task automatic finish_part(string name);
    gen_mode   = GEN_OFF;
    snoop_rate = 0;
    vi_gap     = 0;
    snoop_aim_live = 1'b0;
    quiet_lsu();
    wait_idle(8000);
    final_reads();
    expect_true(u_ref.hold_falls > 0, "no fall of ls_hold was measured in this run");
    expect_true(u_ref.ev_ack > 0, "no invalidation was acknowledged in this run");
    $display("run %s: %0d ops, %0d commits, %0d groups issued (%0d replayed), %0d completions, %0d invalidations (%0d hit, %0d on protected ops), %0d replays, %0d visibility reports, at most %0d groups staged, %0d register reads checked",
             name, u_ref.ev_alloc, u_ref.ev_commit, u_ref.ev_issue, u_ref.ev_replay_issue, u_ref.ev_completion,
             u_ref.ev_ack, u_ref.hits_seen, u_ref.protected_hits, u_ref.ev_replay, u_lsu.reports, u_lsu.stage_peak,
             u_ref.reads_checked);
  endtask

  // The limits can be lowered by plusarg, only to see the checks fail,
  // because the reference model already fails any other latency.
  task automatic finish_run();
    int ack_cycles, hold_cycles, ack_limit, hold_limit;
    finish_part(test);
    if (!$value$plusargs("snoop_ack_limit=%d", ack_limit))       ack_limit  = 5;
    if (!$value$plusargs("hold_release_limit=%d", hold_limit))   hold_limit = 4;
    ack_cycles  = max_of(earlier_ack_cycles, u_ref.max_ack_latency);
    hold_cycles = max_of(earlier_hold_cycles, u_ref.max_hold_latency);
    $display("FIGURE snoop_ack_cycles %0d", ack_cycles);
    $display("FIGURE hold_release_cycles %0d", hold_cycles);
    $display("FIGURE cycles %0d", earlier_cycles + core_cycle);
    expect_true(ack_cycles <= ack_limit,
                $sformatf("snoop acknowledge took %0d cycles, above the limit of %0d", ack_cycles, ack_limit));
    expect_true(hold_cycles <= hold_limit,
                $sformatf("domain hold release took %0d cycles, above the limit of %0d", hold_cycles, hold_limit));
    if (error_count > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction

  // ===========================================================================
  // Start again from time 0 within a run
  // ===========================================================================
  // A run that starts again for each seed first takes everything back to its
  // state at time 0, at a time when both clocks stand as they did then. core_clk
  // and cfg_clk line up again after the least common multiple of their periods
  // (115 ns at 1.150 ns and 5 ns), so the seed meets the same stimulus as in a
  // run of its own.
  function automatic longint gcd(longint a, longint b);
    while (b != 0) begin
      longint r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  task automatic restart_run(int new_seed);
    real    rise;
    longint core_ps, align_ps, now_ps, start_ps;
    earlier_cycles      += core_cycle;
    earlier_ack_cycles  = max_of(earlier_ack_cycles, u_ref.max_ack_latency);
    earlier_hold_cycles = max_of(earlier_hold_cycles, u_ref.max_hold_latency);

    @(posedge core_clk);
    rise = $realtime;
    @(posedge core_clk);
    core_ps  = longint'(($realtime - rise) * 1000.0);
    align_ps = core_ps / gcd(core_ps, longint'(cfg_period * 1000.0)) * longint'(cfg_period * 1000.0);
    now_ps   = longint'($realtime * 1000.0);
    start_ps = (now_ps / align_ps + 1) * align_ps;
    #((start_ps - now_ps) / 1000.0);

    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    seed       = new_seed;
    core_cycle = 0;
    commits_seen  = 0;
    last_progress = 0;
    test_rng.start(seed, STREAM_TEST);
    intake_rng.start(seed, STREAM_INTAKE);
    snoop_rng.start(seed, STREAM_SNOOP);
    ops_rng.start(seed, STREAM_OPS);
    register_rng.start(seed, STREAM_REGISTERS);
    u_lsu.restart(seed);
    u_reg.restart(seed);
    u_ref.restart();
    vi_queue.delete();
    vi_gap      = 0;
    vi_accepted = 0;
    accept_cycle.delete();
    snoop_plan.delete();
    snoop_rate     = 0;
    snoop_aim      = 0;
    snoop_aim_kind = -1;
    snoop_aim_live = 1'b0;
    recent.delete();
    gen_mode    = GEN_OFF;
    next_optag  = 1;
    next_region = 1;
    replay_log.delete();
    replay_cycles.delete();
    case_base = 0;

    start_run();
    fence_stream();
    probe();
  endtask

  // ===========================================================================
  // Sustained workload: one op, two completions and two invalidations a cycle
  // ===========================================================================
  localparam int WORKLOAD_ALLOC_MIN       = 1000;
  localparam int WORKLOAD_COMPLETIONS_MIN = 2000;
  localparam int WORKLOAD_SNOOPS_MIN      = 2000;

  // The throttles are bad inputs, each of which must fail the run on its rate.
  task automatic test_workload();
    int     window_start, window_end, cycles;
    int     intake_gap, completions_most, snoop_pct;
    longint alloc_rate, completion_rate, snoop_rate_seen;
    real    start_ns, end_ns;
    longint alloc0, completions0, acks0;

    if (!$value$plusargs("workload_intake_gap=%d", intake_gap))     intake_gap   = 0;
    if (!$value$plusargs("workload_completions=%d", completions_most)) completions_most = 2;
    if (!$value$plusargs("workload_snoop_pct=%d", snoop_pct))       snoop_pct    = 100;

    quiet_lsu();
    u_lsu.latency_min  = 2;
    u_lsu.latency_max  = 2;
    u_lsu.complete_most = completions_most;
    gen_mode   = GEN_WORKLOAD;
    vi_gap     = intake_gap;
    snoop_rate = snoop_pct;

    // warm-up: some invalidations hit loads, which then replay
    snoop_aim      = 3;
    snoop_aim_kind = -1;
    wait_cycles(250);

    // from here on only stores are hit, so nothing replays in the window
    snoop_aim      = 12;
    snoop_aim_kind = KIND_STORE;
    wait_cycles(250);

    window_start = core_cycle;
    start_ns     = $realtime - 0.1 * core_period;
    alloc0       = u_ref.ev_alloc;
    completions0 = u_ref.ev_completion;
    acks0        = u_ref.ev_ack;
    u_ref.stage_lowest = STAGE_CREDITS;
    wait_cycles(2000);
    window_end = core_cycle;
    end_ns     = $realtime - 0.1 * core_period;
    cycles     = window_end - window_start;

    gen_mode   = GEN_OFF;
    snoop_rate = 0;
    vi_gap     = 0;

    alloc_rate      = (u_ref.ev_alloc - alloc0) * 1000 / cycles;
    completion_rate = (u_ref.ev_completion - completions0) * 1000 / cycles;
    snoop_rate_seen = (u_ref.ev_ack - acks0) * 1000 / cycles;
    $display("FIGURE window_start_ns %0d", longint'(start_ns));
    $display("FIGURE window_end_ns %0d", longint'(end_ns));
    $display("FIGURE alloc_per_kcycle %0d", alloc_rate);
    $display("FIGURE completions_per_kcycle %0d", completion_rate);
    $display("FIGURE snoops_per_kcycle %0d", snoop_rate_seen);
    $display("workload: at least %0d of %0d staging credits left in the window, at most %0d groups staged in the run",
             u_ref.stage_lowest, STAGE_CREDITS, u_lsu.stage_peak);

    expect_true(alloc_rate >= WORKLOAD_ALLOC_MIN,
                $sformatf("workload: %0d ops accepted per 1000 cycles, below the %0d of the sustained workload",
                          alloc_rate, WORKLOAD_ALLOC_MIN));
    expect_true(completion_rate >= WORKLOAD_COMPLETIONS_MIN,
                $sformatf("workload: %0d completions per 1000 cycles, below the %0d of the sustained workload",
                          completion_rate, WORKLOAD_COMPLETIONS_MIN));
    expect_true(snoop_rate_seen >= WORKLOAD_SNOOPS_MIN,
                $sformatf("workload: %0d invalidations acknowledged per 1000 cycles, below the %0d of the sustained workload",
                          snoop_rate_seen, WORKLOAD_SNOOPS_MIN));
  endtask

  // ===========================================================================
  // Barriers: every kind in every domain, then DR-1 and DR-2
  // ===========================================================================
  task automatic barrier_sequence(int d, int latency);
    op_t load1, acquire, store1, release_op, load2, fence, store2, reserved, load3;
    quiet_lsu();
    u_lsu.latency_max = latency;
    u_lsu.hold_domain[d] = 1'b1;
    load1    = new_op(KIND_LOAD, d, 2);
    acquire  = new_op(KIND_ACQUIRE, d, 1);
    store1   = new_op(KIND_STORE, d, 3);
    release_op = new_op(KIND_RELEASE, d, 2);
    load2    = new_op(KIND_LOAD, d, 1);
    fence    = new_op(KIND_FENCE, d);
    store2   = new_op(KIND_STORE, d, 2);
    reserved = new_op(3'(5 + d % 3), d);
    load3    = new_op(KIND_LOAD, d, 4);
    send(load1);
    send(acquire);
    send(store1);
    send(release_op);
    send(load2);
    send(fence);
    send(store2);
    send(reserved);
    send(load3);
    wait_issued(acquire);
    wait_cycles(8);
    expect_true(ls_hold[d] === 1'b1, $sformatf("domain %0d: ls_hold low while an acquire waits on an outstanding load", d));
    expect_true(!issued_any(store1), $sformatf("domain %0d: store behind an acquire issued before the older load completed", d));
    u_lsu.hold_domain[d] = 1'b0;
    wait_idle();
  endtask

  // DR-1: fence F1 holds domain 3 with load A and fence F2 parked behind it;
  // store E arrives in the draining cycle or one of the next three
  task automatic dr1_parked_barrier(int offset);
    op_t load0, fence1, load_a, fence2, store_e;
    int drain;
    logic [31:0] status;
    quiet_lsu();
    u_lsu.hold_domain[3] = 1'b1;
    load0   = new_op(KIND_LOAD, 3, 2);
    fence1  = new_op(KIND_FENCE, 3);
    load_a  = new_op(KIND_LOAD, 3, 1);
    fence2  = new_op(KIND_FENCE, 3);
    store_e = new_op(KIND_STORE, 3, 2);
    send(load0);
    send(fence1);
    send(load_a);
    send(fence2);
    wait_issued(load0);
    wait_cycles(8);
    expect_true(ls_hold[3] === 1'b1, "DR-1: ls_hold[3] low while fence F1 waits");
    expect_true(!issued_any(load_a), "DR-1: load A issued before fence F1 drained");
    if (offset == 0) begin
      u_reg.read(REG_STATUS, status);
      expect_true(status === {7'd0, 1'b0, 8'h08, 8'h08, 1'b0, 7'd4},
                  $sformatf("DR-1: STATUS 0x%08h, expected 4 entries, hold and parked op in domain 3", status));
    end

    // both groups of load0 complete in the draining cycle
    next_cycle();
    drain = core_cycle;
    u_lsu.hold_domain[3] = 1'b0;
    if (offset == 0)
      send(store_e);
    for (int i = 1; i <= 3; i++) begin
      next_cycle();
      if (i == 1)
        u_lsu.hold_domain[3] = 1'b1;
      if (offset == i)
        send(store_e);
    end
    wait_cycles(2);
    expect_true(u_ref.dom_last_comp[3] == drain, "DR-1: the draining completions did not land in the planned cycle");
    expect_true(accept_cycle.exists(int'(store_e.optag)) && accept_cycle[int'(store_e.optag)] == drain + offset,
                $sformatf("DR-1: store E not taken in cycle %0d after the drain", offset));

    wait_issued(load_a);
    wait_cycles(8);
    expect_true(ls_hold[3] === 1'b1, "DR-1: ls_hold[3] low while fence F2 waits on load A");
    expect_true(!issued_any(store_e), "DR-1: store E issued ahead of load A and fence F2");
    u_lsu.hold_domain[3] = 1'b0;
    wait_idle();
  endtask

  // DR-2: domain 2 drains while an 8-group op passes address generation and
  // a replay is in flight; domain 5 has a release waiting at the same time.
  // A store ahead of the marked load keeps it from being protected.
  task automatic dr2_drain_with_traffic(int offset);
    op_t load, fence, younger, guard, marked, load5, release5, wide;
    int drain;
    quiet_lsu();
    u_lsu.hold_domain = 8'b0110_0100;
    load     = new_op(KIND_LOAD, 2, 1);
    fence    = new_op(KIND_FENCE, 2);
    younger  = new_op(KIND_LOAD, 2, 1);
    guard    = new_op(KIND_STORE, 6, 1);
    marked   = new_op(KIND_LOAD, 6, 2);
    load5    = new_op(KIND_LOAD, 5, 1);
    release5 = new_op(KIND_RELEASE, 5, 2);
    wide     = new_op(KIND_LOAD, 4, 8);
    send(load);
    send(fence);
    send(younger);
    send(guard);
    send(marked);
    send(load5);
    send(release5);
    wait_issued(load);
    wait_issued(marked);
    wait_issued(load5);
    snoop_at(core_cycle, 0, line_low(marked));
    wait_cycles(8);
    expect_true(ls_hold[2] === 1'b1, "DR-2: ls_hold[2] low while the fence waits");
    expect_true(ls_hold[5] === 1'b0, "DR-2: a waiting release drove ls_hold[5]");

    drain = core_cycle + 4;
    while (core_cycle < drain) begin
      if (core_cycle == drain - 3 + offset % 4)
        u_lsu.hold_domain[6] = 1'b0;
      if (core_cycle == drain - 3 + offset % 3)
        send(wide);
      next_cycle();
    end
    u_lsu.hold_domain[2] = 1'b0;
    u_lsu.hold_domain[5] = 1'b0;
    u_lsu.hold_domain[6] = 1'b0;
    if (vi_queue.size() == 0 && !accept_cycle.exists(int'(wide.optag)))
      send(wide);
    wait_idle();
    expect_true(u_ref.o_replays[ref_id(marked)] == 1, "DR-2: the marked load did not replay exactly once");
  endtask

  // Parked stores of three domains leave once their fences drain. Their
  // first issues show the order in which they left. The drains land on two
  // cycles, so from the third leave on the stores must go round the domains
  // in turn.
  task automatic parked_turns(int domains [3]);
    op_t load [3], fence [3], store [3][4];
    int order_domain [$], order_cycle [$], left [3], last, next;
    string text;
    quiet_lsu();
    for (int i = 0; i < 3; i++)
      u_lsu.hold_domain[domains[i]] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      load[i]  = new_op(KIND_LOAD, domains[i], 1);
      fence[i] = new_op(KIND_FENCE, domains[i]);
      send(load[i]);
      send(fence[i]);
    end
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 3; i++) begin
        store[i][j] = new_op(KIND_STORE, domains[i], 1);
        send(store[i][j]);
      end
    for (int i = 0; i < 3; i++)
      wait_issued(load[i]);
    while (vi_queue.size() > 0)
      next_cycle();
    wait_cycles(8);
    for (int i = 0; i < 3; i++) begin
      expect_true(ls_hold[domains[i]] === 1'b1, $sformatf("parked turns: ls_hold[%0d] low while its fence waits",
                                                          domains[i]));
      expect_true(!issued_any(store[i][0]), $sformatf("parked turns: a store of domain %0d passed its fence",
                                                      domains[i]));
    end
    for (int i = 0; i < 3; i++)
      u_lsu.hold_domain[domains[i]] = 1'b0;
    wait_idle();

    // order of first issues
    for (int i = 0; i < 3; i++) begin
      left[i] = 4;
      for (int j = 0; j < 4; j++) begin
        int cycle = u_ref.o_first_issue[ref_id(store[i][j])];
        int at = 0;
        while (at < order_cycle.size() && order_cycle[at] < cycle)
          at++;
        order_cycle.insert(at, cycle);
        order_domain.insert(at, i);
      end
    end
    text = "";
    foreach (order_domain[n])
      text = {text, $sformatf(" %0d", domains[order_domain[n]])};
    last = -1;
    foreach (order_domain[n]) begin
      if (n >= 2) begin
        next = -1;
        for (int step = 1; step <= 3 && next < 0; step++)
          if (left[(last + step) % 3] > 0)
            next = (last + step) % 3;
        expect_true(order_domain[n] == next,
                    $sformatf("parked turns: domain %0d left out of turn after domain %0d (order of domains:%s)",
                              domains[order_domain[n]], domains[last], text));
      end
      left[order_domain[n]]--;
      last = order_domain[n];
    end
  endtask

  // ===========================================================================
  // Round-robin starting points after a core reset and after idle time
  // ===========================================================================
  task automatic fresh_core();
    wait_idle();
    core_reset(0.5, 8);
    wait_ready_cycle();
    wait_cycles(4);
  endtask

  function automatic string domain_list(int domains [$]);
    string text = "";
    foreach (domains[i])
      text = {text, $sformatf(" %0d", domains[i])};
    return text;
  endfunction

  // Loads of two domains complete in one cycle, so both heads are ready to
  // commit together, and the order of their cm_valid shows the turn.
  task automatic commit_turn(int domains [2], int first, string what);
    op_t loads [2];
    int c;
    quiet_lsu();
    foreach (domains[i]) begin
      u_lsu.hold_domain[domains[i]] = 1'b1;
      loads[i] = new_op(KIND_LOAD, domains[i], 1);
      send(loads[i]);
    end
    foreach (loads[i])
      wait_issued(loads[i]);
    wait_cycles(4);
    c = core_cycle;
    u_lsu.hold_domain = 8'h00;
    wait_idle();
    expect_true(u_ref.o_last_comp[ref_id(loads[0])] == c && u_ref.o_last_comp[ref_id(loads[1])] == c,
                $sformatf("commit turn %s: the loads did not complete in one cycle", what));
    expect_true(commit_cycle(loads[domains[0] == first ? 0 : 1]) < commit_cycle(loads[domains[0] == first ? 1 : 0]),
                $sformatf("commit turn %s: domains %0d and %0d ready together, and domain %0d committed first, expected %0d",
                          what, domains[0], domains[1],
                          commit_cycle(loads[0]) < commit_cycle(loads[1]) ? domains[0] : domains[1], first));
  endtask

  // Stores parked behind fences in two domains whose loads complete in one
  // cycle, so that both domains are ready to send parked ops together. The
  // stores go to address generation in the order in which they leave, and
  // their first issues show it.
  task automatic leave_turn(int domains [2], int counts [2], int expected [$], string what);
    op_t load [2], fence [2], stores [$];
    int order_cycle [$], order_domain [$];
    int c;
    bit same;
    quiet_lsu();
    foreach (domains[i]) begin
      u_lsu.hold_domain[domains[i]] = 1'b1;
      load[i]  = new_op(KIND_LOAD, domains[i], 1);
      fence[i] = new_op(KIND_FENCE, domains[i]);
      send(load[i]);
      send(fence[i]);
    end
    for (int j = 0; j < 3; j++)
      foreach (domains[i])
        if (j < counts[i]) begin
          stores.push_back(new_op(KIND_STORE, domains[i], 1));
          send(stores[stores.size() - 1]);
        end
    foreach (load[i])
      wait_issued(load[i]);
    while (vi_queue.size() > 0)
      next_cycle();
    wait_cycles(8);
    foreach (stores[i])
      expect_true(!issued_any(stores[i]), $sformatf("leave turn %s: a store passed its fence", what));
    c = core_cycle;
    u_lsu.hold_domain = 8'h00;
    wait_idle();
    expect_true(u_ref.o_last_comp[ref_id(load[0])] == c && u_ref.o_last_comp[ref_id(load[1])] == c,
                $sformatf("leave turn %s: the loads did not complete in one cycle", what));
    foreach (stores[i]) begin
      int at = 0;
      while (at < order_cycle.size() && order_cycle[at] < first_issue(stores[i]))
        at++;
      order_cycle.insert(at, first_issue(stores[i]));
      order_domain.insert(at, stores[i].domain);
    end
    same = order_domain.size() == expected.size();
    foreach (expected[i])
      if (same && order_domain[i] != expected[i])
        same = 1'b0;
    expect_true(same, $sformatf("leave turn %s: parked stores left from domains%s, expected%s", what,
                                domain_list(order_domain), domain_list(expected)));
  endtask

  // Releases of two domains wait behind loads that complete in one cycle;
  // the lower-numbered domain goes first, whatever the turn of parked ops.
  task automatic release_priority(int domains [2], string what);
    op_t load [2], release_op [2];
    int c;
    quiet_lsu();
    foreach (domains[i]) begin
      u_lsu.hold_domain[domains[i]] = 1'b1;
      load[i]       = new_op(KIND_LOAD, domains[i], 1);
      release_op[i] = new_op(KIND_RELEASE, domains[i], 1);
      send(load[i]);
      send(release_op[i]);
    end
    foreach (load[i])
      wait_issued(load[i]);
    wait_cycles(8);
    c = core_cycle;
    u_lsu.hold_domain = 8'h00;
    wait_idle();
    expect_true(u_ref.o_last_comp[ref_id(load[0])] == c && u_ref.o_last_comp[ref_id(load[1])] == c,
                $sformatf("release priority %s: the loads did not complete in one cycle", what));
    expect_true((first_issue(release_op[0]) < first_issue(release_op[1])) == (domains[0] < domains[1]),
                $sformatf("release priority %s: releases of domains %0d and %0d issued in cycles %0d and %0d, the lower domain must go first",
                          what, domains[0], domains[1], first_issue(release_op[0]), first_issue(release_op[1])));
  endtask

  // Loads in entries 5, 50, 51 and 52 share line L, entry 51 alone also
  // covers L - 8, and a held load in entry 0 keeps them all uncommitted, as
  // in the replay order case. After a core reset the first replays start from
  // entry 0, and an idle time does not move the turn.
  task automatic replay_turn();
    op_t blocker, last_op;
    op_t loads [int];
    logic [33:0] line;
    int waited = 0;
    quiet_lsu();
    line = 34'(fresh_base() >> 6) + 34'd16;
    blocker = new_op(KIND_LOAD, 1, 1);
    send(blocker);
    for (int entry = 1; entry <= 52; entry++) begin
      case (entry)
        5, 50:  last_op = make_op(KIND_LOAD, 1, 1, {line, 6'd0}, 16'd0, 2'd3, test_rng);
        51:     last_op = make_op(KIND_LOAD, 1, 2, {line - 34'd8, 6'd0}, 16'd512, 2'd3, test_rng);
        52:     last_op = make_op(KIND_LOAD, 1, 2, {line, 6'd0}, 16'd256, 2'd3, test_rng);
        default: last_op = new_op(KIND_STORE, 1, 1);
      endcase
      if (last_op.kind == KIND_LOAD)
        loads[entry] = last_op;
      send(last_op);
    end
    case_hold(blocker);
    wait_issued(last_op);
    while (u_lsu.outstanding() > 1 && waited < 400) begin
      next_cycle();
      waited++;
    end
    expect_true(waited < 400, "replay turn: groups behind the held load did not complete");
    foreach (loads[entry])
      expect_true(u_ref.o_entry[ref_id(loads[entry])] == entry,
                  $sformatf("replay turn: load planned for entry %0d took entry %0d", entry,
                            u_ref.o_entry[ref_id(loads[entry])]));

    replay_round(line, '{5, 50, 51, 52}, "of entries 5, 50, 51 and 52 first after a core reset");
    replay_round(line - 34'd8, '{51}, "of entry 51 alone");
    wait_cycles(300);
    replay_round(line, '{52, 5, 50, 51}, "of entries 5, 50, 51 and 52 after entry 51 and 300 idle cycles");

    u_lsu.hold_tag = '0;
    wait_idle();
  endtask

  task automatic test_round_robin_start();
    fresh_core();
    commit_turn('{0, 5}, 5, "first after a core reset");
    commit_turn('{2, 5}, 2, "after domain 0");
    wait_cycles(300);
    commit_turn('{2, 6}, 6, "after domain 5 and 300 idle cycles");

    fresh_core();
    leave_turn('{0, 5}, '{2, 3}, '{5, 0, 5, 0, 5}, "first after a core reset");
    release_priority('{6, 2}, "after domain 5 left last");
    wait_cycles(300);
    leave_turn('{2, 6}, '{2, 2}, '{6, 2, 6, 2}, "after domain 5 and 300 idle cycles");

    fresh_core();
    replay_turn();
  endtask

  task automatic test_barriers();
    for (int d = 0; d < DOMAINS; d++)
      barrier_sequence(d, 4);
    for (int d = 0; d < DOMAINS; d++)
      barrier_sequence(d, 12);
    for (int offset = 0; offset < 4; offset++)
      dr1_parked_barrier(offset);
    for (int offset = 0; offset < 5; offset++)
      dr2_drain_with_traffic(offset);
    parked_turns('{2, 4, 6});
    parked_turns('{0, 3, 7});
    test_round_robin_start();
  endtask

  // ===========================================================================
  // DR-3: invalidations of an acquire, or of a load older than a fence, at
  // each cycle offset from the completion that drains the domain
  // ===========================================================================
  // A store ahead of the load completes a cycle before the drain and shows
  // cm_valid 6 cycles after it, so the load is protected from drain+4 on, and
  // the acquire behind the load is marked at every offset.
  task automatic dr3_case(bit target_acquire, int offset);
    op_t guard, load, acquire, fence, younger, target;
    int drain, id;
    quiet_lsu();
    u_lsu.hold_domain[1] = 1'b1;
    guard   = new_op(KIND_STORE, 1, 1);
    load    = new_op(KIND_LOAD, 1, 1);
    acquire = new_op(KIND_ACQUIRE, 1, 1);
    fence   = new_op(KIND_FENCE, 1);
    younger = new_op(KIND_LOAD, 1, 2);
    target  = target_acquire ? acquire : load;
    send(guard);
    send(load);
    send(acquire);
    send(fence);
    send(younger);
    wait_issued(guard);
    wait_issued(load);
    wait_issued(acquire);
    case_hold(guard);
    case_hold(load);
    case_hold(acquire);
    u_lsu.hold_domain[1] = 1'b0;
    wait_cycles(4);
    expect_true(ls_hold[1] === 1'b1, "DR-3: ls_hold[1] low while the acquire waits on the load");

    next_cycle();
    drain = core_cycle + 6;
    snoop_at(drain + offset, offset & 1, line_low(target));
    while (core_cycle < drain - 1)
      next_cycle();
    case_complete(guard, 0);
    next_cycle();
    case_complete(load, 0);
    case_complete(acquire, 0);
    wait_cycles(2);
    expect_true(u_ref.dom_last_comp[1] == drain, "DR-3: the draining completions did not land in the planned cycle");
    wait_idle();
    id = ref_id(target);
    expect_true(u_ref.o_replays[id] == (u_ref.o_hits[id] > 0 ? 1 : 0),
                $sformatf("DR-3: %s hit %0d times replayed %0d times", kind_name(target.kind), u_ref.o_hits[id],
                          u_ref.o_replays[id]));
    expect_true(commit_cycle(guard) == drain - 1 + COMMIT_LATENCY,
                $sformatf("DR-3: the store ahead of the load committed in drain%s, expected drain+%0d",
                          signed_text(commit_cycle(guard) - drain), COMMIT_LATENCY - 1));
    expect_true((u_ref.o_hits[id] > 0) == (target_acquire || offset < 4),
                $sformatf("DR-3: invalidation at drain%s %s the %s", signed_text(offset),
                          u_ref.o_hits[id] > 0 ? "marked" : "did not mark", kind_name(target.kind)));
  endtask

  task automatic test_barrier_snoops();
    for (int target = 0; target < 2; target++)
      for (int offset = -4; offset <= 4; offset++)
        dr3_case(target == 1, offset);
  endtask

  // ===========================================================================
  // Replays
  // ===========================================================================
  task automatic wait_ready_cycle();
    int waited = 0;
    next_cycle();
    while (vi_ready !== 1'b1) begin
      next_cycle();
      waited++;
      if (waited > 200) begin
        bench_error("vi_ready stayed low in a quiet design");
        return;
      end
    end
  endtask

  // DR-7: allocation and a matching invalidation in one cycle (offset 0), one
  // cycle before (no hit) and one after, on the low or high bound of the op or
  // on a line just outside it (no hit). A store ahead in the domain keeps the
  // op from being protected.
  localparam int BOUND_LOW   = 0;
  localparam int BOUND_HIGH  = 1;
  localparam int BOUND_BELOW = 2;
  localparam int BOUND_ABOVE = 3;

  task automatic dr7_case(int lane, logic [2:0] kind, int offset, int bound = BOUND_LOW);
    op_t op, guard;
    int handshake, id, expected;
    logic [33:0] line;
    quiet_lsu();
    op = new_op(kind, test_rng.range(7), 2);
    send_guard(op.domain, guard);
    case (bound)
      BOUND_HIGH:  line = line_high(op);
      BOUND_BELOW: line = line_low(op) - 34'd1;
      BOUND_ABOVE: line = line_high(op) + 34'd1;
      default:    line = line_low(op);
    endcase
    wait_ready_cycle();
    if (offset < 0) begin
      snoop_at(core_cycle, lane, line);
      next_cycle();
    end
    handshake = core_cycle;
    send(op);
    if (offset == 0)
      snoop_at(core_cycle, lane, line);
    if (offset > 0) begin
      next_cycle();
      snoop_at(core_cycle, lane, line);
    end
    wait_cycles(8);
    case_complete(guard, 0);
    wait_committed(op);
    wait_idle();
    id = ref_id(op);
    expected = offset >= 0 && (bound == BOUND_LOW || bound == BOUND_HIGH) ? 1 : 0;
    expect_true(accept_cycle[int'(op.optag)] == handshake,
                $sformatf("DR-7: %s not taken in the planned cycle %0d", kind_name(kind), handshake));
    expect_true(u_ref.o_replays[id] == expected,
                $sformatf("DR-7: %s with an invalidation at offset %0d on lane %0d replayed %0d times, expected %0d",
                          kind_name(kind), offset, lane, u_ref.o_replays[id], expected));
  endtask

  // a second invalidation after ls_rpl_valid causes a second replay; a store
  // ahead in the domain keeps the load from being protected
  task automatic mark_during_replay(int gap);
    op_t guard, load;
    int id, waited;
    quiet_lsu();
    send_guard(2, guard);
    u_lsu.hold_domain[2] = 1'b1;
    load = new_op(KIND_LOAD, 2, 2);
    send(load);
    wait_issued(load);
    wait_cycles(2);
    snoop_at(core_cycle, 0, line_low(load));
    wait_cycles(6);
    u_lsu.hold_domain[2] = 1'b0;
    next_cycle();
    u_lsu.hold_domain[2] = 1'b1;
    id = ref_id(load);
    waited = 0;
    while (!(u_ref.o_pass[id] == 1 && u_ref.o_issued[id] == 8'h03) && waited < 300) begin
      next_cycle();
      waited++;
    end
    expect_true(waited < 300, "replay: the marked load was not reissued");
    wait_cycles(gap);
    snoop_at(core_cycle, 1, line_high(load));
    wait_cycles(6);
    u_lsu.hold_domain[2] = 1'b0;
    case_complete(guard, 0);
    wait_committed(load);
    expect_true(u_ref.o_replays[id] == 2, $sformatf("replay: a mark during the replay gave %0d replays, expected 2",
                                                     u_ref.o_replays[id]));
    wait_idle();
  endtask

  // both lanes hit the same entry in one cycle: one replay, with a store
  // ahead in the domain
  task automatic double_hit(bit same_line);
    op_t guard, load;
    quiet_lsu();
    send_guard(4, guard);
    u_lsu.hold_domain[4] = 1'b1;
    load = make_op(KIND_LOAD, 4, 4, fresh_base() & ~40'h3f, 16'd64, 2'd3, test_rng);
    send(load);
    wait_issued(load);
    snoop_at(core_cycle + 1, 0, line_low(load));
    snoop_at(core_cycle + 1, 1, same_line ? line_low(load) : line_high(load));
    wait_cycles(8);
    u_lsu.hold_domain[4] = 1'b0;
    case_complete(guard, 0);
    wait_committed(load);
    expect_true(u_ref.o_hits[ref_id(load)] == 2 && u_ref.o_replays[ref_id(load)] == 1,
                "replay: two hits in one cycle must give one replay");
    wait_idle();
  endtask

  // completion and mark around the same cycle, with a store ahead in the
  // domain until after the invalidation
  task automatic completion_and_mark(int offset);
    op_t guard, load;
    int drain;
    quiet_lsu();
    send_guard(6, guard);
    u_lsu.hold_domain[6] = 1'b1;
    load = new_op(KIND_LOAD, 6, 1);
    send(load);
    wait_issued(load);
    drain = core_cycle + 8;
    snoop_at(drain + offset, offset & 1, line_low(load));
    while (core_cycle < drain)
      next_cycle();
    u_lsu.hold_domain[6] = 1'b0;
    next_cycle();
    expect_true(u_ref.o_last_comp[ref_id(load)] == drain, "replay: the load did not complete in the planned cycle");
    wait_cycles(4);
    case_complete(guard, 0);
    wait_committed(load);
    expect_true(u_ref.o_replays[ref_id(load)] == 1,
                $sformatf("replay: mark at completion offset %0d gave %0d replays", offset, u_ref.o_replays[ref_id(load)]));
    wait_idle();
  endtask

  // Invalidation against commit. Loads O and L of one domain complete in
  // cycle c, so O's commit is selected in c+3 and L's in x = c+4, and O's
  // cm_valid comes in c+7. Until x, L still has O ahead of it, so a hit marks
  // it and cancels its commit; from x+1 on L is protected.
  task automatic commit_race();
    op_t head, load;
    int drain, select, expected;
    quiet_lsu();
    for (int offset = -3; offset <= 3; offset++) begin
      u_lsu.hold_domain[5] = 1'b1;
      head = new_op(KIND_LOAD, 5, 1);
      load = new_op(KIND_LOAD, 5, 1);
      send(head);
      send(load);
      wait_issued(head);
      wait_issued(load);
      drain  = core_cycle + 6;
      select = drain + 4;
      snoop_at(select + offset, offset & 1, line_low(load));
      while (core_cycle < drain)
        next_cycle();
      u_lsu.hold_domain[5] = 1'b0;
      wait_committed(load);
      wait_idle();
      expected = offset <= 0 ? 1 : 0;
      expect_true(commit_cycle(head) == drain + COMMIT_LATENCY,
                  $sformatf("commit race: the oldest load committed %0d cycles after the drain, expected %0d",
                            commit_cycle(head) - drain, COMMIT_LATENCY));
      expect_true(u_ref.o_replays[ref_id(load)] == expected
                  && (expected == 1 ? commit_cycle(load) > select + 4 : commit_cycle(load) == select + 4),
                  $sformatf("commit race: invalidation at x%s, the load committed in x%s with %0d replays, expected %s",
                            signed_text(offset), signed_text(commit_cycle(load) - select), u_ref.o_replays[ref_id(load)],
                            expected == 1 ? "a cancel and one replay" : "x+4 and none"));
    end
  endtask

  // a load marked before any of its groups could issue replays only after
  // both groups have been issued and completed; a single credit lets group 0
  // go out and complete while group 1 still waits. A store ahead in the
  // domain, issued before the credits are held, keeps the load unprotected.
  task automatic replay_after_issue();
    op_t guard, wide, load;
    int id;
    quiet_lsu();
    send_guard(2, guard);
    wait_issued(guard);
    wait_cycles(4);
    u_lsu.credit_hold = 2'b11;
    wide = new_op(KIND_LOAD, 1, 8);
    load = new_op(KIND_LOAD, 2, 2);
    send(wide);
    wait_issued(wide);
    send(load);
    wait_cycles(8);
    expect_true(!issued_any(load), "replay after issue: a group issued with no credit");
    snoop_at(core_cycle, 0, line_low(load));
    wait_cycles(8);
    u_lsu.credit_force = 2'b01;
    next_cycle();
    u_lsu.credit_force = 2'b00;
    wait_cycles(20);
    id = ref_id(load);
    expect_true(u_ref.o_issued[id] == 8'h01 && u_ref.o_done[id] == 8'h01 && u_ref.o_replays[id] == 0,
                "replay after issue: one credit must let exactly group 0 out, with no replay yet");
    u_lsu.credit_hold = 2'b00;
    case_complete(guard, 0);
    wait_idle();
    expect_true(u_ref.o_replays[id] == 1, "replay after issue: the marked load must replay once");
  endtask

  // a marked load parked behind a fence does not keep the fence's hold up
  task automatic drain_ignores_parked();
    op_t load, fence, parked;
    int drain;
    quiet_lsu();
    u_lsu.hold_domain[3] = 1'b1;
    load   = new_op(KIND_LOAD, 3, 1);
    fence  = new_op(KIND_FENCE, 3);
    parked = new_op(KIND_LOAD, 3, 2);
    send(load);
    send(fence);
    send(parked);
    wait_issued(load);
    wait_cycles(6);
    snoop_at(core_cycle, 1, line_low(parked));
    wait_cycles(8);
    expect_true(!issued_any(parked), "parked mark: the load behind the fence issued early");
    next_cycle();
    drain = core_cycle;
    u_lsu.hold_domain[3] = 1'b0;
    wait_cycles(4);
    expect_true(ls_hold[3] === 1'b0 && u_ref.dom_last_comp[3] == drain,
                "parked mark: ls_hold[3] must fall 3 cycles after the load drains the domain");
    wait_idle();
    expect_true(u_ref.o_replays[ref_id(parked)] == 1, "parked mark: the marked load must replay once");
  endtask

  // Three loads of one domain complete in cycles c and c+1; the middle one
  // is hit around its commit in x = c+4, while the oldest one's cm_valid is
  // still to come, and the youngest one must not commit ahead of it.
  task automatic commit_race_pair();
    op_t head, older, younger;
    int drain, select, cancelled;
    quiet_lsu();
    cancelled = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      u_lsu.hold_domain[6] = 1'b1;
      head    = new_op(KIND_LOAD, 6, 1);
      older   = new_op(KIND_LOAD, 6, 1);
      younger = new_op(KIND_LOAD, 6, 1);
      send(head);
      send(older);
      send(younger);
      wait_issued(head);
      wait_issued(older);
      wait_issued(younger);
      drain  = core_cycle + 6;
      select = drain + 4;
      snoop_at(select + offset, offset & 1, line_low(older));
      while (core_cycle < drain)
        next_cycle();
      u_lsu.hold_domain[6] = 1'b0;
      wait_committed(younger);
      wait_idle();
      if (u_ref.o_replays[ref_id(older)] > 0)
        cancelled++;
      expect_true((u_ref.o_replays[ref_id(older)] > 0) == (offset <= 0),
                  $sformatf("commit race: invalidation at x%s %s the commit of the middle load", signed_text(offset),
                            u_ref.o_replays[ref_id(older)] > 0 ? "cancelled" : "did not cancel"));
    end
    expect_true(cancelled == 3, $sformatf("commit race: %0d of 5 offsets cancelled the middle load's commit, expected 3",
                                          cancelled));
  endtask

  // stores, releases, fences and reserved kinds are never marked
  task automatic never_marked();
    op_t ops [5];
    quiet_lsu();
    u_lsu.hold_domain[4] = 1'b1;
    ops[0] = new_op(KIND_LOAD, 4, 2);
    ops[1] = new_op(KIND_STORE, 4, 2);
    ops[2] = new_op(KIND_RELEASE, 4, 2);
    ops[3] = new_op(KIND_FENCE, 4);
    ops[4] = new_op(3'd6, 4);
    foreach (ops[i])
      send(ops[i]);
    wait_issued(ops[0]);
    wait_cycles(6);
    for (int i = 1; i < 5; i++) begin
      snoop_at(core_cycle + i, 0, line_low(ops[i]));
      snoop_at(core_cycle + i, 1, line_high(ops[i]));
    end
    wait_cycles(12);
    u_lsu.hold_domain[4] = 1'b0;
    wait_idle();
    for (int i = 1; i < 5; i++)
      expect_true(u_ref.o_replays[ref_id(ops[i])] == 0, $sformatf("%s replayed", kind_name(ops[i].kind)));
  endtask

  // range bounds: both ends hit, one line beyond either end misses, with a
  // store ahead in the domain
  task automatic range_edges();
    op_t guard, inner, top, zero_stride;
    logic [33:0] low, high;
    quiet_lsu();
    send_guard(7, guard);
    u_lsu.hold_domain[7] = 1'b1;
    inner       = make_op(KIND_LOAD, 7, 4, fresh_base() | 40'h28, 16'd320, 2'd3, test_rng);
    top         = make_op(KIND_ACQUIRE, 7, 8, 40'hff_ffff_0008, 16'hffff, 2'd2, test_rng);
    zero_stride = make_op(KIND_LOAD, 7, 3, fresh_base() | 40'h3c, 16'd0, 2'd0, test_rng);
    send(inner);
    send(zero_stride);
    send(top);
    wait_issued(inner);
    wait_issued(top);
    wait_issued(zero_stride);
    low  = line_low(inner);
    high = line_high(inner);
    snoop_at(core_cycle + 1, 0, low - 34'd1);
    snoop_at(core_cycle + 1, 1, high + 34'd1);
    snoop_at(core_cycle + 2, 0, low);
    snoop_at(core_cycle + 2, 1, high);
    snoop_at(core_cycle + 3, 0, top.base[39:6] - 34'd1);
    snoop_at(core_cycle + 3, 1, 34'h0_0000_0000);
    snoop_at(core_cycle + 4, 0, 34'h3_ffff_ffff);
    snoop_at(core_cycle + 4, 1, line_high(zero_stride) + 34'd1);
    snoop_at(core_cycle + 5, 0, line_high(zero_stride));
    wait_cycles(12);
    u_lsu.hold_domain[7] = 1'b0;
    case_complete(guard, 0);
    wait_idle();
    expect_true(u_ref.o_replays[ref_id(inner)] == 1, "range: the load hit at both bounds must replay once");
    expect_true(u_ref.o_replays[ref_id(top)] == 1, "range: the acquire that wraps past the top of memory must replay once");
    expect_true(u_ref.o_replays[ref_id(zero_stride)] == 1, "range: the zero-stride load must replay once");
  endtask

  // intake into the entry that a commit freed, with invalidations of the old
  // and of the new op's lines in the handshake cycle or the next; a store
  // between the two loads keeps the new one unprotected
  task automatic reuse_race(int offset);
    op_t first, guard, second;
    int waited = 0;
    quiet_lsu();
    first  = new_op(KIND_LOAD, 3, 1);
    second = new_op(KIND_LOAD, 3, 1);
    send(first);
    send_guard(3, guard);
    while (!committed(first) && waited < 500) begin
      next_cycle();
      waited++;
    end
    send(second);
    snoop_at(core_cycle + offset, 0, line_low(first));
    snoop_at(core_cycle + offset, 1, line_low(second));
    wait_cycles(8);
    case_complete(guard, 0);
    wait_committed(second);
    wait_idle();
    expect_true(u_ref.o_entry[ref_id(second)] == u_ref.o_entry[ref_id(first)],
                "entry reuse: the op after a commit did not take the freed entry");
    expect_true(u_ref.o_hits[ref_id(first)] == 0 && u_ref.o_replays[ref_id(second)] == 1,
                "entry reuse: only the new op's bounds may be compared");
  endtask

  // replay notices in order, and their cycles
  int replay_log [$];
  int replay_cycles [$];

  always @(posedge core_sample)
    if (core_rst_n === 1'b1 && ls_rpl_valid === 1'b1) begin
      replay_log.push_back(int'(ls_rpl_entry));
      replay_cycles.push_back(core_cycle);
    end

  // one invalidation, then exactly the expected replays in that order
  task automatic replay_round(logic [33:0] line, int expected [$], string what);
    string seen = "", wanted = "";
    bit same;
    int waited = 0;
    replay_log.delete();
    snoop_at(core_cycle + 1, 0, line);
    while (replay_log.size() < expected.size() && waited < 400) begin
      next_cycle();
      waited++;
    end

    // the reissued groups complete, so that no replay is pending at the next round
    waited = 0;
    while (u_lsu.outstanding() > 1 && waited < 400) begin
      next_cycle();
      waited++;
    end
    expect_true(waited < 400, $sformatf("replay order %s: reissued groups still outstanding", what));
    wait_cycles(20);

    same = replay_log.size() == expected.size();
    foreach (replay_log[i]) begin
      seen = {seen, $sformatf(" %0d", replay_log[i])};
      if (same && replay_log[i] != expected[i])
        same = 1'b0;
    end
    foreach (expected[i])
      wanted = {wanted, $sformatf(" %0d", expected[i])};
    expect_true(same, $sformatf("replay order %s: entries%s replayed, expected%s", what, seen, wanted));
  endtask

  // Replays ready together go round-robin from the entry after the last one
  // replayed. Loads in entries 5, 50, 51 and 52 share one line, entry 52 alone
  // also covers the line 4 above it, and entry 10 has a line of its own. Every
  // other entry up to 52 holds a store, and a held load in entry 0 keeps the
  // domain from committing, so every marked load waits done and uncommitted.
  task automatic replay_order();
    op_t blocker, last_op;
    op_t loads [int];
    logic [33:0] line;
    int waited = 0;
    quiet_lsu();
    line = 34'(fresh_base() >> 6);
    blocker = new_op(KIND_LOAD, 1, 1);
    send(blocker);
    for (int entry = 1; entry <= 52; entry++) begin
      case (entry)
        5, 50, 51: last_op = make_op(KIND_LOAD, 1, 1, {line, 6'd0}, 16'd0, 2'd3, test_rng);
        52:        last_op = make_op(KIND_LOAD, 1, 2, {line, 6'd0}, 16'd256, 2'd3, test_rng);
        10:        last_op = new_op(KIND_LOAD, 1, 1);
        default:   last_op = new_op(KIND_STORE, 1, 1);
      endcase
      if (last_op.kind == KIND_LOAD)
        loads[entry] = last_op;
      send(last_op);
    end
    case_hold(blocker);
    wait_issued(last_op);
    while (u_lsu.outstanding() > 1 && waited < 400) begin
      next_cycle();
      waited++;
    end
    expect_true(waited < 400, "replay order: groups behind the held load did not complete");
    foreach (loads[entry])
      expect_true(u_ref.o_entry[ref_id(loads[entry])] == entry,
                  $sformatf("replay order: load planned for entry %0d took entry %0d", entry,
                            u_ref.o_entry[ref_id(loads[entry])]));

    replay_round(line_low(loads[10]), '{10}, "after entry 10");
    replay_round(line, '{50, 51, 52, 5}, "of entries 5, 50, 51 and 52 after entry 10");
    replay_round(line + 34'd4, '{52}, "of entry 52 alone");
    replay_round(line, '{5, 50, 51, 52}, "of entries 5, 50, 51 and 52 after entry 52");

    u_lsu.hold_tag = '0;
    wait_idle();
    expect_true(u_ref.o_replays[ref_id(loads[5])] == 2 && u_ref.o_replays[ref_id(loads[10])] == 1
                && u_ref.o_replays[ref_id(loads[50])] == 2 && u_ref.o_replays[ref_id(loads[51])] == 2
                && u_ref.o_replays[ref_id(loads[52])] == 3,
                "replay order: entries 5, 10, 50, 51 and 52 must replay 2, 1, 2, 2 and 3 times");
  endtask

  // ===========================================================================
  // Protected loads: the oldest load or acquire of a domain
  // ===========================================================================
  // Load or acquire L is alone in domain 4, so it is protected from its
  // handshake on: it is hit in the cycle of its handshake, and again while
  // group 1 is outstanding, 2 cycles after group 0 completed.
  task automatic protect_alone(logic [2:0] kind);
    op_t op;
    int c, id;
    string what;
    what = $sformatf("%s alone in its domain", kind_name(kind));
    quiet_lsu();
    u_lsu.hold_domain[4] = 1'b1;
    op = make_op(kind, 4, 2, fresh_base() & ~40'h3f, 16'd64, 2'd3, test_rng);
    wait_ready_cycle();
    send(op);
    snoop_at(core_cycle, 0, line_low(op));
    wait_issued(op);
    case_hold(op);
    u_lsu.hold_domain[4] = 1'b0;
    wait_cycles(4);
    c = core_cycle + 1;
    snoop_at(c + 2, 1, line_high(op));
    wait_until_cycle(c);
    case_complete(op, 0);
    wait_until_cycle(c + 3);
    case_complete(op, 1);
    wait_idle();
    id = ref_id(op);
    expect_true(u_ref.o_protected[id] == 2 && u_ref.o_hits[id] == 0 && u_ref.o_replays[id] == 0
                && commit_cycle(op) == c + 3 + COMMIT_LATENCY,
                $sformatf("%s: %0d protected hits, %0d hits, %0d replays and cm_valid %0d cycles after the last completion, expected 2, 0, 0 and %0d",
                          what, u_ref.o_protected[id], u_ref.o_hits[id], u_ref.o_replays[id], commit_cycle(op) - c - 3,
                          COMMIT_LATENCY));
  endtask

  // Load O and load or acquire L of domain 2. O completes in cycle c, and its
  // cm_valid comes in m = c + 7. L is protected from m - 2 on. L completes in
  // cycle m - 3 + at and is hit in that cycle, so a hit of m - 3 marks it
  // and one of m - 2 does not, while its own commit is still 7 cycles away.
  // A second hit, if any, comes in m - 3 + second after a first one of m - 3
  // that marks. L is protected then, marked or not, so it replays once.
  task automatic protect_behind_commit(logic [2:0] kind, int at, int second);
    op_t head, op;
    int c, m, id, hits;
    logic [31:0] hits0, replays0;
    string what;
    read_counters(hits0, replays0);
    quiet_lsu();
    u_lsu.hold_domain[2] = 1'b1;
    head = new_op(KIND_LOAD, 2, 1);
    op   = new_op(kind, 2, 1);
    send(head);
    send(op);
    wait_issued(head);
    wait_issued(op);
    case_hold(head);
    case_hold(op);
    u_lsu.hold_domain[2] = 1'b0;
    wait_cycles(4);
    c = core_cycle + 1;
    m = c + COMMIT_LATENCY;
    what = second < 0 ? $sformatf("%s behind a commit, completed and hit in m%s", kind_name(kind), signed_text(at - 3))
                      : $sformatf("%s behind a commit, hit in m-3 and m%s", kind_name(kind), signed_text(second - 3));
    snoop_at(m - 3 + at, 0, line_low(op));
    if (second >= 0)
      snoop_at(m - 3 + second, 1, line_high(op));
    wait_until_cycle(c);
    case_complete(head, 0);
    wait_until_cycle(m - 3 + at);
    case_complete(op, 0);
    wait_idle();
    id = ref_id(op);
    expect_true(u_ref.o_last_comp[ref_id(head)] == c && commit_cycle(head) == m,
                $sformatf("%s: the oldest load completed in cycle %0d and committed in cycle %0d, planned %0d and %0d", what,
                          u_ref.o_last_comp[ref_id(head)], commit_cycle(head), c, m));
    hits = second < 0 ? (at == 0 ? 1 : 0) : 1;
    expect_true(u_ref.o_hits[id] == hits && u_ref.o_replays[id] == (hits > 0 ? 1 : 0)
                && (hits > 0 || commit_cycle(op) == m - 2 + COMMIT_LATENCY),
                $sformatf("%s: %0d hits, %0d replays, cm_valid in m%s, expected %0d, %0d%s", what, u_ref.o_hits[id],
                          u_ref.o_replays[id], signed_text(commit_cycle(op) - m), hits, hits > 0 ? 1 : 0,
                          hits > 0 ? "" : $sformatf(" and m+%0d", COMMIT_LATENCY - 2)));
    expect_counters(hits0, replays0, hits, hits > 0 ? 1 : 0, what);
  endtask

  // Load L, alone in domain 3, completes in cycle c and is hit in that cycle,
  // so it is protected, and its hit in S3 does not keep the domain from
  // draining. A fence that arrives in c + gap finds the domain drained and
  // raises no hold.
  task automatic protect_drain(int gap);
    op_t load, fence, younger;
    int c, id;
    string what;
    quiet_lsu();
    u_lsu.hold_domain[3] = 1'b1;
    load    = new_op(KIND_LOAD, 3, 2);
    fence   = new_op(KIND_FENCE, 3);
    younger = new_op(KIND_LOAD, 3, 1);
    send(load);
    wait_issued(load);
    wait_cycles(4);
    c = core_cycle + 2;
    what = $sformatf("fence %0d cycles after a protected load", gap);
    snoop_at(c, 0, line_low(load));
    wait_until_cycle(c);
    u_lsu.hold_domain[3] = 1'b0;
    wait_until_cycle(c + gap);
    send(fence);
    send(younger);
    for (int k = 0; k < 12; k++) begin
      expect_true(ls_hold[3] === 1'b0, $sformatf("%s: ls_hold[3] high in cycle c%s", what, signed_text(core_cycle - c)));
      next_cycle();
    end
    wait_idle();
    id = ref_id(load);
    expect_true(u_ref.o_last_comp[id] == c && u_ref.o_protected[id] == 1 && u_ref.o_replays[id] == 0,
                $sformatf("%s: the load completed in cycle c%s, protected from %0d invalidations, with %0d replays, expected c, 1 and 0",
                          what, signed_text(u_ref.o_last_comp[id] - c), u_ref.o_protected[id], u_ref.o_replays[id]));
    expect_true(accept_cycle[int'(fence.optag)] == c + gap, {what, ": not taken in the planned cycle"});
  endtask

  // Load O and 2-group load L of domain 2. L is hit while O is in flight,
  // which marks it, and its group 1 is held until a set cycle, after which L
  // replays with ls_rpl_valid in cycle r, a set time after that group
  // completes. A first run without a second invalidation measures that time.
  // When O has committed first, L is protected, so a second invalidation of
  // L from r-5 to r-2 leaves no mark, and L replays once. When O is held
  // until L has replayed, a second invalidation in r-5 is written before the
  // replay start in r-1 and is cleared by it, and one in r-4 to r-2 is
  // written in or after that cycle and stands for one more replay.
  task automatic replay_start_window(bit protect, int off, inout int delay);
    op_t head, op;
    int c, id, hits, replays, first;
    string what;
    what = $sformatf("replay start window, %s, %s", protect ? "oldest load" : "load behind a held load",
                     off == 0 ? "one invalidation" : $sformatf("second invalidation in r%s", signed_text(off)));
    quiet_lsu();
    u_lsu.hold_domain[2] = 1'b1;
    head = new_op(KIND_LOAD, 2, 1);
    op   = make_op(KIND_LOAD, 2, 2, fresh_base() & ~40'h3f, 16'd64, 2'd3, test_rng);
    send(head);
    send(op);
    wait_issued(head);
    wait_issued(op);
    case_hold(head);
    case_hold(op);
    u_lsu.hold_domain[2] = 1'b0;
    case_complete(op, 0);
    wait_cycles(4);
    snoop_at(core_cycle + 1, 0, line_low(op));
    wait_cycles(6);
    if (protect)
      case_complete(head, 0);
    wait_cycles(16);
    expect_true(committed(head) == protect && !committed(op),
                {what, protect ? ": load O did not commit ahead of L in time" : ": load O committed although held"});
    c = core_cycle + 1;
    if (off != 0)
      snoop_at(c + delay + off, 1, line_high(op));
    replay_cycles.delete();
    replay_log.delete();
    wait_until_cycle(c);
    case_complete(op, 1);
    if (!protect) begin
      wait_cycles(80);
      expect_true(!committed(head) && !committed(op), {what, ": a load committed while load O was held"});
      case_complete(head, 0);
    end
    wait_idle();
    id = ref_id(op);
    first = replay_cycles.size() > 0 ? replay_cycles[0] : NEVER;
    if (off == 0)
      delay = first - c;
    hits    = off == 0 || protect ? 1 : 2;
    replays = protect || off == 0 || off <= -5 ? 1 : 2;
    expect_true(first == c + delay && u_ref.o_hits[id] == hits && u_ref.o_replays[id] == replays,
                $sformatf("%s: ls_rpl_valid %0d cycles after the last completion, expected %0d, %0d hits and %0d replays, expected %0d and %0d",
                          what, first - c, delay, u_ref.o_hits[id], u_ref.o_replays[id], hits, replays));
  endtask

  task automatic test_protected_loads();
    int delay;
    protect_alone(KIND_LOAD);
    protect_alone(KIND_ACQUIRE);
    for (int at = 0; at <= 1; at++) begin
      protect_behind_commit(KIND_LOAD, at, -1);
      protect_behind_commit(KIND_ACQUIRE, at, -1);
    end
    protect_behind_commit(KIND_LOAD, 0, 1);
    protect_behind_commit(KIND_LOAD, 0, 2);
    for (int protect = 0; protect <= 1; protect++) begin
      delay = 0;
      replay_start_window(protect, 0, delay);
      for (int off = -5; off <= -2; off++)
        replay_start_window(protect, off, delay);
    end
    for (int gap = 0; gap <= 2; gap++)
      protect_drain(gap);
  endtask

  task automatic test_replays();
    for (int lane = 0; lane < 2; lane++)
      for (int offset = -1; offset <= 1; offset++) begin
        dr7_case(lane, KIND_LOAD, offset);
        dr7_case(lane, KIND_ACQUIRE, offset);
      end
    for (int bound = BOUND_HIGH; bound <= BOUND_ABOVE; bound++)
      for (int offset = 0; offset <= 1; offset++)
        dr7_case(bound % 2, offset == 0 ? KIND_LOAD : KIND_ACQUIRE, offset, bound);
    mark_during_replay(2);
    mark_during_replay(0);
    double_hit(1'b1);
    double_hit(1'b0);
    for (int offset = -5; offset <= 1; offset++)
      completion_and_mark(offset);
    commit_race();
    commit_race_pair();
    replay_after_issue();
    drain_ignores_parked();
    reuse_race(0);
    reuse_race(1);
    never_marked();
    range_edges();
    replay_order();
    test_protected_loads();
  endtask

  // ===========================================================================
  // Credits, full entry table and intake stop
  // ===========================================================================
  // DR-4: credits withheld on one lane or both, then returned
  task automatic credits_withheld(logic [1:0] lanes);
    longint issued0 [2];
    quiet_lsu();
    u_lsu.latency_max = 3;
    issued0[0] = u_ref.ev_issue_lane[0];
    issued0[1] = u_ref.ev_issue_lane[1];
    u_lsu.credit_hold = lanes;
    for (int i = 0; i < 10; i++)
      send(new_op(i % 3 == 2 ? KIND_STORE : KIND_LOAD, i % DOMAINS, test_rng.range(3, 8)));
    wait_cycles(120);
    for (int lane = 0; lane < 2; lane++)
      if (lanes[lane])
        expect_true(u_ref.ev_issue_lane[lane] - issued0[lane] == CREDITS,
                    $sformatf("credits: lane %0d issued %0d groups on its %0d credits", lane,
                              u_ref.ev_issue_lane[lane] - issued0[lane], CREDITS));
    if (lanes != 2'b11)
      expect_true(u_ref.ev_issue_lane[lanes[0] ? 1 : 0] - issued0[lanes[0] ? 1 : 0] > CREDITS,
                  "credits: the lane with credits stopped with the other");
    u_lsu.credit_hold = 2'b00;
    wait_idle();
  endtask

  // every lane holds exactly 4 credits: with returns withheld, 8-group ops
  // get exactly 4 groups out on each lane
  task automatic credit_count_probe(string what);
    longint issued0 [2];
    quiet_lsu();
    u_lsu.credit_hold = 2'b11;
    issued0[0] = u_ref.ev_issue_lane[0];
    issued0[1] = u_ref.ev_issue_lane[1];
    for (int i = 0; i < 4; i++)
      send(new_op(KIND_LOAD, i, 8));
    wait_cycles(60);
    for (int lane = 0; lane < 2; lane++)
      expect_true(u_ref.ev_issue_lane[lane] - issued0[lane] == CREDITS,
                  $sformatf("credits %s: lane %0d issued %0d groups on its %0d credits", what, lane,
                            u_ref.ev_issue_lane[lane] - issued0[lane], CREDITS));
    u_lsu.credit_hold = 2'b00;
    wait_idle();
  endtask

  // a credit returned to a full lane is dropped
  task automatic credits_dropped();
    quiet_lsu();
    wait_cycles(4);
    u_lsu.credit_force = 2'b11;
    wait_cycles(6);
    u_lsu.credit_force = 2'b00;
    wait_cycles(2);
    credit_count_probe("after dropped returns");
  endtask

  task automatic all_entries_in_use();
    int first_commit, next_accept, waited;
    logic [31:0] status;
    op_t extra;
    int groups_held [DOMAINS] = '{default: 0};
    quiet_lsu();
    u_lsu.hold_domain = 8'hff;
    for (int i = 0; i < ENTRIES; i++) begin
      send(new_op(i % 2 == 0 ? KIND_LOAD : KIND_STORE, i % DOMAINS, 1 + i % 3));
      groups_held[i % DOMAINS] += 1 + i % 3;
    end
    extra = new_op(KIND_LOAD, 0, 1);
    send(extra);
    waited = 0;
    while (u_ref.live_count() < ENTRIES && waited < 500) begin
      next_cycle();
      waited++;
    end
    wait_cycles(20);
    expect_true(u_ref.live_count() == ENTRIES, $sformatf("full: %0d entries in use, expected %0d", u_ref.live_count(), ENTRIES));
    expect_true(vi_ready === 1'b0 && vi_queue.size() == 1, "full: vi_ready high with every entry in use");
    u_reg.read(REG_STATUS, status);
    expect_true(status[6:0] == 7'(ENTRIES), $sformatf("full: STATUS shows %0d entries in use", status[6:0]));
    for (int d = 0; d < DOMAINS; d++)
      reg_expect(REG_DOMAIN_COUNT + 8'(d), 32'(groups_held[d]), "full: outstanding groups");

    u_lsu.hold_domain = 8'h00;
    first_commit = -1;
    waited = 0;
    while (first_commit < 0 && waited < 500) begin
      next_cycle();
      if (u_ref.ev_commit > 0 && u_ref.commit_prev)
        first_commit = core_cycle - 1;
      waited++;
    end
    wait_committed(extra);
    next_accept = accept_cycle[int'(extra.optag)];
    expect_true(next_accept <= first_commit + 2,
                $sformatf("full: first commit in cycle %0d, next op taken in cycle %0d; at most 2 cycles later",
                          first_commit, next_accept));
    wait_idle();
  endtask

  task automatic intake_stop();
    int accepted0;
    quiet_lsu();
    u_lsu.latency_max = 6;
    for (int i = 0; i < 12; i++)
      send(new_op(i % 2 == 0 ? KIND_LOAD : KIND_STORE, i % DOMAINS, 2));
    wait_cycles(3);
    u_reg.write(REG_CTRL, 32'h1);
    accepted0 = vi_accepted;
    for (int i = 0; i < 4; i++)
      send(new_op(KIND_LOAD, i, 1));
    wait_cycles(80);
    expect_true(vi_accepted == accepted0, "intake stop: an op was taken while CTRL.intake_stop was 1");
    expect_true(u_ref.live_count() == 0, "intake stop: ops in flight did not complete");
    u_reg.write(REG_CTRL, 32'h0);
    wait_idle();
  endtask

  task automatic test_credits_full();
    credits_withheld(2'b01);
    credits_withheld(2'b10);
    credits_withheld(2'b11);
    credits_dropped();
    all_entries_in_use();
    intake_stop();
  endtask

  // ===========================================================================
  // Register map
  // ===========================================================================
  task automatic register_reset_values();
    logic [7:0] unmapped [12] = '{8'h10, 8'h11, 8'h17, 8'h1f, 8'h20, 8'h3f, 8'h40, 8'h7f, 8'h80, 8'haa, 8'hf0, 8'hff};
    reg_expect(REG_ID, ID_VALUE, "reset value");
    reg_expect(REG_CONFIG, CONFIG_VALUE, "reset value");
    for (int a = 2; a < 16; a++)
      reg_expect(8'(a), 32'h0, "reset value");
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, "unmapped");
  endtask

  task automatic register_writes();
    logic [7:0] ignored [8] = '{REG_ID, REG_CONFIG, REG_STATUS, 8'h08, 8'h0b, 8'h0f, 8'h10, 8'hff};
    foreach (ignored[i])
      u_reg.write(ignored[i], 32'hffff_ffff);
    reg_expect(REG_ID, ID_VALUE, "after writes to read-only registers");
    reg_expect(REG_CONFIG, CONFIG_VALUE, "after writes to read-only registers");
    reg_expect(REG_STATUS, 32'h0, "after writes to read-only registers");
    reg_expect(8'h0b, 32'h0, "after writes to read-only registers");
    reg_expect(8'h10, 32'h0, "after a write to an unmapped register");
    reg_expect(8'hff, 32'h0, "after a write to an unmapped register");

    u_reg.write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    u_reg.write(REG_CTRL, 32'hffff_fffe);
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    u_reg.write(REG_CTRL, 32'hffff_ffff);
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    u_reg.write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL");

    for (int r = 0; r < 4; r++) begin
      u_reg.write(REG_ALLOC_COUNT + 8'(r), 32'h1234_5678 ^ (32'h1111_0000 << r));
      reg_expect(REG_ALLOC_COUNT + 8'(r), 32'h1234_5678 ^ (32'h1111_0000 << r), "counter write");
    end
    for (int r = 0; r < 4; r++) begin
      u_reg.write(REG_ALLOC_COUNT + 8'(r), 32'ha5a5_5a5a >> r);
      reg_expect(REG_ALLOC_COUNT + 8'(r), 32'ha5a5_5a5a >> r, "counter write");
    end
  endtask

  // counters wrap at 32 bits
  task automatic register_wrap();
    u_reg.write(REG_ALLOC_COUNT, 32'hffff_fffe);
    u_reg.write(REG_COMMIT_COUNT, 32'hffff_ffff);
    for (int i = 0; i < 4; i++)
      send(new_op(KIND_FENCE, i));
    wait_idle();
    reg_expect(REG_ALLOC_COUNT, 32'h2, "wrap");
    reg_expect(REG_COMMIT_COUNT, 32'h3, "wrap");
  endtask

  // exact STATUS and DOMAIN_COUNT in a standing state of domain 5, then with
  // the parked load marked
  task automatic register_status();
    op_t load, fence, younger;
    quiet_lsu();
    u_lsu.hold_domain[5] = 1'b1;
    load    = new_op(KIND_LOAD, 5, 3);
    fence   = new_op(KIND_FENCE, 5);
    younger = new_op(KIND_LOAD, 5, 1);
    send(load);
    send(fence);
    send(younger);
    wait_issued(load);
    wait_cycles(10);
    reg_expect(REG_STATUS, {7'd0, 1'b0, 8'h20, 8'h20, 1'b0, 7'd3}, "standing fence");
    for (int d = 0; d < DOMAINS; d++)
      reg_expect(REG_DOMAIN_COUNT + 8'(d), d == 5 ? 32'd3 : 32'd0, "standing fence");
    next_cycle();
    snoop_at(core_cycle, 0, line_low(younger));
    wait_cycles(8);
    reg_expect(REG_STATUS, {7'd0, 1'b1, 8'h20, 8'h20, 1'b0, 7'd3}, "marked load waiting to replay");
    u_lsu.hold_domain[5] = 1'b0;
    wait_idle();
    reg_expect(REG_STATUS, 32'h0, "after the drain");
    reg_expect(REG_DOMAIN_COUNT + 8'd5, 32'h0, "after the drain");
  endtask

  // random reads and counter writes while traffic runs
  bit reg_traffic_on   = 1'b0;
  bit reg_traffic_done = 1'b1;

  task automatic register_traffic();
    logic [31:0] data;
    reg_traffic_done = 1'b0;
    while (reg_traffic_on) begin
      int pick;
      pick = register_rng.range(99);
      if (pick < 75)
        u_reg.read(8'(register_rng.range(15)), data);
      else if (pick < 85)
        u_reg.write(REG_ALLOC_COUNT + 8'(register_rng.range(3)), register_rng.word());
      else if (pick < 90)
        u_reg.read(8'(register_rng.range(16, 255)), data);
      else if (pick < 93) begin
        u_reg.write(REG_CTRL, 32'h1);
        repeat (register_rng.range(2, 10)) @(posedge cfg_clk);
        u_reg.write(REG_CTRL, 32'h0);
      end else
        repeat (register_rng.range(1, 20)) @(posedge cfg_clk);
    end
    reg_traffic_done = 1'b1;
  endtask

  task automatic stop_register_traffic();
    reg_traffic_on = 1'b0;
    while (!reg_traffic_done)
      next_cycle();
  endtask

  task automatic test_registers();
    register_writes();
    register_wrap();
    register_status();
    counter_write_window();
    quiet_lsu();
    u_lsu.latency_max = 6;
    gen_mode   = GEN_RANDOM;
    snoop_rate = 30;
    snoop_aim  = 30;
    reg_traffic_on = 1'b1;
    fork
      register_traffic();
    join_none
    wait_cycles(1500);
    gen_mode   = GEN_OFF;
    snoop_rate = 0;
    stop_register_traffic();
    u_reg.write(REG_CTRL, 32'h0);
    wait_idle();
  endtask

  // ===========================================================================
  // Counter write while the counter rises in every cycle
  // ===========================================================================
  localparam int WRITE_PHASES = 8;

  string counter_write_text;

  // The bank takes the write at the third core_clk edge from the cfg_clk edge
  // C0 that registers rg_req, or at the fourth if the synchronizer takes the
  // request an edge late. Both lanes hit a marked load in every cycle around
  // it, so a second access two edges later leaves a count below both values.
  task automatic counter_write_case(int phase, logic [33:0] line, longint period_ps);
    logic [31:0] wdata, data, low, high;
    longint      core_ps, c0, first, lead;
    longint      total, taken [4];
    int          plan_end, window, tries, slip;
    bit          found;

    wdata = 32'h3c00_0000 | 32'(phase << 16);

    // C0, two cfg_clk edges on, in the chosen eighth of a core_clk period
    // ahead of the next core_clk edge, and never at that edge
    found = 1'b0;
    for (tries = 0; tries < 60 && !found; tries++) begin
      @(posedge core_clk);
      core_ps = now_ps();
      @(posedge cfg_clk);
      c0    = now_ps() + 2 * longint'(cfg_period * 1000.0);
      first = core_ps + period_ps * ((c0 - core_ps) / period_ps + 1);
      lead  = first - c0;
      found = lead * WRITE_PHASES >= period_ps * phase && lead * WRITE_PHASES < period_ps * (phase + 1)
              && lead >= period_ps / 40;
    end
    if (!found) begin
      bench_error($sformatf("counter_write_window: no cfg_clk edge in eighth %0d of a core_clk period", phase));
      return;
    end

    // both lanes hit in every cycle from before C0 to well past the write
    plan_end = core_cycle + 30;
    for (int k = core_cycle + 1; k <= plan_end; k++) begin
      snoop_at(k, 0, line);
      snoop_at(k, 1, line);
    end
    @(posedge cfg_clk);
    background_access(1'b1, REG_SNOOP_COUNT, wdata, 1'b0);

    @(posedge cfg_clk);
    c0 = now_ps();
    expect_true(rg_req === 1'b1, "counter_write_window: rg_req low at the cfg_clk edge meant to register it");
    @(posedge core_clk);
    first = now_ps();
    #(core_period * 0.1);
    window = core_cycle + 1;
    wait_access();
    while (core_cycle < plan_end + 8)
      next_cycle();

    // both lanes must hit in each cycle from the earliest write to a second access
    for (int j = 0; j < 4; j++)
      taken[j] = u_ref.events_at(u_ref.CAND_SNOOP, window + j);
    total = u_ref.ev_snoop_hit;
    expect_true(taken[0] - u_ref.events_at(u_ref.CAND_SNOOP, window - 1) == 2 && taken[1] - taken[0] == 2
                && taken[2] - taken[1] == 2 && taken[3] - taken[2] == 2,
                $sformatf("counter_write_window: both lanes must hit in cycles %0d to %0d", window, window + 3));

    // the write wins over the hits of its own cycle
    high = wdata + 32'(total - taken[0]);
    low  = wdata + 32'(total - taken[1]);
    u_reg.read(REG_SNOOP_COUNT, data);
    slip = int'($signed(high - data)) / 2;
    counter_write_text = {counter_write_text, $sformatf(" %0d/%0d", first - c0, slip)};
    if (data !== high && data !== low)
      bench_error($sformatf("counter_write_window: C0 %0d ps ahead of a core_clk edge, write of 0x%08h to SNOOP_HIT_COUNT in cycle %0d or %0d, read 0x%08h, expected 0x%08h or 0x%08h",
                            first - c0, wdata, window, window + 1, data, high, low));
  endtask

  task automatic counter_write_window();
    op_t guard, load;
    longint rise, period_ps;
    quiet_lsu();
    send_guard(3, guard);
    u_lsu.hold_domain[3] = 1'b1;
    load = make_op(KIND_LOAD, 3, 2, fresh_base() & ~40'h3f, 16'd64, 2'd3, test_rng);
    send(load);
    wait_issued(load);

    @(posedge core_clk);
    rise = now_ps();
    @(posedge core_clk);
    period_ps = now_ps() - rise;
    counter_write_text = "";
    for (int phase = 0; phase < WRITE_PHASES; phase++)
      counter_write_case(phase, line_low(load), period_ps);

    $display("counter_write_window: lead of C0 in ps / cycles of the write after the earliest allowed:%s",
             counter_write_text);

    u_lsu.hold_domain[3] = 1'b0;
    case_complete(guard, 0);
    wait_committed(load);
    wait_idle();
  endtask

  // ===========================================================================
  // DR-6: core reset at each cycle offset of a register read and write
  // ===========================================================================
  logic [31:0] access_data;
  bit          access_ok;
  bit          access_done;

  task automatic background_access(bit write, logic [7:0] addr, logic [31:0] wdata, bit persist);
    access_done = 1'b0;
    fork
      begin
        u_reg.access(write, addr, wdata, access_data, access_ok, persist);
        access_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_access();
    int waited = 0;
    while (!access_done) begin
      next_cycle();
      waited++;
      if (waited > 2000) begin
        bench_error("register access never finished");
        return;
      end
    end
  endtask

  task automatic wait_request();
    int waited = 0;
    while (rg_req !== 1'b1) begin
      next_cycle();
      waited++;
      if (waited > 200) begin
        bench_error("register request never rose");
        return;
      end
    end
  endtask

  // offset < 0: the request is made while the core domain is in reset and
  // must be served after it; offset >= 0: reset falls that many cycles after
  // the request, and either outcome is allowed
  task automatic dr6_case(bit write, int offset);
    logic [31:0] earlier, written, after;
    earlier = 32'ha5a5_0000 | 32'(offset & 16'hffff);
    written = 32'h5a5a_0000 | 32'(offset & 16'hffff);
    u_reg.write(REG_ALLOC_COUNT, earlier);
    if (offset < 0) begin
      next_cycle();
      #(core_period * 0.4);
      core_rst_n = 1'b0;
      wait_cycles(-offset);
      background_access(write, REG_ALLOC_COUNT, written, 1'b0);
      wait_request();
      wait_cycles(6);
      core_rst_n = 1'b1;
    end else begin
      background_access(write, REG_ALLOC_COUNT, written, 1'b0);
      wait_request();
      wait_cycles(offset);
      #(core_period * 0.4);
      core_rst_n = 1'b0;
      wait_cycles(6);
      core_rst_n = 1'b1;
    end
    wait_access();
    expect_true(access_ok, "DR-6: the register handshake did not complete");
    if (!write) begin
      if (offset < 0)
        expect_true(access_data === 32'h0,
                    $sformatf("DR-6: read made during core reset returned 0x%08h, expected the reset value", access_data));
      else
        expect_true(access_data === earlier || access_data === 32'h0,
                    $sformatf("DR-6: read with core reset %0d cycles in returned 0x%08h", offset, access_data));
    end else begin
      u_reg.read(REG_ALLOC_COUNT, after);
      if (offset < 0)
        expect_true(after === written,
                    $sformatf("DR-6: write made during core reset left 0x%08h, expected 0x%08h", after, written));
      else
        expect_true(after === written || after === 32'h0,
                    $sformatf("DR-6: write with core reset %0d cycles in left 0x%08h", offset, after));
    end
    wait_cycles(4);
  endtask

  task automatic test_core_reset_registers();
    for (int offset = -3; offset <= 24; offset++) begin
      dr6_case(1'b0, offset);
      dr6_case(1'b1, offset);
    end
  endtask

  // ===========================================================================
  // DR-8: each reset asserted between edges in mid-traffic, and an access in
  // the first cycle after each reset ends
  // ===========================================================================
  task automatic traffic_on();
    quiet_lsu();
    u_lsu.latency_max = 6;
    gen_mode   = GEN_TRAFFIC;
    snoop_rate = 70;
    snoop_aim  = 30;
    snoop_aim_kind = -1;
  endtask

  task automatic core_reset_in_traffic(real phase, bit stopped);
    int accepted0;
    traffic_on();
    wait_cycles(150);
    if (stopped) begin
      u_reg.write(REG_CTRL, 32'h1);
      wait_cycles(20);
      vi_queue.delete();
      send(generate_op(test_rng));
    end
    while (vi_valid !== 1'b1 || (vi_ready !== 1'b1 && !stopped))
      next_cycle();
    core_reset(phase, 8);
    accepted0 = vi_accepted;
    wait_cycles(12);
    expect_true(vi_accepted > accepted0, "DR-8: no op taken in the first cycles after core reset");
    wait_cycles(100);
    gen_mode   = GEN_OFF;
    snoop_rate = 0;
    wait_idle();
    reg_expect(REG_ALLOC_COUNT, 32'(u_ref.ev_alloc - u_ref.alloc_at_reset), "DR-8: ops counted since core reset");
    reg_expect(REG_CTRL, 32'h0, "DR-8: CTRL after core reset");
    credit_count_probe("after core reset");
    stage_count_probe("after core reset");
  endtask

  task automatic cfg_reset_in_traffic(int delay, bit during_ack);
    logic [31:0] data;
    traffic_on();
    wait_cycles(60);
    background_access(1'b1, REG_REPLAY_COUNT, 32'h0000_0777 + 32'(delay), 1'b0);
    while (rg_req !== 1'b1)
      next_cycle();
    if (during_ack)
      while (rg_ack !== 1'b1)
        next_cycle();
    repeat (delay) @(posedge cfg_clk);
    cfg_reset_assert(0.45);
    repeat (6) @(posedge cfg_clk);
    cfg_reset_release();
    wait_access();
    u_reg.read(REG_REPLAY_COUNT, data);
    wait_cycles(40);
    gen_mode   = GEN_OFF;
    snoop_rate = 0;
    wait_idle();
  endtask

  // a request raised while cfg_clk's domain is in reset is served after it
  task automatic request_during_cfg_reset();
    cfg_reset_assert(0.6);
    repeat (2) @(posedge cfg_clk);
    background_access(1'b0, REG_ID, 32'h0, 1'b1);
    repeat (6) @(posedge cfg_clk);
    cfg_reset_release();
    wait_access();
    expect_true(access_ok && access_data === ID_VALUE,
                $sformatf("DR-8: request made during cfg reset returned 0x%08h", access_data));
  endtask

  task automatic both_resets_in_traffic();
    traffic_on();
    wait_cycles(120);
    background_access(1'b0, REG_ALLOC_COUNT, 32'h0, 1'b0);
    wait_request();
    next_cycle();
    #(core_period * 0.5);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (8) @(posedge cfg_clk);
    next_cycle();
    core_rst_n = 1'b1;
    cfg_reset_release();
    wait_access();
    wait_cycles(60);
    gen_mode   = GEN_OFF;
    snoop_rate = 0;
    wait_idle();
    reg_expect(REG_ALLOC_COUNT, 32'(u_ref.ev_alloc - u_ref.alloc_at_reset), "DR-8: ops counted since both resets");
  endtask

  // The write is registered at a cfg_clk edge, and cfg_rst_n falls before the
  // second core_clk edge after it, so the request never leaves the core side's
  // synchronizer and the bank must not take it. The next request is made in
  // the first cycle after the reset.
  task automatic cfg_reset_before_crossing(real fraction);
    logic [31:0] earlier, written, data;
    earlier = 32'h3c3c_0000 | 32'(int'(fraction * 100.0));
    written = ~earlier;
    u_reg.write(REG_ALLOC_COUNT, earlier);
    background_access(1'b1, REG_ALLOC_COUNT, written, 1'b0);
    do
      @(posedge cfg_clk);
    while (rg_req !== 1'b1);
    #(fraction * core_period);
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    wait_access();
    expect_true(!access_ok, "cfg reset: a write cut off by cfg_rst_n was acknowledged");
    cfg_reset_release();
    u_reg.read(REG_ALLOC_COUNT, data);
    expect_true(data === earlier,
                $sformatf("cfg reset %0.2f core_clk cycles after the write was registered: ALLOC_COUNT 0x%08h, expected 0x%08h",
                          fraction, data, earlier));
  endtask

  // cfg_rst_n falls while rg_ack is high: a write has taken effect and stays,
  // and the request after the reset is served with no stale acknowledge
  task automatic cfg_reset_after_ack(bit write, real fraction);
    logic [31:0] earlier, written, data;
    int waited = 0;
    earlier = 32'hc3c3_0000 | 32'(int'(fraction * 100.0));
    written = ~earlier;
    u_reg.write(REG_ALLOC_COUNT, earlier);
    background_access(write, REG_ALLOC_COUNT, written, 1'b0);
    while (rg_ack !== 1'b1 && waited < 400) begin
      next_cycle();
      waited++;
    end
    expect_true(waited < 400, "cfg reset after rg_ack: rg_ack never rose");
    #(fraction * core_period);
    cfg_rst_n = 1'b0;
    repeat (5) @(posedge cfg_clk);
    wait_access();
    if (!write)
      expect_true(!access_ok || access_data === earlier,
                  $sformatf("cfg reset after rg_ack: read returned 0x%08h, expected 0x%08h", access_data, earlier));
    cfg_reset_release();
    u_reg.read(REG_ALLOC_COUNT, data);
    expect_true(data === (write ? written : earlier),
                $sformatf("cfg reset after rg_ack of a %s: ALLOC_COUNT 0x%08h, expected 0x%08h",
                          write ? "write" : "read", data, write ? written : earlier));
    reg_expect(REG_ID, ID_VALUE, "second request after a cfg reset");
  endtask

  // ===========================================================================
  // DR-8: cfg reset as the core side takes a write, with the fields changed
  // in the requester's reset
  // ===========================================================================
  // At 1.149 ns the core_clk edge that takes a write comes at most 3.45 ns
  // after the cfg_clk edge that registers its request, ahead of the next
  // cfg_clk edge, so the group runs core_clk at 2.2 ns.
  localparam longint RACE_PERIOD_PS = 2200;

  logic [31:0] race_values [8];

  // The period changes after the sample point of a cycle, so that the clock
  // and the drive and sample points all take it from the next edge on.
  task automatic set_core_period(real period);
    next_cycle();
    #(core_period * 0.85);
    core_period = period;
    wait_cycles(2);
  endtask

  // $realtime goes through a variable, because Verilator 5.046 drops its
  // fraction when it is scaled and cast in one expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic string ps_from(longint t, longint origin);
    return $sformatf("%s%0d.%02d ns", t < origin ? "-" : "+", (t < origin ? origin - t : t - origin) / 1000,
                     ((t < origin ? origin - t : t - origin) % 1000) / 10);
  endfunction

  // E is the core_clk edge at which the request leaves the synchronizer, the
  // second after the cfg_clk edge C0 that registers it. cfg_rst_n falls at the
  // place given, and the fields change before the next cfg_clk edge C1 where
  // the fall comes ahead of it.
  task automatic cfg_reset_write_case(int form, int place);
    string       forms [3] = '{"address and data", "data", "write flag, address and data"};
    logic [7:0]  addr, changed_addr;
    logic [31:0] wdata, changed_data, data, expected, previous;
    bit          changed_write, expect_taken, found;
    longint      core_ps, c0, first, seen, taken, c1, fall, change, next_edge;
    longint      lead;
    string       outcome, expected_text, note;
    int          tries;

    case (form)
      0:       begin addr = REG_ALLOC_COUNT;  changed_addr = REG_COMMIT_COUNT; changed_write = 1'b1; end
      1:       begin addr = REG_COMMIT_COUNT; changed_addr = REG_COMMIT_COUNT; changed_write = 1'b1; end
      default: begin addr = REG_REPLAY_COUNT; changed_addr = REG_CTRL;         changed_write = 1'b0; end
    endcase
    wdata        = 32'h6d00_0000 | 32'(form << 8) | 32'(place);
    changed_data = ~wdata;
    previous     = race_values[addr];

    // Each cfg_clk edge moves 0.6 ns against core_clk, so within 11 cfg_clk
    // cycles the lead of C0 on the next core_clk edge takes every value of a
    // 0.2 ns grid. Each form takes its own lead, which places C1 between E and
    // the edge after it.
    lead  = 1000 + 400 * form;
    found = 1'b0;
    for (tries = 0; tries < 40 && !found; tries++) begin
      @(posedge core_clk);
      core_ps = now_ps();
      @(posedge cfg_clk);
      c0    = now_ps() + longint'(cfg_period * 1000.0);
      first = core_ps + RACE_PERIOD_PS * ((c0 - core_ps) / RACE_PERIOD_PS + 1);
      found = first - c0 >= lead - 100 && first - c0 <= lead + 100;
    end
    if (!found) begin
      bench_error($sformatf("cfg_reset_write: no cfg_clk edge leads a core_clk edge by %0d ps", lead));
      return;
    end
    background_access(1'b1, addr, wdata, 1'b0);

    // C0 and the edge after it as simulated
    @(posedge cfg_clk);
    c0 = now_ps();
    expect_true(rg_req === 1'b1, "cfg_reset_write: rg_req low at the cfg_clk edge meant to register it");
    @(posedge core_clk);
    first = now_ps();
    if (first - c0 < lead - 100 || first - c0 > lead + 100) begin
      bench_error($sformatf("cfg_reset_write: C0 leads the next core_clk edge by %0d ps, not %0d ps", first - c0, lead));
      return;
    end

    seen  = first + RACE_PERIOD_PS;
    taken = seen + RACE_PERIOD_PS;
    c1    = c0 + longint'(cfg_period * 1000.0);
    case (place)
      0:       fall = first + RACE_PERIOD_PS / 2;
      1:       fall = seen - 250;
      2:       fall = seen + 250;
      3:       fall = (seen + c1) / 2;
      4:       fall = c1 - 250;
      5:       fall = (c1 + taken) / 2;
      default: fall = taken + 500;
    endcase
    change       = fall < c1 ? (fall + c1) / 2 : fall + 100;
    next_edge    = first + RACE_PERIOD_PS * ((fall - first) / RACE_PERIOD_PS + 1);
    expect_taken = fall > seen;

    #((fall - now_ps()) / 1000.0);
    cfg_rst_n = 1'b0;
    #((change - fall) / 1000.0);
    u_reg.change_fields(changed_write, changed_addr, changed_data);
    repeat (6) @(posedge cfg_clk);
    wait_access();
    expect_true(!access_ok, "cfg_reset_write: a write cut off by cfg_rst_n was acknowledged");
    cfg_reset_release();

    // CTRL and the four counters
    outcome = "";
    for (int a = REG_CTRL; a <= REG_REPLAY_COUNT; a++) begin
      if (a == REG_STATUS)
        continue;
      u_reg.read(8'(a), data);
      expected = a == addr && expect_taken ? wdata : race_values[a];
      if (a == addr)
        outcome = data === wdata ? "taken with its own fields" : data === previous ? "lost" : $sformatf("0x%08h", data);
      note = data === changed_data ? ", the changed data" : "";
      if (data !== expected)
        bench_error($sformatf("cfg_reset_write, %s changed, cfg_rst_n at E%s: register 0x%02h read 0x%08h, expected 0x%08h%s",
                              forms[form], ps_from(fall, seen), a, data, expected, note));
      race_values[a] = data;
    end
    expected_text = expect_taken ? "taken" : "lost";
    $display("cfg_reset_write, %s changed: cfg_rst_n at E%s, fields changed at E%s, C1 at E%s, next core_clk edge at E%s, write %s, expected %s",
             forms[form], ps_from(fall, seen), ps_from(change, seen), ps_from(c1, seen),
             ps_from(next_edge, seen), outcome, expected_text);
  endtask

  task automatic cfg_reset_write();
    real period;
    period = core_period;
    set_core_period(RACE_PERIOD_PS / 1000.0);
    for (int a = REG_CTRL; a <= REG_REPLAY_COUNT; a++) begin
      if (a == REG_STATUS)
        continue;
      race_values[a] = a == REG_CTRL ? 32'h0 : 32'h1111_1111 * a;
      u_reg.write(8'(a), race_values[a]);
    end
    for (int form = 0; form < 3; form++)
      for (int place = 0; place < 7; place++)
        cfg_reset_write_case(form, place);
    set_core_period(period);
  endtask

  task automatic test_reset_traffic();
    core_reset_in_traffic(0.35, 1'b0);
    core_reset_in_traffic(0.55, 1'b1);
    core_reset_in_traffic(0.75, 1'b0);
    cfg_reset_in_traffic(0, 1'b0);
    cfg_reset_in_traffic(1, 1'b0);
    cfg_reset_in_traffic(0, 1'b1);
    request_during_cfg_reset();
    both_resets_in_traffic();
    cfg_reset_before_crossing(0.15);
    cfg_reset_before_crossing(0.5);
    cfg_reset_before_crossing(0.85);
    cfg_reset_after_ack(1'b1, 0.3);
    cfg_reset_after_ack(1'b0, 0.7);
    cfg_reset_write();
    probe();
  endtask

  // ===========================================================================
  // Random mixed traffic
  // ===========================================================================
  task automatic test_random(int length);
    int stop_cycle;
    quiet_lsu();
    u_lsu.latency_max  = 10;
    u_lsu.complete_pct = 80;
    u_lsu.visible_max  = 150;
    gen_mode   = GEN_RANDOM;
    snoop_rate = 40;
    snoop_aim  = 35;
    reg_traffic_on = 1'b1;
    fork
      register_traffic();
    join_none
    stop_cycle = core_cycle + length;
    while (core_cycle < stop_cycle) begin
      int pick;
      wait_cycles(test_rng.range(20, 120));
      pick = test_rng.range(99);
      if (pick < 30)
        u_lsu.hold_domain[test_rng.range(7)] = 1'b1;
      else if (pick < 55)
        u_lsu.hold_domain = 8'h00;
      else if (pick < 65)
        u_lsu.credit_hold = 2'(test_rng.word());
      else if (pick < 75)
        u_lsu.credit_hold = 2'b00;
      else if (pick < 85)
        u_lsu.credit_delay = test_rng.range(1, 4);
      else if (pick < 92)
        vi_gap = test_rng.range(0, 40);
      else
        u_lsu.latency_max = test_rng.range(1, 14);
    end
    gen_mode = GEN_OFF;
    stop_register_traffic();
    u_reg.write(REG_CTRL, 32'h0);
  endtask

  // ===========================================================================
  // Forward progress under aimed invalidations
  // ===========================================================================
  // Loads and acquires of 4 to 8 groups spread over up to 128 lines, in four
  // domains, with stores, fences and releases between them. Each lane
  // invalidates a line inside a load or acquire in flight in 3 to 5 of 10
  // cycles, mostly one that is the oldest or second oldest op of its domain.
  // The LSU completes after 1 to 14 cycles, and stores are reported visible
  // 20 to 300 cycles after their commit. The reference model checks the
  // replays of every op after it becomes protected, and the watchdog its
  // commits.
  localparam int STRESS_CYCLES      = 10000;
  localparam int STRESS_LATENCY_MIN = 1;

  // Replay notices of one entry are at least this far apart: the reissue
  // reaches the pins 2 cycles after the notice, the LSU completes after its
  // latency, the entry is ready 2 cycles after the completion and its
  // notice comes 4 cycles after its selection. +replay_spacing=N raises it,
  // only to see the check fail.
  int replay_spacing = STRESS_LATENCY_MIN + 8;

  bit stress_on    = 1'b0;
  int stress_first = 0;

  // Two replay notices of one op are at least replay_spacing cycles apart,
  // and before an op is protected, from cycle p on, it replays at most once
  // in every replay_spacing cycles from its first replay notice r.
  function automatic void progress_figure();
    int most = 0, late = 0, again = 0, early_most = 0, closest = u_ref.OPEN, ops;
    ops = u_ref.op_count - stress_first;
    for (int n = stress_first; n < u_ref.op_count; n++) begin
      int id, early, bound, p, r;
      id    = n % u_ref.OPS;
      early = u_ref.o_replays[id] - u_ref.o_late_replays[id];
      most  = max_of(most, u_ref.o_replays[id]);
      late  = max_of(late, u_ref.o_late_replays[id]);
      early_most = max_of(early_most, early);
      if (u_ref.o_rpl_gap[id] < closest)
        closest = u_ref.o_rpl_gap[id];
      if (u_ref.o_rpl_gap[id] != u_ref.OPEN)
        expect_true(u_ref.o_rpl_gap[id] >= replay_spacing,
                    $sformatf("forward progress: replay notices of %s only %0d cycles apart, below the %0d of the least LSU latency and 8 cycles",
                              u_ref.op_name(id), u_ref.o_rpl_gap[id], replay_spacing));
      if (u_ref.o_late_replays[id] > 1)
        again++;
      if (early > 1) begin
        p = u_ref.o_oldest_at[id] + 2;
        r = u_ref.o_first_rpl[id];
        bound = 1 + (p - 1 - r) / replay_spacing;
        expect_true(u_ref.o_oldest_at[id] != NEVER && early <= bound,
                    $sformatf("forward progress: %s replayed %0d times before it became protected in cycle %0d, above the %0d that one replay in every %0d cycles from its first notice in cycle %0d allows",
                              u_ref.op_name(id), early, p, bound, replay_spacing, r));
      end
    end
    $display("forward progress: %0d ops, at most %0d replays of one op, %0d before it became protected and %0d after, %0d ops replayed more than once after that, replay notices of one op at least %0d cycles apart",
             ops, most, early_most, late, again, closest);
    $display("FIGURE max_replays_per_op %0d", most);
  endfunction

  task automatic test_forward_progress(int length);
    int stop_cycle;
    quiet_lsu();
    void'($value$plusargs("replay_spacing=%d", replay_spacing));
    u_lsu.latency_min  = STRESS_LATENCY_MIN;
    u_lsu.latency_max  = 14;
    u_lsu.complete_pct = 90;
    u_lsu.visible_min  = 20;
    u_lsu.visible_max  = 300;
    gen_mode       = GEN_STRESS;
    snoop_rate     = 40;
    snoop_aim      = 95;
    snoop_aim_live = 1'b1;
    stress_first   = u_ref.op_count;
    stress_on      = 1'b1;
    stop_cycle = core_cycle + length;
    while (core_cycle < stop_cycle) begin
      int pick;
      wait_cycles(test_rng.range(50, 200));
      pick = test_rng.range(99);
      if (pick < 30)
        u_lsu.latency_max = test_rng.range(1, 14);
      else if (pick < 50)
        u_lsu.credit_delay = test_rng.range(1, 4);
      else if (pick < 70)
        vi_gap = test_rng.range(0, 30);
      else
        snoop_rate = test_rng.range(30, 50);
    end
    gen_mode       = GEN_OFF;
    snoop_rate     = 0;
    snoop_aim_live = 1'b0;
    vi_gap         = 0;
    wait_idle(8000);
    progress_figure();
    stress_on = 1'b0;
  endtask

  // ===========================================================================
  // Random seeds in one run
  // ===========================================================================
  // Seed 1 of +test=random and the seeds that failed before on the domain
  // count bound or on the watchdog, each from a reset as in a run of its
  // own, then the forward progress group. +seeds=N,M,... gives another list.
  int seed_list [$] = '{1, 13, 35, 36, 41, 49, 50, 97, 111};

  function automatic void read_seed_list();
    string text;
    int value;
    if (!$value$plusargs("seeds=%s", text))
      return;
    seed_list.delete();
    value = -1;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = (value < 0 ? 0 : value * 10) + int'(text[i] - "0");
      end else if (value >= 0) begin
        seed_list.push_back(value);
        value = -1;
      end
    end
  endfunction

  task automatic test_random_seeds();
    int run_seed;
    run_seed = seed;
    read_seed_list();
    foreach (seed_list[i]) begin
      restart_run(seed_list[i]);
      test_random(16000);
      finish_part($sformatf("random, seed %0d", seed_list[i]));
    end
    restart_run(run_seed);
    test_forward_progress(STRESS_CYCLES);
  endtask

  // ===========================================================================
  // Cases from the ordering models
  // ===========================================================================
  // Cycle n of a case is counted from the cycle of its first handshake. Ops
  // name their lines as the cases do: group g lies on line + g. The cases
  // count a commit 6 cycles after the last completion; the design takes the
  // readiness one cycle old, so cm_valid comes 7 cycles after it, and the
  // cycles of commits and of the invalidations that race them move by one.

  int case_base = 0;

  task automatic case_start();
    wait_idle();
    quiet_lsu();
    u_lsu.latency_min = 6;
    u_lsu.latency_max = 6;
    u_lsu.visible_min = 1;
    u_lsu.visible_max = 1;
    wait_ready_cycle();
    case_base = core_cycle;
  endtask

  task automatic at(int n);
    if (core_cycle > case_base + n)
      bench_error($sformatf("model case: cycle %0d had passed before its step", n));
    while (core_cycle < case_base + n)
      next_cycle();
  endtask

  function automatic op_t case_op(logic [2:0] kind, int domain, int line, int groups, int optag);
    op_t op;
    op = make_op(kind, domain, groups, 40'(line) << 6, 16'd64, 2'd3, test_rng);
    op.optag = 23'(optag) | (23'(next_optag) << 12);
    next_optag++;
    return op;
  endfunction

  // an op sent at cycle n must be taken in cycle n
  task automatic case_send(int n, op_t op);
    at(n);
    send(op);
  endtask

  function automatic void case_taken(op_t op, int n);
    expect_true(accept_cycle.exists(int'(op.optag)) && accept_cycle[int'(op.optag)] == case_base + n,
                $sformatf("model case: %s 0x%06h not taken in cycle %0d", kind_name(op.kind), op.optag, n));
  endfunction

  // groups of the op wait at the LSU until released one by one
  task automatic case_hold(op_t op);
    int id;
    while (ref_id(op) < 0)
      next_cycle();
    id = ref_id(op);
    for (int g = 0; g <= int'(op.last); g++)
      u_lsu.hold_tag[group_tag(op.domain, u_ref.o_entry[id], g)] = 1'b1;
  endtask

  function automatic void case_complete(op_t op, int group);
    u_lsu.hold_tag[group_tag(op.domain, u_ref.o_entry[ref_id(op)], group)] = 1'b0;
  endfunction

  function automatic int case_cycle(op_t op);
    return accept_cycle[int'(op.optag)] - case_base;
  endfunction

  function automatic int first_issue(op_t op);
    return u_ref.o_first_issue[ref_id(op)];
  endfunction

  task automatic read_counters(output logic [31:0] hits, output logic [31:0] replays);
    u_reg.read(REG_SNOOP_COUNT, hits);
    u_reg.read(REG_REPLAY_COUNT, replays);
  endtask

  task automatic expect_counters(logic [31:0] hits0, logic [31:0] replays0, int hits, int replays, string what);
    logic [31:0] hits1, replays1;
    read_counters(hits1, replays1);
    expect_true(hits1 - hits0 == 32'(hits) && replays1 - replays0 == 32'(replays),
                $sformatf("%s: SNOOP_HIT_COUNT rose by %0d and REPLAY_COUNT by %0d, expected %0d and %0d", what,
                          hits1 - hits0, replays1 - replays0, hits, replays));
  endtask

  // model_alloc_inv_same_cycle: runs a to f. The op is alone in its domain,
  // so it is protected from its handshake on, and no run marks it. An
  // invalidation in the cycle of the handshake of an op with a store ahead
  // is a case of +test=replays.
  task automatic alloc_inv_case(string run, logic [2:0] kind, int groups, int lane, int offset, int line_step);
    op_t op;
    logic [31:0] hits0, replays0;
    read_counters(hits0, replays0);
    case_start();
    op = case_op(kind, kind == KIND_ACQUIRE ? 1 : 0, 'h100, groups, 1);
    if (offset < 0)
      snoop_at(case_base + 9, lane, 34'h100 + 34'(line_step));
    case_send(10, op);
    if (offset >= 0)
      snoop_at(case_base + 10 + offset, lane, 34'h100 + 34'(line_step));
    wait_committed(op);
    wait_idle();
    case_taken(op, 10);
    expect_true(u_ref.o_replays[ref_id(op)] == 0,
                $sformatf("model_alloc_inv_same_cycle %s: %0d replays, expected none", run, u_ref.o_replays[ref_id(op)]));
    expect_counters(hits0, replays0, 0, 0, {"model_alloc_inv_same_cycle ", run});
  endtask

  task automatic model_alloc_inv_same_cycle();
    alloc_inv_case("a", KIND_LOAD, 1, 0, 0, 0);
    alloc_inv_case("b", KIND_LOAD, 1, 1, 0, 0);
    alloc_inv_case("c lane 0", KIND_ACQUIRE, 2, 0, 0, 1);
    alloc_inv_case("c lane 1", KIND_ACQUIRE, 2, 1, 0, 1);
    alloc_inv_case("d", KIND_LOAD, 1, 0, -1, 0);
    alloc_inv_case("e", KIND_LOAD, 1, 0, 1, 0);
    alloc_inv_case("f", KIND_STORE, 1, 0, 0, 0);
  endtask

  // model_barrier_drain_arrival: run a for J = 0 to 3. Of the two loads of
  // domain 5 hit in cycle 26, the older one is the oldest op of its domain
  // and protected.
  task automatic model_barrier_drain_arrival(int j);
    op_t load90, fence91, load92, fence93, loada0, loada1, store94, load95;
    logic [31:0] status;
    case_start();
    load90  = case_op(KIND_LOAD, 4, 'hf00, 1, 'h90);
    fence91 = case_op(KIND_FENCE, 4, 0, 1, 'h91);
    load92  = case_op(KIND_LOAD, 4, 'hf10, 1, 'h92);
    fence93 = case_op(KIND_FENCE, 4, 0, 1, 'h93);
    loada0  = case_op(KIND_LOAD, 5, 'h1000, 2, 'ha0);
    loada1  = case_op(KIND_LOAD, 5, 'h1010, 2, 'ha1);
    store94 = case_op(KIND_STORE, 4, 'hf20, 1, 'h94);
    load95  = case_op(KIND_LOAD, 4, 'hf30, 1, 'h95);
    case_send(0, load90);
    case_send(1, fence91);
    case_send(2, load92);
    case_send(3, fence93);
    case_send(4, loada0);
    case_send(5, loada1);
    case_hold(load90);
    case_hold(loada0);
    case_hold(loada1);
    at(26);
    case_complete(loada0, 0);
    case_complete(loada0, 1);
    case_complete(loada1, 0);
    case_complete(loada1, 1);
    snoop_at(core_cycle, 0, 34'h1000);
    snoop_at(core_cycle, 1, 34'h1011);
    at(30);
    case_complete(load90, 0);
    if (j == 0)
      send(store94);
    for (int n = 31; n <= 34; n++) begin
      at(n);
      if (n == 30 + j)
        send(store94);
      if (n == 31 + j)
        send(load95);
    end
    wait_idle();
    case_taken(load90, 0);
    case_taken(loada1, 5);
    case_taken(store94, 30 + j);
    case_taken(load95, 31 + j);
    expect_true(first_issue(load90) < first_issue(load92) && first_issue(load92) < first_issue(store94)
                && first_issue(store94) <= first_issue(load95),
                $sformatf("model_barrier_drain_arrival J=%0d: domain 4 did not issue in age order", j));
    expect_true(u_ref.o_replays[ref_id(loada0)] == 0 && u_ref.o_replays[ref_id(loada1)] == 1,
                "model_barrier_drain_arrival: the oldest load of domain 5 must not replay, and the other one must replay once");
    u_reg.read(REG_STATUS, status);
    expect_true(status[23:16] == 8'h00, "model_barrier_drain_arrival: a parked op left in STATUS");
  endtask

  // model_barrier_hold: run a, and run b for J = 0 to 4. In run b the load
  // has nothing older in its domain and is protected, so the fence finds its
  // domain drained.
  task automatic model_barrier_hold_a();
    op_t acquire, load;
    int first;
    case_start();
    acquire = case_op(KIND_ACQUIRE, 1, 'h800, 1, 'h60);
    load    = case_op(KIND_LOAD, 1, 'h900, 1, 'h61);
    case_send(0, acquire);
    case_send(1, load);
    case_hold(acquire);
    wait_issued(acquire);
    first = core_cycle - case_base;
    for (int n = first; n <= 32; n++) begin
      at(n);
      if (n == 30)
        case_complete(acquire, 0);
      expect_true(ls_hold[1] === 1'b1, $sformatf("model_barrier_hold a: ls_hold[1] low in cycle %0d", n));
    end
    at(33);
    expect_true(ls_hold[1] === 1'b0, "model_barrier_hold a: ls_hold[1] still high in cycle 33");
    wait_idle();
    expect_true(first_issue(load) > case_base + 33, "model_barrier_hold a: the load issued before the hold fell");
    case_taken(load, 1);
  endtask

  task automatic model_barrier_hold_b(int j);
    op_t load70, fence71, load72;
    case_start();
    load70  = case_op(KIND_LOAD, 2, 'ha00, 1, 'h70);
    fence71 = case_op(KIND_FENCE, 2, 0, 1, 'h71);
    load72  = case_op(KIND_LOAD, 2, 'hb00, 1, 'h72);
    case_send(0, load70);
    case_hold(load70);
    at(20);
    case_complete(load70, 0);
    snoop_at(core_cycle, 0, 34'ha00);
    case_send(21 + j, fence71);
    case_send(22 + j, load72);
    wait_idle();
    case_taken(fence71, 21 + j);
    case_taken(load72, 22 + j);
    expect_true(u_ref.o_replays[ref_id(load70)] == 0 && u_ref.o_replays[ref_id(load72)] == 0,
                $sformatf("model_barrier_hold b J=%0d: the load, with nothing older in its domain, and the younger one must not replay", j));
  endtask

  // model_commit_drop_younger: second completion in cycle 21 to 24. The
  // older load has nothing older in its domain and is protected, so the
  // invalidation of cycle 20 does not cancel its commit.
  task automatic model_commit_drop_younger(int second);
    op_t older, younger;
    int committed_at [2];
    case_start();
    older   = case_op(KIND_LOAD, 0, 'h500, 1, 'h40);
    younger = case_op(KIND_LOAD, 0, 'h600, 1, 'h41);
    case_send(0, older);
    case_send(1, younger);
    case_hold(older);
    case_hold(younger);
    at(20);
    case_complete(older, 0);
    snoop_at(core_cycle, 0, 34'h500);
    at(second);
    case_complete(younger, 0);
    wait_idle();
    case_taken(younger, 1);
    committed_at[0] = u_ref.o_commit[ref_id(older)] - case_base;
    committed_at[1] = u_ref.o_commit[ref_id(younger)] - case_base;
    expect_true(committed_at[0] == 20 + COMMIT_LATENCY && committed_at[1] > committed_at[0],
                $sformatf("model_commit_drop_younger %0d: commits in cycles %0d and %0d; the older one, protected, must commit in cycle %0d and first",
                          second, committed_at[0], committed_at[1], 20 + COMMIT_LATENCY));
    expect_true(u_ref.o_replays[ref_id(older)] == 0 && u_ref.o_replays[ref_id(younger)] == 0,
                "model_commit_drop_younger: neither load may replay");
  endtask

  // model_commit_inv_offset: run k for K = -2 to 5. The load has nothing
  // older in its domain, so it is protected, and no K marks it or cancels
  // its commit.
  task automatic model_commit_inv_offset(int offset);
    op_t load;
    logic [31:0] hits0, replays0;
    int id;
    read_counters(hits0, replays0);
    case_start();
    load = case_op(KIND_LOAD, 0, 'h400, 1, 'h30);
    case_send(0, load);
    case_hold(load);
    if (offset < 0)
      snoop_at(case_base + 20 + offset, 0, 34'h400);
    at(20);
    case_complete(load, 0);
    if (offset >= 0)
      snoop_at(case_base + 20 + offset, 0, 34'h400);
    wait_idle();
    id = ref_id(load);
    expect_true(u_ref.o_commit[id] - case_base == 20 + COMMIT_LATENCY && u_ref.o_entry[id] == 0
                && u_ref.o_replays[id] == 0,
                $sformatf("model_commit_inv_offset K=%0d: cm_valid in cycle %0d for entry %0d with %0d replays, expected cycle %0d, entry 0, none",
                          offset, u_ref.o_commit[id] - case_base, u_ref.o_entry[id], u_ref.o_replays[id],
                          20 + COMMIT_LATENCY));
    expect_counters(hits0, replays0, 0, 0, $sformatf("model_commit_inv_offset K=%0d", offset));
  endtask

  // model_entry_reuse: run a, and run b with the new op from Y-1 to Y+3
  task automatic model_entry_reuse_a();
    op_t first, second, third;
    case_start();
    first  = case_op(KIND_LOAD, 0, 'h200, 1, 'h10);
    second = case_op(KIND_LOAD, 0, 'h201, 1, 'h11);
    third  = case_op(KIND_STORE, 1, 'h202, 1, 'h12);
    case_send(0, first);
    case_send(1, second);
    case_send(2, third);
    wait_idle();
    case_taken(second, 1);
    case_taken(third, 2);
    expect_true(u_ref.o_entry[ref_id(first)] == 0 && u_ref.o_entry[ref_id(second)] == 1 && u_ref.o_entry[ref_id(third)] == 2,
                "model_entry_reuse a: entries 0, 1 and 2 expected");
  endtask

  task automatic model_entry_reuse_b(int offset);
    op_t old_op, new_op_b;
    int commit_cycle;
    case_start();
    old_op   = case_op(KIND_LOAD, 0, 'h300, 1, 'h20);
    new_op_b = case_op(KIND_LOAD, 0, 'h301, 1, 'h21);
    case_send(0, old_op);
    case_hold(old_op);
    at(20);
    case_complete(old_op, 0);
    commit_cycle = 20 + COMMIT_LATENCY;
    at(commit_cycle + offset);
    send(new_op_b);
    snoop_at(core_cycle, 0, 34'h300);
    wait_idle();
    case_taken(new_op_b, commit_cycle + offset);
    expect_true(u_ref.o_commit[ref_id(old_op)] - case_base == commit_cycle,
                $sformatf("model_entry_reuse b: cm_valid of the first load in cycle %0d, expected %0d",
                          u_ref.o_commit[ref_id(old_op)] - case_base, commit_cycle));
    expect_true(u_ref.o_replays[ref_id(new_op_b)] == 0 && u_ref.o_entry[ref_id(new_op_b)] == (offset >= 1 ? 0 : 1),
                $sformatf("model_entry_reuse b offset %0d: the new load took entry %0d with %0d replays", offset,
                          u_ref.o_entry[ref_id(new_op_b)], u_ref.o_replays[ref_id(new_op_b)]));
  endtask

  // model_release_parked_mark: run a
  task automatic model_release_parked_mark();
    op_t load80, release81, load82;
    logic [31:0] hits0, replays0, status;
    read_counters(hits0, replays0);
    case_start();
    load80    = case_op(KIND_LOAD, 3, 'hc00, 1, 'h80);
    release81 = case_op(KIND_RELEASE, 3, 'hd00, 1, 'h81);
    load82    = case_op(KIND_LOAD, 3, 'he00, 1, 'h82);
    case_send(0, load80);
    case_send(1, release81);
    case_send(2, load82);
    case_hold(load80);
    snoop_at(case_base + 5, 0, 34'he00);
    at(30);
    case_complete(load80, 0);
    wait_idle();
    case_taken(load82, 2);
    expect_true(first_issue(release81) > case_base + 30 && first_issue(release81) < first_issue(load82),
                "model_release_parked_mark: the release must issue after cycle 30 and before the parked load");
    expect_true(u_ref.o_replays[ref_id(load82)] == 1, "model_release_parked_mark: the parked load must replay once");
    expect_counters(hits0, replays0, 1, 1, "model_release_parked_mark");
    u_reg.read(REG_STATUS, status);
    expect_true(status[23:8] == 16'h0000 && ls_hold === 8'h00, "model_release_parked_mark: parked or hold bits left");
  endtask

  // model_replay_mark_again: run a. The load is alone in its domain and so
  // protected: the invalidation of cycle 20 does not mark it, and the second
  // one, planned after its replay, has no replay to follow.
  task automatic model_replay_mark_again();
    op_t load;
    logic [31:0] hits0, replays0;
    int id;
    read_counters(hits0, replays0);
    case_start();
    load = case_op(KIND_LOAD, 0, 'h700, 2, 'h50);
    case_send(0, load);
    case_hold(load);
    at(20);
    case_complete(load, 0);
    snoop_at(core_cycle, 0, 34'h700);
    u_lsu.latency_min = 8;
    u_lsu.latency_max = 8;
    at(22);
    case_complete(load, 1);
    id = ref_id(load);
    wait_idle();
    expect_true(u_ref.o_replays[id] == 0 && u_ref.o_protected[id] == 1,
                $sformatf("model_replay_mark_again: %0d replays and %0d protected hits, expected none and 1",
                          u_ref.o_replays[id], u_ref.o_protected[id]));
    expect_counters(hits0, replays0, 0, 0, "model_replay_mark_again");
  endtask

  // model_store_visibility: run a, and its repeat with the store in domain 7
  task automatic model_store_visibility_a(int store_domain);
    op_t store, release_op;
    logic [31:0] status;
    bit read_done;
    string what;
    int y;
    what = $sformatf("model_store_visibility a, store in domain %0d", store_domain);
    case_start();
    store      = case_op(KIND_STORE, store_domain, 'h1100, 1, 'hb0);
    release_op = case_op(KIND_RELEASE, 6, 'h1200, 1, 'hb1);
    case_send(0, store);
    case_send(1, release_op);
    hold_visible(store);
    wait_committed(store);
    y = commit_cycle(store) - case_base;
    read_done = 1'b1;
    if (store_domain == 6) begin
      // the read outlasts the wait for the report, so it runs beside it
      read_done = 1'b0;
      fork
        begin
          u_reg.read(REG_STATUS, status);
          read_done = 1'b1;
        end
      join_none
      while (rg_req !== 1'b1)
        next_cycle();
      expect_true(core_cycle - case_base + 6 < y + 40, {what, ": the STATUS read started too late to end before cycle Y+40"});
    end
    at(y + 40);
    release_visible(store);
    while (!read_done)
      next_cycle();
    if (store_domain == 6)
      expect_true(status[25] === 1'b1, {what, ": STATUS[25] clear while the committed store waited to be reported visible"});
    wait_idle();
    case_taken(store, 0);
    case_taken(release_op, 1);
    expect_true(visible_cycle(store) == case_base + y + 40, {what, ": the store was not reported visible in cycle Y+40"});
    if (store_domain == 6)
      expect_true(first_issue(release_op) > u_ref.o_last_comp[ref_id(store)],
                  {what, ": the release issued before the group of the store completed"});
    expect_true(u_ref.o_last_comp[ref_id(release_op)] + COMMIT_LATENCY < case_base + y + 40,
                {what, ": the release did not complete in time to commit before cycle Y+40"});
    expect_true(visible_cycle(release_op) > commit_cycle(release_op), {what, ": no report of the release after its commit"});
    if (store_domain == 6)
      expect_true(commit_cycle(release_op) >= visible_cycle(store) + 7,
                  $sformatf("%s: the release committed in cycle Y%s, and the store was reported visible in cycle Y+40",
                            what, signed_text(commit_cycle(release_op) - case_base - y)));
    else
      expect_true(commit_cycle(release_op) < case_base + y + 40,
                  $sformatf("%s: the release committed in cycle Y%s, waiting for a store of another domain",
                            what, signed_text(commit_cycle(release_op) - case_base - y)));
    u_reg.read(REG_STATUS, status);
    expect_true(status[25] === 1'b0, {what, ": STATUS[25] set after every store and release was reported visible"});
  endtask

  // model_store_visibility: run b, with the fence in cycle 16 and the load in
  // Y+1, and its repeat with the fence in cycle 1 and the load in cycle 2
  task automatic model_store_visibility_b(bit early);
    op_t store, fence, load;
    string what;
    int y, fall;
    what = early ? "model_store_visibility b, fence in cycle 1" : "model_store_visibility b, fence in cycle 16";
    case_start();
    store = case_op(KIND_STORE, 6, 'h1100, 1, 'hc0);
    fence = case_op(KIND_FENCE, 6, 0, 1, 'hc1);
    load  = case_op(KIND_LOAD, 6, 'h1300, 1, 'hc2);
    case_send(0, store);
    if (early) begin
      case_send(1, fence);
      case_send(2, load);
      hold_visible(store);
      follow_hold(6, case_base + 5, what, fall);
    end else begin
      hold_visible(store);
      case_send(16, fence);
    end
    wait_committed(store);
    y = commit_cycle(store) - case_base;
    if (!early)
      case_send(y + 1, load);
    at(y + 40);
    release_visible(store);
    wait_idle();
    case_taken(store, 0);
    case_taken(fence, early ? 1 : 16);
    case_taken(load, early ? 2 : y + 1);
    if (early)
      expect_true(u_ref.o_last_comp[ref_id(store)] + 3 == fall && first_issue(load) >= fall,
                  {what, ": ls_hold[6] did not fall with the completion of the store, or the load issued before it fell"});
    else
      expect_true(u_ref.dom_last_fall[6] < case_base, {what, ": ls_hold[6] rose for a fence released into a drained domain"});
    expect_true(u_ref.o_replays[ref_id(load)] == 0 && u_ref.o_pass[ref_id(load)] == 0,
                {what, ": the load behind the fence replayed"});
    expect_true(u_ref.o_last_comp[ref_id(load)] + COMMIT_LATENCY < case_base + y + 40,
                {what, ": the load did not complete in time to commit before cycle Y+40"});
    expect_true(visible_cycle(store) == case_base + y + 40, {what, ": the store was not reported visible in cycle Y+40"});
    expect_true(commit_cycle(fence) >= visible_cycle(store) + 7 && commit_cycle(load) > commit_cycle(fence),
                $sformatf("%s: the fence committed in cycle Y%s and the load in Y%s, and the store was reported visible in cycle Y+40",
                          what, signed_text(commit_cycle(fence) - case_base - y), signed_text(commit_cycle(load) - case_base - y)));
  endtask

  // model_store_visibility: run c. The reports of domain 5 are held, and
  // with them the staging credits that follow each report, so the older
  // store of domain 6 takes the last credit and the younger one can issue
  // only on the credit that the older one's own report returns.
  task automatic model_store_visibility_c();
    op_t fill [63], older, younger;
    string what;
    int t;
    what = "model_store_visibility c";
    case_start();
    u_lsu.visible_hold_domain[5] = 1'b1;
    for (int i = 0; i < 63; i++) begin
      fill[i] = case_op(KIND_STORE, 5, 'h2000 + i, 1, 'h100 + i);
      send(fill[i]);
    end
    wait_committed(fill[62]);
    wait_cycles(4);
    expect_true(u_lsu.staged() == 63 && u_ref.stage_view == 1,
                $sformatf("%s: %0d groups staged and %0d staging credits left, expected 63 and 1", what, u_lsu.staged(),
                          u_ref.stage_view));
    t = core_cycle - case_base;
    older   = case_op(KIND_STORE, 6, 'h1100, 1, 'hd0);
    younger = case_op(KIND_STORE, 6, 'h1200, 1, 'hd1);
    case_send(t, older);
    case_send(t + 1, younger);
    wait_issued(older);
    next_cycle();
    expect_true(!issued_any(younger) && u_ref.stage_view == 0,
                $sformatf("%s: with the last staging credit taken by the older store, the younger one issued or %0d credits are left",
                          what, u_ref.stage_view));
    wait_committed(younger, 200);
    at(t + 200);
    u_lsu.visible_hold_domain[5] = 1'b0;
    wait_idle();
    case_taken(older, t);
    case_taken(younger, t + 1);
    expect_true(first_issue(older) < first_issue(younger) && first_issue(younger) >= visible_cycle(older) + 3,
                $sformatf("%s: the stores issued in cycles T%s and T%s, and the older one was reported visible in T%s",
                          what, signed_text(first_issue(older) - case_base - t),
                          signed_text(first_issue(younger) - case_base - t),
                          signed_text(visible_cycle(older) - case_base - t)));
    expect_true(commit_cycle(older) < commit_cycle(younger) && commit_cycle(younger) < case_base + t + 200,
                {what, ": the two stores did not both commit, older first, before cycle T+200"});
    expect_true(u_ref.stage_view == STAGE_CREDITS,
                $sformatf("%s: %0d staging credits after every report, expected %0d", what, u_ref.stage_view, STAGE_CREDITS));
  endtask

  // model_oldest_unmarked: run a for K = -1 to 2. The load is alone in its
  // domain, so it is protected from its handshake on, and no K marks it or
  // cancels its commit, K = -1 included.
  task automatic model_oldest_unmarked_a(int offset);
    op_t load;
    logic [31:0] hits0, replays0;
    int id;
    string what;
    what = $sformatf("model_oldest_unmarked a K=%0d", offset);
    read_counters(hits0, replays0);
    case_start();
    load = case_op(KIND_LOAD, 3, 'h2400, 1, 'he0);
    case_send(0, load);
    case_hold(load);
    if (offset < 0)
      snoop_at(case_base + 20 + offset, 0, 34'h2400);
    at(20);
    case_complete(load, 0);
    if (offset >= 0)
      snoop_at(case_base + 20 + offset, 0, 34'h2400);
    wait_idle();
    id = ref_id(load);
    expect_true(u_ref.o_commit[id] - case_base == 20 + COMMIT_LATENCY && u_ref.o_entry[id] == 0
                && u_ref.o_protected[id] == 1 && u_ref.o_replays[id] == 0,
                $sformatf("%s: cm_valid in cycle %0d for entry %0d, %0d protected hits and %0d replays, expected cycle %0d, entry 0, 1 and 0",
                          what, u_ref.o_commit[id] - case_base, u_ref.o_entry[id], u_ref.o_protected[id],
                          u_ref.o_replays[id], 20 + COMMIT_LATENCY));
    expect_counters(hits0, replays0, 0, 0, what);
  endtask

  // model_oldest_unmarked: run b. Alone in its domain, the load is protected
  // and the invalidation of cycle 19 does not mark it, so the second one has
  // no replay to follow. In the second run a store of the domain is taken
  // in cycle 0 and the load in cycle 1, and both complete in cycle 20. The
  // hit of cycle 19 then marks the load, which replays in cycle R, and the
  // store's cm_valid in cycle 27 protects it before R+2, so the hit during
  // the reissue leaves no mark and the load replays once.
  task automatic model_oldest_unmarked_b(bit behind_store);
    op_t store, load;
    logic [31:0] hits0, replays0;
    int id, r, waited, first;
    string what;
    what = behind_store ? "model_oldest_unmarked b behind a store" : "model_oldest_unmarked b";
    read_counters(hits0, replays0);
    case_start();
    store = case_op(KIND_STORE, 3, 'h2600, 1, 'he1);
    load  = case_op(KIND_LOAD, 3, 'h2700, 1, 'he2);
    first = behind_store ? 1 : 0;
    if (behind_store)
      case_send(0, store);
    case_send(first, load);
    if (behind_store)
      case_hold(store);
    case_hold(load);
    snoop_at(case_base + 19, 0, 34'h2700);
    at(20);
    if (behind_store)
      case_complete(store, 0);
    case_complete(load, 0);
    u_lsu.latency_min = 8;
    u_lsu.latency_max = 8;
    id = ref_id(load);
    if (behind_store) begin
      replay_cycles.delete();
      waited = 0;
      while (replay_cycles.size() == 0 && waited < 100) begin
        next_cycle();
        waited++;
      end
      expect_true(replay_cycles.size() > 0, {what, ": the load marked in cycle 19 did not replay"});
      r = replay_cycles.size() > 0 ? replay_cycles[0] : core_cycle;
      snoop_at(r + 2, 0, 34'h2700);
    end
    wait_idle();
    case_taken(load, first);
    if (behind_store) begin
      expect_true(commit_cycle(store) - case_base == 20 + COMMIT_LATENCY && u_ref.o_hits[id] == 1
                  && u_ref.o_protected[id] == 1 && u_ref.o_replays[id] == 1 && commit_cycle(load) > r,
                  $sformatf("%s: store cm_valid in cycle %0d, load with %0d hits, %0d protected hits and %0d replays, expected cycle %0d, 1, 1 and 1",
                            what, commit_cycle(store) - case_base, u_ref.o_hits[id], u_ref.o_protected[id],
                            u_ref.o_replays[id], 20 + COMMIT_LATENCY));
      expect_counters(hits0, replays0, 1, 1, what);
    end else begin
      expect_true(commit_cycle(load) - case_base == 20 + COMMIT_LATENCY && u_ref.o_protected[id] == 1
                  && u_ref.o_replays[id] == 0,
                  $sformatf("%s: cm_valid in cycle %0d, %0d protected hits and %0d replays, expected cycle %0d, 1 and 0",
                            what, commit_cycle(load) - case_base, u_ref.o_protected[id], u_ref.o_replays[id],
                            20 + COMMIT_LATENCY));
      expect_counters(hits0, replays0, 0, 0, what);
    end
  endtask

  // model_oldest_unmarked: run c for J = -2 to 2. The second load is taken
  // in Y-3+J, so that for J = 0 its I2 is the K4 cycle of the first load,
  // whose cm_valid comes in Y = 27. It is protected from Y-2 on, and the hit
  // of Y+21 leaves no mark.
  task automatic model_oldest_unmarked_c(int j);
    op_t first, second;
    logic [31:0] hits0, replays0;
    int y, id;
    string what;
    what = $sformatf("model_oldest_unmarked c J=%0d", j);
    read_counters(hits0, replays0);
    case_start();
    y      = 20 + COMMIT_LATENCY;
    first  = case_op(KIND_LOAD, 3, 'h2800, 1, 'he3);
    second = case_op(KIND_LOAD, 3, 'h2900, 1, 'he4);
    case_send(0, first);
    case_hold(first);
    at(20);
    case_complete(first, 0);
    case_send(y - 3 + j, second);
    case_hold(second);
    at(y + 20);
    case_complete(second, 0);
    snoop_at(case_base + y + 21, 0, 34'h2900);
    wait_idle();
    case_taken(second, y - 3 + j);
    id = ref_id(second);
    expect_true(commit_cycle(first) - case_base == y && u_ref.o_protected[id] == 1 && u_ref.o_hits[id] == 0
                && u_ref.o_replays[id] == 0 && commit_cycle(second) - case_base == y + 20 + COMMIT_LATENCY,
                $sformatf("%s: cm_valid in cycles %0d and %0d, second load with %0d protected hits and %0d replays, expected %0d, %0d, 1 and 0",
                          what, commit_cycle(first) - case_base, commit_cycle(second) - case_base,
                          u_ref.o_protected[id], u_ref.o_replays[id], y, y + 20 + COMMIT_LATENCY));
    expect_counters(hits0, replays0, 0, 0, what);
  endtask

  // model_oldest_unmarked: run d for J = 0 and 1. The first load shows
  // cm_valid in Y = 27, and the second completes in Y-4. A hit of Y-2 finds
  // it protected, and one of Y-3 marks it and cancels its commit, which
  // would show cm_valid in Y+3.
  task automatic model_oldest_unmarked_d(int j);
    op_t first, second;
    logic [31:0] hits0, replays0;
    int y, id;
    string what;
    what = $sformatf("model_oldest_unmarked d J=%0d", j);
    read_counters(hits0, replays0);
    case_start();
    y      = 20 + COMMIT_LATENCY;
    first  = case_op(KIND_LOAD, 3, 'h2a00, 1, 'he5);
    second = case_op(KIND_LOAD, 3, 'h2b00, 1, 'he6);
    case_send(0, first);
    case_send(1, second);
    case_hold(first);
    case_hold(second);
    at(20);
    case_complete(first, 0);
    at(y - 4);
    case_complete(second, 0);
    snoop_at(case_base + y - 3 + j, 0, 34'h2b00);
    wait_idle();
    id = ref_id(second);
    expect_true(commit_cycle(first) - case_base == y,
                $sformatf("%s: cm_valid of the first load in cycle %0d, expected %0d", what,
                          commit_cycle(first) - case_base, y));
    if (j >= 1) begin
      expect_true(u_ref.o_protected[id] == 1 && u_ref.o_hits[id] == 0 && u_ref.o_replays[id] == 0
                  && commit_cycle(second) - case_base == y + 3,
                  $sformatf("%s: %0d protected hits, %0d replays, cm_valid in cycle %0d, expected 1, 0 and %0d", what,
                            u_ref.o_protected[id], u_ref.o_replays[id], commit_cycle(second) - case_base, y + 3));
      expect_counters(hits0, replays0, 0, 0, what);
    end else begin
      expect_true(u_ref.o_hits[id] == 1 && u_ref.o_replays[id] == 1 && commit_cycle(second) - case_base > y + 3,
                  $sformatf("%s: %0d hits, %0d replays, cm_valid in cycle %0d, expected 1, 1 and after %0d", what,
                            u_ref.o_hits[id], u_ref.o_replays[id], commit_cycle(second) - case_base, y + 3));
      expect_counters(hits0, replays0, 1, 1, what);
    end
  endtask

  // model_staging_claim: run a with a load, an acquire and a fence of domain
  // 7. Eight 8-group stores of domain 5 hold every staging credit until
  // T+100. The store of domain 6 taken in T and the load of domain 6 behind
  // it wait for the credits, and the op of domain 7 taken in T+1 does not.
  task automatic model_staging_claim(logic [2:0] kind);
    op_t fill [8], store, other, load;
    int t;
    string what;
    what = $sformatf("model_staging_claim a with a %s", kind_name(kind));
    case_start();
    u_lsu.visible_hold_domain[5] = 1'b1;
    foreach (fill[i]) begin
      fill[i] = case_op(KIND_STORE, 5, 'h2c00 + 8 * i, 8, 'he8 + i);
      case_send(i, fill[i]);
    end
    foreach (fill[i])
      wait_committed(fill[i]);
    wait_cycles(4);
    expect_true(u_lsu.staged() == STAGE_CREDITS && u_ref.stage_view == 0,
                $sformatf("%s: %0d groups staged and %0d staging credits left, expected %0d and 0", what, u_lsu.staged(),
                          u_ref.stage_view, STAGE_CREDITS));
    t     = core_cycle - case_base;
    store = case_op(KIND_STORE, 6, 'h2d00, 1, 'hf0);
    other = case_op(kind, 7, 'h2e00, 1, 'hf1);
    load  = case_op(KIND_LOAD, 6, 'h2f00, 1, 'hf2);
    case_send(t, store);
    case_send(t + 1, other);
    case_send(t + 2, load);
    at(t + 100);
    expect_true(committed(other) && !issued_any(store) && !issued_any(load),
                $sformatf("%s: by cycle T+100 the op of domain 7 %s committed, and the store %s and the load %s issued",
                          what, committed(other) ? "has" : "has not", issued_any(store) ? "has" : "has not",
                          issued_any(load) ? "has" : "has not"));
    u_lsu.visible_hold_domain[5] = 1'b0;
    wait_idle();
    case_taken(store, t);
    case_taken(other, t + 1);
    case_taken(load, t + 2);
    if (kind != KIND_FENCE)
      expect_true(first_issue(other) - case_base == t + 8,
                  $sformatf("%s: the %s of domain 7 issued in T%s, expected T+8", what, kind_name(kind),
                            signed_text(first_issue(other) - case_base - t)));
    expect_true(first_issue(store) < first_issue(load) && commit_cycle(store) < commit_cycle(load),
                $sformatf("%s: in domain 6 the store issued in T%s and committed in T%s, the load in T%s and T%s", what,
                          signed_text(first_issue(store) - case_base - t), signed_text(commit_cycle(store) - case_base - t),
                          signed_text(first_issue(load) - case_base - t), signed_text(commit_cycle(load) - case_base - t)));
  endtask

  // model_fence_count_recheck: run a. The fence is selected in cycle 24,
  // one cycle after the store, whose cm_valid comes in Y = 27, and K4
  // cancels it in cycle 27. The store is reported visible in Y+20, so the
  // fence shows cm_valid in Y+27, 7 cycles after the report.
  task automatic model_fence_count_recheck();
    op_t store, fence;
    int y;
    string what;
    what = "model_fence_count_recheck a";
    case_start();
    u_lsu.visible_min = 20;
    u_lsu.visible_max = 20;
    store = case_op(KIND_STORE, 4, 'h3000, 1, 'h100);
    fence = case_op(KIND_FENCE, 4, 0, 1, 'h101);
    case_send(0, store);
    case_send(1, fence);
    case_hold(store);
    at(20);
    case_complete(store, 0);
    wait_idle();
    case_taken(fence, 1);
    y = commit_cycle(store) - case_base;
    expect_true(y == 20 + COMMIT_LATENCY && entry_of(store) == 0 && visible_cycle(store) - case_base == y + 20,
                $sformatf("%s: store cm_valid in cycle %0d for entry %0d and reported visible in Y%s, expected cycle %0d, entry 0 and Y+20",
                          what, y, entry_of(store), signed_text(visible_cycle(store) - case_base - y), 20 + COMMIT_LATENCY));
    expect_true(commit_cycle(fence) - case_base == y + 27 && entry_of(fence) == 1,
                $sformatf("%s: fence cm_valid in Y%s for entry %0d, expected Y+27 and entry 1", what,
                          signed_text(commit_cycle(fence) - case_base - y), entry_of(fence)));
  endtask

  task automatic test_model_cases();
    model_alloc_inv_same_cycle();
    for (int j = 0; j < 4; j++)
      model_barrier_drain_arrival(j);
    model_barrier_hold_a();
    for (int j = 0; j < 5; j++)
      model_barrier_hold_b(j);
    for (int second = 21; second <= 24; second++)
      model_commit_drop_younger(second);
    for (int offset = -2; offset <= 5; offset++)
      model_commit_inv_offset(offset);
    model_entry_reuse_a();
    for (int offset = -1; offset <= 3; offset++)
      model_entry_reuse_b(offset);
    model_release_parked_mark();
    model_replay_mark_again();
    model_store_visibility_a(6);
    model_store_visibility_a(7);
    model_store_visibility_b(1'b0);
    model_store_visibility_b(1'b1);
    model_store_visibility_c();
    for (int offset = -1; offset <= 2; offset++)
      model_oldest_unmarked_a(offset);
    model_oldest_unmarked_b(1'b0);
    model_oldest_unmarked_b(1'b1);
    for (int j = -2; j <= 2; j++)
      model_oldest_unmarked_c(j);
    for (int j = 0; j <= 1; j++)
      model_oldest_unmarked_d(j);
    model_staging_claim(KIND_LOAD);
    model_staging_claim(KIND_ACQUIRE);
    model_staging_claim(KIND_FENCE);
    model_fence_count_recheck();
  endtask

  // ===========================================================================
  // Helpers for the ordering cases
  // ===========================================================================
  function automatic int entry_of(op_t op);
    return u_ref.o_entry[ref_id(op)];
  endfunction

  // every group of the current pass has completed, or the op has committed
  function automatic bit completed(op_t op);
    int id;
    id = ref_id(op);
    return id >= 0 && (u_ref.o_commit[id] >= 0 || u_ref.pass_complete(id));
  endfunction

  function automatic int commit_cycle(op_t op);
    return u_ref.o_commit[ref_id(op)];
  endfunction

  function automatic int visible_cycle(op_t op);
    int id;
    id = ref_id(op);
    if (id < 0 || u_ref.o_commit[id] < 0 || !u_lsu.visible_at.exists(u_ref.o_commit[id]))
      return NEVER;
    return u_lsu.visible_at[u_ref.o_commit[id]];
  endfunction

  function automatic string signed_text(int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  task automatic hold_visible(op_t op);
    while (ref_id(op) < 0)
      next_cycle();
    u_lsu.visible_hold_entry[entry_of(op)] = 1'b1;
  endtask

  function automatic void release_visible(op_t op);
    u_lsu.visible_hold_entry[entry_of(op)] = 1'b0;
  endfunction

  task automatic wait_until_cycle(int cycle);
    if (core_cycle > cycle)
      bench_error($sformatf("testbench: cycle %0d had passed before its step", cycle));
    while (core_cycle < cycle)
      next_cycle();
  endtask

  task automatic wait_visible(op_t op, int timeout = 500);
    int waited = 0;
    while (visible_cycle(op) == NEVER && waited < timeout) begin
      next_cycle();
      waited++;
    end
    expect_true(waited < timeout, $sformatf("%s optag 0x%06h not reported visible after %0d cycles",
                                            kind_name(op.kind), op.optag, timeout));
  endtask

  // the first issues of one domain's ops come in age order
  function automatic void expect_age_order(op_t ops [$], string what);
    for (int i = 1; i < ops.size(); i++)
      expect_true(first_issue(ops[i - 1]) < first_issue(ops[i]),
                  $sformatf("%s: %s optag 0x%06h issued in cycle %0d, not after the older %s optag 0x%06h in cycle %0d",
                            what, kind_name(ops[i].kind), ops[i].optag, first_issue(ops[i]), kind_name(ops[i - 1].kind),
                            ops[i - 1].optag, first_issue(ops[i - 1])));
  endfunction

  // ===========================================================================
  // Store visibility: fences and releases wait for older stores to be visible
  // ===========================================================================
  // store X misses and is slow to become visible, release FLAG follows it
  task automatic store_then_release();
    op_t store_x, flag;
    quiet_lsu();
    store_x = new_op(KIND_STORE, 0, 1);
    flag    = new_op(KIND_RELEASE, 0, 1);
    send(store_x);
    send(flag);
    hold_visible(store_x);
    case_hold(store_x);
    wait_issued(store_x);
    wait_cycles(30);
    expect_true(!issued_any(flag), "store visibility: the release issued before the older store completed");
    case_complete(store_x, 0);
    wait_committed(store_x);
    wait_issued(flag);
    wait_cycles(150);
    expect_true(completed(flag), "store visibility: the release did not complete");
    expect_true(!committed(flag), "store visibility: the release committed while the older store was not visible");
    release_visible(store_x);
    wait_committed(flag);
    expect_true(visible_cycle(store_x) != NEVER && commit_cycle(flag) >= visible_cycle(store_x) + 2,
                $sformatf("store visibility: the release committed in cycle %0d, the older store was reported visible in cycle %0d",
                          commit_cycle(flag), visible_cycle(store_x)));
    wait_idle();
  endtask

  // Stores X and Y, an acquire, a fence and a load. X stays invisible: Y and
  // the acquire commit, the load issues once the fence's hold falls, and
  // neither the fence nor the load commits until X is visible. The same for
  // an op of a reserved kind behind store Z.
  task automatic store_fence_load();
    op_t store_x, store_y, acquire, fence, load, store_z, reserved, load_z;
    logic [31:0] status;
    quiet_lsu();
    store_x  = new_op(KIND_STORE, 1, 2);
    store_y  = new_op(KIND_STORE, 1, 1);
    acquire  = new_op(KIND_ACQUIRE, 1, 1);
    fence    = new_op(KIND_FENCE, 1);
    load     = new_op(KIND_LOAD, 1, 2);
    store_z  = new_op(KIND_STORE, 2, 1);
    reserved = new_op(3'd6, 2);
    load_z   = new_op(KIND_LOAD, 2, 1);
    send(store_x);
    hold_visible(store_x);
    send(store_y);
    send(acquire);
    send(fence);
    send(load);
    send(store_z);
    hold_visible(store_z);
    send(reserved);
    send(load_z);
    wait_committed(acquire);
    wait_visible(store_y);
    wait_issued(load);
    wait_issued(load_z);
    while (!completed(load) || !completed(load_z))
      next_cycle();
    wait_cycles(100);
    expect_true(visible_cycle(store_x) == NEVER, "store visibility: store X reported visible while held");
    expect_true(!committed(fence), "store visibility: the fence committed while an older store was not visible");
    expect_true(!committed(load), "store visibility: the load behind the fence committed while an older store was not visible");
    expect_true(committed(store_z) && !committed(reserved),
                "store visibility: an op of a reserved kind committed while an older store was not visible");
    u_reg.read(REG_STATUS, status);
    expect_true(status[25] === 1'b1, "store visibility: STATUS[25] clear while committed stores wait to be reported visible");
    release_visible(store_x);
    wait_committed(load);
    expect_true(commit_cycle(fence) >= visible_cycle(store_x) + 2 && commit_cycle(fence) >= visible_cycle(store_y) + 2,
                $sformatf("store visibility: the fence committed in cycle %0d, stores X and Y were reported in cycles %0d and %0d",
                          commit_cycle(fence), visible_cycle(store_x), visible_cycle(store_y)));
    expect_true(commit_cycle(load) > commit_cycle(fence), "store visibility: the load committed before the fence");
    release_visible(store_z);
    wait_idle();
    expect_true(commit_cycle(reserved) >= visible_cycle(store_z) + 2,
                "store visibility: the op of a reserved kind committed before the older store was visible");
  endtask

  // Stores A and B ahead of a fence, and store C ahead of a release, with
  // each visibility report a fixed number of cycles after its commit. With B
  // completing right after A, the fence is selected behind B before B is
  // counted, and K4 must find the count. With B completing later, the report
  // of A meets the selection of B. The reference model checks each commit.
  task automatic visibility_race(int delay, int gap);
    op_t store_a, store_b, fence, load, store_c, release_op;
    int first;
    quiet_lsu();
    u_lsu.visible_min = delay;
    u_lsu.visible_max = delay;
    u_lsu.hold_domain = 8'b0001_1000;
    store_a    = new_op(KIND_STORE, 3, 1);
    store_b    = new_op(KIND_STORE, 3, 1);
    fence      = new_op(KIND_FENCE, 3);
    load       = new_op(KIND_LOAD, 3, 1);
    store_c    = new_op(KIND_STORE, 4, 2);
    release_op = new_op(KIND_RELEASE, 4, 1);
    send(store_a);
    send(store_b);
    send(fence);
    send(load);
    send(store_c);
    send(release_op);
    wait_issued(store_a);
    wait_issued(store_b);
    wait_issued(store_c);
    case_hold(store_a);
    case_hold(store_b);
    u_lsu.hold_domain = 8'h00;
    wait_cycles(4);
    first = core_cycle;
    case_complete(store_a, 0);
    wait_until_cycle(first + gap);
    case_complete(store_b, 0);
    wait_idle();
    expect_true(commit_cycle(fence) >= visible_cycle(store_b) + 2 && commit_cycle(release_op) >= visible_cycle(store_c) + 2,
                $sformatf("visibility race, delay %0d, gap %0d: fence or release committed before the older store was visible",
                          delay, gap));
  endtask

  task automatic test_store_visibility();
    int delays [3] = '{1, 3, 8};
    int gaps [8]   = '{0, 1, 2, 4, 5, 6, 7, 8};
    store_then_release();
    store_fence_load();
    foreach (delays[i])
      foreach (gaps[j])
        visibility_race(delays[i], gaps[j] < 4 ? gaps[j] : gaps[j] + delays[i]);
  endtask

  // ===========================================================================
  // Staging credits: staged stores never stop the replay they wait behind
  // ===========================================================================
  // Load L of domain 0 waits for one slow group while ten younger stores of
  // 8 groups use up the 64 staging credits. An invalidation marks L, which a
  // held load ahead of it keeps from being protected, and its replay must
  // still issue on lane credits.
  task automatic staging_full_replay();
    op_t guard, load, stores [10];
    int issued, id, waited;
    quiet_lsu();
    send_guard(0, guard, KIND_LOAD);
    u_lsu.hold_domain[0] = 1'b1;
    load = new_op(KIND_LOAD, 0, 2);
    send(load);
    for (int i = 0; i < 10; i++) begin
      stores[i] = new_op(KIND_STORE, 0, 8);
      send(stores[i]);
    end
    wait_issued(load);
    case_hold(load);
    u_lsu.hold_domain[0] = 1'b0;
    case_complete(load, 0);
    wait_cycles(150);
    issued = 0;
    foreach (stores[i])
      issued += $countones(u_ref.o_issued[ref_id(stores[i])]);
    expect_true(issued == STAGE_CREDITS && u_lsu.staged() == STAGE_CREDITS,
                $sformatf("staging credits: %0d store groups issued and %0d staged behind a waiting load, expected %0d",
                          issued, u_lsu.staged(), STAGE_CREDITS));
    expect_true(!committed(stores[0]), "staging credits: a store committed ahead of the older load");

    snoop_at(core_cycle, 1, line_high(load));
    wait_cycles(8);
    case_complete(load, 1);
    id = ref_id(load);
    waited = 0;
    while (!(u_ref.o_pass[id] == 1 && u_ref.o_issued[id] == 8'h03) && waited < 300) begin
      next_cycle();
      waited++;
    end
    expect_true(waited < 300, "staging credits: the marked load was not reissued while staged stores held every staging credit");
    case_complete(guard, 0);
    wait_idle();
    expect_true(u_ref.o_replays[id] == 1, "staging credits: the marked load must replay once");
    foreach (stores[i])
      expect_true(committed(stores[i]), $sformatf("staging credits: store %0d did not commit", i));
  endtask

  // Load L of domain 0 waits for one slow group while eight 8-group stores
  // behind it take all 64 staging credits and stay staged. A load of domain
  // 1, then an acquire of domain 2, needs no staging credit, so each must
  // issue its first group 7 cycles after its handshake with the count at 0
  // and commit before L completes.
  task automatic unstaged_ops_pass_staged_stores();
    op_t load, stores [8], others [2];
    int waited, taken;
    string what;
    quiet_lsu();
    u_lsu.hold_domain[0] = 1'b1;
    load = new_op(KIND_LOAD, 0, 1);
    send(load);
    for (int i = 0; i < 8; i++) begin
      stores[i] = new_op(KIND_STORE, 0, 8);
      send(stores[i]);
    end
    wait_issued(load);
    case_hold(load);
    u_lsu.hold_domain[0] = 1'b0;
    foreach (stores[i])
      wait_issued(stores[i]);
    wait_cycles(20);
    expect_true(u_lsu.staged() == STAGE_CREDITS && u_ref.stage_view == 0 && !committed(stores[0]),
                $sformatf("staging credits: %0d groups staged and %0d staging credits left behind a waiting load, expected %0d and 0",
                          u_lsu.staged(), u_ref.stage_view, STAGE_CREDITS));

    others[0] = new_op(KIND_LOAD, 1, 2);
    others[1] = new_op(KIND_ACQUIRE, 2, 2);
    foreach (others[i]) begin
      what = $sformatf("staging credits: %s of domain %0d with no staging credit left", kind_name(others[i].kind),
                       others[i].domain);
      send(others[i]);
      waited = 0;
      while (!issued_any(others[i]) && waited < 40) begin
        next_cycle();
        waited++;
      end
      taken = accept_cycle.exists(int'(others[i].optag)) ? accept_cycle[int'(others[i].optag)] : NEVER;
      expect_true(issued_any(others[i]) && taken != NEVER && first_issue(others[i]) == taken + 7,
                  issued_any(others[i]) ? $sformatf("%s: taken in cycle %0d, first issue in cycle %0d, expected %0d",
                                                    what, taken, first_issue(others[i]), taken + 7)
                                        : $sformatf("%s: not issued %0d cycles after it was sent", what, waited));
      expect_true(u_ref.stage_view == 0 && !completed(load),
                  $sformatf("%s: %0d staging credits left at its issue, expected 0 with load L held", what, u_ref.stage_view));
      wait_committed(others[i], 100);
    end
    expect_true(!completed(load) && !committed(stores[0]) && u_lsu.staged() == STAGE_CREDITS,
                "staging credits: load L completed or the stores left staging before L was let go");

    case_complete(load, 0);
    wait_idle();
    expect_true(committed(load), "staging credits: load L did not commit");
    foreach (stores[i])
      expect_true(committed(stores[i]), $sformatf("staging credits: store %0d behind load L did not commit", i));
    expect_true(u_ref.stage_view == STAGE_CREDITS,
                $sformatf("staging credits: %0d staging credits after the stores were visible, expected %0d", u_ref.stage_view,
                          STAGE_CREDITS));
  endtask

  // the design holds exactly 64 staging credits: 8-group stores behind a
  // held load stop after 64 groups
  task automatic stage_count_probe(string what);
    op_t load, stores [9];
    int issued;
    quiet_lsu();
    u_lsu.hold_domain[0] = 1'b1;
    load = new_op(KIND_LOAD, 0, 1);
    send(load);
    for (int i = 0; i < 9; i++) begin
      stores[i] = new_op(KIND_STORE, 0, 8);
      send(stores[i]);
    end
    wait_cycles(150);
    issued = 0;
    foreach (stores[i])
      issued += $countones(u_ref.o_issued[ref_id(stores[i])]);
    expect_true(issued == STAGE_CREDITS, $sformatf("staging credits %s: %0d store groups issued behind a held load, expected %0d",
                                                   what, issued, STAGE_CREDITS));
    u_lsu.hold_domain[0] = 1'b0;
    wait_idle();
  endtask

  // Returns at a full staging count are dropped. One store is held at 63
  // credits while both bits return once, then its own credit comes back,
  // and six cycles of returns follow at 64.
  task automatic staging_returns_dropped();
    op_t store;
    quiet_lsu();
    store = new_op(KIND_STORE, 5, 1);
    send(store);
    hold_visible(store);
    wait_committed(store);
    wait_cycles(4);
    u_lsu.stage_force = 2'b11;
    next_cycle();
    u_lsu.stage_force = 2'b00;
    release_visible(store);
    wait_idle();
    u_lsu.stage_force = 2'b11;
    wait_cycles(6);
    u_lsu.stage_force = 2'b00;
    wait_cycles(2);
    stage_count_probe("after returns at a full count");
  endtask

  // Staging claim (DR-20). Eight 8-group stores of domain 5 commit with their
  // reports held, so that the LSU keeps all 64 staging credits. Store S of
  // domain 5 with 8 groups and the younger 2-group store T must then wait,
  // while loads of domains 1 and 2 and an acquire of domain 3, which stage
  // nothing, must each issue 7 cycles after its handshake. A 1-group store
  // of domain 6 follows them. After 150 cycles one report returns 8 credits.
  // S reserves all its groups at once, so it issues no earlier than 3 cycles
  // after the eighth return, T follows S, and the store of domain 6 must not
  // pass S. A second report then lets T and the store of domain 6 go.
  task automatic staging_claim();
    op_t fill [8], first, second, store6, others [3];
    int worst, stall, taken, returned, eighth, waited;
    string what;
    what = "staging claim";
    quiet_lsu();
    u_lsu.visible_hold_domain[5] = 1'b1;
    foreach (fill[i]) begin
      fill[i] = new_op(KIND_STORE, 5, 8);
      send(fill[i]);
    end
    foreach (fill[i])
      wait_committed(fill[i]);
    wait_cycles(4);
    expect_true(u_lsu.staged() == STAGE_CREDITS && u_ref.stage_view == 0,
                $sformatf("%s: %0d groups staged and %0d staging credits left, expected %0d and 0", what, u_lsu.staged(),
                          u_ref.stage_view, STAGE_CREDITS));
    first  = new_op(KIND_STORE, 5, 8);
    second = new_op(KIND_STORE, 5, 2);
    send(first);
    send(second);
    wait_cycles(10);
    others[0] = new_op(KIND_LOAD, 1, 2);
    others[1] = new_op(KIND_LOAD, 2, 1);
    others[2] = new_op(KIND_ACQUIRE, 3, 2);
    foreach (others[i])
      send(others[i]);
    store6 = new_op(KIND_STORE, 6, 1);
    send(store6);
    wait_cycles(150);
    expect_true(!issued_any(first) && !issued_any(second) && !issued_any(store6) && u_ref.stage_view == 0,
                {what, ": a store issued with no staging credit returned"});

    // one report, whose 8 credits return two a cycle
    u_lsu.visible_let[5] = 1;
    returned = 0;
    eighth   = NEVER;
    waited   = 0;
    while (eighth == NEVER && waited < 100) begin
      next_cycle();
      waited++;
      returned += $countones(ls_stage_credit);
      if (returned >= 8)
        eighth = core_cycle;
    end
    expect_true(eighth != NEVER, {what, ": the report of one store returned fewer than 8 staging credits"});
    wait_issued(first, 200);
    wait_cycles(20);
    expect_true(!issued_any(second) && !issued_any(store6),
                {what, ": store T or the store of domain 6 issued while store S held the 8 returned credits"});

    u_lsu.visible_let[5] = 1;
    wait_issued(second, 200);
    wait_issued(store6, 200);
    u_lsu.visible_hold_domain[5] = 1'b0;
    wait_idle();

    worst = 0;
    foreach (others[i]) begin
      stall = first_issue(others[i]) - accept_cycle[int'(others[i].optag)] - 7;
      if (stall > worst)
        worst = stall;
    end
    $display("FIGURE blocked_domain_stall_cycles %0d", worst);
    foreach (others[i]) begin
      taken = accept_cycle[int'(others[i].optag)];
      expect_true(first_issue(others[i]) == taken + 7 && committed(others[i]),
                  $sformatf("%s: %s of domain %0d taken in cycle %0d issued in cycle %0d, expected %0d", what,
                            kind_name(others[i].kind), others[i].domain, taken, first_issue(others[i]), taken + 7));
    end
    expect_true(first_issue(first) >= eighth + 3,
                $sformatf("%s: store S of 8 groups issued in cycle %0d, before 8 staging credits had returned (the eighth in cycle %0d)",
                          what, first_issue(first), eighth));
    expect_true(first_issue(first) < first_issue(second),
                $sformatf("%s: the stores of domain 5 took staging credits out of age order (S in cycle %0d, T in cycle %0d)",
                          what, first_issue(first), first_issue(second)));
    expect_true(first_issue(first) < first_issue(store6),
                $sformatf("%s: the store of domain 6 issued in cycle %0d, ahead of store S of domain 5, which held the claim, in cycle %0d",
                          what, first_issue(store6), first_issue(first)));
  endtask

  task automatic test_staging_credits();
    staging_full_replay();
    unstaged_ops_pass_staged_stores();
    staging_returns_dropped();
  endtask

  // Eight 8-group stores of domain 7 commit with their reports held, so
  // that no staging credit is left
  task automatic fill_staging(string what);
    op_t fill [8];
    u_lsu.visible_hold_domain[7] = 1'b1;
    foreach (fill[i]) begin
      fill[i] = new_op(KIND_STORE, 7, 8);
      send(fill[i]);
    end
    foreach (fill[i])
      wait_committed(fill[i]);
    wait_cycles(4);
    expect_true(u_lsu.staged() == STAGE_CREDITS && u_ref.stage_view == 0,
                $sformatf("%s: %0d groups staged and %0d staging credits left, expected %0d and 0", what, u_lsu.staged(),
                          u_ref.stage_view, STAGE_CREDITS));
  endtask

  // Claim turns. With no staging credit left, 8-group releases of two
  // domains wait behind loads that complete in one cycle, so both are
  // refused for credits alone in the same cycle. The claim goes to the first
  // of them from the domain after the last holder, or from domain 1 after a
  // core reset. Each report of domain 7 then returns 8 credits. The first
  // one lets the claiming release go, since the other one would leave less
  // than its need, and the other release then takes the claim and goes on
  // the second report.
  task automatic claim_turn(int domains [2], int first, string what);
    op_t load [2], release_op [2];
    int c, early, late, waited;
    what = {"claim turn ", what};
    quiet_lsu();
    fill_staging(what);
    foreach (domains[i]) begin
      u_lsu.hold_domain[domains[i]] = 1'b1;
      load[i]       = new_op(KIND_LOAD, domains[i], 1);
      release_op[i] = new_op(KIND_RELEASE, domains[i], 8);
      send(load[i]);
      send(release_op[i]);
    end
    foreach (load[i])
      wait_issued(load[i]);
    wait_cycles(8);
    c = core_cycle;
    u_lsu.hold_domain = 8'h00;
    wait_cycles(30);
    expect_true(u_ref.o_last_comp[ref_id(load[0])] == c && u_ref.o_last_comp[ref_id(load[1])] == c
                && !issued_any(release_op[0]) && !issued_any(release_op[1]),
                $sformatf("%s: the loads did not complete in one cycle, or a release issued with no staging credit", what));

    early = domains[0] == first ? 0 : 1;
    late  = 1 - early;
    u_lsu.visible_let[7] = 1;
    waited = 0;
    while (!issued_any(release_op[0]) && !issued_any(release_op[1]) && waited < 100) begin
      next_cycle();
      waited++;
    end
    wait_cycles(20);
    expect_true(issued_any(release_op[early]) && !issued_any(release_op[late]),
                $sformatf("%s: releases of domains %0d and %0d refused together, and 8 credits returned let %s go, expected domain %0d",
                          what, domains[0], domains[1],
                          issued_any(release_op[0]) ? $sformatf("domain %0d", domains[0])
                          : issued_any(release_op[1]) ? $sformatf("domain %0d", domains[1]) : "none", first));
    u_lsu.visible_let[7] = 1;
    wait_issued(release_op[late], 100);
    u_lsu.visible_hold_domain[7] = 1'b0;
    wait_idle();
  endtask

  // Claim floor. Stores of one domain hold every staging credit, the oldest
  // of one group, then seven of 8 groups and seven of one. The first report
  // leaves one credit. An 8-group release of the claiming domain is refused
  // and takes the claim, and a 1-group release of a lower domain is refused
  // too, since it would leave less than 8. The next report returns 8
  // credits, two a cycle, so the free count goes from 7 to 9 in one cycle.
  // Both releases fit there, the lower one because it leaves the 8 of the
  // claim, and it goes first.
  task automatic claim_floor(int fill_domain, int claiming, int lower);
    op_t fill [$], claimer, other;
    string what;
    what = $sformatf("claim floor, claim of domain %0d, release of domain %0d", claiming, lower);
    quiet_lsu();
    u_lsu.visible_hold_domain[fill_domain] = 1'b1;
    fill.push_back(new_op(KIND_STORE, fill_domain, 1));
    for (int i = 0; i < 7; i++)
      fill.push_back(new_op(KIND_STORE, fill_domain, 8));
    for (int i = 0; i < 7; i++)
      fill.push_back(new_op(KIND_STORE, fill_domain, 1));
    foreach (fill[i])
      send(fill[i]);
    foreach (fill[i])
      wait_committed(fill[i]);
    wait_cycles(4);
    expect_true(u_lsu.staged() == STAGE_CREDITS && u_ref.stage_view == 0,
                $sformatf("%s: %0d groups staged and %0d staging credits left, expected %0d and 0", what, u_lsu.staged(),
                          u_ref.stage_view, STAGE_CREDITS));
    u_lsu.visible_let[fill_domain] = 1;
    wait_cycles(10);
    claimer = new_op(KIND_RELEASE, claiming, 8);
    send(claimer);
    wait_cycles(10);
    other = new_op(KIND_RELEASE, lower, 1);
    send(other);
    wait_cycles(20);
    expect_true(u_ref.stage_view == 1 && !issued_any(claimer) && !issued_any(other),
                $sformatf("%s: %0d staging credits left, expected 1, or a release issued while refused", what,
                          u_ref.stage_view));
    u_lsu.visible_let[fill_domain] = 1;
    wait_issued(claimer, 100);
    wait_issued(other, 100);
    u_lsu.visible_hold_domain[fill_domain] = 1'b0;
    wait_idle();
    expect_true(first_issue(other) < first_issue(claimer),
                $sformatf("%s: the lower release, which fits above the claim, issued in cycle %0d, after the claiming one in cycle %0d",
                          what, first_issue(other), first_issue(claimer)));
  endtask

  // ===========================================================================
  // Staging wait: every domain short of staging credits at once
  // ===========================================================================
  // Each staging credit returned at the pins, by cycle
  bit stage_log_on = 1'b0;
  int stage_log [$];

  always @(posedge core_sample) begin
    if (stage_log_on && core_rst_n === 1'b1)
      for (int b = 0; b < 2; b++)
        if (ls_stage_credit[b] === 1'b1)
          stage_log.push_back(core_cycle);
  end

  // cycle of the n-th credit returned in cycle `from` or later, NEVER if
  // fewer have returned
  function automatic int credit_returned(int from, int n);
    int count = 0;
    foreach (stage_log[i]) begin
      if (stage_log[i] >= from)
        count++;
      if (count == n)
        return stage_log[i];
    end
    return NEVER;
  endfunction

  // The op that holds the claim is released at most STAGING_CLAIM_CYCLES
  // after the return of the last credit of its need, and an op that stays
  // refused waits for at most seven claims of other domains, each of at
  // most 8 credits, before its own. Address generation issues an op
  // RELEASE_TO_ISSUE cycles after its release when nothing is ahead of it.
  localparam int STAGING_CLAIM_CYCLES = 10;
  localparam int RELEASE_TO_ISSUE     = 5;

  // With no staging credit free, every domain offers an 8-group op, a store
  // in the even domains and a release in the odd ones, each with an 8-group
  // store behind it. Every report is held, and one is let out every 24
  // cycles, oldest first, so that each returns exactly the 8 credits of one
  // claim. +staging_claim_limit=N lowers the limit, only to see it fail.
  task automatic staging_wait();
    op_t head [DOMAINS], behind [DOMAINS], ops [$], served [$];
    int refused [int], released [int];
    int worst, beyond, limit, covering, waited, rounds, cycle64;
    string what;
    what = "staging wait";
    if (!$value$plusargs("staging_claim_limit=%d", limit))
      limit = STAGING_CLAIM_CYCLES;

    quiet_lsu();
    fill_staging(what);
    u_lsu.visible_hold_domain = 8'hff;
    stage_log.delete();
    stage_log_on = 1'b1;
    for (int d = 0; d < DOMAINS; d++) begin
      head[d] = new_op(d % 2 == 1 ? KIND_RELEASE : KIND_STORE, d, 8);
      send(head[d]);
      ops.push_back(head[d]);
    end
    for (int d = 0; d < DOMAINS; d++) begin
      behind[d] = new_op(KIND_STORE, d, 8);
      send(behind[d]);
      ops.push_back(behind[d]);
    end
    wait_cycles(40);
    foreach (ops[i])
      expect_true(!issued_any(ops[i]), $sformatf("%s: %s of domain %0d issued with no staging credit returned", what,
                                                 kind_name(ops[i].kind), ops[i].domain));

    // one report every 24 cycles, the oldest that is due
    rounds = 0;
    while (rounds < 4 * DOMAINS) begin
      bit all_in = 1'b1;
      foreach (ops[i])
        if (!issued_any(ops[i]))
          all_in = 1'b0;
      if (all_in)
        break;
      if (u_lsu.visible_jobs.size() > 0)
        u_lsu.visible_let[u_lsu.visible_jobs[0].domain] = 1;
      wait_cycles(24);
      rounds++;
    end
    u_lsu.visible_hold_domain = 8'h00;
    u_lsu.visible_let = '{default: 0};
    wait_idle();
    stage_log_on = 1'b0;

    foreach (ops[i]) begin
      expect_true(committed(ops[i]), $sformatf("%s: %s of domain %0d did not commit", what, kind_name(ops[i].kind),
                                               ops[i].domain));
      if (!issued_any(ops[i]))
        return;
    end

    // release and refusal of each op, seen from the pins
    foreach (ops[i])
      released[int'(ops[i].optag)] = first_issue(ops[i]) - RELEASE_TO_ISSUE;
    for (int d = 0; d < DOMAINS; d++) begin
      refused[int'(head[d].optag)]   = accept_cycle[int'(head[d].optag)] + 2;
      refused[int'(behind[d].optag)] = released[int'(head[d].optag)] + 1;
    end

    // the n-th op released is covered by the 8n-th credit returned
    foreach (ops[i]) begin
      int position = served.size();
      while (position > 0 && first_issue(served[position - 1]) > first_issue(ops[i]))
        position--;
      served.insert(position, ops[i]);
    end
    worst  = 0;
    beyond = 0;
    foreach (served[n]) begin
      int tag, rel;
      tag      = int'(served[n].optag);
      rel      = released[tag];
      covering = credit_returned(0, 8 * (n + 1));
      cycle64  = credit_returned(refused[tag], 64);
      worst  = max_of(worst, rel - refused[tag]);
      beyond = max_of(beyond, rel - covering);
      expect_true(covering != NEVER && rel - covering <= limit,
                  $sformatf("%s: %s of domain %0d released in cycle %0d, more than %0d cycles after the return of the last credit of its need in cycle %0d",
                            what, kind_name(served[n].kind), served[n].domain, rel, limit, covering));
      expect_true(cycle64 == NEVER || rel - cycle64 <= limit,
                  $sformatf("%s: %s of domain %0d refused in cycle %0d and released in cycle %0d, more than %0d cycles after 64 credits had returned, in cycle %0d",
                            what, kind_name(served[n].kind), served[n].domain, refused[tag], rel, limit, cycle64));
    end
    $display("%s: %0d stores and releases refused staging credits, each released at most %0d cycles after its refusal and %0d cycles after the return of the last credit of its need",
             what, ops.size(), worst, beyond);
    $display("FIGURE max_staging_wait_cycles %0d", worst);
  endtask

  // Seven parked heads picked ahead of the claiming store. After a core
  // reset the turn of parked ops starts at domain 1. A 1-group store of each
  // of domains 1 to 7 is parked behind a fence that waits for a held load,
  // so it is neither refused nor picked. An 8-group store of domain 0 is then
  // refused with no credit free and takes the claim. Domain 0 is the only
  // one that can be picked before the credits return, so the turn stays at
  // domain 0. The fences drain while no credit is free. Seven credits
  // return, then two in one cycle c, so all eight heads fit from c+1, the
  // seven small stores above the floor of the claim. They go first in turn,
  // one a cycle, and the claiming store is released in c+10, the limit of
  // the claim. Address generation takes each small store in one cycle, so it
  // is idle again when the claiming store arrives.
  task automatic staging_wait_turn();
    op_t fill [8], claimer, loads [DOMAINS - 1], fences [DOMAINS - 1], heads [DOMAINS - 1];
    int limit, last_credit, released, first_head;
    string what;
    what = "staging wait turn";
    if (!$value$plusargs("staging_claim_limit=%d", limit))
      limit = STAGING_CLAIM_CYCLES;

    // every staging credit held by committed stores of domain 5
    fresh_core();
    quiet_lsu();
    u_lsu.stage_allow = 0;
    foreach (fill[i]) begin
      fill[i] = new_op(KIND_STORE, 5, 8);
      send(fill[i]);
    end
    foreach (fill[i])
      wait_committed(fill[i]);
    wait_cycles(8);
    expect_true(u_lsu.staged() == STAGE_CREDITS && u_ref.stage_view == 0,
                $sformatf("%s: %0d groups staged and %0d staging credits left, expected %0d and 0", what, u_lsu.staged(),
                          u_ref.stage_view, STAGE_CREDITS));

    // small stores parked behind fences, then the claiming store
    foreach (heads[i]) begin
      u_lsu.hold_domain[i + 1] = 1'b1;
      loads[i]  = new_op(KIND_LOAD, i + 1, 1);
      fences[i] = new_op(KIND_FENCE, i + 1);
      heads[i]  = new_op(KIND_STORE, i + 1, 1);
      send(loads[i]);
      send(fences[i]);
      send(heads[i]);
    end
    foreach (loads[i])
      wait_issued(loads[i]);
    wait_cycles(10);
    claimer = new_op(KIND_STORE, 0, 8);
    send(claimer);
    wait_cycles(10);
    u_lsu.hold_domain = 8'h00;
    wait_cycles(30);
    foreach (fences[i])
      expect_true(committed(fences[i]), $sformatf("%s: fence of domain %0d did not commit", what, fences[i].domain));
    expect_true(!issued_any(claimer), {what, ": the claiming store issued with no staging credit returned"});
    foreach (heads[i])
      expect_true(!issued_any(heads[i]), $sformatf("%s: store of domain %0d issued with no staging credit returned",
                                                   what, heads[i].domain));

    // 7 credits, then 2 a cycle
    stage_log.delete();
    stage_log_on = 1'b1;
    u_lsu.stage_allow = 7;
    wait_cycles(10);
    expect_true(u_ref.stage_view == 7 && !issued_any(claimer),
                $sformatf("%s: %0d staging credits free before the last credit of the claim, expected 7", what,
                          u_ref.stage_view));
    u_lsu.stage_allow = -1;
    wait_issued(claimer, 200);
    foreach (heads[i])
      wait_issued(heads[i], 200);
    stage_log_on = 1'b0;
    wait_idle();

    last_credit = credit_returned(0, 8);
    released    = first_issue(claimer) - RELEASE_TO_ISSUE;
    first_head  = first_issue(heads[0]);
    expect_true(last_credit != NEVER && released - last_credit <= limit,
                $sformatf("%s: claiming store of domain 0 released in cycle %0d, more than %0d cycles after the return of the last credit of its need in cycle %0d",
                          what, released, limit, last_credit));

    // the worst case is reached: nine credits by c, seven heads ahead
    expect_true(credit_returned(0, 9) == last_credit,
                $sformatf("%s: the eighth and ninth credits returned in cycles %0d and %0d, expected one cycle", what,
                          last_credit, credit_returned(0, 9)));
    foreach (heads[i])
      expect_true(first_issue(heads[i]) == first_head + i && first_issue(heads[i]) < first_issue(claimer),
                  $sformatf("%s: store of domain %0d issued in cycle %0d, expected %0d, one a cycle in turn ahead of the claiming store in cycle %0d",
                            what, heads[i].domain, first_issue(heads[i]), first_head + i, first_issue(claimer)));
    expect_true(released - last_credit == STAGING_CLAIM_CYCLES,
                $sformatf("%s: claiming store released %0d cycles after the return of the last credit of its need, expected exactly %0d behind seven heads",
                          what, released - last_credit, STAGING_CLAIM_CYCLES));
    $display("%s: 8-group store of domain 0 released in cycle %0d, %0d cycles after the return of the last credit of its need, behind 1-group stores of domains 1 to 7 issued from cycle %0d",
             what, released, released - last_credit, first_head);
  endtask

  // ===========================================================================
  // Staging floor: a store held back only by another domain's claim
  // ===========================================================================
  // Case model_staging_floor. The 1-group store of domain 7 is refused in I2
  // with no credit free, while the 8-group store of domain 6 ahead of it
  // holds the claim. The LSU returns 8 credits from T+20, one a cycle, and
  // then four times over one credit 3 cycles after the last and 7 more from
  // 3 cycles after that. The first single credit comes in T+30, the cycle in
  // which the claiming store is released. The free count is 1 when the
  // claim ends, so the store of domain 7 fits it but not the floor and is
  // not refused there. The claim therefore passes at its end to domain 7,
  // whose parked head did not fit in that cycle, and the store of domain 7
  // goes before the next store of domain 6. The ordering models bound such
  // a store to one pass by a store of the other domain, the one whose claim
  // is held.
  // Without the passing of the claim, domain 6 would take it again at the
  // end of each claim, and all four of its stores would pass.
  localparam int FLOOR_PASS_BOUND = 1;
  localparam int FLOOR_CLAIMERS   = 4;

  task automatic staging_floor();
    op_t fill [8], claimers [FLOOR_CLAIMERS], waiting;
    int credit_cycles [int];
    int t, cycle, last, refusal, passes, returned;
    string what;
    what = "staging floor";

    case_start();
    u_lsu.stage_most  = 1;
    u_lsu.stage_allow = 0;
    foreach (fill[i]) begin
      fill[i] = case_op(KIND_STORE, 5, 'h3000 + 8 * i, 8, 'h100 + i);
      case_send(i, fill[i]);
    end
    foreach (fill[i])
      wait_committed(fill[i]);
    wait_cycles(4);
    expect_true(u_lsu.staged() == STAGE_CREDITS && u_ref.stage_view == 0,
                $sformatf("%s: %0d groups staged and %0d staging credits left, expected %0d and 0", what, u_lsu.staged(),
                          u_ref.stage_view, STAGE_CREDITS));

    // stores of domains 6 and 7
    t = core_cycle - case_base;
    claimers[0] = case_op(KIND_STORE, 6, 'h3200, 8, 'h110);
    waiting     = case_op(KIND_STORE, 7, 'h3300, 1, 'h111);
    for (int i = 1; i < FLOOR_CLAIMERS; i++)
      claimers[i] = case_op(KIND_STORE, 6, 'h3300 + 'h100 * i, 8, 'h111 + i);
    case_send(t, claimers[0]);
    case_send(t + 1, waiting);
    for (int i = 1; i < FLOOR_CLAIMERS; i++)
      case_send(t + 1 + i, claimers[i]);

    // credit pattern: 8 from T+20, then 1 and 7 for each claim
    last = t + 27;
    for (int c = t + 20; c <= last; c++)
      credit_cycles[c] = 1;
    for (int i = 0; i < FLOOR_CLAIMERS; i++) begin
      credit_cycles[last + 3] = 1;
      for (int c = last + 6; c <= last + 12; c++)
        credit_cycles[c] = 1;
      last += 12;
    end

    stage_log.delete();
    stage_log_on = 1'b1;
    for (cycle = t + 20; cycle <= last; cycle++) begin
      at(cycle);
      u_lsu.stage_allow = credit_cycles.exists(cycle) ? 1 : 0;
    end
    at(last + 1);
    u_lsu.stage_allow = -1;
    u_lsu.stage_most  = 2;
    wait_issued(waiting, 200);
    foreach (claimers[i])
      wait_issued(claimers[i], 200);
    stage_log_on = 1'b0;

    // passes of the waiting store, from its refusal in I2
    foreach (claimers[i])
      case_taken(claimers[i], i == 0 ? t : t + 1 + i);
    case_taken(waiting, t + 1);
    refusal = case_base + t + 3;
    passes  = 0;
    foreach (claimers[i]) begin
      if (first_issue(claimers[i]) < first_issue(waiting)) begin
        passes++;
        returned = 0;
        foreach (stage_log[k])
          if (stage_log[k] >= refusal && stage_log[k] < first_issue(claimers[i]))
            returned++;
        $display("%s: pass %0d, 8-group store 0x%06h of domain 6 issued in T+%0d, ahead of the 1-group store 0x%06h of domain 7 refused in T+3, %0d staging credits returned since",
                 what, passes, claimers[i].optag, first_issue(claimers[i]) - case_base - t, waiting.optag, returned);
      end
    end
    returned = 0;
    foreach (stage_log[k])
      if (stage_log[k] >= refusal && stage_log[k] < first_issue(waiting))
        returned++;
    $display("%s: 1-group store 0x%06h of domain 7 issued in T+%0d, after %0d passes and %0d staging credits returned since its refusal",
             what, waiting.optag, first_issue(waiting) - case_base - t, passes, returned);
    expect_true(passes <= FLOOR_PASS_BOUND,
                $sformatf("%s: 1-group store 0x%06h of domain 7, waiting for staging credits from T+3, passed by %0d stores of domain 6, above the bound of %0d",
                          what, waiting.optag, passes, FLOOR_PASS_BOUND));
    wait_idle();
  endtask

  // Case model_staging_lapse, the floor case with the single credit of each
  // claim returned one cycle earlier, in Ri-1. The store of domain 7 needs 9
  // credits above the floor, finds 8 in Ri-1 and 9 in Ri, so it fits for the
  // first time in the cycle in which the claim ends, while its registered fit
  // test still holds it back. Only a claim that also passes to a head that
  // did not fit in the cycle before reaches it. Otherwise the claim lapses,
  // the next store of domain 6 is refused in Ri+1 with 1 credit free, and its
  // new claim refuses the store of domain 7 in the leave stage in Ri+2, so
  // every store of domain 6 passes it.
  // The run judges the free counts around R1 from the credit returns at the
  // pins before it judges the passes, so that a stimulus that misses the
  // one-cycle window fails instead of passing on the plain floor pattern.
  localparam int LAPSE_FLOOR = 8;

  // staging credits returned at the pins before cycle c
  function automatic int credits_before(int c);
    int count = 0;
    foreach (stage_log[i])
      if (stage_log[i] < c)
        count++;
    return count;
  endfunction

  task automatic staging_lapse();
    op_t fill [8], claimers [FLOOR_CLAIMERS], waiting;
    int credit_cycles [int];
    int t, cycle, last, refusal, passes, returned, claim_end, free_before, free_end, free_after;
    string what;
    what = "staging lapse";

    case_start();
    u_lsu.stage_most  = 1;
    u_lsu.stage_allow = 0;
    foreach (fill[i]) begin
      fill[i] = case_op(KIND_STORE, 5, 'h4000 + 8 * i, 8, 'h130 + i);
      case_send(i, fill[i]);
    end
    foreach (fill[i])
      wait_committed(fill[i]);
    wait_cycles(4);
    expect_true(u_lsu.staged() == STAGE_CREDITS && u_ref.stage_view == 0,
                $sformatf("%s: %0d groups staged and %0d staging credits left, expected %0d and 0", what, u_lsu.staged(),
                          u_ref.stage_view, STAGE_CREDITS));

    // stores of domains 6 and 7
    t = core_cycle - case_base;
    claimers[0] = case_op(KIND_STORE, 6, 'h4200, 8, 'h140);
    waiting     = case_op(KIND_STORE, 7, 'h4300, 1, 'h141);
    for (int i = 1; i < FLOOR_CLAIMERS; i++)
      claimers[i] = case_op(KIND_STORE, 6, 'h4300 + 'h100 * i, 8, 'h141 + i);
    case_send(t, claimers[0]);
    case_send(t + 1, waiting);
    for (int i = 1; i < FLOOR_CLAIMERS; i++)
      case_send(t + 1 + i, claimers[i]);

    // credit pattern: 8 from T+20, then 1 in Ri-1 and 7 from Ri+3 for each claim
    last = t + 27;
    for (int c = t + 20; c <= last; c++)
      credit_cycles[c] = 1;
    for (int i = 0; i < FLOOR_CLAIMERS; i++) begin
      credit_cycles[last + 2] = 1;
      for (int c = last + 6; c <= last + 12; c++)
        credit_cycles[c] = 1;
      last += 12;
    end

    stage_log.delete();
    stage_log_on = 1'b1;
    for (cycle = t + 20; cycle <= last; cycle++) begin
      at(cycle);
      u_lsu.stage_allow = credit_cycles.exists(cycle) ? 1 : 0;
    end
    at(last + 1);
    u_lsu.stage_allow = -1;
    u_lsu.stage_most  = 2;
    wait_issued(waiting, 200);
    foreach (claimers[i])
      wait_issued(claimers[i], 200);
    stage_log_on = 1'b0;

    foreach (claimers[i])
      case_taken(claimers[i], i == 0 ? t : t + 1 + i);
    case_taken(waiting, t + 1);

    // the window at the end of the first claim
    // No store or release is released between the fill and R1, so the free
    // count of a cycle is the credits returned before it. R1 + 1 also loses
    // the 8 credits of the claiming store.
    claim_end   = first_issue(claimers[0]) - RELEASE_TO_ISSUE;
    free_before = credits_before(claim_end - 1);
    free_end    = credits_before(claim_end);
    free_after  = credits_before(claim_end + 1) - LAPSE_FLOOR;
    $display("%s: claim of 0x%06h ends in T+%0d with %0d staging credits free, %0d in the cycle before and %0d in the cycle after",
             what, claimers[0].optag, claim_end - case_base - t, free_end, free_before, free_after);
    expect_true(free_before < 1 + LAPSE_FLOOR && free_end >= 1 + LAPSE_FLOOR,
                $sformatf("%s: 1-group store 0x%06h of domain 7 does not fit above the floor of %0d for the first time in T+%0d, where the claim ends (%0d credits free, %0d in the cycle before)",
                          what, waiting.optag, LAPSE_FLOOR, claim_end - case_base - t, free_end, free_before));
    expect_true(free_after >= 1 && free_after < LAPSE_FLOOR,
                $sformatf("%s: %0d staging credits free in the cycle after the claim ends, expected fewer than the %0d of the next store of domain 6 and at least the 1 of the store of domain 7",
                          what, free_after, LAPSE_FLOOR));

    // passes of the waiting store, from its refusal in I2
    refusal = case_base + t + 3;
    passes  = 0;
    foreach (claimers[i]) begin
      if (first_issue(claimers[i]) < first_issue(waiting)) begin
        passes++;
        returned = 0;
        foreach (stage_log[k])
          if (stage_log[k] >= refusal && stage_log[k] < first_issue(claimers[i]))
            returned++;
        $display("%s: pass %0d, 8-group store 0x%06h of domain 6 issued in T+%0d, ahead of the 1-group store 0x%06h of domain 7 refused in T+3, %0d staging credits returned since",
                 what, passes, claimers[i].optag, first_issue(claimers[i]) - case_base - t, waiting.optag, returned);
      end
    end
    returned = 0;
    foreach (stage_log[k])
      if (stage_log[k] >= refusal && stage_log[k] < first_issue(waiting))
        returned++;
    $display("%s: 1-group store 0x%06h of domain 7 issued in T+%0d, after %0d passes and %0d staging credits returned since its refusal",
             what, waiting.optag, first_issue(waiting) - case_base - t, passes, returned);
    expect_true(passes <= FLOOR_PASS_BOUND,
                $sformatf("%s: 1-group store 0x%06h of domain 7, waiting for staging credits from T+3, passed by %0d stores of domain 6, above the bound of %0d",
                          what, waiting.optag, passes, FLOOR_PASS_BOUND));
    wait_idle();
  endtask

  // Claim end beside a fence. An 8-group store of domain 6 holds the claim
  // while a 1-group store of domain 3 waits behind a fence whose load is
  // held. The store of domain 3 does not fit above the floor when the claim
  // ends, but its fence holds it, so the claim lapses instead of passing to
  // domain 3. A 1-group store of domain 1 taken with 4 credits free then
  // meets no claim and must issue 7 cycles after its handshake, while the
  // fence of domain 3 still holds.
  task automatic claim_lapse_behind_fence();
    op_t fill [8], load, fence, blocked, claimer, later;
    int taken;
    string what;
    what = "claim lapse behind a fence";
    quiet_lsu();
    u_lsu.stage_allow = 0;
    foreach (fill[i]) begin
      fill[i] = new_op(KIND_STORE, 5, 8);
      send(fill[i]);
    end
    foreach (fill[i])
      wait_committed(fill[i]);
    wait_cycles(8);
    expect_true(u_lsu.staged() == STAGE_CREDITS && u_ref.stage_view == 0,
                $sformatf("%s: %0d groups staged and %0d staging credits left, expected %0d and 0", what, u_lsu.staged(),
                          u_ref.stage_view, STAGE_CREDITS));

    u_lsu.hold_domain[3] = 1'b1;
    load    = new_op(KIND_LOAD, 3, 1);
    fence   = new_op(KIND_FENCE, 3);
    blocked = new_op(KIND_STORE, 3, 1);
    send(load);
    send(fence);
    send(blocked);
    wait_issued(load);
    wait_cycles(10);
    claimer = new_op(KIND_STORE, 6, 8);
    send(claimer);
    wait_cycles(10);

    // the claim ends with 8 credits free, then 4 more return
    u_lsu.stage_allow = 8;
    wait_issued(claimer, 100);
    u_lsu.stage_allow = 4;
    wait_cycles(10);
    expect_true(u_ref.stage_view == 4 && !issued_any(blocked),
                $sformatf("%s: %0d staging credits free after the claiming store, expected 4, or the store behind the fence issued",
                          what, u_ref.stage_view));

    later = new_op(KIND_STORE, 1, 1);
    send(later);
    wait_cycles(20);
    taken = accept_cycle.exists(int'(later.optag)) ? accept_cycle[int'(later.optag)] : NEVER;
    expect_true(issued_any(later) && first_issue(later) == taken + 7 && !issued_any(blocked),
                $sformatf("%s: store of domain 1 taken in cycle %0d %s, expected to issue in cycle %0d, with the fence of domain 3 still holding",
                          what, taken, issued_any(later) ? $sformatf("issued in cycle %0d", first_issue(later))
                                                        : "not issued", taken + 7));

    u_lsu.hold_domain[3] = 1'b0;
    u_lsu.stage_allow = -1;
    wait_issued(blocked, 200);
    wait_idle();
  endtask

  // Floor of a passed claim. An 8-group store of domain 6 holds the claim
  // and a 4-group store of domain 7 waits below its floor. The claim ends
  // with exactly 8 credits free, so it passes to domain 7 with a floor of 8,
  // not the 4 of its store. Credits then return one a cycle, from cycle r on,
  // and a 1-group store of domain 1 is taken in r+3, with the fourth. It is
  // in I2 in r+5 with 5 credits free and no store in the leave stage, which
  // clears a floor of 4 but not one of 8, so it must issue after the store
  // of domain 7, which is released in r+6, 3 cycles after its fourth credit.
  task automatic claim_pass_floor();
    op_t fill [8], claimer, passed, later;
    int first, taken, wanted;
    string what;
    what = "floor of a passed claim";
    quiet_lsu();
    u_lsu.stage_allow = 0;
    foreach (fill[i]) begin
      fill[i] = new_op(KIND_STORE, 5, 8);
      send(fill[i]);
    end
    foreach (fill[i])
      wait_committed(fill[i]);
    wait_cycles(8);
    expect_true(u_lsu.staged() == STAGE_CREDITS && u_ref.stage_view == 0,
                $sformatf("%s: %0d groups staged and %0d staging credits left, expected %0d and 0", what, u_lsu.staged(),
                          u_ref.stage_view, STAGE_CREDITS));

    claimer = new_op(KIND_STORE, 6, 8);
    send(claimer);
    wait_cycles(10);
    passed = new_op(KIND_STORE, 7, 4);
    send(passed);
    wait_cycles(10);
    u_lsu.stage_allow = 8;
    wait_issued(claimer, 100);
    wait_cycles(10);
    expect_true(u_ref.stage_view == 0 && !issued_any(passed),
                $sformatf("%s: %0d staging credits free after the claiming store, expected 0, or the store of domain 7 issued",
                          what, u_ref.stage_view));

    // one credit a cycle, and the store of domain 1 with the fourth
    u_lsu.stage_most  = 1;
    u_lsu.stage_allow = -1;
    stage_log.delete();
    stage_log_on = 1'b1;
    for (int waited = 0; stage_log.size() == 0 && waited < 100; waited++)
      next_cycle();
    first = stage_log.size() > 0 ? stage_log[0] : core_cycle;
    wait_until_cycle(first + 3);
    later = new_op(KIND_STORE, 1, 1);
    send(later);
    wait_issued(passed, 100);
    wait_issued(later, 100);
    stage_log_on = 1'b0;
    u_lsu.stage_most = 2;
    wait_idle();

    taken  = accept_cycle[int'(later.optag)];
    wanted = credit_returned(0, 4);
    expect_true(taken == first + 3 && wanted == first + 3 && credit_returned(0, 5) == first + 4,
                $sformatf("%s: store of domain 1 taken in cycle %0d, and the fourth and fifth credits returned in cycles %0d and %0d, expected %0d, %0d and %0d",
                          what, taken, wanted, credit_returned(0, 5), first + 3, first + 3, first + 4));
    expect_true(first_issue(passed) - RELEASE_TO_ISSUE == wanted + 3,
                $sformatf("%s: store of domain 7 released in cycle %0d, expected %0d, 3 cycles after its fourth credit", what,
                          first_issue(passed) - RELEASE_TO_ISSUE, wanted + 3));
    expect_true(first_issue(passed) < first_issue(later),
                $sformatf("%s: store of domain 1 issued in cycle %0d, ahead of the store of domain 7 in cycle %0d, which holds the passed claim with a floor of 8",
                          what, first_issue(later), first_issue(passed)));
  endtask

  task automatic test_staging_claim();
    int pair [2];
    staging_claim();
    fresh_core();
    pair = '{0, 5};
    claim_turn(pair, 5, "after a core reset");
    pair = '{0, 3};
    claim_turn(pair, 3, "after domain 0 held the claim");
    for (int lower = 0; lower <= 5; lower++)
      claim_floor(7, 6, lower);
    claim_floor(5, 7, 6);
    claim_lapse_behind_fence();
    claim_pass_floor();
  endtask

  // ===========================================================================
  // Claim turns of eight domains
  // ===========================================================================
  // Store W, one group in domain 0, is refused while an 8-group store of
  // domain 1 holds the claim, and two 8-group stores of each of domains 1 to
  // 7 wait for staging credits. Each round lets out credits one a cycle, so
  // that the free count reaches 8 in c+1 and 9 in c+2. The holder is picked
  // in c+2 and released in c+3, and W fits above the floor from c+2 on, so
  // it fits both in the cycle in which the claim ends and in the one before.
  // The claim then passes to the next claimant with a floor of 8, and W no
  // longer fits once it reaches the leave stage.
  //
  // Claims are counted at the pins. At most 9 credits are free while W waits
  // and a claim is held throughout, so an 8-group store of another domain is
  // released only as the holder of a claim, never above another one's floor.
  // Every such store released after the refusal of W and issued before the
  // first issue of W ended one claim of another domain that W waited for.
  localparam int CLAIM_TURN_BOUND  = 7;
  localparam int CLAIM_TURN_FLOOR  = 8;
  localparam int CLAIM_TURN_STORES = 2;

  // Bounds of the specification also raise $error, which a simulator counts
  // as a failed run even where it goes on past the bench's own error.
  function automatic void bound_error(string text);
    $error("%s", text);
    bench_error(text);
  endfunction

  // credits free in cycle t as the pins show them: the credits returned
  // before t, less the groups of the stores released before t
  function automatic int free_at(int t, op_t stores [$]);
    int free;
    free = credits_before(t);
    foreach (stores[i])
      if (issued_any(stores[i]) && first_issue(stores[i]) - RELEASE_TO_ISSUE < t)
        free -= int'(stores[i].last) + 1;
    return free;
  endfunction

  function automatic int issued_count(op_t ops [$]);
    int count = 0;
    foreach (ops[i])
      if (issued_any(ops[i]))
        count++;
    return count;
  endfunction

  task automatic claim_turn_count();
    op_t fill [8], watched, claimers [$], stores [$];
    int refusal, released, claims, rounds, issued, free, waited, most;
    string what;
    what = "claim turn";

    // every staging credit held by committed stores of domain 5
    fresh_core();
    quiet_lsu();
    u_lsu.stage_allow = 0;
    foreach (fill[i]) begin
      fill[i] = new_op(KIND_STORE, 5, 8);
      send(fill[i]);
    end
    foreach (fill[i])
      wait_committed(fill[i]);
    wait_cycles(8);
    expect_true(u_lsu.staged() == STAGE_CREDITS && u_ref.stage_view == 0,
                $sformatf("%s: %0d groups staged and %0d staging credits left, expected %0d and 0", what, u_lsu.staged(),
                          u_ref.stage_view, STAGE_CREDITS));

    // first claimant, watched store, other claimants
    claimers.push_back(new_op(KIND_STORE, 1, 8));
    send(claimers[0]);
    wait_cycles(10);
    watched = new_op(KIND_STORE, 0, 1);
    send(watched);
    wait_cycles(10);
    for (int turn = 0; turn < CLAIM_TURN_STORES; turn++)
      for (int d = 1; d < DOMAINS; d++)
        if (turn > 0 || d > 1) begin
          claimers.push_back(new_op(KIND_STORE, d, 8));
          send(claimers[claimers.size() - 1]);
        end
    wait_cycles(30);
    stores = claimers;
    stores.push_back(watched);
    foreach (stores[i])
      expect_true(!issued_any(stores[i]), $sformatf("%s: store of domain %0d issued with no staging credit returned",
                                                    what, stores[i].domain));

    // one claim a round
    stage_log.delete();
    stage_log_on = 1'b1;
    u_lsu.stage_most = 1;
    rounds = 0;
    issued = 0;
    while (issued < stores.size() && rounds <= claimers.size()) begin
      free = u_ref.stage_view;
      expect_true(free <= 1, $sformatf("%s: %0d staging credits free between claims, expected at most 1", what, free));
      for (waited = 0; u_lsu.stage_returns < CLAIM_TURN_FLOOR + 1 - free && waited < 200; waited++)
        next_cycle();
      u_lsu.stage_allow = CLAIM_TURN_FLOOR + 1 - free;
      for (waited = 0; issued_count(stores) == issued && waited < 100; waited++)
        next_cycle();
      foreach (stores[i])
        if (issued_any(stores[i]))
          wait_issued(stores[i], 100);
      wait_cycles(4);
      issued = issued_count(stores);
      rounds++;
    end
    u_lsu.stage_allow = -1;
    u_lsu.stage_most  = 2;
    foreach (stores[i])
      wait_issued(stores[i], 200);
    stage_log_on = 1'b0;
    wait_idle();
    foreach (stores[i])
      if (!issued_any(stores[i]))
        return;

    // claims of other domains that ended while W waited
    refusal = accept_cycle[int'(watched.optag)] + 2;
    claims  = 0;
    foreach (claimers[i]) begin
      released = first_issue(claimers[i]) - RELEASE_TO_ISSUE;
      if (released > refusal && first_issue(claimers[i]) < first_issue(watched)) begin
        claims++;
        $display("%s: claim %0d, 8-group store of domain %0d released in cycle %0d with %0d staging credits free, %0d in the cycle before and %0d in the cycle after",
                 what, claims, claimers[i].domain, released, free_at(released, stores), free_at(released - 1, stores),
                 free_at(released + 1, stores));
        expect_true(free_at(released - 1, stores) >= CLAIM_TURN_FLOOR + 1 && free_at(released, stores) >= CLAIM_TURN_FLOOR + 1,
                    $sformatf("%s: the 1-group store of domain 0 does not fit above the floor of %0d both in cycle %0d, where the claim of domain %0d ends, and in the cycle before (%0d and %0d credits free)",
                              what, CLAIM_TURN_FLOOR, released, claimers[i].domain, free_at(released, stores),
                              free_at(released - 1, stores)));
      end
    end

    // no 8-group store fits above a floor while W waits
    most = 0;
    for (int t = refusal; t <= first_issue(watched) - RELEASE_TO_ISSUE; t++)
      most = max_of(most, free_at(t, stores));
    expect_true(most <= CLAIM_TURN_FLOOR + 1,
                $sformatf("%s: %0d staging credits free while the store of domain 0 waited, expected at most %0d", what,
                          most, CLAIM_TURN_FLOOR + 1));

    $display("%s: 1-group store of domain 0 refused in cycle %0d and issued in cycle %0d, after %0d claims of other domains and %0d staging credits returned since its refusal",
             what, refusal, first_issue(watched), claims, credits_before(first_issue(watched)));
    $display("FIGURE claim_turn_claims %0d", claims);
    if (claims > CLAIM_TURN_BOUND)
      bound_error($sformatf("%s: 1-group store of domain 0, refused in cycle %0d, waited for %0d claims of other domains, above the bound of %0d",
                            what, refusal, claims, CLAIM_TURN_BOUND));
  endtask

  // ===========================================================================
  // Claim and replay: a claiming waiting release loses its readiness
  // ===========================================================================
  // Domain 2 holds a 1-group store S whose report is held, a fence F, a
  // 2-group load L and an 8-group release R. F commits only after the
  // report, so L is never protected, and R is ready once L has completed.
  // R is refused with no credit free and takes the claim. Eight credits then
  // return, two a cycle, the last in cycle c, and an invalidation of L
  // arrives in cycle t. The mark takes the readiness of R until the reissued
  // groups of L complete, the last in cycle q, so R must be released by
  // c + 10 + max(0, q - max(t, c)). Only the part of the replay that comes
  // after both the return and the arrival can delay R. +staging_claim_limit=N
  // lowers the 10, only to see the check fail.
  task automatic claim_replay_case(int offset, int limit, inout int longest, inout int longest_bound);
    op_t fill [8], store, fence, load, release_op;
    int start, c, t, q, id, released, added, bound, waited;
    string what;
    what = $sformatf("claim replay, invalidation in c%s", signed_text(offset));

    // every staging credit held by committed stores of domain 5
    quiet_lsu();
    u_lsu.stage_allow = 0;
    foreach (fill[i]) begin
      fill[i] = new_op(KIND_STORE, 5, 8);
      send(fill[i]);
    end
    foreach (fill[i])
      wait_committed(fill[i]);
    wait_cycles(8);
    expect_true(u_lsu.staged() == STAGE_CREDITS && u_ref.stage_view == 0,
                $sformatf("%s: %0d groups staged and %0d staging credits left, expected %0d and 0", what, u_lsu.staged(),
                          u_ref.stage_view, STAGE_CREDITS));

    // one credit for S, whose report is held
    u_lsu.stage_allow = 1;
    store = new_op(KIND_STORE, 2, 1);
    send(store);
    hold_visible(store);
    wait_committed(store);
    fence      = new_op(KIND_FENCE, 2);
    load       = new_op(KIND_LOAD, 2, 2);
    release_op = new_op(KIND_RELEASE, 2, 8);
    send(fence);
    send(load);
    send(release_op);
    wait_issued(load);
    wait_cycles(30);
    id = ref_id(load);
    expect_true(completed(load) && !committed(fence) && !issued_any(release_op) && u_ref.stage_view == 0,
                $sformatf("%s: load not completed, fence committed or release issued before the credits return (%0d staging credits free)",
                          what, u_ref.stage_view));

    // eight credits, two a cycle, and the invalidation
    start = core_cycle + 20;
    t     = start + 3 + offset;
    snoop_at(t, 0, line_low(load));
    stage_log.delete();
    stage_log_on = 1'b1;
    wait_until_cycle(start);
    u_lsu.stage_allow = 8;
    wait_issued(release_op, 300);
    for (waited = 0; !(u_ref.o_replays[id] > 0 && u_ref.pass_complete(id)) && waited < 300; waited++)
      next_cycle();
    stage_log_on = 1'b0;
    c = credit_returned(start, 8);
    q = u_ref.o_last_comp[id];
    expect_true(c == start + 3, $sformatf("%s: eighth staging credit returned in cycle %0d, expected %0d", what, c,
                                          start + 3));
    expect_true(u_ref.o_replays[id] == 1 && u_ref.pass_complete(id),
                $sformatf("%s: load replayed %0d times, expected once", what, u_ref.o_replays[id]));

    u_lsu.stage_allow = -1;
    release_visible(store);
    wait_idle();
    expect_true(committed(release_op), {what, ": the release did not commit"});
    if (!issued_any(release_op))
      return;

    released = first_issue(release_op) - RELEASE_TO_ISSUE;
    added    = max_of(0, q - max_of(t, c));
    bound    = limit + added;
    $display("%s: eighth credit in cycle %0d, invalidation in c%s, last reissued group of the load completed in c%s, release in c%s, bound c+%0d",
             what, c, signed_text(t - c), signed_text(q - c), signed_text(released - c), bound);
    if (released - c > longest) begin
      longest       = released - c;
      longest_bound = bound;
    end
    if (released - c > bound)
      bound_error($sformatf("%s: claiming release of domain 2 released in cycle %0d, %0d cycles after the return of the last credit of its need in cycle %0d, above the bound of %0d with the replay of the load completed in cycle %0d",
                            what, released, released - c, c, bound, q));
  endtask

  task automatic claim_replay_wait();
    int offsets [$] = '{-12, -8, -5, -4, -3, -2, -1, 0, 1};
    int limit, longest, longest_bound;
    if (!$value$plusargs("staging_claim_limit=%d", limit))
      limit = STAGING_CLAIM_CYCLES;
    longest       = 0;
    longest_bound = 0;
    foreach (offsets[i])
      claim_replay_case(offsets[i], limit, longest, longest_bound);
    $display("FIGURE claim_replay_wait_cycles %0d", longest);
    $display("FIGURE claim_replay_bound_cycles %0d", longest_bound);
  endtask

  // ===========================================================================
  // Parked marks: a marked entry replays only once all its groups are done
  // ===========================================================================
  // load L0 outstanding, fence F in hold, 8-group load P parked behind it
  // and hit there; group 7 of P is then held after its first issue
  task automatic parked_load_marked();
    op_t load0, fence, parked;
    int drain, id;
    quiet_lsu();
    u_lsu.hold_domain[0] = 1'b1;
    load0  = new_op(KIND_LOAD, 0, 1);
    fence  = new_op(KIND_FENCE, 0);
    parked = new_op(KIND_LOAD, 0, 8);
    send(load0);
    send(fence);
    send(parked);
    wait_issued(load0);
    while (ref_id(parked) < 0)
      next_cycle();
    id = ref_id(parked);
    u_lsu.hold_tag[group_tag(3'd0, u_ref.o_entry[id], 7)] = 1'b1;
    wait_cycles(6);
    snoop_at(core_cycle, 0, line_low(parked));
    wait_cycles(10);
    expect_true(ls_hold[0] === 1'b1, "parked marks: ls_hold[0] low while the fence waits");
    expect_true(!issued_any(parked), "parked marks: the load behind the fence issued early");
    next_cycle();
    drain = core_cycle;
    u_lsu.hold_domain[0] = 1'b0;
    wait_cycles(2);
    expect_true(ls_hold[0] === 1'b1, "parked marks: ls_hold[0] fell before 3 cycles after the drain");
    next_cycle();
    expect_true(ls_hold[0] === 1'b0 && u_ref.dom_last_comp[0] == drain,
                "parked marks: ls_hold[0] must fall 3 cycles after the older load drains the domain");
    wait_issued(parked);
    wait_cycles(30);
    expect_true(u_ref.o_pass[id] == 0 && u_ref.o_replays[id] == 0 && u_ref.o_done[id] == 8'h7f,
                "parked marks: the marked load replayed before its last group completed");
    u_lsu.hold_tag[group_tag(3'd0, u_ref.o_entry[id], 7)] = 1'b0;
    wait_idle();
    expect_true(u_ref.o_replays[id] == 1, "parked marks: the marked load must replay once");
  endtask

  // an 8-group load hit with only groups 0 and 1 issued, the credits of
  // both lanes held by another op, and a store ahead of it in its domain
  task automatic partial_issue_marked();
    op_t guard, wide, load;
    int id;
    quiet_lsu();
    send_guard(2, guard);
    wait_issued(guard);
    wait_cycles(4);
    u_lsu.credit_hold = 2'b11;
    wide = new_op(KIND_LOAD, 1, 8);
    load = new_op(KIND_LOAD, 2, 8);
    send(wide);
    wait_issued(wide);
    send(load);
    wait_cycles(8);
    u_lsu.credit_force = 2'b11;
    next_cycle();
    u_lsu.credit_force = 2'b00;
    wait_cycles(10);
    id = ref_id(load);
    expect_true(u_ref.o_issued[id] == 8'h03 && u_ref.o_done[id] == 8'h03,
                $sformatf("parked marks: one credit per lane let groups %08b out and %08b complete, expected 00000011",
                          u_ref.o_issued[id], u_ref.o_done[id]));
    snoop_at(core_cycle, 1, line_high(load));
    wait_cycles(40);
    expect_true(u_ref.o_replays[id] == 0 && u_ref.o_pass[id] == 0,
                "parked marks: the load replayed with 6 of its 8 groups never issued");
    u_lsu.credit_hold = 2'b00;
    case_complete(guard, 0);
    wait_idle();
    expect_true(u_ref.o_replays[id] == 1, "parked marks: the partly issued load must replay once");
  endtask

  task automatic test_parked_marks();
    parked_load_marked();
    partial_issue_marked();
  endtask

  // ===========================================================================
  // Commit mark window: an invalidation around the selection of a commit
  // ===========================================================================
  // Load L's two groups complete in cycle c, so its commit is selected in
  // x = c + 3 and cm_valid would come in x + 4. Load O ahead of L in its
  // domain completes in c - 1 and commits in x + 3, so L is not protected
  // before x + 1. An invalidation by x cancels L's commit, one in x + 1 does
  // not. A younger load completes in c - 1 too, and a load of another domain
  // arrives in x + 5 to take L's entry if L is gone. A load of domain 7 holds
  // the entry below O's until O is in, so that L takes it and the entry freed
  // in x + 5 is L's.
  task automatic commit_window_case(int offset);
    op_t filler, head, load, younger, reuse;
    int complete, select;
    quiet_lsu();
    u_lsu.hold_domain[5] = 1'b1;
    filler  = new_op(KIND_LOAD, 7, 1);
    head    = new_op(KIND_LOAD, 5, 1);
    load    = new_op(KIND_LOAD, 5, 2);
    younger = new_op(KIND_LOAD, 5, 1);
    reuse   = new_op(KIND_LOAD, 6, 1);
    send(filler);
    send(head);
    wait_committed(filler);
    send(load);
    send(younger);
    wait_issued(head);
    wait_issued(load);
    wait_issued(younger);
    expect_true(entry_of(load) < entry_of(head), "commit window: load L did not take the entry below that of load O");
    case_hold(head);
    case_hold(load);
    case_hold(younger);
    u_lsu.hold_domain[5] = 1'b0;
    wait_cycles(4);
    complete = core_cycle + 2;
    select   = complete + 3;
    snoop_at(select + offset, offset & 1, line_high(load));
    wait_until_cycle(complete - 1);
    case_complete(head, 0);
    case_complete(younger, 0);
    next_cycle();
    case_complete(load, 0);
    case_complete(load, 1);
    next_cycle();
    expect_true(u_ref.o_last_comp[ref_id(load)] == complete && u_ref.pass_complete(ref_id(load))
                && u_ref.o_last_comp[ref_id(head)] == complete - 1,
                "commit window: loads O and L did not complete in the planned cycles");
    wait_until_cycle(select + 5);
    send(reuse);
    wait_idle();
    expect_true(accept_cycle[int'(reuse.optag)] == select + 5, "commit window: the load of domain 6 was not taken in x + 5");
    expect_true(commit_cycle(head) == select + 3, $sformatf("commit window: load O committed in x%s, expected x+3",
                                                            signed_text(commit_cycle(head) - select)));
    if (offset <= 0) begin
      expect_true(u_ref.o_replays[ref_id(load)] == 1 && commit_cycle(load) > select + 4,
                  $sformatf("commit window: invalidation at x%s, the load committed in x%s with %0d replays, expected a cancel and one replay",
                            signed_text(offset), signed_text(commit_cycle(load) - select), u_ref.o_replays[ref_id(load)]));
    end else begin
      expect_true(u_ref.o_replays[ref_id(load)] == 0 && commit_cycle(load) == select + 4,
                  $sformatf("commit window: invalidation at x%s, the load committed in x%s with %0d replays, expected x+4 and none",
                            signed_text(offset), signed_text(commit_cycle(load) - select), u_ref.o_replays[ref_id(load)]));
      expect_true(entry_of(reuse) == u_ref.o_entry[ref_id(load)],
                  "commit window: the load taken in x + 5 did not reuse the freed entry");
    end
    expect_true(commit_cycle(younger) > commit_cycle(load), "commit window: the younger load committed first");
  endtask

  task automatic test_commit_mark_window();
    for (int offset = -3; offset <= 1; offset++)
      commit_window_case(offset);
  endtask

  // ===========================================================================
  // Fence slot reuse: a parked fence commits only after it has left the queue
  // ===========================================================================
  // Acquire A of domain 0 holds fences F1 to F4 and a store parked behind it.
  // Domains 2 to 7 each park six stores behind a fence, so the parked ops of
  // seven domains leave in turn once A and their loads complete together.
  // Domain 1 stays held, and the block is full, so each entry freed goes at
  // once to a load of domain 1 that is parked where the entry's op was.
  task automatic fence_slot_reuse();
    op_t acquire, store0, load1, fence1;
    op_t fences [4], loads [6], barriers [6], stores [6][6];
    op_t reuse [$], order [$];
    int drain, reused, waited, fence_entries [4];
    quiet_lsu();
    u_lsu.hold_domain = 8'hff;
    acquire = new_op(KIND_ACQUIRE, 0, 1);
    send(acquire);
    for (int k = 0; k < 4; k++) begin
      fences[k] = new_op(KIND_FENCE, 0);
      send(fences[k]);
    end
    store0 = new_op(KIND_STORE, 0, 1);
    send(store0);
    load1  = new_op(KIND_LOAD, 1, 1);
    fence1 = new_op(KIND_FENCE, 1);
    send(load1);
    send(fence1);
    for (int d = 0; d < 6; d++) begin
      loads[d]    = new_op(KIND_LOAD, d + 2, 1);
      barriers[d] = new_op(KIND_FENCE, d + 2);
      send(loads[d]);
      send(barriers[d]);
      for (int j = 0; j < 6; j++) begin
        stores[d][j] = new_op(KIND_STORE, d + 2, 1);
        send(stores[d][j]);
      end
    end
    for (int i = 0; i < 48; i++) begin
      reuse.push_back(new_op(KIND_LOAD, 1, 1));
      send(reuse[i]);
    end
    wait_issued(acquire);
    wait_issued(load1);
    foreach (loads[d])
      wait_issued(loads[d]);
    waited = 0;
    while (u_ref.live_count() < ENTRIES && waited < 500) begin
      next_cycle();
      waited++;
    end
    wait_cycles(10);
    expect_true(ls_hold === 8'hff, $sformatf("fence slot reuse: ls_hold %08b, expected every domain held", ls_hold));
    for (int k = 0; k < 4; k++)
      fence_entries[k] = entry_of(fences[k]);

    drain = core_cycle;
    u_lsu.hold_domain = 8'h02;
    wait_committed(store0);
    for (int d = 0; d < 6; d++)
      wait_committed(stores[d][5]);
    expect_true(u_ref.o_last_comp[ref_id(acquire)] == drain,
                "fence slot reuse: the acquire did not complete in the planned cycle");

    // A parked op of a domain leaves at most every other cycle, no earlier
    // than C2 of the draining completion, and a fence commits at the
    // earliest 5 cycles after it leaves.
    for (int k = 0; k < 4; k++)
      expect_true(commit_cycle(fences[k]) >= drain + 7 + 2 * k,
                  $sformatf("fence slot reuse: fence %0d behind the acquire committed %0d cycles after the acquire's completion, before it could have left the hold queue (at least %0d)",
                            k + 1, commit_cycle(fences[k]) - drain, 7 + 2 * k));
    reused = 0;
    foreach (reuse[i])
      if (ref_id(reuse[i]) >= 0)
        for (int k = 0; k < 4; k++)
          if (entry_of(reuse[i]) == fence_entries[k] && accept_cycle[int'(reuse[i].optag)] > commit_cycle(fences[k]))
            reused++;
    expect_true(reused > 0, "fence slot reuse: no entry of a fence went to a parked load of domain 1");

    u_lsu.hold_domain = 8'h00;
    wait_idle();
    order.delete();
    order.push_back(acquire);
    order.push_back(store0);
    expect_age_order(order, "fence slot reuse, domain 0");
    order.delete();
    order.push_back(load1);
    foreach (reuse[i])
      order.push_back(reuse[i]);
    expect_age_order(order, "fence slot reuse, domain 1");
    for (int d = 0; d < 6; d++) begin
      order.delete();
      order.push_back(loads[d]);
      for (int j = 0; j < 6; j++)
        order.push_back(stores[d][j]);
      expect_age_order(order, $sformatf("fence slot reuse, domain %0d", d + 2));
    end
  endtask

  task automatic test_fence_slot_reuse();
    fence_slot_reuse();
  endtask

  // ===========================================================================
  // Barrier hold rise: an acquire in an idle domain, a fence behind a marked load
  // ===========================================================================
  // ls_hold rises 2 cycles after the barrier reaches address generation, in
  // its I2 stage, and falls 3 cycles after the draining completion
  task automatic follow_hold(int domain, int rise, string what, output int fall);
    int waited = 0;
    wait_until_cycle(rise - 1);
    expect_true(ls_hold[domain] === 1'b0, $sformatf("%s: ls_hold[%0d] high before the barrier was released", what, domain));
    next_cycle();
    expect_true(ls_hold[domain] === 1'b1,
                $sformatf("%s: ls_hold[%0d] did not rise 2 cycles after the barrier's I2 stage", what, domain));
    while (ls_hold[domain] === 1'b1 && waited < 1000) begin
      next_cycle();
      waited++;
    end
    fall = core_cycle;
    expect_true(waited < 1000, $sformatf("%s: ls_hold[%0d] never fell", what, domain));
    expect_true(fall == u_ref.dom_last_comp[domain] + 3,
                $sformatf("%s: ls_hold[%0d] fell in cycle %0d, the last completion of the domain was in cycle %0d",
                          what, domain, fall, u_ref.dom_last_comp[domain]));
  endtask

  // an acquire of 1 to 3 groups in an idle domain, a load right behind it
  task automatic acquire_idle_domain(int domain, int groups);
    op_t acquire, load;
    int handshake, fall;
    quiet_lsu();
    u_lsu.hold_domain[domain] = 1'b1;
    acquire = new_op(KIND_ACQUIRE, domain, groups);
    load    = new_op(KIND_LOAD, domain, 1);
    wait_ready_cycle();
    handshake = core_cycle;
    send(acquire);
    send(load);
    fork
      begin
        wait_cycles(20);
        u_lsu.hold_domain[domain] = 1'b0;
      end
    join_none
    follow_hold(domain, handshake + 4, "acquire in an idle domain", fall);
    wait_idle();
    expect_true(accept_cycle[int'(acquire.optag)] == handshake, "acquire in an idle domain: not taken in the planned cycle");
    expect_true(first_issue(load) > fall, "acquire in an idle domain: the load issued before ls_hold fell");
  endtask

  // A 2-group load completes in cycle c with an invalidation of it in the
  // same cycle. A load ahead of it completes in c - 3 and commits in c + 4,
  // so the load is not yet protected and is marked. A fence arrives in
  // c + gap, when the count is already zero or about to be, while the load is
  // marked and has not started its replay.
  task automatic fence_after_marked_load(int gap);
    op_t guard, load, fence, younger;
    int complete, fall, id;
    quiet_lsu();
    send_guard(3, guard, KIND_LOAD);
    u_lsu.hold_domain[3] = 1'b1;
    load    = new_op(KIND_LOAD, 3, 2);
    fence   = new_op(KIND_FENCE, 3);
    younger = new_op(KIND_LOAD, 3, 1);
    send(load);
    wait_issued(load);
    wait_cycles(4);
    complete = core_cycle + 4;
    snoop_at(complete, 0, line_low(load));
    wait_until_cycle(complete - 3);
    case_complete(guard, 0);
    wait_until_cycle(complete);
    u_lsu.hold_domain[3] = 1'b0;
    wait_until_cycle(complete + gap);
    send(fence);
    send(younger);
    follow_hold(3, complete + gap + 4, $sformatf("fence %0d cycles after a marked load", gap), fall);
    id = ref_id(load);
    expect_true(u_ref.o_pass[id] == 1 && u_ref.pass_complete(id),
                $sformatf("fence %0d cycles after a marked load: ls_hold fell before the load's reissued groups completed", gap));
    wait_idle();
    expect_true(accept_cycle[int'(fence.optag)] == complete + gap, "fence after a marked load: not taken in the planned cycle");
    expect_true(u_ref.o_replays[id] == 1 && u_ref.o_replays[ref_id(younger)] == 0,
                "fence after a marked load: the marked load must replay once and the younger one never");
  endtask

  task automatic test_barrier_hold_rise();
    acquire_idle_domain(2, 3);
    acquire_idle_domain(7, 1);
    for (int gap = 0; gap <= 4; gap++)
      fence_after_marked_load(gap);
  endtask

  // ===========================================================================
  // Release drain: an invalidation in the drain test of a barrier
  // ===========================================================================
  // Form A: store S of the domain has committed with its report held, so
  // fence F cannot commit and load L behind it is never protected. L has
  // completed and the count is zero when barrier B is taken in cycle t.
  // Form B: load L0 is held at the LSU, load L behind it has completed, and
  // B waits behind both until L0 completes in cycle c. An invalidation of the
  // line of L arrives at an offset from t or c. B is a release, or a fence
  // or acquire with a load behind it.
  //
  // The drain test of cycle x sees the marks and the S3 hits of x, that is
  // every invalidation of x-3 or earlier. A release leaves its waiting
  // register 5 cycles before its first issue, since no other group is issued
  // in between in these cases. ls_hold falls the cycle after the test that
  // found the domain drained, and a fence that raises no hold took its test
  // in the cycle after it reached address generation in I2. Where that test
  // saw the invalidation, the release, or the load behind the fence or
  // acquire, must issue after the reissued group of L completes, and the
  // hold must stay up until 3 cycles after that completion.
  localparam int DRAIN_DOMAIN  = 4;
  localparam int DRAIN_LATENCY = 2;
  localparam int S3_CYCLES     = 3;
  localparam int HOLD_FALL     = 3;

  task automatic release_drain_case(bit form_b, logic [2:0] kind, int lane, int offset);
    op_t store, fence, held, load, barrier, younger, watched;
    int d, start, arrival, id, last, notice, issue, left, test_cycle, rise, fall, waited;
    bit seen;
    string what, origin, hold_text;
    d      = DRAIN_DOMAIN;
    origin = form_b ? "c" : "t";
    what   = $sformatf("release drain, form %s, %s, lane %0d, invalidation in %s%s", form_b ? "B" : "A",
                       kind_name(kind), lane, origin, signed_text(offset));
    quiet_lsu();
    u_lsu.latency_min = DRAIN_LATENCY;
    u_lsu.latency_max = DRAIN_LATENCY;
    barrier = new_op(kind, d, 1);
    younger = new_op(KIND_LOAD, d, 1);
    watched = kind == KIND_RELEASE ? barrier : younger;
    rise    = NEVER;
    fall    = NEVER;

    if (!form_b) begin
      // S committed and not visible, F and L behind it
      store = new_op(KIND_STORE, d, 1);
      send(store);
      hold_visible(store);
      wait_committed(store);
      fence = new_op(KIND_FENCE, d);
      load  = new_op(KIND_LOAD, d, 1);
      send(fence);
      send(load);
      wait_issued(load);
      wait_cycles(6);
      expect_true(completed(load) && !committed(fence) && ls_hold[d] === 1'b0,
                  $sformatf("%s: load not completed, fence committed or ls_hold[%0d] high before the barrier", what, d));

      // B taken in t
      start   = core_cycle + 4;
      arrival = start + offset;
      snoop_at(arrival, lane, line_low(load));
      wait_until_cycle(start);
      send(barrier);
      if (kind != KIND_RELEASE)
        send(younger);
    end else begin
      // L0 held, L completed, B waiting behind them
      held = new_op(KIND_LOAD, d, 1);
      load = new_op(KIND_LOAD, d, 1);
      send(held);
      case_hold(held);
      send(load);
      send(barrier);
      if (kind != KIND_RELEASE)
        send(younger);
      wait_issued(load);
      wait_cycles(10);
      expect_true(completed(load) && !completed(held) && !issued_any(watched)
                  && (kind == KIND_RELEASE || ls_hold[d] === 1'b1),
                  $sformatf("%s: the loads or the barrier not in place before the completion of the held load", what));

      // L0 completes in c
      start   = core_cycle + 4;
      arrival = start + offset;
      snoop_at(arrival, lane, line_low(load));
      wait_until_cycle(start);
      case_complete(held, 0);
      if (ls_hold[d] === 1'b1)
        rise = core_cycle;
    end

    // the replay of L, the watched issue and the hold
    id = ref_id(load);
    for (waited = 0; waited < 200 && !(u_ref.o_replays[id] > 0 && u_ref.pass_complete(id) && issued_any(watched)
                                       && (rise == NEVER || fall != NEVER)); waited++) begin
      next_cycle();
      if (ls_hold[d] === 1'b1 && rise == NEVER)
        rise = core_cycle;
      else if (ls_hold[d] !== 1'b1 && rise != NEVER && fall == NEVER)
        fall = core_cycle;
    end
    expect_true(waited < 200, $sformatf("%s: after 200 cycles the load has%s replayed, the %s has%s issued and ls_hold[%0d] is %b",
                                        what, u_ref.o_replays[id] > 0 ? "" : " not", kind == KIND_RELEASE ? "release"
                                        : "younger load", issued_any(watched) ? "" : " not", d, ls_hold[d]));
    last   = u_ref.o_last_comp[id];
    notice = u_ref.o_last_rpl[id];
    if (form_b)
      expect_true(u_ref.o_last_comp[ref_id(held)] == start, $sformatf("%s: the held load did not complete in c", what));
    else
      expect_true(accept_cycle[int'(barrier.optag)] == start, $sformatf("%s: the %s was not taken in t", what,
                                                                        kind_name(kind)));
    if (!form_b)
      release_visible(store);
    wait_idle();
    expect_true(u_ref.o_replays[id] == 1, $sformatf("%s: the load replayed %0d times, expected once", what,
                                                    u_ref.o_replays[id]));
    if (!issued_any(watched))
      return;
    issue = first_issue(watched);

    // release: the test of the cycle in which it left its waiting register
    if (kind == KIND_RELEASE) begin
      left = issue - RELEASE_TO_ISSUE;
      seen = arrival + S3_CYCLES <= left;
      $display("%s: ls_rpl_valid in %s%s, reissued group completed in %s%s, release left its waiting register in %s%s and issued in %s%s",
               what, origin, signed_text(notice - start), origin, signed_text(last - start), origin,
               signed_text(left - start), origin, signed_text(issue - start));
      if (seen && issue <= last)
        bound_error($sformatf("%s: release of domain %0d left its waiting register in %s%s, in or after the S3 cycle %s%s of the invalidation that marked the load, and issued in %s%s, before the reissued group of the load completed in %s%s",
                              what, d, origin, signed_text(left - start), origin, signed_text(arrival + S3_CYCLES - start),
                              origin, signed_text(issue - start), origin, signed_text(last - start)));
      return;
    end

    // fence or acquire: the test before the fall of the hold, or the one
    // after the fence reached address generation
    test_cycle = rise != NEVER ? fall - 1 : accept_cycle[int'(barrier.optag)] + 3;
    seen       = arrival + S3_CYCLES <= test_cycle;
    hold_text  = rise == NEVER ? "never high"
               : $sformatf("high from %s%s to %s%s", origin, signed_text(rise - start), origin, signed_text(fall - 1 - start));
    $display("%s: ls_rpl_valid in %s%s, reissued group completed in %s%s, ls_hold[%0d] %s, younger load issued in %s%s",
             what, origin, signed_text(notice - start), origin, signed_text(last - start), d, hold_text, origin,
             signed_text(issue - start));
    if (kind == KIND_ACQUIRE && rise == NEVER)
      bound_error($sformatf("%s: ls_hold[%0d] never rose for the acquire", what, d));
    if (!seen)
      return;
    if (rise == NEVER)
      bound_error($sformatf("%s: ls_hold[%0d] never rose, although the invalidation had its S3 hit in %s%s, by the cycle %s%s after the fence reached address generation",
                            what, d, origin, signed_text(arrival + S3_CYCLES - start), origin, signed_text(test_cycle - start)));
    else if (fall < last + HOLD_FALL)
      bound_error($sformatf("%s: ls_hold[%0d] fell in %s%s, although the invalidation had its S3 hit in %s%s, and not 3 cycles after the reissued group of the load completed in %s%s",
                            what, d, origin, signed_text(fall - start), origin, signed_text(arrival + S3_CYCLES - start),
                            origin, signed_text(last - start)));
    if (issue <= last)
      bound_error($sformatf("%s: the load behind the %s issued in %s%s, before the reissued group of the older load completed in %s%s",
                            what, kind_name(kind), origin, signed_text(issue - start), origin, signed_text(last - start)));
  endtask

  task automatic test_release_drain();
    logic [2:0] kinds [3] = '{KIND_RELEASE, KIND_FENCE, KIND_ACQUIRE};
    for (int form = 0; form < 2; form++)
      foreach (kinds[k])
        for (int lane = 0; lane < 2; lane++)
          for (int offset = -2; offset <= 1; offset++)
            release_drain_case(form == 1, kinds[k], lane, offset);
  endtask

  task automatic test_ordering_cases();
    test_store_visibility();
    test_staging_credits();
    test_staging_claim();
    staging_wait();
    test_parked_marks();
    test_commit_mark_window();
    test_fence_slot_reuse();
    test_barrier_hold_rise();
    staging_wait_turn();
    test_release_drain();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // cfg_clk starts later and keeps a slightly uneven duty cycle
  task automatic run_cfg_clock();
    #1.37;
    forever begin
      #(cfg_period * 0.48);
      cfg_clk = 1'b1;
      #(cfg_period * 0.52);
      cfg_clk = 1'b0;
    end
  endtask

  // watchdogs: the length of a run, and commits while ops are in flight
  task automatic run_core_points();
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (u_ref.ev_commit != commits_seen || u_ref.live_count() == 0) begin
        commits_seen  = u_ref.ev_commit;
        last_progress = core_cycle;
      end
      if (core_cycle > max_cycles || core_cycle - last_progress > 4000) begin
        if (stress_on)
          progress_figure();
        bench_error($sformatf("watchdog: %s after %0d cycles", core_cycle > max_cycles ? "the run did not end"
                              : "no commit for 4000 cycles with ops in flight", core_cycle));
        $display("BENCH FAIL");
        $finish;
      end
      #(core_period * 0.25);
      core_drive = 1'b1;
      #(core_period * 0.05);
      core_drive = 1'b0;
      #(core_period * 0.55);
      core_sample = 1'b1;
      #(core_period * 0.05);
      core_sample = 1'b0;
    end
  endtask

  task automatic run_cfg_points();
    forever begin
      @(posedge cfg_clk);
      #(cfg_period * 0.2);
      cfg_drive = 1'b1;
      #(cfg_period * 0.05);
      cfg_drive = 1'b0;
      #(cfg_period * 0.65);
      cfg_sample = 1'b1;
      #(cfg_period * 0.05);
      cfg_sample = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.149;
    if (!$value$plusargs("test=%s", test))             test = "workload";
    if (!$value$plusargs("seed=%d", seed))             seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    $display("run %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns", test, seed, core_period, cfg_period);

    fork
      run_core_clock();
      run_cfg_clock();
      run_core_points();
      run_cfg_points();
    join_none

    start_run();
    if (test == "registers")
      register_reset_values();
    fence_stream();
    probe();

    if (!(test inside {
      "workload", "barriers", "barrier_snoops", "replays", "credits_full", "registers",
      "core_reset_registers", "reset_traffic", "random", "random_seeds", "model_cases", "ordering_cases",
      "store_visibility", "staging_credits", "staging_claim", "parked_marks", "commit_mark_window",
      "fence_slot_reuse", "barrier_hold_rise", "protected_loads", "round_robin_start", "forward_progress",
      "staging_wait", "staging_wait_turn", "staging_floor", "claim_turn", "claim_replay", "release_drain",
      "cfg_reset_write", "counter_write_window"}))
      bench_error($sformatf("unknown test %s", test));
    test_started = 1'b1;
    wait (test_finished);

    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  // Each test runs in an initial block of its own, which waits for the common
  // start of the run. One block holding every test would be compiled by the
  // simulator as a single function far too large to build in good time.

  initial begin
    wait (test_started);
    if (test == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "barriers") begin
      test_barriers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "barrier_snoops") begin
      test_barrier_snoops();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "replays") begin
      test_replays();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "credits_full") begin
      test_credits_full();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "core_reset_registers") begin
      test_core_reset_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "reset_traffic") begin
      test_reset_traffic();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "random") begin
      test_random(16000);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "model_cases") begin
      test_model_cases();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "ordering_cases") begin
      test_ordering_cases();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "store_visibility") begin
      test_store_visibility();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "staging_credits") begin
      test_staging_credits();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "parked_marks") begin
      test_parked_marks();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "commit_mark_window") begin
      test_commit_mark_window();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "fence_slot_reuse") begin
      test_fence_slot_reuse();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "barrier_hold_rise") begin
      test_barrier_hold_rise();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "random_seeds") begin
      test_random_seeds();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "forward_progress") begin
      test_forward_progress(STRESS_CYCLES);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "protected_loads") begin
      test_protected_loads();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "staging_claim") begin
      test_staging_claim();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "staging_wait") begin
      staging_wait();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "staging_wait_turn") begin
      staging_wait_turn();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "staging_floor") begin
      staging_floor();
      staging_lapse();
      claim_turn_count();
      claim_replay_wait();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "round_robin_start") begin
      test_round_robin_start();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "claim_turn") begin
      claim_turn_count();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "claim_replay") begin
      claim_replay_wait();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "release_drain") begin
      test_release_drain();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "cfg_reset_write") begin
      cfg_reset_write();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "counter_write_window") begin
      counter_write_window();
      test_finished = 1'b1;
    end
  end

endmodule
