// =============================================================================
// vmou.sv
// Vector memory-ordering unit, top level
// =============================================================================

module vmou
  import vmou_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out,

  input  logic         vi_valid,
  input  logic [159:0] vi_op,
  output logic         vi_ready,

  output logic         cm_valid,
  output logic [5:0]   cm_entry,
  output logic [22:0]  cm_tag,
  output logic [2:0]   cm_kind,

  input  logic         sn_inv0_valid,
  input  logic         sn_inv1_valid,
  input  logic [33:0]  sn_inv0_line,
  input  logic [33:0]  sn_inv1_line,
  output logic [1:0]   sn_ack,
  output logic [1:0]   sn_hit,

  output logic         ls_iss0_valid,
  output logic         ls_iss1_valid,
  output logic [63:0]  ls_iss0_record,
  output logic [63:0]  ls_iss1_record,
  output logic [11:0]  ls_iss0_tag,
  output logic [11:0]  ls_iss1_tag,
  output logic         ls_iss0_replay,
  output logic         ls_iss1_replay,
  input  logic         ls_iss0_credit,
  input  logic         ls_iss1_credit,
  input  logic [1:0]   ls_stage_credit,
  input  logic         ls_cpl0_valid,
  input  logic         ls_cpl1_valid,
  input  logic [11:0]  ls_cpl0_tag,
  input  logic [11:0]  ls_cpl1_tag,
  input  logic         ls_visible_valid,
  input  logic [2:0]   ls_visible_domain,
  output logic         ls_rpl_valid,
  output logic [5:0]   ls_rpl_entry,
  output logic [7:0]   ls_hold,

  input  logic         rg_req,
  input  logic         rg_write,
  input  logic [7:0]   rg_addr,
  input  logic [31:0]  rg_wdata,
  output logic         rg_ack,
  output logic [31:0]  rg_rdata
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  logic core_rst_n_sync;
  logic rst;

  vmou_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  assign rst = ~core_rst_n_sync;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------
  logic                 vi_ready_q;
  logic                 ctrl_intake_stop;
  logic                 ev_alloc;
  logic [6:0]           stat_in_use;

  logic                 i1_valid;
  logic [2:0]           i1_domain;
  logic                 i2_valid;
  logic [5:0]           i2_entry;
  logic [2:0]           i2_kind;
  logic [2:0]           i2_domain;
  logic [2:0]           i2_last;
  logic [3:0]           i2_groups;
  logic                 i2_access;
  logic                 i2_barrier;
  logic                 i2_release;
  logic                 i2_markable;
  logic [33:0]          i2_low;
  logic [33:0]          i2_high;
  logic [127:0]         i2_payload;
  logic [63:0]          i2_meta;

  logic                 s3_valid0;
  logic                 s3_valid1;
  logic [ENTRIES-1:0]   s3_hit0;
  logic [ENTRIES-1:0]   s3_hit1;
  logic [ENTRIES-1:0]   lane0_hit;
  logic [ENTRIES-1:0]   lane1_hit;
  logic [1:0]           sn_ack_q;
  logic [1:0]           sn_hit_q;

  logic [ENTRIES-1:0]   entry_markable;
  logic [ENTRIES-1:0]   commit_ready;
  logic [ENTRIES-1:0]   replay_ready;
  logic [ENTRIES-1:0]   mark;
  logic [DOMAINS-1:0]   marked_any;
  logic [DOMAINS-1:0]   s3_any;
  logic                 mark_pending;
  logic [3*ENTRIES-1:0] kind_flat;
  logic [3*ENTRIES-1:0] domain_flat;
  logic [3*ENTRIES-1:0] last_flat;
  logic [6*ENTRIES-1:0] next_flat;
  logic [ENTRIES-1:0]   has_next;
  logic [6*DOMAINS-1:0] tail_flat;

  logic                 cpl0_valid_q;
  logic [8:0]           cpl0_group_q;
  logic                 cpl1_valid_q;
  logic [8:0]           cpl1_group_q;
  logic [DOMAINS-1:0]   sub0;
  logic [DOMAINS-1:0]   sub1;
  logic                 free_valid;
  logic [5:0]           free_entry;
  logic                 cm_valid_q;
  logic [5:0]           cm_entry_q;
  logic [DOMAINS-1:0]   store_pending;

  logic [DOMAINS-1:0]   hold_q;
  logic [DOMAINS-1:0]   block_q;
  logic [10*DOMAINS-1:0] count_flat;
  logic [DOMAINS-1:0]   wait_valid;
  logic [DOMAINS-1:0]   wait_ready;
  logic [6*DOMAINS-1:0] wait_entry_flat;
  logic [4*DOMAINS-1:0] wait_groups_flat;
  logic [4*DOMAINS-1:0] add_amount_flat;
  logic [DOMAINS-1:0]   barrier_release;
  logic [DOMAINS-1:0]   wait_load;
  logic [6*DOMAINS-1:0] wait_load_entry_flat;
  logic [4*DOMAINS-1:0] wait_load_groups_flat;
  logic [DOMAINS-1:0]   wait_grant;
  logic [DOMAINS-1:0]   stat_parked;

  logic                 release0_valid;
  logic [5:0]           release0_entry;
  logic                 release1_valid;
  logic [5:0]           release1_entry;
  logic                 push0_valid;
  logic [5:0]           push0_entry;
  logic                 push1_valid;
  logic [5:0]           push1_entry;
  logic                 payload_ren;
  logic [5:0]           payload_raddr;
  logic [127:0]         payload_rdata;

  logic                 replay_start;
  logic [5:0]           replay_entry;
  logic [2:0]           replay_domain;
  logic [3:0]           replay_groups;
  logic                 rpl_valid_q;
  logic                 record_ren;
  logic                 record_upper;
  logic [6:0]           record_raddr;
  logic                 replay_data_valid;
  logic                 replay_data_upper;
  logic                 replay_data_second;
  logic [11:0]          replay_tag0;
  logic [11:0]          replay_tag1;
  logic                 replay_take;
  logic                 replay_busy;

  logic                 slot0_valid;
  logic [63:0]          slot0_record;
  logic [11:0]          slot0_tag;
  logic                 slot0_replay;
  logic                 slot1_valid;
  logic [63:0]          slot1_record;
  logic [11:0]          slot1_tag;
  logic                 slot1_replay;
  logic                 take0;
  logic                 take1;
  logic                 iss0_valid_q;
  logic                 iss1_valid_q;

  // ---------------------------------------------------------------------------
  // Intake
  // ---------------------------------------------------------------------------
  vmou_intake #(
    .ENTRIES (ENTRIES)
  ) u_intake (
    .core_clk         (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .vi_valid         (vi_valid),
    .vi_op            (vi_op),
    .vi_ready_q       (vi_ready_q),
    .ctrl_intake_stop (ctrl_intake_stop),
    .cm_valid_q       (cm_valid_q),
    .cm_entry_q       (cm_entry_q),
    .i1_valid         (i1_valid),
    .i1_domain        (i1_domain),
    .i2_valid         (i2_valid),
    .i2_entry         (i2_entry),
    .i2_kind          (i2_kind),
    .i2_domain        (i2_domain),
    .i2_last          (i2_last),
    .i2_groups        (i2_groups),
    .i2_access        (i2_access),
    .i2_barrier       (i2_barrier),
    .i2_release       (i2_release),
    .i2_markable      (i2_markable),
    .i2_low           (i2_low),
    .i2_high          (i2_high),
    .i2_payload       (i2_payload),
    .i2_meta          (i2_meta),
    .ev_alloc         (ev_alloc),
    .stat_in_use      (stat_in_use)
  );

  // ---------------------------------------------------------------------------
  // Snoop pipeline and range CAM
  // ---------------------------------------------------------------------------
  vmou_snoop #(
    .ENTRIES (ENTRIES)
  ) u_snoop (
    .core_clk       (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sn_inv0_valid  (sn_inv0_valid),
    .sn_inv0_line   (sn_inv0_line),
    .sn_inv1_valid  (sn_inv1_valid),
    .sn_inv1_line   (sn_inv1_line),
    .alloc_valid    (i2_valid & i2_access),
    .alloc_entry    (i2_entry),
    .alloc_low      (i2_low),
    .alloc_high     (i2_high),
    .entry_markable (entry_markable),
    .s3_valid0      (s3_valid0),
    .s3_valid1      (s3_valid1),
    .s3_hit0        (s3_hit0),
    .s3_hit1        (s3_hit1),
    .sn_ack_q       (sn_ack_q),
    .sn_hit_q       (sn_hit_q)
  );

  // The hit vectors are only meaningful in a cycle with an invalidation in S3.
  assign lane0_hit = s3_hit0 & {ENTRIES{s3_valid0}};
  assign lane1_hit = s3_hit1 & {ENTRIES{s3_valid1}};

  // ---------------------------------------------------------------------------
  // Entry table
  // ---------------------------------------------------------------------------
  vmou_entry_table #(
    .ENTRIES (ENTRIES)
  ) u_entry_table (
    .core_clk       (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .i1_valid       (i1_valid),
    .i1_domain      (i1_domain),
    .alloc_valid    (i2_valid),
    .alloc_entry    (i2_entry),
    .alloc_kind     (i2_kind),
    .alloc_domain   (i2_domain),
    .alloc_last     (i2_last),
    .alloc_access   (i2_access),
    .alloc_markable (i2_markable),
    .cpl0_valid     (cpl0_valid_q),
    .cpl0_tag       (cpl0_group_q),
    .cpl1_valid     (cpl1_valid_q),
    .cpl1_tag       (cpl1_group_q),
    .s3_hit0        (lane0_hit),
    .s3_hit1        (lane1_hit),
    .release0_valid (release0_valid),
    .release0_entry (release0_entry),
    .release1_valid (release1_valid),
    .release1_entry (release1_entry),
    .replay_start   (replay_start),
    .replay_entry   (replay_entry),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .store_pending  (store_pending),
    .entry_markable (entry_markable),
    .commit_ready   (commit_ready),
    .replay_ready   (replay_ready),
    .mark           (mark),
    .marked_any     (marked_any),
    .s3_any         (s3_any),
    .mark_pending   (mark_pending),
    .kind_flat      (kind_flat),
    .domain_flat    (domain_flat),
    .last_flat      (last_flat),
    .next_flat      (next_flat),
    .has_next       (has_next),
    .tail_flat      (tail_flat)
  );

  // ---------------------------------------------------------------------------
  // Ordering trackers
  // ---------------------------------------------------------------------------
  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    vmou_domain u_domain (
      .core_clk         (core_clk),
      .rst              (rst),
      .add_amount       (add_amount_flat[4*d +: 4]),
      .sub0             (sub0[d]),
      .sub1             (sub1[d]),
      .barrier_release  (barrier_release[d]),
      .marked_any       (marked_any[d]),
      .s3_any           (s3_any[d]),
      .wait_load        (wait_load[d]),
      .wait_load_entry  (wait_load_entry_flat[6*d +: 6]),
      .wait_load_groups (wait_load_groups_flat[4*d +: 4]),
      .wait_grant       (wait_grant[d]),
      .hold_q           (hold_q[d]),
      .block_q          (block_q[d]),
      .count_q          (count_flat[10*d +: 10]),
      .wait_valid       (wait_valid[d]),
      .wait_entry       (wait_entry_flat[6*d +: 6]),
      .wait_groups      (wait_groups_flat[4*d +: 4]),
      .wait_ready       (wait_ready[d])
    );
  end

  // ---------------------------------------------------------------------------
  // Fence hold queue and release arbitration
  // ---------------------------------------------------------------------------
  vmou_fence_queue #(
    .ENTRIES (ENTRIES)
  ) u_fence_queue (
    .core_clk              (core_clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .ls_stage_credit       (ls_stage_credit),
    .i2_valid              (i2_valid),
    .i2_entry              (i2_entry),
    .i2_kind               (i2_kind),
    .i2_domain             (i2_domain),
    .i2_last               (i2_last),
    .i2_groups             (i2_groups),
    .i2_access             (i2_access),
    .i2_barrier            (i2_barrier),
    .i2_release            (i2_release),
    .i2_payload            (i2_payload),
    .block_q               (block_q),
    .wait_valid            (wait_valid),
    .wait_ready            (wait_ready),
    .wait_entry_flat       (wait_entry_flat),
    .wait_groups_flat      (wait_groups_flat),
    .replay_start          (replay_start),
    .replay_domain         (replay_domain),
    .replay_groups         (replay_groups),
    .kind_flat             (kind_flat),
    .last_flat             (last_flat),
    .next_flat             (next_flat),
    .tail_flat             (tail_flat),
    .payload_ren           (payload_ren),
    .payload_raddr         (payload_raddr),
    .payload_rdata         (payload_rdata),
    .add_amount_flat       (add_amount_flat),
    .barrier_release       (barrier_release),
    .wait_load             (wait_load),
    .wait_load_entry_flat  (wait_load_entry_flat),
    .wait_load_groups_flat (wait_load_groups_flat),
    .wait_grant            (wait_grant),
    .release0_valid        (release0_valid),
    .release0_entry        (release0_entry),
    .release1_valid        (release1_valid),
    .release1_entry        (release1_entry),
    .push0_valid           (push0_valid),
    .push0_entry           (push0_entry),
    .push1_valid           (push1_valid),
    .push1_entry           (push1_entry),
    .stat_parked           (stat_parked)
  );

  // ---------------------------------------------------------------------------
  // Address generation
  // ---------------------------------------------------------------------------
  vmou_agen #(
    .ENTRIES (ENTRIES)
  ) u_agen (
    .core_clk           (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .push0_valid        (push0_valid),
    .push0_entry        (push0_entry),
    .push1_valid        (push1_valid),
    .push1_entry        (push1_entry),
    .kind_flat          (kind_flat),
    .domain_flat        (domain_flat),
    .last_flat          (last_flat),
    .payload_ren        (payload_ren),
    .payload_raddr      (payload_raddr),
    .payload_rdata      (payload_rdata),
    .record_ren         (record_ren),
    .record_upper       (record_upper),
    .record_raddr       (record_raddr),
    .replay_data_valid  (replay_data_valid),
    .replay_data_upper  (replay_data_upper),
    .replay_data_second (replay_data_second),
    .replay_tag0        (replay_tag0),
    .replay_tag1        (replay_tag1),
    .replay_take        (replay_take),
    .slot0_valid        (slot0_valid),
    .slot0_record       (slot0_record),
    .slot0_tag          (slot0_tag),
    .slot0_replay       (slot0_replay),
    .slot1_valid        (slot1_valid),
    .slot1_record       (slot1_record),
    .slot1_tag          (slot1_tag),
    .slot1_replay       (slot1_replay),
    .take0              (take0),
    .take1              (take1)
  );

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  vmou_issue u_issue (
    .core_clk       (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ls_iss0_credit (ls_iss0_credit),
    .ls_iss1_credit (ls_iss1_credit),
    .slot0_valid    (slot0_valid),
    .slot0_record   (slot0_record),
    .slot0_tag      (slot0_tag),
    .slot0_replay   (slot0_replay),
    .slot1_valid    (slot1_valid),
    .slot1_record   (slot1_record),
    .slot1_tag      (slot1_tag),
    .slot1_replay   (slot1_replay),
    .take0          (take0),
    .take1          (take1),
    .iss0_valid_q   (iss0_valid_q),
    .iss0_record_q  (ls_iss0_record),
    .iss0_tag_q     (ls_iss0_tag),
    .iss0_replay_q  (ls_iss0_replay),
    .iss1_valid_q   (iss1_valid_q),
    .iss1_record_q  (ls_iss1_record),
    .iss1_tag_q     (ls_iss1_tag),
    .iss1_replay_q  (ls_iss1_replay)
  );

  // ---------------------------------------------------------------------------
  // Completion and commit
  // ---------------------------------------------------------------------------
  vmou_commit #(
    .ENTRIES (ENTRIES)
  ) u_commit (
    .core_clk          (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .ls_cpl0_valid     (ls_cpl0_valid),
    .ls_cpl0_tag       (ls_cpl0_tag),
    .ls_cpl1_valid     (ls_cpl1_valid),
    .ls_cpl1_tag       (ls_cpl1_tag),
    .ls_visible_valid  (ls_visible_valid),
    .ls_visible_domain (ls_visible_domain),
    .cpl0_valid_q      (cpl0_valid_q),
    .cpl0_group_q      (cpl0_group_q),
    .cpl1_valid_q      (cpl1_valid_q),
    .cpl1_group_q      (cpl1_group_q),
    .sub0              (sub0),
    .sub1              (sub1),
    .commit_ready      (commit_ready),
    .mark              (mark),
    .entry_markable    (entry_markable),
    .s3_hit0           (lane0_hit),
    .s3_hit1           (lane1_hit),
    .next_flat         (next_flat),
    .has_next          (has_next),
    .kind_flat         (kind_flat),
    .alloc_valid       (i2_valid),
    .alloc_entry       (i2_entry),
    .alloc_domain      (i2_domain),
    .alloc_meta        (i2_meta),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .store_pending     (store_pending),
    .cm_valid_q        (cm_valid_q),
    .cm_entry_q        (cm_entry_q),
    .cm_tag_q          (cm_tag),
    .cm_kind_q         (cm_kind)
  );

  // ---------------------------------------------------------------------------
  // Replay
  // ---------------------------------------------------------------------------
  vmou_replay #(
    .ENTRIES (ENTRIES)
  ) u_replay (
    .core_clk     (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .replay_ready (replay_ready),
    .alloc_valid  (i2_valid),
    .alloc_entry  (i2_entry),
    .alloc_meta   (i2_meta),
    .start_q      (replay_start),
    .start_entry  (replay_entry),
    .start_domain (replay_domain),
    .start_groups (replay_groups),
    .rpl_valid_q  (rpl_valid_q),
    .rpl_entry_q  (ls_rpl_entry),
    .record_ren   (record_ren),
    .record_upper (record_upper),
    .record_raddr (record_raddr),
    .data_valid   (replay_data_valid),
    .data_upper   (replay_data_upper),
    .data_second  (replay_data_second),
    .data_tag0    (replay_tag0),
    .data_tag1    (replay_tag1),
    .data_take    (replay_take),
    .busy         (replay_busy)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  vmou_reg_port #(
    .ENTRIES (ENTRIES)
  ) u_reg_port (
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .core_clk            (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .rg_req              (rg_req),
    .rg_write            (rg_write),
    .rg_addr             (rg_addr),
    .rg_wdata            (rg_wdata),
    .rg_ack              (rg_ack),
    .rg_rdata            (rg_rdata),
    .ev_alloc            (ev_alloc),
    .ev_commit           (cm_valid_q),
    .ev_snoop_hit        (sn_hit_q),
    .ev_replay           (rpl_valid_q),
    .stat_in_use         (stat_in_use),
    .stat_hold           (hold_q),
    .stat_parked         (stat_parked),
    .stat_replay_pending (mark_pending | replay_busy),
    .stat_store_pending  (|store_pending),
    .stat_domain_count   (count_flat),
    .ctrl_intake_stop    (ctrl_intake_stop)
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  // Handshake and control outputs drop as soon as core_rst_n falls, ahead of
  // the synchronous reset of their flops.
  assign vi_ready      = vi_ready_q & core_rst_n;
  assign cm_valid      = cm_valid_q & core_rst_n;
  assign cm_entry      = cm_entry_q;
  assign sn_ack        = sn_ack_q & {2{core_rst_n}};
  assign sn_hit        = sn_hit_q & {2{core_rst_n}};
  assign ls_iss0_valid = iss0_valid_q & core_rst_n;
  assign ls_iss1_valid = iss1_valid_q & core_rst_n;
  assign ls_rpl_valid  = rpl_valid_q & core_rst_n;
  assign ls_hold       = hold_q & {DOMAINS{core_rst_n}};

endmodule
