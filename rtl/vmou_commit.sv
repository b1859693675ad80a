// =============================================================================
// vmou_commit.sv
// Completion register, in-order commit per domain
// =============================================================================

module vmou_commit
  import vmou_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                   core_clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // completions from the LSU
  input  logic                   ls_cpl0_valid,
  input  logic [11:0]            ls_cpl0_tag,
  input  logic                   ls_cpl1_valid,
  input  logic [11:0]            ls_cpl1_tag,

  // visibility reports from the LSU
  input  logic                   ls_visible_valid,
  input  logic [2:0]             ls_visible_domain,

  // C1
  output logic                   cpl0_valid_q,
  output logic [8:0]             cpl0_group_q,
  output logic                   cpl1_valid_q,
  output logic [8:0]             cpl1_group_q,
  output logic [DOMAINS-1:0]     sub0,
  output logic [DOMAINS-1:0]     sub1,

  // entry table
  input  logic [ENTRIES-1:0]     commit_ready,
  input  logic [ENTRIES-1:0]     mark,
  input  logic [ENTRIES-1:0]     entry_markable,
  input  logic [ENTRIES-1:0]     s3_hit0,
  input  logic [ENTRIES-1:0]     s3_hit1,
  input  logic [6*ENTRIES-1:0]   next_flat,
  input  logic [ENTRIES-1:0]     has_next,
  input  logic [3*ENTRIES-1:0]   kind_flat,

  // allocation from I2
  input  logic                   alloc_valid,
  input  logic [5:0]             alloc_entry,
  input  logic [2:0]             alloc_domain,
  input  logic [63:0]            alloc_meta,

  // K4
  output logic                   free_valid,
  output logic [5:0]             free_entry,

  // domains with a committed store or release not yet visible
  output logic [DOMAINS-1:0]     store_pending,

  output logic                   cm_valid_q,
  output logic [5:0]             cm_entry_q,
  output logic [22:0]            cm_tag_q,
  output logic [2:0]             cm_kind_q
);

  // ---------------------------------------------------------------------------
  // Completion register (C1)
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cpl0_valid_q <= 1'b0;
      cpl1_valid_q <= 1'b0;
    end else begin
      cpl0_valid_q <= ls_cpl0_valid;
      cpl1_valid_q <= ls_cpl1_valid;
    end
  end

  logic [11:0] cpl0_tag_q;
  logic [11:0] cpl1_tag_q;

  always_ff @(posedge core_clk) begin
    cpl0_tag_q <= ls_cpl0_tag;
    cpl1_tag_q <= ls_cpl1_tag;
  end

  // Entry and group index of each completion, for the done bits
  assign cpl0_group_q = cpl0_tag_q[8:0];
  assign cpl1_group_q = cpl1_tag_q[8:0];

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      sub0[d] = cpl0_valid_q & (cpl0_tag_q[TAG_DOMAIN +: 3] == 3'(d));
      sub1[d] = cpl1_valid_q & (cpl1_tag_q[TAG_DOMAIN +: 3] == 3'(d));
    end
  end

  // ---------------------------------------------------------------------------
  // Domain heads
  // ---------------------------------------------------------------------------
  // Each domain keeps its oldest unselected entry and that entry's readiness
  // as of the last cycle. The link behind every head and the readiness of the
  // entry it leads to are looked up in parallel, so a domain can commit in
  // consecutive cycles. A readiness one cycle old is safe: only a mark, or for
  // a fence or release a store of its domain committing, takes it back, and
  // K4 checks both again.
  logic [5:0]         head [DOMAINS];
  logic [DOMAINS-1:0] head_valid;
  logic [DOMAINS-1:0] head_ready_q;
  logic [DOMAINS-1:0] head_ready_now;
  logic [5:0]         head_next [DOMAINS];
  logic [DOMAINS-1:0] head_has_next;
  logic [DOMAINS-1:0] next_ready_now;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      head_ready_now[d] = 1'b0;
      head_has_next[d]  = 1'b0;
      head_next[d]      = '0;
      next_ready_now[d] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (head[d] == 6'(e)) begin
          head_ready_now[d] = commit_ready[e];
          head_has_next[d]  = has_next[e];
          head_next[d]      = next_flat[6*e +: 6];
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (head_next[d] == 6'(e)) begin
          next_ready_now[d] = commit_ready[e];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Selection (K1)
  // ---------------------------------------------------------------------------
  logic [DOMAINS-1:0] pick_request;
  logic [DOMAINS-1:0] pick_grant;
  logic [2:0]         pick_domain;
  logic               pick_valid;
  logic [5:0]         pick_entry;
  logic [2:0]         last_grant;

  assign pick_request = head_valid & head_ready_q;
  assign pick_grant   = round_robin8(pick_request, last_grant);
  assign pick_valid   = |pick_request;
  assign pick_domain  = encode8(pick_grant);

  always_comb begin
    pick_entry = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      pick_entry = pick_entry | ({6{pick_grant[d]}} & head[d]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      last_grant <= '0;
    end else if (pick_valid) begin
      last_grant <= pick_domain;
    end
  end

  // ---------------------------------------------------------------------------
  // K2 to K4
  // ---------------------------------------------------------------------------
  logic       k2_valid;
  logic [2:0] k2_domain;
  logic [5:0] k2_entry;
  logic       k3_valid;
  logic [2:0] k3_domain;
  logic [5:0] k3_entry;
  logic       k4_valid;
  logic [2:0] k4_domain;
  logic [5:0] k4_entry;
  logic       k4_store;
  logic       k4_visible_wait;

  // K4 sees the marks of every invalidation up to the selection cycle minus one
  // and the S3 hits of the one that arrived in the selection cycle.
  logic [ENTRIES-1:0] cancel_vector;
  logic               k4_cancel;
  logic               drop;
  logic               commit;
  logic [DOMAINS-1:0] drop_domain;
  logic [DOMAINS-1:0] append;

  // A fence or release is also cancelled while a store of its domain is not
  // yet visible, a flag prepared in K3.
  assign cancel_vector = mark | ((s3_hit0 | s3_hit1) & entry_markable);
  assign k4_cancel     = cancel_vector[k4_entry] | k4_visible_wait;
  assign drop          = k4_valid & k4_cancel;
  assign commit        = k4_valid & ~k4_cancel;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      k2_valid <= 1'b0;
      k3_valid <= 1'b0;
      k4_valid <= 1'b0;
    end else begin
      k2_valid <= pick_valid & ~|(pick_grant & drop_domain);
      k3_valid <= k2_valid & ~(drop & (k2_domain == k4_domain));
      k4_valid <= k3_valid & ~(drop & (k3_domain == k4_domain));
    end
  end

  always_ff @(posedge core_clk) begin
    k2_domain <= pick_domain;
    k2_entry  <= pick_entry;
    k3_domain <= k2_domain;
    k3_entry  <= k2_entry;
    k4_domain <= k3_domain;
    k4_entry  <= k3_entry;
  end

  // ---------------------------------------------------------------------------
  // Head update
  // ---------------------------------------------------------------------------
  // A dropped entry is the oldest of its domain again; every younger selection
  // of that domain was dropped with it.
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      drop_domain[d] = drop & (k4_domain == 3'(d));
      append[d]      = alloc_valid & (alloc_domain == 3'(d));
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      head_valid   <= '0;
      head_ready_q <= '0;
    end else begin
      for (int d = 0; d < DOMAINS; d++) begin
        if (drop_domain[d]) begin
          head_valid[d]   <= 1'b1;
          head_ready_q[d] <= 1'b0;
        end else if (pick_grant[d]) begin
          head_valid[d]   <= head_has_next[d] | append[d];
          head_ready_q[d] <= head_has_next[d] & next_ready_now[d];
        end else if (!head_valid[d]) begin
          head_valid[d]   <= append[d];
          head_ready_q[d] <= 1'b0;
        end else begin
          head_ready_q[d] <= head_ready_now[d];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (drop_domain[d]) begin
        head[d] <= k4_entry;
      end else if (pick_grant[d]) begin
        head[d] <= head_has_next[d] ? head_next[d] : alloc_entry;
      end else if (!head_valid[d]) begin
        head[d] <= alloc_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stores not yet visible
  // ---------------------------------------------------------------------------
  // Each domain counts its committed stores and releases until the LSU
  // reports them visible. A commit reaches the count from K5, one cycle after
  // K4, so that the late cancel drives only one flop here. K5 is read
  // together with the count, which therefore behaves as if raised at K4.
  logic               visible_valid_q;
  logic [2:0]         visible_domain_q;
  logic               k5_valid;
  logic [2:0]         k5_domain;
  logic [6:0]         pending_count [DOMAINS];
  logic [DOMAINS-1:0] pending_nonzero;
  logic [DOMAINS-1:0] pending_next;
  logic [DOMAINS-1:0] pending_add;
  logic [DOMAINS-1:0] pending_sub;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      visible_valid_q <= 1'b0;
      k5_valid        <= 1'b0;
    end else begin
      visible_valid_q <= ls_visible_valid;
      k5_valid        <= commit & k4_store;
    end
  end

  always_ff @(posedge core_clk) begin
    visible_domain_q <= ls_visible_domain;
    k5_domain        <= k4_domain;
  end

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      pending_add[d] = k5_valid & (k5_domain == 3'(d));
      pending_sub[d] = visible_valid_q & (visible_domain_q == 3'(d));
      if (pending_add[d] && !pending_sub[d]) begin
        pending_next[d] = 1'b1;
      end else if (pending_sub[d] && !pending_add[d]) begin
        pending_next[d] = pending_count[d][6:1] != 6'd0;
      end else begin
        pending_next[d] = pending_nonzero[d];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      pending_nonzero <= '0;
      for (int d = 0; d < DOMAINS; d++) begin
        pending_count[d] <= '0;
      end
    end else begin
      pending_nonzero <= pending_next;
      for (int d = 0; d < DOMAINS; d++) begin
        if (pending_add[d] && !pending_sub[d]) begin
          pending_count[d] <= pending_count[d] + 7'd1;
        end else if (pending_sub[d] && !pending_add[d]) begin
          pending_count[d] <= pending_count[d] - 7'd1;
        end
      end
    end
  end

  assign store_pending = pending_nonzero | pending_add;

  // ---------------------------------------------------------------------------
  // K4 kind flags
  // ---------------------------------------------------------------------------
  // The kind is looked up in K2 from the entry table's flops, as the
  // metadata read lands late in K4. A store of the same domain now in K4 is
  // counted by the next cycle if it commits, and takes the op in K3 with it
  // if it is cancelled.
  logic [2:0] k2_kind;
  logic       k3_store;
  logic       k3_ordered;
  logic       k3_behind_store;

  assign k2_kind         = kind_flat[3*k2_entry +: 3];
  assign k3_behind_store = k4_valid & k4_store & (k4_domain == k3_domain);

  always_ff @(posedge core_clk) begin
    k3_store        <= (k2_kind == KIND_STORE) | (k2_kind == KIND_RELEASE);
    k3_ordered      <= (k2_kind == KIND_FENCE) | (k2_kind >= KIND_RELEASE);
    k4_store        <= k3_store;
    k4_visible_wait <= k3_ordered & (pending_next[k3_domain] | k3_behind_store);
  end

  // ---------------------------------------------------------------------------
  // Metadata A, read at K3
  // ---------------------------------------------------------------------------
  // Only some fields of the metadata word are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] meta_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  vmou_ram_64x64 u_meta_a (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ren         (k3_valid),
    .raddr       (k3_entry),
    .rdata       (meta_rdata),
    .wen         (alloc_valid),
    .waddr       (alloc_entry),
    .wdata       (alloc_meta)
  );

  // ---------------------------------------------------------------------------
  // Commit output
  // ---------------------------------------------------------------------------
  assign free_valid = commit;
  assign free_entry = k4_entry;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cm_valid_q <= 1'b0;
    end else begin
      cm_valid_q <= commit;
    end
  end

  logic cm_clk;

  vmou_clock_gate u_cm_gate (
    .clk         (core_clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (cm_clk)
  );

  always_ff @(posedge cm_clk) begin
    cm_entry_q <= k4_entry;
    cm_tag_q   <= meta_rdata[META_OPTAG +: 23];
    cm_kind_q  <= meta_rdata[META_KIND +: 3];
  end

endmodule
