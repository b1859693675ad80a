// =============================================================================
// vmou_entry_table.sv
// Per-entry state, done bits, marks and age links
// =============================================================================

module vmou_entry_table
  import vmou_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                   core_clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // op in I1, for the link look-ahead
  input  logic                   i1_valid,
  input  logic [2:0]             i1_domain,

  // allocation from I2
  input  logic                   alloc_valid,
  input  logic [5:0]             alloc_entry,
  input  logic [2:0]             alloc_kind,
  input  logic [2:0]             alloc_domain,
  input  logic [2:0]             alloc_last,
  input  logic                   alloc_access,
  input  logic                   alloc_markable,

  // completions at C1
  input  logic                   cpl0_valid,
  input  logic [8:0]             cpl0_tag,
  input  logic                   cpl1_valid,
  input  logic [8:0]             cpl1_tag,

  // snoop hits at S3
  input  logic [ENTRIES-1:0]     s3_hit0,
  input  logic [ENTRIES-1:0]     s3_hit1,

  // releases to address generation
  input  logic                   release0_valid,
  input  logic [5:0]             release0_entry,
  input  logic                   release1_valid,
  input  logic [5:0]             release1_entry,

  // replay start
  input  logic                   replay_start,
  input  logic [5:0]             replay_entry,

  // commit at K4
  input  logic                   free_valid,
  input  logic [5:0]             free_entry,
  input  logic [DOMAINS-1:0]     store_pending,

  output logic [ENTRIES-1:0]     entry_markable,
  output logic [ENTRIES-1:0]     commit_ready,
  output logic [ENTRIES-1:0]     replay_ready,
  output logic [ENTRIES-1:0]     mark,
  output logic [DOMAINS-1:0]     marked_any,
  output logic [DOMAINS-1:0]     s3_any,
  output logic                   mark_pending,
  output logic [3*ENTRIES-1:0]   kind_flat,
  output logic [3*ENTRIES-1:0]   domain_flat,
  output logic [3*ENTRIES-1:0]   last_flat,
  output logic [6*ENTRIES-1:0]   next_flat,
  output logic [ENTRIES-1:0]     has_next,
  output logic [6*DOMAINS-1:0]   tail_flat
);

  // ---------------------------------------------------------------------------
  // Per-domain tails
  // ---------------------------------------------------------------------------
  logic [5:0]         tail [DOMAINS];
  logic [DOMAINS-1:0] tail_valid;
  logic [DOMAINS-1:0] append;
  logic [DOMAINS-1:0] tail_leaves;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      append[d]      = alloc_valid & (alloc_domain == 3'(d));
      tail_leaves[d] = free_valid & tail_valid[d] & (free_entry == tail[d]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= append | (tail_valid & ~tail_leaves);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (append[d]) begin
        tail[d] <= alloc_entry;
      end
    end
  end

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      tail_flat[6*d +: 6] = tail[d];
    end
  end

  // The op in I1 will link behind the tail its domain has at the end of this
  // cycle, which is the op in I2 when both share a domain. Taking the target
  // a cycle early keeps the link gates behind a decode of flops. A tail that
  // commits meanwhile keeps a stale link, which nothing follows.
  logic       i1_behind_i2;
  logic [5:0] link_entry;
  logic       link_valid;

  assign i1_behind_i2 = alloc_valid & (alloc_domain == i1_domain);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= i1_valid & (i1_behind_i2 | (tail_valid[i1_domain] & ~tail_leaves[i1_domain]));
    end
  end

  always_ff @(posedge core_clk) begin
    link_entry <= i1_behind_i2 ? alloc_entry : tail[i1_domain];
  end

  // ---------------------------------------------------------------------------
  // Decoders
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] alloc_hit;
  logic [ENTRIES-1:0] link_hit;
  logic [ENTRIES-1:0] released_hit;
  logic [ENTRIES-1:0] replay_hit;
  logic [ENTRIES-1:0] free_hit;
  logic [ENTRIES-1:0] cpl0_entry_hit;
  logic [ENTRIES-1:0] cpl1_entry_hit;
  logic [GROUPS-1:0]  cpl0_group_hit;
  logic [GROUPS-1:0]  cpl1_group_hit;
  logic [GROUPS-1:0]  alloc_done;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      alloc_hit[e]      = alloc_valid & (alloc_entry == 6'(e));
      link_hit[e]       = link_valid & (link_entry == 6'(e));
      released_hit[e]   = (release0_valid & (release0_entry == 6'(e))) | (release1_valid & (release1_entry == 6'(e)));
      replay_hit[e]     = replay_start & (replay_entry == 6'(e));
      free_hit[e]       = free_valid & (free_entry == 6'(e));
      cpl0_entry_hit[e] = cpl0_valid & (cpl0_tag[TAG_ENTRY +: 6] == 6'(e));
      cpl1_entry_hit[e] = cpl1_valid & (cpl1_tag[TAG_ENTRY +: 6] == 6'(e));
    end
    for (int g = 0; g < GROUPS; g++) begin
      cpl0_group_hit[g] = cpl0_tag[TAG_GROUP +: 3] == 3'(g);
      cpl1_group_hit[g] = cpl1_tag[TAG_GROUP +: 3] == 3'(g);
      alloc_done[g]     = ~alloc_access | (3'(g) > alloc_last);
    end
  end

  // ---------------------------------------------------------------------------
  // Static fields, written at allocation
  // ---------------------------------------------------------------------------
  logic [2:0]         kind [ENTRIES];
  logic [2:0]         domain [ENTRIES];
  logic [2:0]         last [ENTRIES];
  logic [ENTRIES-1:0] markable;
  logic [5:0]         next_entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_static
    logic       static_clk;
    logic       link_clk;
    logic [2:0] kind_q;
    logic [2:0] domain_q;
    logic [2:0] last_q;
    logic       markable_q;
    logic [5:0] next_q;

    vmou_clock_gate u_static_gate (
      .clk         (core_clk),
      .enable      (alloc_hit[e]),
      .test_enable (scan_en),
      .gated_clk   (static_clk)
    );

    always_ff @(posedge static_clk) begin
      kind_q     <= alloc_kind;
      domain_q   <= alloc_domain;
      last_q     <= alloc_last;
      markable_q <= alloc_markable;
    end

    vmou_clock_gate u_link_gate (
      .clk         (core_clk),
      .enable      (link_hit[e]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      next_q <= alloc_entry;
    end

    assign kind[e]       = kind_q;
    assign domain[e]     = domain_q;
    assign last[e]       = last_q;
    assign markable[e]   = markable_q;
    assign next_entry[e] = next_q;
  end

  // ---------------------------------------------------------------------------
  // Dynamic state
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] released;
  logic [GROUPS-1:0]  done [ENTRIES];
  logic [ENTRIES-1:0] snoop_mark;

  logic [ENTRIES-1:0] protect_q;

  // A protected entry takes no mark, no sn_hit, no K4 cancel and no S3 term
  // of the drain test, so all of them read this one vector.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_markable[e] = valid[e] & markable[e] & ~protect_q[e];
      snoop_mark[e]     = (s3_hit0[e] | s3_hit1[e]) & entry_markable[e];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      valid    <= '0;
      released <= '0;
      mark     <= '0;
      has_next <= '0;
    end else begin
      valid    <= alloc_hit | (valid & ~free_hit);
      released <= (released & ~alloc_hit) | released_hit;
      // A hit in the cycle of the replay start wins, so it replays once more.
      mark     <= ~alloc_hit & ((mark & ~replay_hit) | snoop_mark);
      has_next <= ~alloc_hit & (has_next | link_hit);
    end
  end

  // Done bits of missing groups stay set, so an entry is done when all eight are.
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_hit[e]) begin
        done[e] <= alloc_done;
      end else if (replay_hit[e]) begin
        for (int g = 0; g < GROUPS; g++) begin
          done[e][g] <= 3'(g) > last[e];
        end
      end else begin
        done[e] <= done[e] | ({GROUPS{cpl0_entry_hit[e]}} & cpl0_group_hit) | ({GROUPS{cpl1_entry_hit[e]}} & cpl1_group_hit);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readiness and per-domain summaries
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] all_done;
  logic [DOMAINS-1:0] domain_is [ENTRIES];
  logic [ENTRIES-1:0] ordered;
  logic [ENTRIES-1:0] visible_wait;

  // A fence, release or reserved kind waits for the stores of its domain to
  // become visible.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int d = 0; d < DOMAINS; d++) begin
        domain_is[e][d] = domain[e] == 3'(d);
      end
      all_done[e]     = &done[e];
      ordered[e]      = (kind[e] == KIND_FENCE) | (kind[e] >= KIND_RELEASE);
      visible_wait[e] = ordered[e] & |(domain_is[e] & store_pending);
      commit_ready[e] = valid[e] & released[e] & all_done[e] & ~mark[e] & ~visible_wait[e];
      replay_ready[e] = valid[e] & mark[e] & all_done[e];
    end
  end

  // Only released entries count here: a marked op still parked behind the
  // barrier must not keep that barrier up.
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      marked_any[d] = 1'b0;
      s3_any[d]     = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        marked_any[d] = marked_any[d] | (mark[e] & released[e] & domain_is[e][d]);
        s3_any[d]     = s3_any[d] | (snoop_mark[e] & released[e] & domain_is[e][d]);
      end
    end
  end

  assign mark_pending = |mark;

  // ---------------------------------------------------------------------------
  // Oldest entry of each domain
  // ---------------------------------------------------------------------------
  // An entry is the oldest of its domain from allocation into a domain whose
  // last entry is gone or commits in that cycle, or from the commit of the
  // entry ahead of it. A commit cancelled in K4 frees nothing, so it moves
  // nothing here.
  logic [ENTRIES-1:0] oldest;
  logic               alloc_oldest;
  logic               free_has_next;
  logic [5:0]         free_next;
  logic [ENTRIES-1:0] successor_hit;

  assign alloc_oldest  = ~tail_valid[alloc_domain] | tail_leaves[alloc_domain];
  assign free_has_next = has_next[free_entry];
  assign free_next     = next_entry[free_entry];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      successor_hit[e] = free_valid & free_has_next & (free_next == 6'(e));
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      oldest <= '0;
    end else begin
      oldest <= (alloc_hit & {ENTRIES{alloc_oldest}}) | (~alloc_hit & (oldest | successor_hit));
    end
  end

  // ---------------------------------------------------------------------------
  // Protection of the oldest load or acquire
  // ---------------------------------------------------------------------------
  // Registered, so S3 judges a hit on the oldest flag of the previous cycle.
  // The oldest entry takes no new mark even while it is marked: the mark it
  // already holds stays for K4 and the replay, and its reissue then runs
  // protected, so it replays at most once more. An op allocated into an empty
  // domain is protected from the next cycle, a cycle before its oldest flag
  // could do it. A domain whose last entry commits in the allocation cycle
  // does not count as empty, because that commit reaches the pins a cycle
  // later.
  logic alloc_protected;

  assign alloc_protected = alloc_markable & ~tail_valid[alloc_domain];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      protect_q <= '0;
    end else begin
      protect_q <= (alloc_hit & {ENTRIES{alloc_protected}}) | (~alloc_hit & valid & markable & oldest);
    end
  end

  // ---------------------------------------------------------------------------
  // Flattened fields for the lookups
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      kind_flat[3*e +: 3]   = kind[e];
      domain_flat[3*e +: 3] = domain[e];
      last_flat[3*e +: 3]   = last[e];
      next_flat[6*e +: 6]   = next_entry[e];
    end
  end

endmodule
