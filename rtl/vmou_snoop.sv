// ============================================================================
// vmou_snoop.sv
// Invalidation snoop pipeline around the range CAM
// ============================================================================

module vmou_snoop #(
  parameter int ENTRIES = 64
) (
  input  logic               core_clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               sn_inv0_valid,
  input  logic [33:0]        sn_inv0_line,
  input  logic               sn_inv1_valid,
  input  logic [33:0]        sn_inv1_line,
  input  logic               alloc_valid,
  input  logic [5:0]         alloc_entry,
  input  logic [33:0]        alloc_low,
  input  logic [33:0]        alloc_high,
  input  logic [ENTRIES-1:0] entry_markable,
  output logic               s3_valid0,
  output logic               s3_valid1,
  output logic [ENTRIES-1:0] s3_hit0,
  output logic [ENTRIES-1:0] s3_hit1,
  output logic [1:0]         sn_ack_q,
  output logic [1:0]         sn_hit_q
);

  logic             in_valid0;
  logic             in_valid1;
  logic [33:0]      in_line0;
  logic [33:0]      in_line1;
  logic [3:0]       column_valid0;
  logic [3:0]       column_valid1;
  logic [3:0][33:0] column_line0;
  logic [3:0][33:0] column_line1;

  // S1 input registers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      in_valid0 <= 1'b0;
      in_valid1 <= 1'b0;
    end else begin
      in_valid0 <= sn_inv0_valid;
      in_valid1 <= sn_inv1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_line0 <= sn_inv0_line;
    in_line1 <= sn_inv1_line;
  end

  // column broadcast registers
  // Each column keeps its own copy of both lanes so that one copy drives
  // only the entries of its column.
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic        valid0;
    logic        valid1;
    logic        line_clk0;
    logic        line_clk1;
    logic [33:0] line0;
    logic [33:0] line1;

    always_ff @(posedge core_clk) begin
      if (rst) begin
        valid0 <= 1'b0;
        valid1 <= 1'b0;
      end else begin
        valid0 <= in_valid0;
        valid1 <= in_valid1;
      end
    end

    vmou_clock_gate u_line_gate0 (
      .clk         (core_clk),
      .enable      (in_valid0),
      .test_enable (scan_en),
      .gated_clk   (line_clk0)
    );

    vmou_clock_gate u_line_gate1 (
      .clk         (core_clk),
      .enable      (in_valid1),
      .test_enable (scan_en),
      .gated_clk   (line_clk1)
    );

    always_ff @(posedge line_clk0) begin
      line0 <= in_line0;
    end

    always_ff @(posedge line_clk1) begin
      line1 <= in_line1;
    end

    assign column_valid0[c] = valid0;
    assign column_valid1[c] = valid1;
    assign column_line0[c]  = line0;
    assign column_line1[c]  = line1;
  end

  // S2 compare
  vmou_range_cam #(
    .ENTRIES (ENTRIES)
  ) u_cam (
    .core_clk      (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .column_valid0 (column_valid0),
    .column_line0  (column_line0),
    .column_valid1 (column_valid1),
    .column_line1  (column_line1),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .alloc_low     (alloc_low),
    .alloc_high    (alloc_high),
    .hit0          (s3_hit0),
    .hit1          (s3_hit1)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      s3_valid0 <= 1'b0;
      s3_valid1 <= 1'b0;
    end else begin
      s3_valid0 <= column_valid0[0];
      s3_valid1 <= column_valid1[0];
    end
  end

  // S3 reduction, ack and hit registers
  // The hit vectors are already qualified by the lane valid.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      sn_ack_q <= 2'b00;
      sn_hit_q <= 2'b00;
    end else begin
      sn_ack_q[0] <= s3_valid0;
      sn_ack_q[1] <= s3_valid1;
      sn_hit_q[0] <= |(s3_hit0 & entry_markable);
      sn_hit_q[1] <= |(s3_hit1 & entry_markable);
    end
  end

endmodule
