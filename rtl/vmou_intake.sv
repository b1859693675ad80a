// =============================================================================
// vmou_intake.sv
// Op input register, decode, entry select, line bounds
// =============================================================================

module vmou_intake
  import vmou_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         vi_valid,
  input  logic [159:0] vi_op,
  output logic         vi_ready_q,
  input  logic         ctrl_intake_stop,

  input  logic         cm_valid_q,
  input  logic [5:0]   cm_entry_q,

  output logic         i1_valid,
  output logic [2:0]   i1_domain,

  output logic         i2_valid,
  output logic [5:0]   i2_entry,
  output logic [2:0]   i2_kind,
  output logic [2:0]   i2_domain,
  output logic [2:0]   i2_last,
  output logic [3:0]   i2_groups,
  output logic         i2_access,
  output logic         i2_barrier,
  output logic         i2_release,
  output logic         i2_markable,
  output logic [33:0]  i2_low,
  output logic [33:0]  i2_high,
  output logic [127:0] i2_payload,
  output logic [63:0]  i2_meta,

  output logic         ev_alloc,
  output logic [6:0]   stat_in_use
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic         in_valid;
  logic         in_ready;
  logic [159:0] in_op;
  logic         in_clk;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= vi_valid;
      in_ready <= vi_ready_q;
    end
  end

  // The op register only loads while vi_ready is high, so a held op stays put.
  vmou_clock_gate u_in_gate (
    .clk         (core_clk),
    .enable      (vi_ready_q),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_op <= vi_op;
  end

  // ---------------------------------------------------------------------------
  // I1 decode
  // ---------------------------------------------------------------------------
  logic [2:0]  op_kind;
  logic [2:0]  op_domain;
  logic [2:0]  op_last_field;
  logic [1:0]  op_esize;
  logic [5:0]  op_vreg;
  logic [39:0] op_base;
  logic [15:0] op_stride;
  logic [63:0] op_mask;
  logic [22:0] op_optag;
  logic        is_load;
  logic        is_acquire;
  logic        is_release;
  logic        is_fence;
  logic        is_access;
  logic [2:0]  op_last;
  logic [3:0]  op_groups;

  assign i1_valid      = in_valid & in_ready;
  assign op_kind       = in_op[OP_KIND +: 3];
  assign op_domain     = in_op[OP_DOMAIN +: 3];
  assign op_last_field = in_op[OP_LAST +: 3];
  assign op_esize      = in_op[OP_ESIZE +: 2];
  assign op_vreg       = in_op[OP_VREG +: 6];
  assign op_base       = in_op[OP_BASE +: 40];
  assign op_stride     = in_op[OP_STRIDE +: 16];
  assign op_mask       = in_op[OP_MASK +: 64];
  assign op_optag      = in_op[OP_OPTAG +: 23];
  assign i1_domain     = op_domain;

  assign is_load    = op_kind == KIND_LOAD;
  assign is_acquire = op_kind == KIND_ACQUIRE;
  assign is_release = op_kind == KIND_RELEASE;
  assign is_fence   = (op_kind == KIND_FENCE) | (op_kind > KIND_RELEASE);
  assign is_access  = ~is_fence;
  assign op_last    = is_access ? op_last_field : 3'd0;
  assign op_groups  = is_access ? {1'b0, op_last_field} + 4'd1 : 4'd0;

  // ---------------------------------------------------------------------------
  // Line bounds
  // ---------------------------------------------------------------------------
  logic [18:0] span;
  logic [6:0]  extent;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] end_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [21:0] base_high_plus1;
  logic [33:0] op_low;
  logic [33:0] op_high;

  // Span and extent stay below 2^19, so the low 19 base bits carry at most
  // once into the upper ones, which are chosen by that carry.
  assign span            = ({19{op_last_field[0]}} & {3'b000, op_stride})
                         + ({19{op_last_field[1]}} & {2'b00, op_stride, 1'b0})
                         + ({19{op_last_field[2]}} & {1'b0, op_stride, 2'b00});
  assign extent          = (7'd8 << op_esize) - 7'd1;
  assign end_low         = {1'b0, op_base[18:0]} + {1'b0, span} + {13'd0, extent};
  assign base_high_plus1 = {1'b0, op_base[39:19]} + 22'd1;

  // An op that runs past the top of the address space wraps to its bottom, so
  // its range becomes every line: extra replays, never a missed invalidation.
  always_comb begin
    op_low = op_base[39:6];
    if (!end_low[19]) begin
      op_high = {op_base[39:19], end_low[18:6]};
    end else if (base_high_plus1[21]) begin
      op_low  = 34'd0;
      op_high = {34{1'b1}};
    end else begin
      op_high = {base_high_plus1[20:0], end_low[18:6]};
    end
  end

  // ---------------------------------------------------------------------------
  // Free entry select
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] busy;
  logic [63:0]        free_padded;
  logic [63:0]        pick_onehot;
  logic [5:0]         pick_entry;
  logic               release_valid;
  logic [5:0]         release_entry;
  logic [ENTRIES-1:0] set_busy;
  logic [ENTRIES-1:0] clear_busy;

  always_comb begin
    free_padded = '0;
    free_padded[ENTRIES-1:0] = ~busy;
  end

  assign pick_onehot = lowest_one(free_padded);
  assign pick_entry  = encode64(pick_onehot);

  // Freed entries return to the pool two cycles after cm_valid, so an op
  // handshaked in the cycle after cm_valid is the first that can take one.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= cm_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    release_entry <= cm_entry_q;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      set_busy[e]   = i1_valid & pick_onehot[e];
      clear_busy[e] = release_valid & (release_entry == 6'(e));
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= (busy | set_busy) & ~clear_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready look-ahead
  // ---------------------------------------------------------------------------
  // vi_ready promises an entry to the op of the next cycle. The count holds
  // entries taken at I1 and not yet committed; the op in I1 and a possible
  // transfer this cycle are still to be counted.
  logic [6:0] in_use;
  logic [7:0] claimed;
  logic       ready_next;

  assign claimed    = {1'b0, in_use} + {7'd0, i1_valid} + {7'd0, vi_ready_q};
  assign ready_next = ~ctrl_intake_stop & (claimed < 8'(ENTRIES));

  always_ff @(posedge core_clk) begin
    if (rst) begin
      in_use     <= '0;
      vi_ready_q <= 1'b0;
    end else begin
      in_use     <= in_use + {6'd0, i1_valid} - {6'd0, cm_valid_q};
      vi_ready_q <= ready_next;
    end
  end

  assign ev_alloc    = i1_valid;
  assign stat_in_use = in_use;

  // ---------------------------------------------------------------------------
  // I2 register
  // ---------------------------------------------------------------------------
  logic i2_clk;

  vmou_clock_gate u_i2_gate (
    .clk         (core_clk),
    .enable      (i1_valid),
    .test_enable (scan_en),
    .gated_clk   (i2_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= i1_valid;
    end
  end

  always_ff @(posedge i2_clk) begin
    i2_entry    <= pick_entry;
    i2_kind     <= op_kind;
    i2_domain   <= op_domain;
    i2_last     <= op_last;
    i2_groups   <= op_groups;
    i2_access   <= is_access;
    i2_barrier  <= is_fence | is_acquire;
    i2_release  <= is_release;
    i2_markable <= is_load | is_acquire;
    i2_low      <= op_low;
    i2_high     <= op_high;
    i2_payload  <= {op_mask, op_stride, op_base, op_vreg, op_esize};
    i2_meta     <= {32'd0, op_last, op_domain, op_kind, op_optag};
  end

endmodule
