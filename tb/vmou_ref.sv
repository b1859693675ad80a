// =============================================================================
// vmou_ref.sv
// Reference model and pin checker of the VMOU
// =============================================================================

`timescale 1ns/1ps

module vmou_ref
  import vmou_tb_pkg::*;
(
  input  logic         core_sample,
  input  logic         cfg_sample,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         vi_valid,
  input  logic [159:0] vi_op,
  input  logic         vi_ready,

  input  logic         cm_valid,
  input  logic [5:0]   cm_entry,
  input  logic [22:0]  cm_tag,
  input  logic [2:0]   cm_kind,

  input  logic         sn_inv0_valid,
  input  logic [33:0]  sn_inv0_line,
  input  logic         sn_inv1_valid,
  input  logic [33:0]  sn_inv1_line,
  input  logic [1:0]   sn_ack,
  input  logic [1:0]   sn_hit,

  input  logic         ls_iss0_valid,
  input  logic [63:0]  ls_iss0_record,
  input  logic [11:0]  ls_iss0_tag,
  input  logic         ls_iss0_replay,
  input  logic         ls_iss0_credit,
  input  logic         ls_iss1_valid,
  input  logic [63:0]  ls_iss1_record,
  input  logic [11:0]  ls_iss1_tag,
  input  logic         ls_iss1_replay,
  input  logic         ls_iss1_credit,
  input  logic [1:0]   ls_stage_credit,
  input  logic         ls_cpl0_valid,
  input  logic [11:0]  ls_cpl0_tag,
  input  logic         ls_cpl1_valid,
  input  logic [11:0]  ls_cpl1_tag,
  input  logic         ls_visible_valid,
  input  logic [2:0]   ls_visible_domain,
  input  logic         ls_rpl_valid,
  input  logic [5:0]   ls_rpl_entry,
  input  logic [7:0]   ls_hold,

  input  logic         rg_req,
  input  logic         rg_write,
  input  logic [7:0]   rg_addr,
  input  logic [31:0]  rg_wdata,
  input  logic         rg_ack,
  input  logic [31:0]  rg_rdata
);

  localparam int OPS   = 16384;
  localparam int HIST  = 65536;
  localparam int OPEN  = 2000000000;

  // ===========================================================================
  // Op archive, indexed by intake order
  // ===========================================================================
  op_t         o_op          [OPS];
  logic [33:0] o_low         [OPS];
  logic [33:0] o_high        [OPS];
  int          o_groups      [OPS];
  int          o_hs          [OPS];
  int          o_entry       [OPS];
  bit          o_live        [OPS];
  int          o_commit      [OPS];
  int          o_first_issue [OPS];
  int          o_pass        [OPS];
  logic [7:0]  o_issued      [OPS];
  logic [7:0]  o_done        [OPS];
  int          o_last_comp   [OPS];
  int          o_open_count  [OPS];
  int          o_open_min    [OPS];
  int          o_open_max    [OPS];
  int          o_hits        [OPS];
  int          o_protected   [OPS];
  int          o_replays     [OPS];
  int          o_last_rpl    [OPS];
  int          o_first_rpl   [OPS];
  int          o_rpl_gap     [OPS];
  int          o_oldest_at   [OPS];
  int          o_late_replays [OPS];
  int          o_drained     [OPS];
  bit          o_drain_known [OPS];
  logic [63:0] o_record      [OPS][8];

  int          op_count = 0;
  int          live [$];
  int          id_of_tag [int];

  // op last allocated to each entry
  int          owner [ENTRIES];

  // ===========================================================================
  // Pin-level state
  // ===========================================================================
  localparam int INV_SLOTS = 32;

  int          inv_t     [2][INV_SLOTS];
  logic [33:0] inv_line  [2][INV_SLOTS];
  int          inv_head  [2];
  int          inv_count [2];

  bit          core_in_reset     = 1'b1;
  int          core_rst_assert   = 0;
  int          core_rst_release  = NEVER;
  bit          hs_pending        = 1'b0;
  op_t         hs_op;
  int          hs_cycle;
  bit          hs_prev           = 1'b0;
  bit          ready_prev        = 1'b0;
  bit          commit_prev       = 1'b0;
  logic [7:0]  hold_prev         = 8'h00;
  int          dom_last_comp [DOMAINS];
  int          dom_last_fall [DOMAINS];
  int          dom_last_commit [DOMAINS];
  int          credit_view [2];
  bit          credit_late [2];
  int          outstanding_pins [DOMAINS];
  int          completed_now    [DOMAINS];

  // staging credits as the pins show them, and per domain the stores and
  // releases committed and reported visible, the reports also one and two
  // cycles back
  int          stage_view   = STAGE_CREDITS;
  int          stage_late   = 0;
  int          stage_lowest = STAGE_CREDITS;
  int          vis_commits   [DOMAINS];
  int          vis_reports   [DOMAINS];
  int          vis_reports_1 [DOMAINS];
  int          vis_reports_2 [DOMAINS];

  // statistics and figures
  longint      ev_alloc       = 0;
  longint      ev_commit      = 0;
  longint      ev_snoop_hit   = 0;
  longint      ev_replay      = 0;
  longint      ev_completion  = 0;
  longint      ev_ack         = 0;
  longint      ev_issue       = 0;
  longint      ev_replay_issue = 0;
  longint      ev_issue_lane [2] = '{0, 0};
  longint      alloc_at_reset  = 0;
  longint      ev_flush        = 0;
  int          max_ack_latency  = 0;
  int          max_hold_latency = 0;
  int          hold_falls       = 0;
  int          hits_seen        = 0;
  int          protected_hits   = 0;
  bit          checking         = 1'b0;

  // per-cycle history for register reads
  longint      hist_event    [4][HIST];
  longint      hist_flush    [HIST];
  logic [7:0]  hist_hold     [HIST];
  bit          hist_replay   [HIST];
  bit          hist_unseen   [HIST];
  int          hist_out      [DOMAINS][HIST];
  int          hist_unfin    [DOMAINS][HIST];
  int          hist_comp     [DOMAINS][HIST];
  int          hist_last     = -1;

  initial
    restart();

  // ===========================================================================
  // Small helpers
  // ===========================================================================
  function automatic logic [7:0] all_groups(int id);
    return 8'((9'd1 << o_groups[id]) - 9'd1);
  endfunction

  function automatic bit pass_complete(int id);
    return o_issued[id] == all_groups(id) && o_done[id] == all_groups(id);
  endfunction

  // groups of the op not all completed by cycle x
  function automatic bit unfinished_by(int id, int x);
    if (o_groups[id] == 0)
      return 1'b0;
    return !pass_complete(id) || o_last_comp[id] > x;
  endfunction

  function automatic string domain_dump(int d);
    string text = "";
    foreach (live[i]) begin
      int id = live[i];
      if (o_op[id].domain == 3'(d))
        text = {text, $sformatf("\n    %s hs %0d first %0d pass %0d issued %08b done %08b last %0d open %0d (%0d..%0d) drained %0d",
                                op_name(id), o_hs[id], o_first_issue[id], o_pass[id], o_issued[id], o_done[id],
                                o_last_comp[id], o_open_count[id], o_open_min[id], o_open_max[id],
                                o_drain_known[id] ? o_drained[id] : -1)};
    end
    return text;
  endfunction

  function automatic string op_name(int id);
    return $sformatf("%s #%0d (domain %0d, entry %0d, optag 0x%06h)", kind_name(o_op[id].kind), id,
                     o_op[id].domain, o_entry[id], o_op[id].optag);
  endfunction

  function automatic int lookup(int entry);
    int found;
    found = owner[entry];
    if (found >= 0 && !o_live[found])
      found = -1;
    return found;
  endfunction

  function automatic void remove_live(int id);
    for (int i = 0; i < live.size(); i++) begin
      if (live[i] == id) begin
        live.delete(i);
        return;
      end
    end
  endfunction

  function automatic int unfinished_groups(int id);
    int count = 0;
    for (int g = 0; g < o_groups[id]; g++)
      if (!o_done[id][g])
        count++;
    return count;
  endfunction

  // ===========================================================================
  // Queries used by the test sequences
  // ===========================================================================
  function automatic int find_op(logic [22:0] optag);
    if (id_of_tag.exists(int'(optag)))
      return id_of_tag[int'(optag)];
    return -1;
  endfunction

  function automatic int live_count();
    return live.size() + (hs_pending ? 1 : 0);
  endfunction

  function automatic int snoops_pending();
    return inv_count[0] + inv_count[1];
  endfunction

  function automatic int unseen(int d);
    return vis_commits[d] - vis_reports[d];
  endfunction

  function automatic int unseen_total();
    int total = 0;
    for (int d = 0; d < DOMAINS; d++)
      total += unseen(d);
    return total;
  endfunction

  // ===========================================================================
  // Pin trace, +trace=FROM:TO in core_clk cycles
  // ===========================================================================
  int trace_from = 0;
  int trace_to   = -1;

  initial begin
    string spec;
    if ($value$plusargs("trace=%s", spec))
      void'($sscanf(spec, "%d:%d", trace_from, trace_to));
  end

  function automatic void trace(int k);
    string text, waiting;
    text    = "";
    waiting = "";
    if (vi_ready !== 1'b1)
      waiting = " waiting";
    if (vi_valid === 1'b1)
      text = {text, $sformatf(" vi(%s d%0d tag%06h%s)", kind_name(vi_op[2:0]), vi_op[5:3], vi_op[159:137], waiting)};
    if (vi_ready !== 1'b1)
      text = {text, " ready=0"};
    if (sn_inv0_valid === 1'b1) text = {text, $sformatf(" inv0(%09h)", sn_inv0_line)};
    if (sn_inv1_valid === 1'b1) text = {text, $sformatf(" inv1(%09h)", sn_inv1_line)};
    if (sn_ack !== 2'b00)       text = {text, $sformatf(" ack%b hit%b", sn_ack, sn_hit)};
    if (ls_iss0_valid === 1'b1) text = {text, $sformatf(" iss0(d%0d e%0d g%0d%s)", ls_iss0_tag[11:9], ls_iss0_tag[8:3],
                                                         ls_iss0_tag[2:0], ls_iss0_replay ? " r" : "")};
    if (ls_iss1_valid === 1'b1) text = {text, $sformatf(" iss1(d%0d e%0d g%0d%s)", ls_iss1_tag[11:9], ls_iss1_tag[8:3],
                                                         ls_iss1_tag[2:0], ls_iss1_replay ? " r" : "")};
    if (ls_cpl0_valid === 1'b1) text = {text, $sformatf(" cpl0(d%0d e%0d g%0d)", ls_cpl0_tag[11:9], ls_cpl0_tag[8:3], ls_cpl0_tag[2:0])};
    if (ls_cpl1_valid === 1'b1) text = {text, $sformatf(" cpl1(d%0d e%0d g%0d)", ls_cpl1_tag[11:9], ls_cpl1_tag[8:3], ls_cpl1_tag[2:0])};
    if (ls_iss0_credit === 1'b1 || ls_iss1_credit === 1'b1) text = {text, $sformatf(" credit%b%b", ls_iss1_credit, ls_iss0_credit)};
    if (ls_stage_credit !== 2'b00) text = {text, $sformatf(" stage%b", ls_stage_credit)};
    if (ls_visible_valid === 1'b1) text = {text, $sformatf(" visible(d%0d)", ls_visible_domain)};
    if (ls_rpl_valid === 1'b1)  text = {text, $sformatf(" rpl(e%0d)", ls_rpl_entry)};
    if (cm_valid === 1'b1)      text = {text, $sformatf(" cm(e%0d %s tag%06h)", cm_entry, kind_name(cm_kind), cm_tag)};
    if (ls_hold !== 8'h00)      text = {text, $sformatf(" hold%08b", ls_hold)};
    if (core_rst_n !== 1'b1)    text = {text, " reset"};
    $display("trace %0d:%s", k, text);
  endfunction

  // ===========================================================================
  // Core clock domain: one step per cycle, after the pins have settled
  // ===========================================================================
  always @(posedge core_sample) begin
    if (core_cycle >= trace_from && core_cycle <= trace_to)
      trace(core_cycle);
    core_step();
  end

  function automatic void core_step();
    int k;
    k = core_cycle;

    if (core_rst_n !== 1'b1) begin
      reset_step(k);
      return;
    end
    if (core_in_reset) begin
      core_in_reset    = 1'b0;
      core_rst_release = k;
    end
    if (k - core_rst_release <= 2 && vi_ready !== 1'b0)
      bench_error($sformatf("vi_ready is %b in cycle %0d after core_rst_n rose, before the domain takes inputs",
                            vi_ready, k - core_rst_release));

    check_known(k);
    snoop_acks(k);
    hold_checks(k);
    completions(k);
    replay_notice(k);
    drain_points(k);
    issues(k);
    credit_returns();
    stage_credit_returns();
    visibility_reports();
    commit(k);
    allocate(k);
    intake(k);
    record_history(k);
    hold_prev  = ls_hold;
    for (int d = 0; d < DOMAINS; d++) begin
      vis_reports_2[d] = vis_reports_1[d];
      vis_reports_1[d] = vis_reports[d];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reset: forced outputs and a flush of every op
  // ---------------------------------------------------------------------------
  function automatic void reset_step(int k);
    if (!core_in_reset) begin
      core_in_reset   = 1'b1;
      core_rst_assert = k;
      flush(k);
    end
    if (checking) begin
      if (vi_ready !== 1'b0 || cm_valid !== 1'b0 || sn_ack !== 2'b00 || sn_hit !== 2'b00 || ls_iss0_valid !== 1'b0
          || ls_iss1_valid !== 1'b0 || ls_rpl_valid !== 1'b0 || ls_hold !== 8'h00)
        bench_error($sformatf("core_rst_n low: vi_ready %b cm_valid %b sn_ack %b sn_hit %b ls_iss_valid %b%b ls_rpl_valid %b ls_hold %b, all must be 0",
                              vi_ready, cm_valid, sn_ack, sn_hit, ls_iss1_valid, ls_iss0_valid, ls_rpl_valid, ls_hold));
    end
    hold_prev   = 8'h00;
    ready_prev  = 1'b0;
    hs_prev     = 1'b0;
    commit_prev = 1'b0;
    record_history(k);
  endfunction

  function automatic void flush(int k);
    foreach (live[i]) begin
      o_live[live[i]]   = 1'b0;
      o_commit[live[i]] = -2;
    end
    ev_flush += live.size() + (hs_pending ? 1 : 0);
    live.delete();
    for (int e = 0; e < ENTRIES; e++)
      owner[e] = -1;
    inv_count[0] = 0;
    inv_count[1] = 0;
    hs_pending = 1'b0;
    for (int d = 0; d < DOMAINS; d++) begin
      dom_last_comp[d]    = NEVER;
      dom_last_fall[d]    = NEVER;
      dom_last_commit[d]  = NEVER;
      outstanding_pins[d] = 0;
    end
    credit_view[0] = CREDITS;
    credit_view[1] = CREDITS;
    credit_late[0] = 1'b0;
    credit_late[1] = 1'b0;
    stage_view     = STAGE_CREDITS;
    stage_late     = 0;
    for (int d = 0; d < DOMAINS; d++) begin
      vis_commits[d]   = 0;
      vis_reports[d]   = 0;
      vis_reports_1[d] = 0;
      vis_reports_2[d] = 0;
    end
    alloc_at_reset = ev_alloc;
    registers_core_reset(k);
  endfunction

  // ---------------------------------------------------------------------------
  // Control outputs are never unknown out of reset
  // ---------------------------------------------------------------------------
  function automatic void check_known(int k);
    if ($isunknown({vi_ready, cm_valid, sn_ack, sn_hit, ls_iss0_valid, ls_iss1_valid, ls_rpl_valid, ls_hold}))
      bench_error($sformatf("unknown control output: vi_ready %b cm_valid %b sn_ack %b sn_hit %b ls_iss_valid %b%b ls_rpl_valid %b ls_hold %b",
                            vi_ready, cm_valid, sn_ack, sn_hit, ls_iss1_valid, ls_iss0_valid, ls_rpl_valid, ls_hold));
  endfunction

  // ===========================================================================
  // Snoop: acknowledge at t+4 and the exact hit
  // ===========================================================================
  // after core_rst_n rises in cycle r, invalidations of cycles r and r+1 are
  // dropped, that of r+2 may be taken, and from r+3 on all are taken
  function automatic bit snoop_mandatory(int t);
    return t >= core_rst_release + 3;
  endfunction

  // An invalidation that arrives in cycle t neither marks nor raises sn_hit
  // for a load or acquire that is protected at t, which is when every older
  // op of its domain showed cm_valid by t+2. A mark that the op holds from
  // before does not matter.
  localparam int HIT_NONE      = 0;
  localparam int HIT_PROTECTED = 1;
  localparam int HIT_MARKS     = 2;

  function automatic bit oldest_in_domain(int id);
    foreach (live[i]) begin
      if (live[i] == id)
        return 1'b1;
      if (o_op[live[i]].domain == o_op[id].domain)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic int hit_kind(int id, int t, logic [33:0] line);
    if (!kind_markable(o_op[id].kind) || o_hs[id] > t || line < o_low[id] || line > o_high[id])
      return HIT_NONE;
    if (dom_last_commit[o_op[id].domain] > t + 2 || !oldest_in_domain(id))
      return HIT_MARKS;
    return HIT_PROTECTED;
  endfunction

  function automatic void record_hit(int id, int t);
    o_hits[id]++;
    if (o_open_count[id] == 0)
      o_open_min[id] = t;
    o_open_max[id] = t;
    o_open_count[id]++;
  endfunction

  // the expected sn_hit of one invalidation, checked against the pin, and
  // the marks that it leaves
  function automatic void judge_hit(int lane, int t, logic [33:0] line, logic hit);
    bit marks = 1'b0;
    int shielded [$];
    foreach (live[i]) begin
      int id = live[i];
      case (hit_kind(id, t, line))
        HIT_MARKS: begin
          marks = 1'b1;
          record_hit(id, t);
        end
        HIT_PROTECTED: shielded.push_back(id);
        default: ;
      endcase
    end
    foreach (shielded[i]) begin
      o_protected[shielded[i]]++;
      protected_hits++;
    end

    if (marks && hit !== 1'b1)
      bench_error($sformatf("sn_hit[%0d] is %b for line 0x%09h of cycle %0d, expected 1%s",
                            lane, hit, line, t, hit_witness(t, line)));
    else if (!marks && hit !== 1'b0)
      bench_error($sformatf("sn_hit[%0d] is %b for line 0x%09h of cycle %0d, expected 0%s",
                            lane, hit, line, t, shielded.size() > 0 ? protect_witness(shielded[0])
                            : " (no uncommitted load or acquire holds the line)"));
    if (marks)
      hits_seen += hit === 1'b1 ? 1 : 0;
  endfunction

  function automatic string protect_witness(int id);
    return $sformatf(" (%s holds the line and is protected: no older op of its domain in flight since cycle %0d)",
                     op_name(id), o_oldest_at[id]);
  endfunction

  function automatic int inv_first_t(int lane);
    return inv_t[lane][inv_head[lane]];
  endfunction

  function automatic logic [33:0] inv_first_line(int lane);
    return inv_line[lane][inv_head[lane]];
  endfunction

  function automatic void inv_pop(int lane);
    inv_head[lane] = (inv_head[lane] + 1) % INV_SLOTS;
    inv_count[lane]--;
  endfunction

  function automatic void inv_push(int lane, int t, logic [33:0] line);
    int slot;
    if (inv_count[lane] == INV_SLOTS) begin
      bench_error("reference model: too many invalidations waiting for sn_ack");
      return;
    end
    slot = (inv_head[lane] + inv_count[lane]) % INV_SLOTS;
    inv_t[lane][slot]    = t;
    inv_line[lane][slot] = line;
    inv_count[lane]++;
  endfunction

  function automatic void snoop_acks(int k);
    logic [1:0] valid;
    logic [33:0] line [2];
    valid   = {sn_inv1_valid, sn_inv0_valid};
    line[0] = sn_inv0_line;
    line[1] = sn_inv1_line;

    for (int lane = 0; lane < 2; lane++) begin
      // invalidations dropped while the domain left reset, and lost ones
      while (inv_count[lane] > 0 && inv_first_t(lane) < k - 4 && !snoop_mandatory(inv_first_t(lane)))
        inv_pop(lane);
      while (inv_count[lane] > 0 && inv_first_t(lane) < k - 8) begin
        bench_error($sformatf("lane %0d invalidation of cycle %0d (line 0x%09h) got no sn_ack",
                              lane, inv_first_t(lane), inv_first_line(lane)));
        inv_pop(lane);
      end

      if (sn_ack[lane] === 1'b1) begin
        if (inv_count[lane] == 0 || inv_first_t(lane) > k - 4) begin
          bench_error($sformatf("sn_ack[%0d] high with no invalidation four cycles earlier", lane));
        end else begin
          int t, latency;
          logic [33:0] inv;
          t   = inv_first_t(lane);
          inv = inv_first_line(lane);
          inv_pop(lane);
          latency = k - t;
          if (latency > max_ack_latency)
            max_ack_latency = latency;
          if (latency != 4)
            bench_error($sformatf("sn_ack[%0d] for the invalidation of cycle %0d came after %0d cycles, expected 4",
                                  lane, t, latency));
          judge_hit(lane, t, inv, sn_hit[lane]);
          ev_ack++;
        end
      end else begin
        if (sn_hit[lane] !== 1'b0)
          bench_error($sformatf("sn_hit[%0d] high while sn_ack[%0d] is low", lane, lane));
        if (inv_count[lane] > 0 && inv_first_t(lane) == k - 4 && snoop_mandatory(k - 4))
          bench_error($sformatf("no sn_ack[%0d] four cycles after the invalidation of cycle %0d (line 0x%09h)",
                                lane, k - 4, inv_first_line(lane)));
      end
      ev_snoop_hit += (sn_ack[lane] === 1'b1 && sn_hit[lane] === 1'b1) ? 1 : 0;
    end

    // new invalidations of this cycle
    for (int lane = 0; lane < 2; lane++)
      if (valid[lane] === 1'b1 && k >= core_rst_release + 2)
        inv_push(lane, k, line[lane]);
  endfunction

  function automatic string hit_witness(int t, logic [33:0] line);
    foreach (live[i]) begin
      int id = live[i];
      if (o_open_max[id] == t && o_open_count[id] > 0 && o_low[id] <= line && line <= o_high[id])
        return $sformatf(" (%s, handshake %0d, lines 0x%09h..0x%09h, oldest of its domain since cycle %0d)",
                         op_name(id), o_hs[id], o_low[id], o_high[id], o_oldest_at[id]);
    end
    return "";
  endfunction

  // ===========================================================================
  // Domain hold
  // ===========================================================================
  function automatic void hold_checks(int k);
    for (int d = 0; d < DOMAINS; d++) begin
      logic now, earlier;
      now    = ls_hold[d];
      earlier = hold_prev[d];
      if (now && !earlier)
        hold_rise(d, k);
      if (!now && earlier)
        hold_fall(d, k);
      if (now)
        hold_high(d, k);
      else
        hold_low(d, k);
    end
  endfunction

  function automatic void hold_rise(int d, int k);
    foreach (live[i]) begin
      int barrier = live[i];
      if (o_op[barrier].domain == 3'(d) && kind_holds(o_op[barrier].kind) && o_hs[barrier] <= k - 3) begin
        foreach (live[j]) begin
          int older = live[j];
          if (o_op[older].domain == 3'(d) && in_barrier_set(older, barrier)
              && (unfinished_by(older, k - 3) || o_open_count[older] > 0))
            return;
        end
      end
    end
    bench_error($sformatf("ls_hold[%0d] rose with no fence or acquire waiting on outstanding groups of its domain", d));
  endfunction

  function automatic void hold_fall(int d, int k);
    int c, newest_issued;
    c = dom_last_comp[d];
    hold_falls++;
    dom_last_fall[d] = k;
    if (c == NEVER) begin
      bench_error($sformatf("ls_hold[%0d] fell with no completion of its domain since reset", d));
      return;
    end
    if (k - c > max_hold_latency)
      max_hold_latency = k - c;
    if (k - c != 3)
      bench_error($sformatf("ls_hold[%0d] fell %0d cycles after the last completion of its domain (cycle %0d), expected 3",
                            d, k - c, c));
    newest_issued = -1;
    foreach (live[i])
      if (o_op[live[i]].domain == 3'(d) && o_first_issue[live[i]] != NEVER && live[i] > newest_issued)
        newest_issued = live[i];
    foreach (live[i]) begin
      int id = live[i];
      if (o_op[id].domain == 3'(d) && id <= newest_issued) begin
        if (unfinished_by(id, c))
          bench_error($sformatf("ls_hold[%0d] fell while %s still had groups outstanding", d, op_name(id)));
        else if (o_open_count[id] > 0 && o_open_min[id] <= c - 1)
          bench_error($sformatf("ls_hold[%0d] fell although %s was hit in cycle %0d, before the draining completion of cycle %0d, and has not replayed",
                                d, op_name(id), o_open_min[id], c));
      end
    end
  endfunction

  function automatic void hold_high(int d, int k);
    int youngest = -1;
    bit busy;
    foreach (live[i])
      if (o_op[live[i]].domain == 3'(d) && kind_holds(o_op[live[i]].kind) && live[i] > youngest)
        youngest = live[i];
    if (youngest < 0) begin
      bench_error($sformatf("ls_hold[%0d] high with no fence or acquire of the domain in flight", d));
      return;
    end
    busy = dom_last_comp[d] >= k - 2;
    foreach (live[i]) begin
      int id = live[i];
      if (o_op[id].domain == 3'(d) && id <= youngest && (unfinished_by(id, k - 3) || o_open_count[id] > 0))
        busy = 1'b1;
    end
    if (!busy)
      bench_error($sformatf("ls_hold[%0d] still high although its domain drained by cycle %0d%s", d, dom_last_comp[d],
                            domain_dump(d)));
  endfunction

  // an acquire that has issued keeps the hold up while older groups are open
  function automatic void hold_low(int d, int k);
    foreach (live[i]) begin
      int acquire = live[i];
      int first;
      first = o_first_issue[acquire];
      if (o_op[acquire].domain == 3'(d) && o_op[acquire].kind == KIND_ACQUIRE && first != NEVER
          && first <= k - 1 && dom_last_fall[d] < first) begin
        foreach (live[j]) begin
          int older = live[j];
          if (o_op[older].domain == 3'(d) && older <= acquire && unfinished_by(older, k - 3)) begin
            bench_error($sformatf("ls_hold[%0d] low although %s issued in cycle %0d and %s is outstanding",
                                  d, op_name(acquire), first, op_name(older)));
            return;
          end
        end
      end
    end
  endfunction

  // ===========================================================================
  // Completions from the LSU model
  // ===========================================================================
  function automatic void completions(int k);
    logic        valid [2];
    logic [11:0] tag   [2];
    for (int d = 0; d < DOMAINS; d++)
      completed_now[d] = 0;
    valid[0] = ls_cpl0_valid;
    valid[1] = ls_cpl1_valid;
    tag[0]   = ls_cpl0_tag;
    tag[1]   = ls_cpl1_tag;
    for (int lane = 0; lane < 2; lane++) begin
      if (valid[lane] === 1'b1) begin
        int id, group;
        id    = lookup(int'(tag[lane][8:3]));
        group = int'(tag[lane][2:0]);
        if (id < 0 || o_op[id].domain != tag[lane][11:9] || group >= o_groups[id]
            || !o_issued[id][group] || o_done[id][group]) begin
          bench_error($sformatf("completion of tag 0x%03h matches no outstanding group", tag[lane]));
        end else begin
          o_done[id][group] = 1'b1;
          o_last_comp[id]   = k;
          completed_now[o_op[id].domain]++;
          dom_last_comp[o_op[id].domain] = k;
          outstanding_pins[o_op[id].domain]--;
          ev_completion++;
        end
      end
    end
  endfunction

  // ===========================================================================
  // Replay notice
  // ===========================================================================
  function automatic void replay_notice(int k);
    int id;
    bit kept;
    if (ls_rpl_valid !== 1'b1)
      return;
    ev_replay++;
    if ($isunknown(ls_rpl_entry)) begin
      bench_error("ls_rpl_entry unknown with ls_rpl_valid");
      return;
    end
    id = lookup(int'(ls_rpl_entry));
    if (id < 0) begin
      bench_error($sformatf("ls_rpl_valid for entry %0d, which holds no op in flight", ls_rpl_entry));
      return;
    end
    if (!kind_markable(o_op[id].kind)) begin
      bench_error($sformatf("ls_rpl_valid for %s; only loads and acquires replay", op_name(id)));
      return;
    end
    if (o_open_count[id] == 0) begin
      bench_error($sformatf("ls_rpl_valid for %s, which no invalidation hit since its last replay", op_name(id)));
      return;
    end
    if (!pass_complete(id) || o_last_comp[id] >= k)
      bench_error($sformatf("ls_rpl_valid for %s before each group was issued and completed (issued %08b, done %08b)",
                            op_name(id), o_issued[id], o_done[id]));
    // The replay starts in k-1 and clears every mark written before it. The
    // mark of a hit of k-4, written by S3 in k-1, stands for one more replay.
    kept = o_open_max[id] >= k - 4;
    o_open_count[id] = 0;
    if (o_oldest_at[id] != NEVER && k >= o_oldest_at[id] + 2)
      late_replay(id, k);
    if (window_ok(k - 1))
      hist_unfin[o_op[id].domain][(k - 1) % HIST] += o_groups[id];
    o_pass[id]++;
    o_replays[id]++;
    if (o_first_rpl[id] == NEVER)
      o_first_rpl[id] = k;
    else if (k - o_last_rpl[id] < o_rpl_gap[id])
      o_rpl_gap[id] = k - o_last_rpl[id];
    o_last_rpl[id]  = k;
    o_issued[id]    = 8'h00;
    o_done[id]      = 8'h00;
    if (kept) begin
      o_open_count[id] = 1;
      o_open_min[id]   = o_open_max[id];
    end
  endfunction

  // An op protected from cycle c on, the cm_valid of the op ahead of it,
  // takes no mark in S3 after c. A replay that starts in c, one cycle
  // before its ls_rpl_valid, keeps the mark that S3 writes in c, so only a
  // replay that starts after c is bound to clear every mark. At most one
  // ls_rpl_valid may therefore come in c+2 or later.
  function automatic void late_replay(int id, int k);
    o_late_replays[id]++;
    if (o_late_replays[id] > 1)
      bench_error($sformatf("%s replayed for the %0d%s time since it became protected, when the op ahead of it in its domain showed cm_valid in cycle %0d; its previous ls_rpl_valid was in cycle %0d",
                            op_name(id), o_late_replays[id], ordinal(o_late_replays[id]), o_oldest_at[id],
                            o_last_rpl[id]));
  endfunction

  function automatic string ordinal(int n);
    if (n % 10 == 1 && n % 100 != 11) return "st";
    if (n % 10 == 2 && n % 100 != 12) return "nd";
    if (n % 10 == 3 && n % 100 != 13) return "rd";
    return "th";
  endfunction

  // ===========================================================================
  // Issue: tag, record, replay flag, credits and barrier order
  // ===========================================================================
  function automatic void issues(int k);
    logic        valid  [2];
    logic [63:0] record [2];
    logic [11:0] tag    [2];
    logic        replay [2];
    bit          both_credits;
    valid[0]  = ls_iss0_valid;
    valid[1]  = ls_iss1_valid;
    record[0] = ls_iss0_record;
    record[1] = ls_iss1_record;
    tag[0]    = ls_iss0_tag;
    tag[1]    = ls_iss1_tag;
    replay[0] = ls_iss0_replay;
    replay[1] = ls_iss1_replay;
    both_credits = credit_view[0] >= 1 && credit_view[1] >= 1;
    for (int lane = 0; lane < 2; lane++)
      if (valid[lane] === 1'b1)
        issue_one(k, lane, tag[lane], record[lane], replay[lane]);
    if (both_credits && (valid[0] === 1'b1) != (valid[1] === 1'b1))
      pair_check(valid[0] === 1'b1 ? tag[0] : tag[1]);
    if (valid[0] === 1'b1 && valid[1] === 1'b1 && tag[0][8:3] !== tag[1][8:3])
      bench_error($sformatf("groups of entries %0d and %0d issued in one cycle; only two groups of one op may pair",
                            tag[0][8:3], tag[1][8:3]));
  endfunction

  // groups 2i and 2i+1 of one op go out together when both lanes hold a credit
  function automatic void pair_check(logic [11:0] tag);
    int id, partner;
    id = lookup(int'(tag[8:3]));
    if (id < 0)
      return;
    partner = int'(tag[2:0]) ^ 1;
    if (partner < o_groups[id] && !o_issued[id][partner])
      bench_error($sformatf("group %0d of %s issued alone with group %0d waiting and a credit on both lanes",
                            tag[2:0], op_name(id), partner));
  endfunction

  function automatic void issue_one(int k, int lane, logic [11:0] tag, logic [63:0] record, logic replay);
    int id, group;
    logic [63:0] expected;

    ev_issue++;
    ev_issue_lane[lane]++;
    if (credit_view[lane] < 1)
      bench_error($sformatf("ls_iss%0d_valid with no credit left on the lane%s", lane,
                            credit_late[lane] ? " (a credit returned in the previous cycle is not usable yet)" : ""));
    else
      credit_view[lane]--;

    id = lookup(int'(tag[8:3]));
    if ($isunknown(tag) || id < 0) begin
      bench_error($sformatf("ls_iss%0d tag 0x%03h names entry %0d, which holds no op in flight", lane, tag, tag[8:3]));
      return;
    end
    group = int'(tag[2:0]);
    if (tag[11:9] !== o_op[id].domain)
      bench_error($sformatf("ls_iss%0d tag 0x%03h: domain %0d, but %s", lane, tag, tag[11:9], op_name(id)));
    if (o_groups[id] == 0) begin
      bench_error($sformatf("ls_iss%0d issues a group of %s, which has none", lane, op_name(id)));
      return;
    end
    if (group >= o_groups[id]) begin
      bench_error($sformatf("ls_iss%0d tag 0x%03h: group %0d of %s, which has %0d groups",
                            lane, tag, group, op_name(id), o_groups[id]));
      return;
    end

    expected = group_record(o_op[id], group);
    if (record !== expected)
      bench_error($sformatf("ls_iss%0d_record of group %0d of %s is 0x%016h, expected 0x%016h",
                            lane, group, op_name(id), record, expected));
    if (o_pass[id] == 0)
      o_record[id][group] = record;
    else if (record !== o_record[id][group])
      bench_error($sformatf("ls_iss%0d_record of reissued group %0d of %s is 0x%016h, but its first issue carried 0x%016h",
                            lane, group, op_name(id), record, o_record[id][group]));

    if (replay !== (o_pass[id] > 0))
      bench_error($sformatf("ls_iss%0d_replay is %b on group %0d of %s (%s)", lane, replay, group, op_name(id),
                            o_pass[id] > 0 ? "reissue after ls_rpl_valid" : "first issue"));
    if (o_issued[id][group])
      bench_error($sformatf("group %0d of %s issued twice in one pass", group, op_name(id)));

    if ((o_op[id].kind == KIND_STORE || o_op[id].kind == KIND_RELEASE) && o_pass[id] == 0) begin
      if (stage_view < 1 && stage_late > 0)
        bench_error($sformatf("group %0d of %s issued with no staging credit left (a staging credit returned in the previous cycle is not usable yet)",
                              group, op_name(id)));
      else if (stage_view < 1)
        bench_error($sformatf("group %0d of %s issued with no staging credit left", group, op_name(id)));
      stage_view--;
      if (stage_view < stage_lowest)
        stage_lowest = stage_view;
    end

    o_issued[id][group] = 1'b1;
    outstanding_pins[o_op[id].domain]++;
    if (replay === 1'b1)
      ev_replay_issue++;

    if (o_first_issue[id] == NEVER) begin
      o_first_issue[id] = k;
      barrier_order(id, k);
    end
  endfunction

  // The ops a barrier waits for: every older op of its domain, and an acquire
  // itself for the ops behind it
  function automatic bit in_barrier_set(int older, int barrier);
    return older < barrier || (older == barrier && o_op[barrier].kind == KIND_ACQUIRE);
  endfunction

  // A barrier's domain has drained at the last completion c of its set when no
  // op of the set still had to replay for an invalidation of cycle c-1 or
  // earlier, or of any cycle before the barrier's own handshake, which its
  // release sees. Hits from cycle k-4 are known by now, so c up to k-3 is
  // decided; a replay for a later hit may follow without undoing the drain.
  function automatic void drain_points(int k);
    foreach (live[i]) begin
      int barrier = live[i];
      if (kind_barrier(o_op[barrier].kind) && !o_drain_known[barrier]) begin
        int last = NEVER;
        bit complete = 1'b1;
        foreach (live[j]) begin
          int older = live[j];
          if (o_op[older].domain == o_op[barrier].domain && in_barrier_set(older, barrier) && o_groups[older] > 0) begin
            if (!pass_complete(older))
              complete = 1'b0;
            else if (o_last_comp[older] > last)
              last = o_last_comp[older];
          end
        end
        if (complete && last <= k - 3 && o_hs[barrier] <= k - 3) begin
          int seen;
          seen = last > o_hs[barrier] ? last - 1 : o_hs[barrier] - 1;
          foreach (live[j]) begin
            int older = live[j];
            if (o_op[older].domain == o_op[barrier].domain && in_barrier_set(older, barrier)
                && o_open_count[older] > 0 && o_open_min[older] <= seen)
              complete = 1'b0;
          end
          if (complete) begin
            o_drain_known[barrier] = 1'b1;
            o_drained[barrier]     = last;
          end
        end
      end
    end
  endfunction

  // A younger op issues only after the ops a fence, acquire or release of
  // its domain waits for have drained; a release itself waits for its older ops.
  function automatic void barrier_order(int id, int k);
    foreach (live[i]) begin
      int barrier = live[i];
      if (o_op[barrier].domain == o_op[id].domain && kind_barrier(o_op[barrier].kind)
          && (barrier < id || (barrier == id && o_op[id].kind == KIND_RELEASE))) begin
        int gap;
        gap = o_op[barrier].kind == KIND_RELEASE ? 3 : 4;
        if (!o_drain_known[barrier]) begin
          bench_error($sformatf("%s issued before the ops that %s waits for had drained%s",
                                op_name(id), op_name(barrier), drain_witness(barrier)));
          return;
        end
        if (o_drained[barrier] != NEVER && k < o_drained[barrier] + gap) begin
          bench_error($sformatf("%s issued %0d cycles after the completion that drained the ops %s waits for (cycle %0d); at least %0d",
                                op_name(id), k - o_drained[barrier], op_name(barrier), o_drained[barrier], gap));
          return;
        end
      end
    end
  endfunction

  function automatic string drain_witness(int barrier);
    foreach (live[j]) begin
      int older = live[j];
      if (o_op[older].domain == o_op[barrier].domain && in_barrier_set(older, barrier) && o_groups[older] > 0) begin
        if (!pass_complete(older))
          return $sformatf(": %s has groups outstanding (issued %08b, done %08b, pass %0d)", op_name(older),
                           o_issued[older], o_done[older], o_pass[older]);
        if (o_open_count[older] > 0)
          return $sformatf(": %s was hit in cycle %0d and has not replayed", op_name(older), o_open_min[older]);
      end
    end
    return "";
  endfunction

  // a return counts at once against the cap of 4, and can be spent by a group
  // two cycles later
  function automatic void credit_returns();
    logic [1:0] returned;
    returned = {ls_iss1_credit === 1'b1, ls_iss0_credit === 1'b1};
    for (int lane = 0; lane < 2; lane++) begin
      if (credit_late[lane])
        credit_view[lane]++;
      credit_late[lane] = returned[lane] && credit_view[lane] < CREDITS;
    end
  endfunction

  // A staging credit returned in cycle t can be taken for a pair loaded into
  // the issue slots in t+1, so the group reaches the pins in t+2 at the
  // earliest. Returns beyond 64 are dropped.
  function automatic void stage_credit_returns();
    stage_view += stage_late;
    if (stage_view > STAGE_CREDITS)
      stage_view = STAGE_CREDITS;
    stage_late = (ls_stage_credit[0] === 1'b1 ? 1 : 0) + (ls_stage_credit[1] === 1'b1 ? 1 : 0);
  endfunction

  function automatic void visibility_reports();
    int d;
    if ($isunknown({ls_visible_valid, ls_stage_credit})) begin
      bench_error("testbench: unknown visibility report or staging credit");
      return;
    end
    if (ls_visible_valid !== 1'b1)
      return;
    d = int'(ls_visible_domain);
    if (unseen(d) == 0)
      bench_error($sformatf("testbench: visibility report for domain %0d with no committed store or release waiting", d));
    else
      vis_reports[d]++;
  endfunction

  // ===========================================================================
  // Commit
  // ===========================================================================
  function automatic void commit(int k);
    int id;
    if (cm_valid !== 1'b1)
      return;
    ev_commit++;

    id = lookup(int'(cm_entry));
    if ($isunknown(cm_entry) || id < 0) begin
      bench_error($sformatf("cm_valid for entry %0d, which holds no op in flight", cm_entry));
      return;
    end

    if (cm_tag !== o_op[id].optag)
      bench_error($sformatf("cm_tag 0x%06h for %s, expected 0x%06h", cm_tag, op_name(id), o_op[id].optag));
    if (cm_kind !== o_op[id].kind)
      bench_error($sformatf("cm_kind %0d for %s, expected %0d", cm_kind, op_name(id), o_op[id].kind));

    foreach (live[i])
      if (live[i] < id && o_op[live[i]].domain == o_op[id].domain) begin
        bench_error($sformatf("%s committed before older %s of its domain", op_name(id), op_name(live[i])));
        break;
      end

    if (o_groups[id] > 0) begin
      if (!pass_complete(id))
        bench_error($sformatf("%s committed with groups not complete (issued %08b, done %08b)",
                              op_name(id), o_issued[id], o_done[id]));
      else if (o_last_comp[id] > k - 7)
        bench_error($sformatf("%s committed %0d cycles after its last completion; at least 7",
                              op_name(id), k - o_last_comp[id]));
    end
    if (o_open_count[id] > 0)
      bench_error($sformatf("%s committed although the invalidation of cycle %0d hit it and it has not replayed since",
                            op_name(id), o_open_max[id]));

    // a report in cycle t is registered, so K4 in t+1 is the first to see it
    if ((!kind_has_groups(o_op[id].kind) || o_op[id].kind == KIND_RELEASE)
        && vis_reports_2[o_op[id].domain] < vis_commits[o_op[id].domain])
      bench_error($sformatf("%s committed while %0d older stores or releases of its domain had not been reported visible by cycle %0d",
                            op_name(id), vis_commits[o_op[id].domain] - vis_reports_2[o_op[id].domain], k - 2));
    if (o_op[id].kind == KIND_STORE || o_op[id].kind == KIND_RELEASE)
      vis_commits[o_op[id].domain]++;

    o_live[id]   = 1'b0;
    o_commit[id] = k;
    remove_live(id);
    dom_last_commit[o_op[id].domain] = k;
    foreach (live[i])
      if (o_op[live[i]].domain == o_op[id].domain) begin
        o_oldest_at[live[i]] = k;
        break;
      end
  endfunction

  function automatic bit domain_in_flight(logic [2:0] domain);
    foreach (live[i])
      if (o_op[live[i]].domain == domain)
        return 1'b1;
    return 1'b0;
  endfunction

  // ===========================================================================
  // Intake: allocation (one cycle after the handshake) and vi_ready
  // ===========================================================================
  // an entry whose cm_valid was in cycle c is free from cycle c+1
  function automatic bit entry_free(int entry, int t);
    int holder;
    holder = owner[entry];
    if (holder < 0)
      return 1'b1;
    return !o_live[holder] && o_commit[holder] >= 0 && o_commit[holder] <= t - 1;
  endfunction

  function automatic void allocate(int k);
    int id;
    if (!hs_pending)
      return;
    hs_pending = 1'b0;
    id = op_count;
    op_count++;
    if (op_count > OPS && o_live[id % OPS])
      bench_error("op archive overflow");
    id = id % OPS;

    o_op[id]          = hs_op;
    o_low[id]         = line_low(hs_op);
    o_high[id]        = line_high(hs_op);
    o_groups[id]      = kind_has_groups(hs_op.kind) ? int'(hs_op.last) + 1 : 0;
    o_hs[id]          = hs_cycle;
    o_live[id]        = 1'b1;
    o_commit[id]      = -1;
    o_first_issue[id] = NEVER;
    o_pass[id]        = 0;
    o_issued[id]      = 8'h00;
    o_done[id]        = 8'h00;
    o_last_comp[id]   = NEVER;
    o_open_count[id]  = 0;
    o_open_min[id]    = NEVER;
    o_open_max[id]    = NEVER;
    o_hits[id]        = 0;
    o_protected[id]   = 0;
    o_replays[id]     = 0;
    o_last_rpl[id]    = NEVER;
    o_first_rpl[id]   = NEVER;
    o_rpl_gap[id]     = OPEN;
    o_oldest_at[id]   = NEVER;
    o_late_replays[id] = 0;
    o_drained[id]     = NEVER;
    o_drain_known[id] = 1'b0;
    o_entry[id]       = -1;
    id_of_tag[int'(hs_op.optag)] = id;

    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_free(e, hs_cycle)) begin
        o_entry[id] = e;
        owner[e] = id;
        break;
      end
    end
    if (o_entry[id] < 0)
      bench_error($sformatf("%s handshaked in cycle %0d with no entry free", op_name(id), hs_cycle));
    if (!domain_in_flight(hs_op.domain))
      o_oldest_at[id] = dom_last_commit[hs_op.domain] > hs_cycle ? dom_last_commit[hs_op.domain] : hs_cycle;
    live.push_back(id);
  endfunction

  function automatic void intake(int k);
    bit handshake;
    int stop;

    handshake = vi_valid === 1'b1 && vi_ready === 1'b1;
    stop = ctrl_stop_state(k);
    if (vi_ready === 1'b1 && stop == 1)
      bench_error("vi_ready high while CTRL.intake_stop is 1");

    if (vi_ready === 1'b0 && stop == 0 && k - core_rst_release >= 4) begin
      int held, free_conservative;
      held = live.size() + (commit_prev ? 1 : 0) + (cm_valid === 1'b1 ? 1 : 0);
      free_conservative = ENTRIES - held - ((ready_prev && !hs_prev) ? 1 : 0);
      if (free_conservative >= 1)
        bench_error($sformatf("vi_ready low with %0d entries free and intake not stopped", free_conservative));
    end

    if (handshake) begin
      hs_pending = 1'b1;
      hs_op      = op_t'(vi_op);
      hs_cycle   = k;
      ev_alloc++;
      if ($isunknown(vi_op))
        bench_error("testbench drove an unknown op");
    end
    hs_prev     = handshake;
    ready_prev  = vi_ready === 1'b1;
    commit_prev = cm_valid === 1'b1;
  endfunction

  // ===========================================================================
  // Register bank model
  // ===========================================================================
  // Each writable register keeps candidate values: value plus the events counted
  // since a cycle w in [set_lo, set_hi], valid for reads in cycles [from, to].
  localparam int CAND_ALLOC  = 0;
  localparam int CAND_COMMIT = 1;
  localparam int CAND_SNOOP  = 2;
  localparam int CAND_REPLAY = 3;
  localparam int CAND_CTRL   = 4;
  localparam int CANDS       = 24;

  logic [31:0] cand_value   [5][CANDS];
  int          cand_set_lo  [5][CANDS];
  int          cand_set_hi  [5][CANDS];
  int          cand_from    [5][CANDS];
  int          cand_to      [5][CANDS];
  bit          cand_pending [5][CANDS];
  int          cand_count   [5];
  int          write_cand_reg  = -1;
  bit          write_open      = 1'b0;
  bit          write_core_reset_seen = 1'b0;
  bit          read_core_reset_seen  = 1'b0;

  function automatic void cand_drop(int r, int index);
    for (int i = index; i < cand_count[r] - 1; i++) begin
      cand_value[r][i]   = cand_value[r][i + 1];
      cand_set_lo[r][i]  = cand_set_lo[r][i + 1];
      cand_set_hi[r][i]  = cand_set_hi[r][i + 1];
      cand_from[r][i]    = cand_from[r][i + 1];
      cand_to[r][i]      = cand_to[r][i + 1];
      cand_pending[r][i] = cand_pending[r][i + 1];
    end
    cand_count[r]--;
  endfunction

  function automatic void cand_add(int r, logic [31:0] value, int set_lo, int set_hi, int from, int to, bit pending);
    int i;
    if (cand_count[r] == CANDS)
      cand_drop(r, 0);
    i = cand_count[r];
    cand_value[r][i]   = value;
    cand_set_lo[r][i]  = set_lo;
    cand_set_hi[r][i]  = set_hi;
    cand_from[r][i]    = from;
    cand_to[r][i]      = to;
    cand_pending[r][i] = pending;
    cand_count[r]++;
  endfunction

  function automatic int reg_index(logic [7:0] addr);
    case (addr)
      REG_CTRL:         return CAND_CTRL;
      REG_ALLOC_COUNT:  return CAND_ALLOC;
      REG_COMMIT_COUNT: return CAND_COMMIT;
      REG_SNOOP_COUNT:  return CAND_SNOOP;
      REG_REPLAY_COUNT: return CAND_REPLAY;
      default:          return -1;
    endcase
  endfunction

  function automatic longint events_at(int index, int x);
    if (index == CAND_CTRL)
      return 0;
    if (x > hist_last) x = hist_last;
    if (x < hist_last - HIST + 2) x = hist_last - HIST + 2;
    if (x < 0) return 0;
    return hist_event[index][x % HIST];
  endfunction

  // a write still in flight may be served after the reset, so it stays open
  function automatic void registers_core_reset(int k);
    for (int r = 0; r < 5; r++) begin
      for (int i = 0; i < cand_count[r]; i++)
        if (cand_to[r][i] == OPEN && !cand_pending[r][i])
          cand_to[r][i] = k + 3;
      cand_add(r, 32'h0, k, OPEN, k, OPEN, 1'b0);
    end
    if (write_open)
      write_core_reset_seen = 1'b1;
    read_core_reset_seen = 1'b1;
  endfunction

  // the reset candidate's window closes once the domain runs again
  function automatic void registers_reset_release(int k);
    for (int r = 0; r < 5; r++)
      for (int i = 0; i < cand_count[r]; i++)
        if (cand_set_hi[r][i] == OPEN && !cand_pending[r][i])
          cand_set_hi[r][i] = k + 3;
  endfunction

  function automatic void prune_candidates(int k);
    for (int r = 0; r < 5; r++)
      while (cand_count[r] > 1 && cand_to[r][0] != OPEN && cand_to[r][0] < k - 3000)
        cand_drop(r, 0);
  endfunction

  // value range of one candidate over the read window, or 0 if it does not apply
  function automatic bit candidate_accepts(int r, int i, logic [31:0] value, int ws, int we);
    int lo_x, hi_x, set_hi;
    longint minimum, maximum;
    lo_x = ws - 4 > cand_from[r][i] ? ws - 4 : cand_from[r][i];
    hi_x = cand_to[r][i] == OPEN ? we + 4 : (we + 4 < cand_to[r][i] ? we + 4 : cand_to[r][i]);
    if (lo_x > hi_x)
      return 1'b0;
    set_hi = cand_set_hi[r][i] == OPEN ? hi_x : cand_set_hi[r][i];
    if (set_hi > lo_x)
      minimum = longint'(cand_value[r][i]);
    else
      minimum = longint'(cand_value[r][i]) + events_at(r, lo_x) - events_at(r, set_hi);
    maximum = longint'(cand_value[r][i]) + events_at(r, hi_x) - events_at(r, cand_set_lo[r][i] - 4);
    return longint'(32'(value - 32'(minimum))) <= maximum - minimum;
  endfunction

  function automatic string candidate_text(int r, int ws, int we);
    string text = "";
    for (int i = 0; i < cand_count[r]; i++)
      text = {text, $sformatf(" [0x%08h set %0d..%0d valid %0d..%0d]", cand_value[r][i], cand_set_lo[r][i],
                              cand_set_hi[r][i] == OPEN ? -1 : cand_set_hi[r][i], cand_from[r][i],
                              cand_to[r][i] == OPEN ? -1 : cand_to[r][i])};
    return {text, $sformatf(" events %0d..%0d", events_at(r, ws - 4), events_at(r, we + 4))};
  endfunction

  function automatic bit register_accepts(int r, logic [31:0] value, int ws, int we);
    for (int i = 0; i < cand_count[r]; i++)
      if (candidate_accepts(r, i, value, ws, we))
        return 1'b1;
    return 1'b0;
  endfunction

  // 0: intake certainly running, 1: certainly stopped, 2: either
  function automatic int ctrl_stop_state(int x);
    bit seen0 = 1'b0, seen1 = 1'b0;
    for (int i = 0; i < cand_count[CAND_CTRL]; i++) begin
      if (cand_from[CAND_CTRL][i] <= x && (cand_to[CAND_CTRL][i] == OPEN || cand_to[CAND_CTRL][i] >= x - 1)) begin
        if (cand_value[CAND_CTRL][i][0]) seen1 = 1'b1;
        else                             seen0 = 1'b1;
      end
    end
    if (seen0 && seen1) return 2;
    if (seen1)          return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Read data check
  // ---------------------------------------------------------------------------
  function automatic void check_read(logic [7:0] addr, logic [31:0] value, int ws, int we);
    int index;
    index = reg_index(addr);
    case (addr)
      REG_ID:
        if (value !== ID_VALUE)
          bench_error($sformatf("ID read 0x%08h, expected 0x%08h", value, ID_VALUE));
      REG_CONFIG:
        if (value !== CONFIG_VALUE)
          bench_error($sformatf("CONFIG read 0x%08h, expected 0x%08h", value, CONFIG_VALUE));
      REG_CTRL:
        if (value[31:1] !== '0 || !register_accepts(index, value, ws, we))
          bench_error($sformatf("CTRL read 0x%08h; possible values:%s", value, candidate_text(index, ws, we)));
      REG_ALLOC_COUNT, REG_COMMIT_COUNT, REG_SNOOP_COUNT, REG_REPLAY_COUNT:
        if ($isunknown(value) || !register_accepts(index, value, ws, we))
          bench_error($sformatf("register 0x%02h read 0x%08h in cycles %0d..%0d; candidates:%s", addr, value, ws, we,
                                candidate_text(index, ws, we)));
      REG_STATUS:
        check_status(value, ws, we);
      default:
        if (addr >= REG_DOMAIN_COUNT && addr < REG_DOMAIN_COUNT + 8)
          check_domain_count(int'(addr - REG_DOMAIN_COUNT), value, ws, we);
        else if (value !== 32'h0)
          bench_error($sformatf("unmapped register 0x%02h read 0x%08h, expected 0", addr, value));
    endcase
  endfunction

  function automatic bit window_ok(int x);
    return x >= 0 && x > hist_last - HIST + 1 && x <= hist_last;
  endfunction

  function automatic longint flushes_at(int x);
    if (x > hist_last) x = hist_last;
    if (x < 0) return 0;
    return hist_flush[x % HIST];
  endfunction

  // entries in use lie between the ops taken by the window's start and freed
  // by its end, and the ops taken by its end and freed by its start
  function automatic void check_status(logic [31:0] value, int ws, int we);
    longint in_use_min, in_use_max;
    logic [7:0] ones = 8'hff, zeros = 8'hff;
    bit replay_quiet = 1'b1;
    bit unseen_always = 1'b1, unseen_never = 1'b1;
    in_use_min = events_at(CAND_ALLOC, ws - 4) - events_at(CAND_COMMIT, we + 4) - flushes_at(we + 4);
    in_use_max = events_at(CAND_ALLOC, we + 4) - events_at(CAND_COMMIT, ws - 4) - flushes_at(ws - 4);
    if (in_use_min < 0) in_use_min = 0;
    for (int x = ws - 4; x <= we + 4; x++) begin
      if (window_ok(x)) begin
        int i = x % HIST;
        ones  &= hist_hold[i];
        zeros &= ~hist_hold[i];
        if (hist_replay[i]) replay_quiet = 1'b0;
        if (hist_unseen[i]) unseen_never  = 1'b0;
        else                unseen_always = 1'b0;
      end
    end
    if ($isunknown(value) || value[7] !== 1'b0 || value[31:26] !== '0)
      bench_error($sformatf("STATUS read 0x%08h: unused bits must read 0", value));
    if (longint'(value[6:0]) < in_use_min || longint'(value[6:0]) > in_use_max)
      bench_error($sformatf("STATUS entries in use %0d, expected %0d..%0d", value[6:0], in_use_min, in_use_max));
    if ((value[15:8] & zeros) != 8'h00 || (~value[15:8] & ones) != 8'h00)
      bench_error($sformatf("STATUS hold bits %08b disagree with ls_hold over the read (always high %08b, always low %08b)",
                            value[15:8], ones, zeros));
    if (replay_quiet && value[24] !== 1'b0)
      bench_error("STATUS replay pending set with no marked entry in flight");
    if ((unseen_always && value[25] !== 1'b1) || (unseen_never && value[25] !== 1'b0))
      bench_error($sformatf("STATUS[25] is %b, but a committed store or release waited to be reported visible in %s cycle of the read",
                            value[25], unseen_always ? "every" : "no"));
  endfunction

  function automatic void check_domain_count(int d, logic [31:0] value, int ws, int we);
    int low = 100000, high = -1;
    for (int x = ws - 4; x <= we + 4; x++) begin
      if (window_ok(x)) begin
        int i = x % HIST;
        if (hist_out[d][i] < low)    low  = hist_out[d][i];
        if (hist_unfin[d][i] > high) high = hist_unfin[d][i];
      end
    end
    if ($isunknown(value) || value[31:10] !== '0 || int'(value[9:0]) < low || int'(value[9:0]) > high)
      bench_error($sformatf("DOMAIN_COUNT%0d read 0x%08h, expected %0d..%0d outstanding groups", d, value, low, high));
  endfunction

  // ---------------------------------------------------------------------------
  // History of every core cycle
  // ---------------------------------------------------------------------------
  function automatic void record_history(int k);
    int i;
    bit replay_activity;
    if (k < 0)
      return;
    i = k % HIST;
    hist_last = k;
    hist_event[CAND_ALLOC][i]  = ev_alloc;
    hist_event[CAND_COMMIT][i] = ev_commit;
    hist_event[CAND_SNOOP][i]  = ev_snoop_hit;
    hist_event[CAND_REPLAY][i] = ev_replay;
    hist_flush[i]              = ev_flush;
    hist_hold[i]   = core_in_reset ? 8'h00 : ls_hold;
    replay_activity = ls_rpl_valid === 1'b1 || inv_count[0] > 0 || inv_count[1] > 0;
    for (int d = 0; d < DOMAINS; d++) begin
      hist_out[d][i]   = 0;
      hist_unfin[d][i] = 0;
    end
    foreach (live[j]) begin
      int id = live[j];
      hist_unfin[o_op[id].domain][i] += unfinished_groups(id);
      if (o_open_count[id] > 0 || (o_pass[id] > 0 && !pass_complete(id)))
        replay_activity = 1'b1;
    end
    // The domain count subtracts a completion two cycles after the pins show
    // it, and adds the groups of a replay in the cycle before ls_rpl_valid,
    // which replay_notice adds to the previous cycle's bound.
    for (int d = 0; d < DOMAINS; d++) begin
      hist_out[d][i]  = outstanding_pins[d];
      hist_comp[d][i] = core_in_reset ? 0 : completed_now[d];
      for (int back = 0; back <= 2; back++)
        if (window_ok(k - back))
          hist_unfin[d][i] += hist_comp[d][(k - back) % HIST];
    end
    hist_replay[i] = replay_activity;
    hist_unseen[i] = !core_in_reset && unseen_total() > 0;
    if (core_in_reset)
      for (int d = 0; d < DOMAINS; d++) begin
        hist_out[d][i]   = 0;
        hist_unfin[d][i] = 0;
      end
    if (!core_in_reset && k == core_rst_release)
      registers_reset_release(k);
    prune_candidates(k);
  endfunction

  // ===========================================================================
  // Register port, seen from cfg_clk
  // ===========================================================================
  bit          req_prev   = 1'b0;
  bit          ack_prev   = 1'b0;
  bit          active     = 1'b0;
  bit          acked      = 1'b0;
  bit          act_write;
  logic [7:0]  act_addr;
  logic [31:0] act_wdata;
  int          act_start;
  logic [31:0] rdata_held;
  int          ack_idle   = 0;
  int          reads_checked = 0;

  always @(posedge cfg_sample) cfg_step();

  function automatic void cfg_step();
    logic req, ack;

    if (cfg_rst_n !== 1'b1) begin
      if (checking && rg_ack !== 1'b0)
        bench_error($sformatf("rg_ack is %b while cfg_rst_n is low", rg_ack));
      if (active && act_write && !acked && write_open) begin
        // the bank may still have taken the write: keep both outcomes
        int r = write_cand_reg;
        for (int i = 0; i < cand_count[r]; i++)
          if (cand_pending[r][i]) begin
            cand_set_hi[r][i]  = core_cycle + 12;
            cand_pending[r][i] = 1'b0;
          end
        write_open = 1'b0;
      end
      active       = 1'b0;
      acked        = 1'b0;
      req_prev     = 1'b0;
      ack_prev     = 1'b0;
      return;
    end
    if (!checking)
      return;

    req = rg_req;
    ack = rg_ack;
    if ($isunknown(ack)) begin
      bench_error("rg_ack unknown");
      return;
    end

    // acknowledge rises: read data is checked, a write has taken effect
    if (ack && !ack_prev) begin
      if (!active || !req) begin
        bench_error("rg_ack rose with no request");
      end else begin
        acked = 1'b1;
        if (act_write) begin
          finish_write(core_cycle);
        end else begin
          rdata_held = rg_rdata;
          check_read(act_addr, rg_rdata, act_start, read_core_reset_seen ? core_cycle : read_served_by(act_start));
          reads_checked++;
        end
      end
    end
    if (ack && ack_prev && active && !act_write && rg_rdata !== rdata_held)
      bench_error($sformatf("rg_rdata changed from 0x%08h to 0x%08h while rg_ack high", rdata_held, rg_rdata));

    // request rises
    if (req && !req_prev) begin
      active    = 1'b1;
      acked     = 1'b0;
      act_write = rg_write;
      act_addr  = rg_addr;
      act_wdata = rg_wdata;
      act_start = core_cycle;
      write_core_reset_seen = 1'b0;
      read_core_reset_seen  = core_in_reset;
      if (act_write)
        start_write(core_cycle);
    end

    if (!req && !ack)
      active = 1'b0;

    ack_idle = (ack && !req) ? ack_idle + 1 : 0;
    if (ack_idle > 12)
      bench_error("rg_ack still high twelve cfg_clk cycles after rg_req fell");

    req_prev = req;
    ack_prev = ack;
  endfunction

  // The bank serves a read within READ_SERVE cycles of the request being
  // seen at the pins, and rg_rdata keeps that value until rg_ack rises
  // about two cfg_clk cycles later. A read across a core reset waits for the
  // reset, so it keeps the whole handshake as its window.
  localparam int READ_SERVE = 6;

  function automatic int read_served_by(int start);
    return core_cycle < start + READ_SERVE ? core_cycle : start + READ_SERVE;
  endfunction

  function automatic void start_write(int k);
    int r;
    r = reg_index(act_addr);
    write_cand_reg = r;
    if (r < 0)
      return;
    cand_add(r, r == CAND_CTRL ? {31'h0, act_wdata[0]} : act_wdata, k, OPEN, k, OPEN, 1'b1);
    write_open = 1'b1;
  endfunction

  // a core reset during the handshake may have dropped the write, so the
  // older candidates stay valid in that case
  function automatic void finish_write(int k);
    int r;
    r = write_cand_reg;
    if (r < 0 || !write_open)
      return;
    for (int i = 0; i < cand_count[r]; i++) begin
      if (cand_pending[r][i]) begin
        cand_set_hi[r][i]  = k;
        cand_pending[r][i] = 1'b0;
      end else if (cand_to[r][i] == OPEN && !write_core_reset_seen) begin
        cand_to[r][i] = k;
      end
    end
    write_open = 1'b0;
  endfunction

  // ===========================================================================
  // Start of a run
  // ===========================================================================
  // every variable back to its value at the start of a run, so that a run
  // can start again from a reset
  function automatic void restart();
    for (int id = 0; id < OPS; id++)
      o_live[id] = 1'b0;
    op_count = 0;
    live.delete();
    id_of_tag.delete();
    for (int e = 0; e < ENTRIES; e++)
      owner[e] = -1;
    for (int d = 0; d < DOMAINS; d++) begin
      dom_last_comp[d]    = NEVER;
      dom_last_fall[d]    = NEVER;
      dom_last_commit[d]  = NEVER;
      outstanding_pins[d] = 0;
      vis_commits[d]      = 0;
      vis_reports[d]      = 0;
      vis_reports_1[d]    = 0;
      vis_reports_2[d]    = 0;
    end
    credit_view[0] = CREDITS;
    credit_view[1] = CREDITS;
    credit_late[0] = 1'b0;
    credit_late[1] = 1'b0;
    inv_head[0]  = 0;
    inv_head[1]  = 0;
    inv_count[0] = 0;
    inv_count[1] = 0;

    core_in_reset    = 1'b1;
    core_rst_assert  = 0;
    core_rst_release = NEVER;
    hs_pending       = 1'b0;
    hs_prev          = 1'b0;
    ready_prev       = 1'b0;
    commit_prev      = 1'b0;
    hold_prev        = 8'h00;
    stage_view       = STAGE_CREDITS;
    stage_late       = 0;
    stage_lowest     = STAGE_CREDITS;

    ev_alloc         = 0;
    ev_commit        = 0;
    ev_snoop_hit     = 0;
    ev_replay        = 0;
    ev_completion    = 0;
    ev_ack           = 0;
    ev_issue         = 0;
    ev_replay_issue  = 0;
    ev_issue_lane    = '{0, 0};
    alloc_at_reset   = 0;
    ev_flush         = 0;
    max_ack_latency  = 0;
    max_hold_latency = 0;
    hold_falls       = 0;
    hits_seen        = 0;
    protected_hits   = 0;
    checking         = 1'b0;

    for (int i = 0; i < HIST; i++) begin
      for (int c = 0; c < 4; c++) hist_event[c][i] = 0;
      hist_flush[i]  = 0;
      hist_hold[i]   = 8'h00;
      hist_replay[i] = 1'b0;
      hist_unseen[i] = 1'b0;
      for (int d = 0; d < DOMAINS; d++) begin
        hist_out[d][i]   = 0;
        hist_unfin[d][i] = 0;
        hist_comp[d][i]  = 0;
      end
    end
    hist_last = -1;

    for (int r = 0; r < 5; r++) begin
      cand_count[r] = 0;
      cand_add(r, 32'h0, 0, 0, 0, OPEN, 1'b0);
    end
    write_cand_reg        = -1;
    write_open            = 1'b0;
    write_core_reset_seen = 1'b0;
    read_core_reset_seen  = 1'b0;

    req_prev      = 1'b0;
    ack_prev      = 1'b0;
    active        = 1'b0;
    acked         = 1'b0;
    ack_idle      = 0;
    reads_checked = 0;
  endfunction

endmodule
