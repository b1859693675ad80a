// =============================================================================
// vmou_issue.sv
// Two-lane LSU issue with credits
// =============================================================================

module vmou_issue
  import vmou_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ls_iss0_credit,
  input  logic        ls_iss1_credit,

  input  logic        slot0_valid,
  input  logic [63:0] slot0_record,
  input  logic [11:0] slot0_tag,
  input  logic        slot0_replay,
  input  logic        slot1_valid,
  input  logic [63:0] slot1_record,
  input  logic [11:0] slot1_tag,
  input  logic        slot1_replay,
  output logic        take0,
  output logic        take1,

  output logic        iss0_valid_q,
  output logic [63:0] iss0_record_q,
  output logic [11:0] iss0_tag_q,
  output logic        iss0_replay_q,
  output logic        iss1_valid_q,
  output logic [63:0] iss1_record_q,
  output logic [11:0] iss1_tag_q,
  output logic        iss1_replay_q
);

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  logic       credit0_q;
  logic       credit1_q;
  logic [2:0] count0;
  logic [2:0] count1;
  logic       free0;
  logic       free1;
  logic       issue0;
  logic       issue1;
  logic [3:0] count0_sum;
  logic [3:0] count1_sum;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      credit0_q <= 1'b0;
      credit1_q <= 1'b0;
    end else begin
      credit0_q <= ls_iss0_credit;
      credit1_q <= ls_iss1_credit;
    end
  end

  // A credit returned last cycle is usable at once.
  assign free0 = (count0 != 3'd0) | credit0_q;
  assign free1 = (count1 != 3'd0) | credit1_q;

  assign count0_sum = {1'b0, count0} + {3'd0, credit0_q} - {3'd0, issue0};
  assign count1_sum = {1'b0, count1} + {3'd0, credit1_q} - {3'd0, issue1};

  // A return at the full count is dropped.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      count0 <= 3'(CREDITS);
      count1 <= 3'(CREDITS);
    end else begin
      count0 <= count0_sum > 4'(CREDITS) ? 3'(CREDITS) : count0_sum[2:0];
      count1 <= count1_sum > 4'(CREDITS) ? 3'(CREDITS) : count1_sum[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Lane assignment: slot 0 first, lane 0 preferred
  // ---------------------------------------------------------------------------
  logic slot0_lane1;

  assign take0       = slot0_valid & (free0 | free1);
  assign slot0_lane1 = ~free0;
  assign take1       = slot0_valid & slot1_valid & free0 & free1;
  assign issue0      = slot0_valid & free0;
  assign issue1      = take1 | (slot0_valid & slot0_lane1 & free1);

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (rst) begin
      iss0_valid_q <= 1'b0;
      iss1_valid_q <= 1'b0;
    end else begin
      iss0_valid_q <= issue0;
      iss1_valid_q <= issue1;
    end
  end

  logic lane0_clk;
  logic lane1_clk;

  vmou_clock_gate u_lane0_gate (
    .clk         (core_clk),
    .enable      (issue0),
    .test_enable (scan_en),
    .gated_clk   (lane0_clk)
  );

  vmou_clock_gate u_lane1_gate (
    .clk         (core_clk),
    .enable      (issue1),
    .test_enable (scan_en),
    .gated_clk   (lane1_clk)
  );

  always_ff @(posedge lane0_clk) begin
    iss0_record_q <= slot0_record;
    iss0_tag_q    <= slot0_tag;
    iss0_replay_q <= slot0_replay;
  end

  always_ff @(posedge lane1_clk) begin
    iss1_record_q <= slot0_lane1 ? slot0_record : slot1_record;
    iss1_tag_q    <= slot0_lane1 ? slot0_tag : slot1_tag;
    iss1_replay_q <= slot0_lane1 ? slot0_replay : slot1_replay;
  end

endmodule
