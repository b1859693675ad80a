// =============================================================================
// vmou_fence_queue.sv
// Parked ops, release arbitration, op payload macros
// =============================================================================

module vmou_fence_queue
  import vmou_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                   core_clk,
  input  logic                   rst,

  // op in I2
  input  logic                   i2_valid,
  input  logic [5:0]             i2_entry,
  input  logic [2:0]             i2_kind,
  input  logic [2:0]             i2_domain,
  input  logic [2:0]             i2_last,
  input  logic [3:0]             i2_groups,
  input  logic                   i2_access,
  input  logic                   i2_barrier,
  input  logic                   i2_release,
  input  logic [127:0]           i2_payload,

  // domain state
  input  logic [DOMAINS-1:0]     block_q,
  input  logic [DOMAINS-1:0]     wait_valid,
  input  logic [DOMAINS-1:0]     wait_ready,
  input  logic [6*DOMAINS-1:0]   wait_entry_flat,
  input  logic [4*DOMAINS-1:0]   wait_groups_flat,

  // replay start, which owns the add input of its domain this cycle
  input  logic                   replay_start,
  input  logic [2:0]             replay_domain,
  input  logic [3:0]             replay_groups,

  // entry table
  input  logic [3*ENTRIES-1:0]   kind_flat,
  input  logic [3*ENTRIES-1:0]   last_flat,
  input  logic [6*ENTRIES-1:0]   next_flat,
  input  logic [6*DOMAINS-1:0]   tail_flat,

  // payload read by address generation
  input  logic                   payload_ren,
  input  logic [5:0]             payload_raddr,
  output logic [127:0]           payload_rdata,

  // domain updates
  output logic [4*DOMAINS-1:0]   add_amount_flat,
  output logic [DOMAINS-1:0]     barrier_release,
  output logic [DOMAINS-1:0]     wait_load,
  output logic [6*DOMAINS-1:0]   wait_load_entry_flat,
  output logic [4*DOMAINS-1:0]   wait_load_groups_flat,
  output logic [DOMAINS-1:0]     wait_grant,

  // releases: port 0 serves waiting and parked ops, port 1 the op in I2
  output logic                   release0_valid,
  output logic [5:0]             release0_entry,
  output logic                   release1_valid,
  output logic [5:0]             release1_entry,
  output logic                   push0_valid,
  output logic [5:0]             push0_entry,
  output logic                   push1_valid,
  output logic [5:0]             push1_entry,

  output logic [DOMAINS-1:0]     stat_parked
);

  // ---------------------------------------------------------------------------
  // Payload macros, written at allocation
  // ---------------------------------------------------------------------------
  vmou_ram_64x64 u_payload_low (
    .clk   (core_clk),
    .ren   (payload_ren),
    .raddr (payload_raddr),
    .rdata (payload_rdata[63:0]),
    .wen   (i2_valid),
    .waddr (i2_entry),
    .wdata (i2_payload[63:0])
  );

  vmou_ram_64x64 u_payload_high (
    .clk   (core_clk),
    .ren   (payload_ren),
    .raddr (payload_raddr),
    .rdata (payload_rdata[127:64]),
    .wen   (i2_valid),
    .waddr (i2_entry),
    .wdata (i2_payload[127:64])
  );

  // ---------------------------------------------------------------------------
  // Per-domain parked lists
  // ---------------------------------------------------------------------------
  // Parked ops of a domain are always its youngest, so the list is the age
  // list from the parked head to the domain tail.
  logic [DOMAINS-1:0] any_parked;
  logic [5:0]         park_head [DOMAINS];
  logic [5:0]         tail [DOMAINS];

  // Kind and last group of each parked head, kept beside the head so the
  // leaving op needs no lookup by entry.
  logic [2:0]         head_kind [DOMAINS];
  logic [2:0]         head_last [DOMAINS];

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      tail[d] = tail_flat[6*d +: 6];
    end
  end

  // ---------------------------------------------------------------------------
  // Leaving stage: a parked op chosen last cycle
  // ---------------------------------------------------------------------------
  logic               leave_valid;
  logic [2:0]         leave_domain;
  logic [5:0]         leave_entry;
  logic               leave_is_release;
  logic               leave_access;
  logic               leave_barrier;
  logic [3:0]         leave_groups;
  logic [5:0]         leave_next;
  logic [DOMAINS-1:0] leave_domain_hit;
  logic [DOMAINS-1:0] replay_domain_hit;

  assign leave_next = next_flat[6*leave_entry +: 6];

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      leave_domain_hit[d]  = leave_valid & (leave_domain == 3'(d));
      replay_domain_hit[d] = replay_start & (replay_domain == 3'(d));
    end
  end

  // ---------------------------------------------------------------------------
  // Port 0: a waiting release first, else the leaving parked op
  // ---------------------------------------------------------------------------
  logic [DOMAINS-1:0] wait_candidates;
  logic               wait_any;
  logic [2:0]         wait_pick;
  logic               leave_apply;
  logic               leave_to_wait;
  logic               leave_released;

  assign wait_candidates = wait_ready & ~replay_domain_hit;
  assign wait_any        = |wait_candidates;
  assign wait_grant      = lowest_one8(wait_candidates);
  assign wait_pick       = encode8(wait_grant);

  assign leave_apply    = leave_valid & ~wait_any & ~replay_domain_hit[leave_domain];
  assign leave_to_wait  = leave_apply & leave_is_release;
  assign leave_released = leave_apply & ~leave_is_release;

  logic [2:0] port0_domain;
  logic [3:0] port0_groups;
  logic       port0_barrier;
  logic       port0_push;

  assign release0_valid = wait_any | leave_released;
  assign release0_entry = wait_any ? wait_entry_flat[6*wait_pick +: 6] : leave_entry;
  assign port0_domain   = wait_any ? wait_pick : leave_domain;
  assign port0_groups   = wait_any ? wait_groups_flat[4*wait_pick +: 4] : leave_groups;
  assign port0_barrier  = ~wait_any & leave_barrier;
  assign port0_push     = wait_any | leave_access;
  assign push0_valid    = release0_valid & port0_push;
  assign push0_entry    = release0_entry;

  // ---------------------------------------------------------------------------
  // Port 1: the op in I2, parked behind any older op still held
  // ---------------------------------------------------------------------------
  logic i2_held;
  logic i2_park;
  logic i2_to_wait;

  assign i2_held    = block_q[i2_domain] | wait_valid[i2_domain] | any_parked[i2_domain] | leave_domain_hit[i2_domain] | replay_domain_hit[i2_domain];
  assign i2_park    = i2_valid & i2_held;
  assign i2_to_wait = i2_valid & ~i2_held & i2_release;

  assign release1_valid = i2_valid & ~i2_held & ~i2_release;
  assign release1_entry = i2_entry;
  assign push1_valid    = release1_valid & i2_access;
  assign push1_entry    = i2_entry;

  // ---------------------------------------------------------------------------
  // Domain updates
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      add_amount_flat[4*d +: 4] = ({4{release0_valid & (port0_domain == 3'(d))}} & port0_groups)
                                | ({4{release1_valid & (i2_domain == 3'(d))}} & i2_groups)
                                | ({4{replay_domain_hit[d]}} & replay_groups);
      barrier_release[d]        = (release0_valid & port0_barrier & (port0_domain == 3'(d)))
                                | (release1_valid & i2_barrier & (i2_domain == 3'(d)));
      wait_load[d]              = (i2_to_wait & (i2_domain == 3'(d))) | (leave_to_wait & leave_domain_hit[d]);
      wait_load_entry_flat[6*d +: 6]  = leave_to_wait & leave_domain_hit[d] ? leave_entry : i2_entry;
      wait_load_groups_flat[4*d +: 4] = leave_to_wait & leave_domain_hit[d] ? leave_groups : i2_groups;
    end
  end

  // ---------------------------------------------------------------------------
  // Parked list heads
  // ---------------------------------------------------------------------------
  logic [DOMAINS-1:0] park_in;
  logic [DOMAINS-1:0] park_out;
  logic               leave_was_tail;

  assign leave_was_tail = leave_entry == tail[leave_domain];

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      park_in[d]  = i2_park & (i2_domain == 3'(d));
      park_out[d] = leave_apply & leave_domain_hit[d];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      any_parked <= '0;
    end else begin
      for (int d = 0; d < DOMAINS; d++) begin
        if (park_out[d]) begin
          any_parked[d] <= park_in[d] | ~leave_was_tail;
        end else if (park_in[d]) begin
          any_parked[d] <= 1'b1;
        end
      end
    end
  end

  // The link behind the leaving op is only written when the op in I2 appends,
  // so a tail that leaves hands the head to that op directly.
  always_ff @(posedge core_clk) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (park_out[d] && !leave_was_tail) begin
        park_head[d] <= leave_next;
        head_kind[d] <= kind_flat[3*leave_next +: 3];
        head_last[d] <= last_flat[3*leave_next +: 3];
      end else if (park_in[d] && (park_out[d] || !any_parked[d])) begin
        park_head[d] <= i2_entry;
        head_kind[d] <= i2_kind;
        head_last[d] <= i2_last;
      end
    end
  end

  assign stat_parked = any_parked;

  // ---------------------------------------------------------------------------
  // Leave pick
  // ---------------------------------------------------------------------------
  // A domain leaves at most every other cycle: its head is only advanced when
  // the chosen op is applied.
  logic [DOMAINS-1:0] leave_candidates;
  logic [DOMAINS-1:0] leave_grant;
  logic [2:0]         leave_pick;
  logic               leave_free;
  logic [2:0]         leave_last_grant;

  assign leave_candidates = any_parked & ~block_q & ~wait_valid & ~leave_domain_hit;
  assign leave_free       = ~leave_valid | leave_apply;
  assign leave_grant      = round_robin8(leave_candidates, leave_last_grant);
  assign leave_pick       = encode8(leave_grant);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      leave_valid      <= 1'b0;
      leave_last_grant <= '0;
    end else if (leave_free) begin
      leave_valid      <= |leave_candidates;
      leave_last_grant <= |leave_candidates ? leave_pick : leave_last_grant;
    end
  end

  logic [2:0] pick_kind;
  logic [2:0] pick_last;
  logic       pick_release;
  logic       pick_access;

  assign pick_kind    = head_kind[leave_pick];
  assign pick_last    = head_last[leave_pick];
  assign pick_release = pick_kind == KIND_RELEASE;
  assign pick_access  = (pick_kind == KIND_LOAD) | (pick_kind == KIND_STORE) | (pick_kind == KIND_ACQUIRE) | pick_release;

  always_ff @(posedge core_clk) begin
    if (leave_free) begin
      leave_domain     <= leave_pick;
      leave_entry      <= park_head[leave_pick];
      leave_access     <= pick_access;
      leave_barrier    <= ~pick_access | (pick_kind == KIND_ACQUIRE);
      leave_is_release <= pick_release;
      leave_groups     <= pick_access ? {1'b0, pick_last} + 4'd1 : 4'd0;
    end
  end

endmodule
