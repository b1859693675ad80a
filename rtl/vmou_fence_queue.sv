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
  input  logic                   scan_en,

  // staging credits returned by the LSU
  input  logic [1:0]             ls_stage_credit,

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
    .clk         (core_clk),
    .test_enable (scan_en),
    .ren         (payload_ren),
    .raddr       (payload_raddr),
    .rdata       (payload_rdata[63:0]),
    .wen         (i2_valid),
    .waddr       (i2_entry),
    .wdata       (i2_payload[63:0])
  );

  vmou_ram_64x64 u_payload_high (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ren         (payload_ren),
    .raddr       (payload_raddr),
    .rdata       (payload_rdata[127:64]),
    .wen         (i2_valid),
    .waddr       (i2_entry),
    .wdata       (i2_payload[127:64])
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
  logic               leave_store;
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
  // Staging credits
  // ---------------------------------------------------------------------------
  // A store or release takes the staging credits of all its groups when it is
  // released to address generation. A credit returned last cycle is usable
  // at once. Beside the count, flops hold whether it reaches 1 to 24, so each
  // fit test is a short pick from flops.
  logic [1:0]  stage_credit_q;
  logic [6:0]  stage_count;
  logic [24:1] stage_room;
  logic [24:0] count_reaches;
  logic        credit_one;
  logic        credit_two;
  logic [24:0] free_reaches;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage_credit_q <= 2'b00;
    end else begin
      stage_credit_q <= ls_stage_credit;
    end
  end

  assign count_reaches = {stage_room, 1'b1};
  assign credit_one    = stage_credit_q[0] | stage_credit_q[1];
  assign credit_two    = stage_credit_q[0] & stage_credit_q[1];

  always_comb begin
    free_reaches[0] = 1'b1;
    free_reaches[1] = count_reaches[1] | credit_one;
    for (int k = 2; k <= 24; k++) begin
      free_reaches[k] = count_reaches[k] | (credit_one & count_reaches[k-1]) | (credit_two & count_reaches[k-2]);
    end
  end

  // ---------------------------------------------------------------------------
  // Staging claim
  // ---------------------------------------------------------------------------
  // The claim keeps the credits of the op it was taken for as a floor: a store
  // or release of another domain is released only if the credits left after
  // it still cover the claim. The floor is applied by shifting the fit vector
  // by the claimed groups, from flops, before any late decision.
  logic               claim_valid;
  logic [2:0]         claim_domain;
  logic [2:0]         claim_last;
  logic [DOMAINS-1:0] claim_other;
  logic [16:0]        floor_reaches;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      claim_other[d] = claim_valid & (claim_domain != 3'(d));
    end
    for (int k = 0; k <= 16; k++) begin
      floor_reaches[k] = free_reaches[k + 1 + int'(claim_last)];
    end
  end

  // ---------------------------------------------------------------------------
  // Port 0: a waiting release first, else the leaving parked op
  // ---------------------------------------------------------------------------
  logic [DOMAINS-1:0] wait_short;
  logic [DOMAINS-1:0] wait_fits;
  logic [DOMAINS-1:0] wait_refused;
  logic [DOMAINS-1:0] wait_candidates;
  logic               wait_any;
  logic [2:0]         wait_pick;
  logic               leave_fits;
  logic               leave_go;
  logic               leave_refused;
  logic               leave_apply;
  logic               leave_to_wait;
  logic               leave_released;

  // A refusal only matters while no claim is held, so it is judged without
  // the floor, which keeps the shift off the claim update.
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      wait_short[d] = ~free_reaches[{1'b0, wait_groups_flat[4*d +: 4]}];
      wait_fits[d]  = claim_other[d] ? floor_reaches[{1'b0, wait_groups_flat[4*d +: 4]}] : ~wait_short[d];
    end
  end

  assign wait_refused    = wait_ready & ~replay_domain_hit & wait_short;
  assign wait_candidates = wait_ready & ~replay_domain_hit & wait_fits;
  assign wait_any        = |wait_candidates;
  assign wait_grant      = lowest_one8(wait_candidates);
  assign wait_pick       = encode8(wait_grant);

  // A leaving store that no longer fits, or no longer clears a claim taken
  // since its pick, stays the head of its list and frees the leaving stage.
  assign leave_fits     = claim_other[leave_domain] ? floor_reaches[{1'b0, leave_groups}] : free_reaches[{1'b0, leave_groups}];
  assign leave_go       = leave_valid & ~wait_any & ~replay_domain_hit[leave_domain];
  assign leave_refused  = leave_go & leave_store & ~leave_fits;
  assign leave_apply    = leave_go & ~leave_refused;
  assign leave_to_wait  = leave_apply & leave_is_release;
  assign leave_released = leave_apply & ~leave_is_release;

  logic [2:0] port0_domain;
  logic [3:0] port0_groups;
  logic       port0_barrier;
  logic       port0_push;
  logic       port0_staged;

  assign release0_valid = wait_any | leave_released;
  assign release0_entry = wait_any ? wait_entry_flat[6*wait_pick +: 6] : leave_entry;
  assign port0_domain   = wait_any ? wait_pick : leave_domain;
  assign port0_groups   = wait_any ? wait_groups_flat[4*wait_pick +: 4] : leave_groups;
  assign port0_barrier  = ~wait_any & leave_barrier;
  assign port0_push     = wait_any | leave_access;
  assign port0_staged   = wait_any | (leave_apply & leave_store);
  assign push0_valid    = release0_valid & port0_push;
  assign push0_entry    = release0_entry;

  // ---------------------------------------------------------------------------
  // Port 1: the op in I2, parked behind any older op still held
  // ---------------------------------------------------------------------------
  // Port 0 has the credits first. Rather than wait for its late decision, a
  // store here leaves 8 credits spare whenever a release waits in any domain
  // or the leaving stage holds a store. The claim test needs no domain: the
  // claiming domain has an op waiting or parked, so its op here is held.
  logic i2_store;
  logic port0_may_stage;
  logic i2_fits;
  logic i2_refused;
  logic i2_held;
  logic i2_park;
  logic i2_to_wait;

  assign i2_store        = i2_kind == KIND_STORE;
  assign port0_may_stage = (|wait_valid) | (leave_valid & leave_store);

  logic [4:0] i2_need;
  logic [4:0] i2_need_spare;

  assign i2_need       = {2'b00, i2_last} + 5'd1;
  assign i2_need_spare = {2'b00, i2_last} + 5'd9;

  always_comb begin
    case ({claim_valid, port0_may_stage})
      2'b00:   i2_fits = free_reaches[i2_need];
      2'b01:   i2_fits = free_reaches[i2_need_spare];
      2'b10:   i2_fits = floor_reaches[i2_need];
      default: i2_fits = floor_reaches[i2_need_spare];
    endcase
  end

  assign i2_refused      = i2_store & ~i2_fits;

  assign i2_held    = block_q[i2_domain] | wait_valid[i2_domain] | any_parked[i2_domain] | leave_domain_hit[i2_domain] | replay_domain_hit[i2_domain];
  assign i2_park    = i2_valid & (i2_held | i2_refused);
  assign i2_to_wait = i2_valid & ~i2_held & i2_release;

  assign release1_valid = i2_valid & ~i2_held & ~i2_refused & ~i2_release;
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

  // A store at the head is not picked while the credits of the last cycle,
  // less any claim of another domain, fell short of the store then at the
  // head. The fit test is registered to keep it off the pick, so a store that
  // is short again when it would leave is refused there. A release at the
  // head takes its credits later, from the waiting register.
  logic [DOMAINS-1:0] head_eligible;
  logic [DOMAINS-1:0] head_store;
  logic [DOMAINS-1:0] head_short;
  logic [DOMAINS-1:0] head_fits;
  logic [DOMAINS-1:0] head_refused;
  logic [DOMAINS-1:0] head_held;
  logic [DOMAINS-1:0] head_short_q;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      head_store[d] = head_kind[d] == KIND_STORE;
      head_short[d] = ~free_reaches[{2'b00, head_last[d]} + 5'd1];
      head_fits[d]  = claim_other[d] ? floor_reaches[{2'b00, head_last[d]} + 5'd1] : ~head_short[d];
    end
  end

  assign head_held = any_parked & head_store & ~head_fits;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      head_short_q <= '0;
    end else begin
      head_short_q <= head_held;
    end
  end

  assign head_eligible    = any_parked & ~block_q & ~wait_valid & ~leave_domain_hit;
  assign head_refused     = head_eligible & head_store & head_short;
  assign leave_candidates = head_eligible & ~(head_store & head_short_q);
  assign leave_free       = ~leave_valid | leave_go;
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

  // Group counts are formed per head, in parallel with the pick, not after it.
  logic [3:0] head_groups [DOMAINS];

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      head_groups[d] = (head_kind[d] == KIND_FENCE) | (head_kind[d] > KIND_RELEASE) ? 4'd0 : {1'b0, head_last[d]} + 4'd1;
    end
  end

  logic [2:0] pick_kind;
  logic       pick_release;
  logic       pick_access;

  assign pick_kind    = head_kind[leave_pick];
  assign pick_release = pick_kind == KIND_RELEASE;
  assign pick_access  = (pick_kind == KIND_LOAD) | (pick_kind == KIND_STORE) | (pick_kind == KIND_ACQUIRE) | pick_release;

  always_ff @(posedge core_clk) begin
    if (leave_free) begin
      leave_domain     <= leave_pick;
      leave_entry      <= park_head[leave_pick];
      leave_access     <= pick_access;
      leave_barrier    <= ~pick_access | (pick_kind == KIND_ACQUIRE);
      leave_is_release <= pick_release;
      leave_store      <= pick_kind == KIND_STORE;
      leave_groups     <= head_groups[leave_pick];
    end
  end

  // ---------------------------------------------------------------------------
  // Staging count
  // ---------------------------------------------------------------------------
  // The four possible counts, and whether each reaches 1 to 24, are prepared
  // before the late release decisions, which only pick one. A return at the
  // full count is dropped.
  logic        port1_staged;
  logic [7:0]  stage_free;
  logic [7:0]  free_less0;
  logic [7:0]  free_less1;
  logic [7:0]  free_less_both;
  logic [24:1] room_less0;
  logic [24:1] room_less1;
  logic [24:1] room_less_both;
  logic [6:0]  stage_next;
  logic [24:1] room_next;

  function automatic logic [6:0] stage_cap(input logic [7:0] credits);
    return credits > 8'(STAGE_CREDITS) ? 7'(STAGE_CREDITS) : credits[6:0];
  endfunction

  assign port1_staged   = release1_valid & i2_store;
  assign stage_free     = {1'b0, stage_count} + {7'd0, stage_credit_q[0]} + {7'd0, stage_credit_q[1]};
  assign free_less0     = stage_free - {4'd0, port0_groups};
  assign free_less1     = stage_free - {4'd0, i2_groups};
  assign free_less_both = free_less1 - {4'd0, port0_groups};

  always_comb begin
    for (int k = 1; k <= 24; k++) begin
      room_less0[k]     = free_less0 >= 8'(k);
      room_less1[k]     = free_less1 >= 8'(k);
      room_less_both[k] = free_less_both >= 8'(k);
    end
  end

  always_comb begin
    case ({port0_staged, port1_staged})
      2'b10: begin
        stage_next = stage_cap(free_less0);
        room_next  = room_less0;
      end
      2'b01: begin
        stage_next = stage_cap(free_less1);
        room_next  = room_less1;
      end
      2'b11: begin
        stage_next = stage_cap(free_less_both);
        room_next  = room_less_both;
      end
      default: begin
        stage_next = stage_cap(stage_free);
        room_next  = free_reaches[24:1];
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage_count <= 7'(STAGE_CREDITS);
      stage_room  <= '1;
    end else begin
      stage_count <= stage_next;
      stage_room  <= room_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Claim update
  // ---------------------------------------------------------------------------
  // A domain is refused when its ready waiting release, or the store at its
  // parked head that could otherwise leave, does not fit. A store refused in
  // I2 or when leaving is such a head from the next cycle. With no claim
  // held, the refused domains take it in turn from the one after the last
  // holder, and the claim keeps the groups of the refused op. It ends when
  // port 0 releases the next op of its domain, which is the refused one.
  logic [DOMAINS-1:0] refused;
  logic [DOMAINS-1:0] refused_grant;
  logic [2:0]         need_last [DOMAINS];
  logic [2:0]         refused_last;
  logic               claim_end;

  assign refused       = wait_refused | head_refused;
  assign refused_grant = round_robin8(refused, claim_domain);
  assign claim_end     = release0_valid & (port0_domain == claim_domain);

  // A store held back only by the floor is never refused, so at the end of a
  // claim the claim passes at once to the next domain in turn, never the
  // holder, with a ready waiting release or a parked head store. A head store
  // that fits as the claim ends counts too: behind the picks of other domains
  // it may not leave before the next floor holds it back again. A passed
  // claim keeps a floor of 8 credits, which covers any op and saves selecting
  // its need; it lapses only when no domain is left.
  logic [DOMAINS-1:0] head_waiting;
  logic [DOMAINS-1:0] held;
  logic [DOMAINS-1:0] pass_request;
  logic [DOMAINS-1:0] pass_grant;
  logic               claim_pass;

  assign head_waiting = any_parked & head_store;
  assign held         = ((head_held | head_short_q | head_waiting) & ~block_q & ~wait_valid) | wait_ready;
  assign pass_request = held & ~(DOMAINS'(1) << claim_domain);
  assign pass_grant   = round_robin8(pass_request, claim_domain);
  assign claim_pass   = claim_end & (|pass_request);

  always_comb begin
    refused_last = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      need_last[d] = wait_valid[d] ? wait_groups_flat[4*d +: 3] - 3'd1 : head_last[d];
      refused_last = refused_last | ({3{refused_grant[d]}} & need_last[d]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      claim_valid  <= 1'b0;
      claim_domain <= '0;
      claim_last   <= '0;
    end else if (claim_valid) begin
      claim_valid <= ~claim_end | claim_pass;
      if (claim_pass) begin
        claim_domain <= encode8(pass_grant);
        claim_last   <= 3'd7;
      end
    end else if (|refused) begin
      claim_valid  <= 1'b1;
      claim_domain <= encode8(refused_grant);
      claim_last   <= refused_last;
    end
  end

endmodule
