// =============================================================================
// vmou_replay.sv
// Marked-entry select, replay notice, record reissue
// =============================================================================

module vmou_replay
  import vmou_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                 core_clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [ENTRIES-1:0]   replay_ready,

  // allocation from I2
  input  logic                 alloc_valid,
  input  logic [5:0]           alloc_entry,
  input  logic [63:0]          alloc_meta,

  // start, valid for one cycle
  output logic                 start_q,
  output logic [5:0]           start_entry,
  output logic [2:0]           start_domain,
  output logic [3:0]           start_groups,

  output logic                 rpl_valid_q,
  output logic [5:0]           rpl_entry_q,

  // record reads
  output logic                 record_ren,
  output logic                 record_upper,
  output logic [6:0]           record_raddr,
  output logic                 data_valid,
  output logic                 data_upper,
  output logic                 data_second,
  output logic [11:0]          data_tag0,
  output logic [11:0]          data_tag1,
  input  logic                 data_take,

  output logic                 busy
);

  // ---------------------------------------------------------------------------
  // States
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    READ_META,
    PREPARE,
    REISSUE
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Select: round robin from the entry after the last one replayed. The mask
  // of entries above it is kept in flops to keep the shifter off the pick.
  // ---------------------------------------------------------------------------
  logic [63:0] ready_padded;
  logic [63:0] above_mask;
  logic [63:0] upper_pick;
  logic [63:0] any_pick;
  logic [5:0]  pick_entry;
  logic        pick_valid;

  always_comb begin
    ready_padded = '0;
    ready_padded[ENTRIES-1:0] = replay_ready;
  end

  assign upper_pick = lowest_one(ready_padded & above_mask);
  assign any_pick   = lowest_one(ready_padded);
  assign pick_entry = |(ready_padded & above_mask) ? encode64(upper_pick) : encode64(any_pick);
  assign pick_valid = |ready_padded;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Only some fields of the metadata word are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] meta_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  replay_last;
  logic [1:0]  pair;
  logic        pair_final;
  logic        reads_done;
  logic        read_now;

  assign pair_final = pair == replay_last[2:1];
  assign read_now   = (state == REISSUE) & ~reads_done & (~data_valid | data_take);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      state      <= IDLE;
      start_q    <= 1'b0;
      above_mask <= {64{1'b1}};
    end else begin
      start_q <= 1'b0;
      case (state)
        IDLE: begin
          if (pick_valid) begin
            state <= READ_META;
          end
        end
        READ_META: begin
          state <= PREPARE;
        end
        PREPARE: begin
          state   <= REISSUE;
          start_q <= 1'b1;
        end
        default: begin
          if (reads_done & (~data_valid | data_take)) begin
            state      <= IDLE;
            above_mask <= {{63{1'b1}}, 1'b0} << start_entry;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      start_entry <= pick_entry;
    end
  end

  // Metadata B gives the domain and group count of the entry.
  vmou_ram_64x64 u_meta_b (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ren         (state == READ_META),
    .raddr       (start_entry),
    .rdata       (meta_rdata),
    .wen         (alloc_valid),
    .waddr       (alloc_entry),
    .wdata       (alloc_meta)
  );

  always_ff @(posedge core_clk) begin
    if (state == PREPARE) begin
      start_domain <= meta_rdata[META_DOMAIN +: 3];
      replay_last  <= meta_rdata[META_LAST +: 3];
      start_groups <= {1'b0, meta_rdata[META_LAST +: 3]} + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Record reads, one pair a cycle
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (rst) begin
      pair       <= '0;
      reads_done <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (state == PREPARE) begin
        pair       <= '0;
        reads_done <= 1'b0;
      end else if (read_now) begin
        pair       <= pair + 2'd1;
        reads_done <= pair_final;
      end
      data_valid <= read_now | (data_valid & ~data_take);
    end
  end

  assign record_ren   = read_now;
  assign record_upper = pair[0];
  assign record_raddr = {start_entry, pair[1]};

  always_ff @(posedge core_clk) begin
    if (read_now) begin
      data_upper  <= pair[0];
      data_second <= {pair, 1'b1} <= replay_last;
      data_tag0   <= {start_domain, start_entry, pair, 1'b0};
      data_tag1   <= {start_domain, start_entry, pair, 1'b1};
    end
  end

  // ---------------------------------------------------------------------------
  // Notice
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (rst) begin
      rpl_valid_q <= 1'b0;
    end else begin
      rpl_valid_q <= start_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_q) begin
      rpl_entry_q <= start_entry;
    end
  end

  assign busy = state != IDLE;

endmodule
