// =============================================================================
// vmou_lsu_model.sv
// Load/store unit model: completions, credits, staging, visibility
// =============================================================================

`timescale 1ns/1ps

module vmou_lsu_model
  import vmou_tb_pkg::*;
(
  input  logic        core_rst_n,
  input  logic        core_drive,
  input  logic        core_sample,

  input  logic        ls_iss0_valid,
  input  logic [11:0] ls_iss0_tag,
  input  logic [63:0] ls_iss0_record,
  input  logic        ls_iss0_replay,
  input  logic        ls_iss1_valid,
  input  logic [11:0] ls_iss1_tag,
  input  logic [63:0] ls_iss1_record,
  input  logic        ls_iss1_replay,
  input  logic        cm_valid,
  input  logic [5:0]  cm_entry,
  input  logic [2:0]  cm_kind,

  output logic        ls_iss0_credit,
  output logic        ls_iss1_credit,
  output logic [1:0]  ls_stage_credit,
  output logic        ls_cpl0_valid,
  output logic [11:0] ls_cpl0_tag,
  output logic        ls_cpl1_valid,
  output logic [11:0] ls_cpl1_tag,
  output logic        ls_visible_valid,
  output logic [2:0]  ls_visible_domain
);

  // ---------------------------------------------------------------------------
  // Controls, set by the test sequences
  // ---------------------------------------------------------------------------
  int          latency_min   = 2;
  int          latency_max   = 2;
  int          complete_pct  = 100;
  int          complete_most = 2;
  int          credit_delay  = 1;
  logic [1:0]  credit_hold   = 2'b00;
  logic [1:0]  credit_force  = 2'b00;
  logic [7:0]  hold_domain   = 8'h00;
  logic [63:0] hold_entry    = '0;
  logic [4095:0] hold_tag    = '0;

  // cycles from cm_valid to the visibility report, at least 1
  int          visible_min         = 1;
  int          visible_max         = 4;
  logic [63:0] visible_hold_entry  = '0;
  logic [7:0]  visible_hold_domain = 8'h00;
  logic [1:0]  stage_force         = 2'b00;

  // staging credits returned a cycle, and how many more may be returned
  // (no limit while negative)
  int          stage_most          = 2;
  int          stage_allow         = -1;

  // reports that a held domain may still make, oldest commit first
  int          visible_let [DOMAINS] = '{default: 0};

  // ---------------------------------------------------------------------------
  // Outstanding groups and pending credit returns
  // ---------------------------------------------------------------------------
  localparam int SLOTS = 256;

  logic [11:0] slot_tag [SLOTS];
  int          slot_due [SLOTS];
  int          slot_count = 0;
  int          credit_due0 [$];
  int          credit_due1 [$];
  int          completed_total = 0;

  // ---------------------------------------------------------------------------
  // Staged store and release groups, and committed ops waiting to be visible
  // ---------------------------------------------------------------------------
  logic [11:0] staged_tag       [STAGE_CREDITS];
  bit          staged_committed [STAGE_CREDITS];
  int          staged_count  = 0;
  int          stage_used    = 0;
  int          stage_peak    = 0;
  int          stage_returns = 0;

  typedef struct {
    logic [2:0] domain;
    logic [5:0] entry;
    int         groups;
    int         commit_cycle;
    int         due;
  } visible_job_t;

  visible_job_t visible_jobs [$];

  // report cycle of each store or release, by the cycle of its cm_valid
  int           visible_at [int];
  longint       reports = 0;

  random_stream accept_rng  = new(STREAM_LSU_ACCEPT);
  random_stream drive_rng   = new(STREAM_LSU_DRIVE);
  random_stream visible_rng = new(STREAM_LSU_VISIBLE);

  // controls and state as at the start of a run, and the streams of a seed
  function automatic void restart(int seed);
    latency_min         = 2;
    latency_max         = 2;
    complete_pct        = 100;
    complete_most       = 2;
    credit_delay        = 1;
    credit_hold         = 2'b00;
    credit_force        = 2'b00;
    hold_domain         = 8'h00;
    hold_entry          = '0;
    hold_tag            = '0;
    visible_min         = 1;
    visible_max         = 4;
    visible_hold_entry  = '0;
    visible_hold_domain = 8'h00;
    stage_force         = 2'b00;
    stage_most          = 2;
    stage_allow         = -1;
    visible_let         = '{default: 0};
    flush();
    completed_total = 0;
    stage_peak      = 0;
    visible_at.delete();
    reports = 0;
    accept_rng.start(seed, STREAM_LSU_ACCEPT);
    drive_rng.start(seed, STREAM_LSU_DRIVE);
    visible_rng.start(seed, STREAM_LSU_VISIBLE);
  endfunction

  initial begin
    ls_iss0_credit    = 1'b0;
    ls_iss1_credit    = 1'b0;
    ls_stage_credit   = 2'b00;
    ls_cpl0_valid     = 1'b0;
    ls_cpl1_valid     = 1'b0;
    ls_cpl0_tag       = '0;
    ls_cpl1_tag       = '0;
    ls_visible_valid  = 1'b0;
    ls_visible_domain = '0;
  end

  function automatic int pick_latency();
    if (latency_max <= latency_min)
      return latency_min;
    return latency_min + int'(accept_rng.range(latency_max - latency_min));
  endfunction

  function automatic int pick_visible_delay();
    int low;
    low = visible_min < 1 ? 1 : visible_min;
    if (visible_max <= low)
      return low;
    return low + int'(visible_rng.range(visible_max - low));
  endfunction

  function automatic bit slot_held(int slot);
    logic [2:0] domain;
    logic [5:0] entry;
    domain = slot_tag[slot][11:9];
    entry  = slot_tag[slot][8:3];
    return hold_domain[domain] || hold_entry[entry] || hold_tag[slot_tag[slot]];
  endfunction

  function automatic void flush();
    slot_count = 0;
    credit_due0.delete();
    credit_due1.delete();
    staged_count  = 0;
    stage_used    = 0;
    stage_returns = 0;
    visible_jobs.delete();
  endfunction

  // groups still held back for one domain
  function automatic int held_in_domain(int domain);
    int count = 0;
    for (int slot = 0; slot < slot_count; slot++)
      if (slot_tag[slot][11:9] == 3'(domain))
        count++;
    return count;
  endfunction

  function automatic int outstanding();
    return slot_count;
  endfunction

  // staging space in use, counted until its credit has been returned
  function automatic int staged();
    return stage_used;
  endfunction

  function automatic int waiting_visible();
    return visible_jobs.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Accept issued groups and commits
  // ---------------------------------------------------------------------------
  always @(posedge core_sample) begin
    if (core_rst_n !== 1'b1) begin
      flush();
    end else begin
      if (ls_iss0_valid === 1'b1) accept(0, ls_iss0_tag, ls_iss0_record, ls_iss0_replay);
      if (ls_iss1_valid === 1'b1) accept(1, ls_iss1_tag, ls_iss1_record, ls_iss1_replay);
      if (cm_valid === 1'b1 && (cm_kind === KIND_STORE || cm_kind === KIND_RELEASE))
        commit(cm_entry);
    end
  end

  function automatic void accept(int lane, logic [11:0] tag, logic [63:0] record, logic replay);
    if (slot_count == SLOTS) begin
      bench_error("LSU model: more than 256 groups outstanding");
      return;
    end
    slot_tag[slot_count] = tag;
    slot_due[slot_count] = core_cycle + pick_latency();
    slot_count++;
    if (lane == 0)
      credit_due0.push_back(core_cycle + credit_delay);
    else
      credit_due1.push_back(core_cycle + credit_delay);
    if ((record[58:56] === KIND_STORE || record[58:56] === KIND_RELEASE) && replay !== 1'b1)
      stage(tag);
  endfunction

  // a store or release group takes its place in staging as it is issued
  function automatic void stage(logic [11:0] tag);
    if (stage_used >= STAGE_CREDITS) begin
      bench_error($sformatf("LSU model: store or release group 0x%03h issued with all %0d staging places in use",
                            tag, STAGE_CREDITS));
      return;
    end
    staged_tag[staged_count]       = tag;
    staged_committed[staged_count] = 1'b0;
    staged_count++;
    stage_used++;
    if (stage_used > stage_peak)
      stage_peak = stage_used;
  endfunction

  // the committed op owns the uncommitted staged groups of its entry
  function automatic void commit(logic [5:0] entry);
    visible_job_t job;
    job.groups = 0;
    for (int i = 0; i < staged_count; i++) begin
      if (!staged_committed[i] && staged_tag[i][8:3] == entry) begin
        staged_committed[i] = 1'b1;
        job.domain = staged_tag[i][11:9];
        job.groups++;
      end
    end
    if (job.groups == 0) begin
      bench_error($sformatf("LSU model: commit of a store or release in entry %0d with no staged group", entry));
      return;
    end
    job.entry        = entry;
    job.commit_cycle = core_cycle;
    job.due          = core_cycle + pick_visible_delay();
    visible_jobs.push_back(job);
  endfunction

  // ---------------------------------------------------------------------------
  // Drive completions, credits and visibility for the current cycle
  // ---------------------------------------------------------------------------
  always @(posedge core_drive) begin
    int chosen [2];
    int found;
    logic [1:0] credit;

    ls_cpl0_valid = 1'b0;
    ls_cpl1_valid = 1'b0;
    ls_cpl0_tag   = 12'(drive_rng.word());
    ls_cpl1_tag   = 12'(drive_rng.word());
    credit        = 2'b00;

    if (core_rst_n === 1'b1) begin
      // completions: up to two eligible groups, oldest first, on random lanes
      found = 0;
      for (int slot = 0; slot < slot_count && found < 2 && found < complete_most; slot++) begin
        if (slot_due[slot] <= core_cycle && !slot_held(slot)
            && (complete_pct >= 100 || int'(drive_rng.range(99)) < complete_pct)) begin
          chosen[found] = slot;
          found++;
        end
      end
      if (found > 0) begin
        logic swap;
        logic [11:0] first_tag, second_tag;
        swap = drive_rng.range(1) == 1;
        first_tag = slot_tag[chosen[0]];
        second_tag = found > 1 ? slot_tag[chosen[1]] : 12'h000;
        if (found == 1) begin
          if (swap) begin ls_cpl1_valid = 1'b1; ls_cpl1_tag = first_tag; end
          else      begin ls_cpl0_valid = 1'b1; ls_cpl0_tag = first_tag; end
        end else begin
          ls_cpl0_valid = 1'b1;
          ls_cpl1_valid = 1'b1;
          ls_cpl0_tag   = swap ? second_tag : first_tag;
          ls_cpl1_tag   = swap ? first_tag : second_tag;
        end
        for (int index = found - 1; index >= 0; index--) begin
          for (int slot = chosen[index]; slot < slot_count - 1; slot++) begin
            slot_tag[slot] = slot_tag[slot + 1];
            slot_due[slot] = slot_due[slot + 1];
          end
          slot_count--;
        end
        completed_total += found;
      end

      // credits: one a cycle per lane, each for a group issued earlier
      if (!credit_hold[0] && credit_due0.size() > 0 && credit_due0[0] <= core_cycle) begin
        void'(credit_due0.pop_front());
        credit[0] = 1'b1;
      end
      if (!credit_hold[1] && credit_due1.size() > 0 && credit_due1[0] <= core_cycle) begin
        void'(credit_due1.pop_front());
        credit[1] = 1'b1;
      end
    end

    credit |= credit_force;
    ls_iss0_credit = credit[0];
    ls_iss1_credit = credit[1];

    drive_visibility();
  end

  // At most one report a cycle, chosen at random among the ops that are due,
  // so reports of different ops come in any order. The staging credits of
  // the op follow, two a cycle, from the cycle of its report, unless
  // stage_most or stage_allow holds them back.
  function automatic void drive_visibility();
    int due [$];
    ls_visible_valid  = 1'b0;
    ls_visible_domain = 3'(visible_rng.word());
    ls_stage_credit   = 2'b00;
    if (core_rst_n !== 1'b1)
      return;

    foreach (visible_jobs[i])
      if (visible_jobs[i].due <= core_cycle && !visible_hold_entry[visible_jobs[i].entry]
          && (!visible_hold_domain[visible_jobs[i].domain] || (visible_let[visible_jobs[i].domain] > 0
                                                               && oldest_job(i))))
        due.push_back(i);
    if (due.size() > 0) begin
      int pick;
      visible_job_t job;
      pick = due[visible_rng.range(due.size() - 1)];
      job  = visible_jobs[pick];
      visible_jobs.delete(pick);
      if (visible_hold_domain[job.domain])
        visible_let[job.domain]--;
      ls_visible_valid  = 1'b1;
      ls_visible_domain = job.domain;
      visible_at[job.commit_cycle] = core_cycle;
      reports++;
      release_staged(job);
      stage_returns += job.groups;
    end

    for (int bit_index = 0; bit_index < 2 && bit_index < stage_most && stage_returns > 0 && stage_allow != 0;
         bit_index++) begin
      ls_stage_credit[bit_index] = 1'b1;
      stage_returns--;
      stage_used--;
      if (stage_allow > 0)
        stage_allow--;
    end
    ls_stage_credit |= stage_force;
  endfunction

  function automatic bit oldest_job(int index);
    for (int i = 0; i < index; i++)
      if (visible_jobs[i].domain == visible_jobs[index].domain)
        return 1'b0;
    return 1'b1;
  endfunction

  // an entry reused after its commit can have two committed ops staged, and
  // the older one comes first in the list
  function automatic void release_staged(visible_job_t job);
    int kept = 0;
    int dropped = 0;
    for (int i = 0; i < staged_count; i++) begin
      if (dropped < job.groups && staged_committed[i] && staged_tag[i][8:3] == job.entry) begin
        dropped++;
      end else begin
        staged_tag[kept]       = staged_tag[i];
        staged_committed[kept] = staged_committed[i];
        kept++;
      end
    end
    staged_count = kept;
  endfunction

endmodule
