// =============================================================================
// vmou_agen.sv
// Release queue, group addresses, issue slots, address records
// =============================================================================

module vmou_agen
  import vmou_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                   core_clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // released ops, in order
  input  logic                   push0_valid,
  input  logic [5:0]             push0_entry,
  input  logic                   push1_valid,
  input  logic [5:0]             push1_entry,

  // entry table
  input  logic [3*ENTRIES-1:0]   kind_flat,
  input  logic [3*ENTRIES-1:0]   domain_flat,
  input  logic [3*ENTRIES-1:0]   last_flat,

  // op payload
  output logic                   payload_ren,
  output logic [5:0]             payload_raddr,
  input  logic [127:0]           payload_rdata,

  // record reads for a replay
  input  logic                   record_ren,
  input  logic                   record_upper,
  input  logic [6:0]             record_raddr,
  input  logic                   replay_data_valid,
  input  logic                   replay_data_upper,
  input  logic                   replay_data_second,
  input  logic [11:0]            replay_tag0,
  input  logic [11:0]            replay_tag1,
  output logic                   replay_take,

  // issue slots; slot 0 holds the older group
  output logic                   slot0_valid,
  output logic [63:0]            slot0_record,
  output logic [11:0]            slot0_tag,
  output logic                   slot0_replay,
  output logic                   slot1_valid,
  output logic [63:0]            slot1_record,
  output logic [11:0]            slot1_tag,
  output logic                   slot1_replay,
  input  logic                   take0,
  input  logic                   take1
);

  // ---------------------------------------------------------------------------
  // Release queue
  // ---------------------------------------------------------------------------
  // 64 deep, so it never fills. Port 0 is written ahead of port 1. The push
  // and pop requests arrive late, so pointers and count pick among values
  // prepared from flops.
  logic [5:0] queue [64];
  logic [5:0] write_pointer;
  logic [5:0] write_pointer_plus1;
  logic [5:0] read_pointer_next;
  logic [6:0] queue_count;
  logic [5:0] queue_head;
  logic       queue_pop;
  logic [5:0] first_push_entry;
  logic       any_push;

  assign any_push         = push0_valid | push1_valid;
  assign first_push_entry = push0_valid ? push0_entry : push1_entry;

  for (genvar slot = 0; slot < 64; slot++) begin : g_queue
    logic       at_write;
    logic       at_write_plus1;
    logic       slot_write0;
    logic       slot_write1;
    logic       slot_clk;
    logic [5:0] slot_q;

    assign at_write       = write_pointer == 6'(slot);
    assign at_write_plus1 = write_pointer_plus1 == 6'(slot);
    assign slot_write0    = push0_valid & at_write;
    assign slot_write1    = push1_valid & (push0_valid ? at_write_plus1 : at_write);

    vmou_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (slot_write0 | slot_write1),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= slot_write0 ? push0_entry : push1_entry;
    end

    assign queue[slot] = slot_q;
  end

  logic [6:0] count_minus1;
  logic [6:0] count_plus1;
  logic [6:0] count_plus2;
  logic [6:0] count_next;

  assign count_minus1 = queue_count - 7'd1;
  assign count_plus1  = queue_count + 7'd1;
  assign count_plus2  = queue_count + 7'd2;

  always_comb begin
    case ({push0_valid, push1_valid, queue_pop})
      3'b001:  count_next = count_minus1;
      3'b100:  count_next = count_plus1;
      3'b010:  count_next = count_plus1;
      3'b110:  count_next = count_plus2;
      3'b111:  count_next = count_plus1;
      default: count_next = queue_count;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_pointer       <= '0;
      write_pointer_plus1 <= 6'd1;
      read_pointer_next   <= 6'd1;
      queue_count         <= '0;
    end else begin
      if (push0_valid & push1_valid) begin
        write_pointer       <= write_pointer + 6'd2;
        write_pointer_plus1 <= write_pointer_plus1 + 6'd2;
      end else if (any_push) begin
        write_pointer       <= write_pointer_plus1;
        write_pointer_plus1 <= write_pointer_plus1 + 6'd1;
      end
      if (queue_pop) begin
        read_pointer_next <= read_pointer_next + 6'd1;
      end
      queue_count <= count_next;
    end
  end

  // The head is kept in a register so the payload address leaves a flop.
  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      queue_head <= queue_count > 7'd1 ? queue[read_pointer_next] : first_push_entry;
    end else if (queue_count == 7'd0 && any_push) begin
      queue_head <= first_push_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Payload read (Q1): op fields in flops, payload at the macro outputs
  // ---------------------------------------------------------------------------
  logic       fetch_valid;
  logic [5:0] fetch_entry;
  logic [2:0] fetch_domain;
  logic [2:0] fetch_kind;
  logic [2:0] fetch_last;
  logic       fetch_take;
  logic       fetch_free;

  assign fetch_free    = ~fetch_valid | fetch_take;
  assign queue_pop     = (queue_count != 7'd0) & fetch_free;
  assign payload_ren   = queue_pop;
  assign payload_raddr = queue_head;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= queue_pop | (fetch_valid & ~fetch_take);
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      fetch_entry  <= queue_head;
      fetch_domain <= domain_flat[3*queue_head +: 3];
      fetch_kind   <= kind_flat[3*queue_head +: 3];
      fetch_last   <= last_flat[3*queue_head +: 3];
    end
  end

  // ---------------------------------------------------------------------------
  // Address generation: one op, two groups a cycle
  // ---------------------------------------------------------------------------
  logic        op_valid;
  logic [5:0]  op_entry;
  logic [2:0]  op_domain;
  logic [2:0]  op_kind;
  logic [2:0]  op_last;
  logic [1:0]  op_esize;
  logic [5:0]  op_vreg;
  logic [15:0] op_stride;
  logic [63:0] op_mask;
  logic [2:0]  op_group;
  logic [39:0] op_address;
  logic        op_final_pair;
  logic        op_produce;
  logic        op_free;
  logic        op_load;
  logic        slots_free;
  logic        slots_from_replay;

  assign op_final_pair = op_group[2:1] == op_last[2:1];
  assign op_produce    = op_valid & slots_free & ~replay_data_valid;
  assign op_free       = ~op_valid | (op_produce & op_final_pair);
  assign op_load       = op_free & fetch_valid;
  assign fetch_take    = op_load;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= op_load | (op_valid & ~op_free);
    end
  end

  logic op_clk;
  logic walk_clk;

  vmou_clock_gate u_op_gate (
    .clk         (core_clk),
    .enable      (op_load),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_entry  <= fetch_entry;
    op_domain <= fetch_domain;
    op_kind   <= fetch_kind;
    op_last   <= fetch_last;
    op_esize  <= payload_rdata[PAY_ESIZE +: 2];
    op_vreg   <= payload_rdata[PAY_VREG +: 6];
    op_stride <= payload_rdata[PAY_STRIDE +: 16];
    op_mask   <= payload_rdata[PAY_MASK +: 64];
  end

  vmou_clock_gate u_walk_gate (
    .clk         (core_clk),
    .enable      (op_load | op_produce),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (op_load) begin
      op_group   <= 3'd0;
      op_address <= payload_rdata[PAY_BASE +: 40];
    end else begin
      op_group   <= op_group + 3'd2;
      op_address <= op_address + {23'd0, op_stride, 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Group pair
  // ---------------------------------------------------------------------------
  logic [2:0]  pair_group_odd;
  logic        pair_second;
  logic [39:0] pair_address_odd;
  logic [63:0] pair_record0;
  logic [63:0] pair_record1;
  logic [11:0] pair_tag0;
  logic [11:0] pair_tag1;

  assign pair_group_odd   = op_group | 3'd1;
  assign pair_second      = op_group != op_last;
  assign pair_address_odd = op_address + {24'd0, op_stride};

  always_comb begin
    pair_record0                      = '0;
    pair_record0[REC_ADDR +: 40]      = op_address;
    pair_record0[REC_MASK +: 8]       = op_mask[8*op_group +: 8];
    pair_record0[REC_ESIZE +: 2]      = op_esize;
    pair_record0[REC_VREG +: 6]       = op_vreg;
    pair_record0[REC_KIND +: 3]       = op_kind;
    pair_record0[REC_GROUP +: 3]      = op_group;
    pair_record0[REC_FIRST]           = op_group == 3'd0;
    pair_record0[REC_LAST]            = op_group == op_last;
    pair_record1                      = '0;
    pair_record1[REC_ADDR +: 40]      = pair_address_odd;
    pair_record1[REC_MASK +: 8]       = op_mask[8*pair_group_odd +: 8];
    pair_record1[REC_ESIZE +: 2]      = op_esize;
    pair_record1[REC_VREG +: 6]       = op_vreg;
    pair_record1[REC_KIND +: 3]       = op_kind;
    pair_record1[REC_GROUP +: 3]      = pair_group_odd;
    pair_record1[REC_LAST]            = pair_group_odd == op_last;
  end

  assign pair_tag0    = {op_domain, op_entry, op_group};
  assign pair_tag1    = {op_domain, op_entry, pair_group_odd};

  // ---------------------------------------------------------------------------
  // Replay pair from the record banks
  // ---------------------------------------------------------------------------
  logic [63:0] bank_rdata [4];
  logic [63:0] replay_record0;
  logic [63:0] replay_record1;

  assign replay_record0 = replay_data_upper ? bank_rdata[2] : bank_rdata[0];
  assign replay_record1 = replay_data_upper ? bank_rdata[3] : bank_rdata[1];

  // ---------------------------------------------------------------------------
  // Issue slots
  // ---------------------------------------------------------------------------
  logic slot0_fresh;
  logic slot1_fresh;
  logic slot_shift;
  logic slot_load;

  assign slots_free        = ~slot0_valid | (take0 & (take1 | ~slot1_valid));
  assign slot_shift        = take0 & ~take1 & slot1_valid;
  assign slots_from_replay = slots_free & replay_data_valid;
  assign replay_take       = slots_from_replay;
  assign slot_load         = slots_from_replay | op_produce;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      slot0_fresh <= 1'b0;
      slot1_fresh <= 1'b0;
    end else if (slot_load) begin
      slot0_valid <= 1'b1;
      slot1_valid <= slots_from_replay ? replay_data_second : pair_second;
      slot0_fresh <= ~slots_from_replay;
      slot1_fresh <= ~slots_from_replay & pair_second;
    end else if (slot_shift) begin
      slot0_valid <= 1'b1;
      slot1_valid <= 1'b0;
      slot0_fresh <= 1'b0;
      slot1_fresh <= 1'b0;
    end else begin
      slot0_valid <= slot0_valid & ~take0;
      slot1_valid <= slot1_valid & ~take1;
      slot0_fresh <= 1'b0;
      slot1_fresh <= 1'b0;
    end
  end

  // Data selects come from flops, so the late load and shift decisions only
  // reach the clock gates and the last mux.
  logic slot0_clk;
  logic slot1_clk;
  logic slot0_enable;
  logic slot1_enable;
  logic [63:0] load_record0;
  logic [63:0] load_record1;
  logic [11:0] load_tag0;
  logic [11:0] load_tag1;

  assign slot0_enable = (slots_free & (replay_data_valid | op_valid)) | slot_shift;
  assign slot1_enable = slots_free & (replay_data_valid | op_valid);
  assign load_record0 = replay_data_valid ? replay_record0 : pair_record0;
  assign load_record1 = replay_data_valid ? replay_record1 : pair_record1;
  assign load_tag0    = replay_data_valid ? replay_tag0 : pair_tag0;
  assign load_tag1    = replay_data_valid ? replay_tag1 : pair_tag1;

  vmou_clock_gate u_slot0_gate (
    .clk         (core_clk),
    .enable      (slot0_enable),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  vmou_clock_gate u_slot1_gate (
    .clk         (core_clk),
    .enable      (slot1_enable),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    if (slot_shift) begin
      slot0_record <= slot1_record;
      slot0_tag    <= slot1_tag;
      slot0_replay <= slot1_replay;
    end else begin
      slot0_record <= load_record0;
      slot0_tag    <= load_tag0;
      slot0_replay <= replay_data_valid;
    end
  end

  always_ff @(posedge slot1_clk) begin
    slot1_record <= load_record1;
    slot1_tag    <= load_tag1;
    slot1_replay <= replay_data_valid;
  end

  // ---------------------------------------------------------------------------
  // Address record banks
  // ---------------------------------------------------------------------------
  // Group g of entry e is held in bank g[1:0] at {e, g[2]}. Slot 0 holds an
  // even group and slot 1 an odd one in the cycle after a fresh load.
  logic [2:1] slot0_group;
  logic [2:1] slot1_group;
  logic [3:0] bank_wen;
  logic [3:0] bank_ren;
  logic [6:0] bank_waddr [4];
  logic [63:0] bank_wdata [4];

  assign slot0_group = slot0_tag[TAG_GROUP + 1 +: 2];
  assign slot1_group = slot1_tag[TAG_GROUP + 1 +: 2];

  assign bank_wen[0] = slot0_fresh & ~slot0_group[1];
  assign bank_wen[2] = slot0_fresh & slot0_group[1];
  assign bank_wen[1] = slot1_fresh & ~slot1_group[1];
  assign bank_wen[3] = slot1_fresh & slot1_group[1];

  assign bank_waddr[0] = {slot0_tag[TAG_ENTRY +: 6], slot0_group[2]};
  assign bank_waddr[2] = {slot0_tag[TAG_ENTRY +: 6], slot0_group[2]};
  assign bank_waddr[1] = {slot1_tag[TAG_ENTRY +: 6], slot1_group[2]};
  assign bank_waddr[3] = {slot1_tag[TAG_ENTRY +: 6], slot1_group[2]};

  assign bank_wdata[0] = slot0_record;
  assign bank_wdata[2] = slot0_record;
  assign bank_wdata[1] = slot1_record;
  assign bank_wdata[3] = slot1_record;

  assign bank_ren[0] = record_ren & ~record_upper;
  assign bank_ren[1] = record_ren & ~record_upper;
  assign bank_ren[2] = record_ren & record_upper;
  assign bank_ren[3] = record_ren & record_upper;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    vmou_ram_128x64 u_record (
      .clk         (core_clk),
      .test_enable (scan_en),
      .ren         (bank_ren[bank]),
      .raddr       (record_raddr),
      .rdata       (bank_rdata[bank]),
      .wen         (bank_wen[bank]),
      .waddr       (bank_waddr[bank]),
      .wdata       (bank_wdata[bank])
    );
  end

endmodule
