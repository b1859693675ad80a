// ============================================================================
// vmou_range_cam.sv
// Line range CAM, four columns, two search ports
// ============================================================================

module vmou_range_cam #(
  parameter int ENTRIES = 64
) (
  input  logic               core_clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [3:0]         column_valid0,
  input  logic [3:0][33:0]   column_line0,
  input  logic [3:0]         column_valid1,
  input  logic [3:0][33:0]   column_line1,
  input  logic               alloc_valid,
  input  logic [5:0]         alloc_entry,
  input  logic [33:0]        alloc_low,
  input  logic [33:0]        alloc_high,
  output logic [ENTRIES-1:0] hit0,
  output logic [ENTRIES-1:0] hit1
);

  localparam int COLUMN_SIZE = (ENTRIES + 3) / 4;

  logic bypass0;
  logic bypass1;

  // allocation-window compare
  assign bypass0 = (alloc_low <= column_line0[0]) & (column_line0[0] <= alloc_high);
  assign bypass1 = (alloc_low <= column_line1[0]) & (column_line1[0] <= alloc_high);

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int COLUMN = e / COLUMN_SIZE;

    logic write;

    assign write = alloc_valid & (alloc_entry == 6'(e));

    vmou_cam_entry u_entry (
      .core_clk   (core_clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .write      (write),
      .write_low  (alloc_low),
      .write_high (alloc_high),
      .valid0     (column_valid0[COLUMN]),
      .line0      (column_line0[COLUMN]),
      .valid1     (column_valid1[COLUMN]),
      .line1      (column_line1[COLUMN]),
      .bypass0    (bypass0),
      .bypass1    (bypass1),
      .hit0       (hit0[e]),
      .hit1       (hit1[e])
    );
  end

endmodule
