// ============================================================================
// vmou_cam_entry.sv
// One range CAM entry with two search ports
// ============================================================================

module vmou_cam_entry (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write,
  input  logic [33:0] write_low,
  input  logic [33:0] write_high,
  input  logic        valid0,
  input  logic [33:0] line0,
  input  logic        valid1,
  input  logic [33:0] line1,
  input  logic        bypass0,
  input  logic        bypass1,
  output logic        hit0,
  output logic        hit1
);

  logic        bound_clk;
  logic [33:0] low;
  logic [33:0] high;
  logic        match0;
  logic        match1;

  // bound registers
  vmou_clock_gate u_bound_gate (
    .clk         (core_clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge bound_clk) begin
    low  <= write_low;
    high <= write_high;
  end

  // range compare
  assign match0 = (low <= line0) & (line0 <= high);
  assign match1 = (low <= line1) & (line1 <= high);

  // S2 hit registers
  // An entry written this cycle still holds the bounds of its previous op,
  // so the allocation-window compare replaces its own compare.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      hit0 <= 1'b0;
      hit1 <= 1'b0;
    end else begin
      hit0 <= valid0 & (write ? bypass0 : match0);
      hit1 <= valid1 & (write ? bypass1 : match1);
    end
  end

endmodule
