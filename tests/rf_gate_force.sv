// =============================================================================
// rf_gate_force.sv
// Forced enable of one register-file clock gate
// =============================================================================

`timescale 1ns/1ps

module rf_gate_force;

  localparam int MACROS = 8;
  localparam int GATES  = 2 * MACROS;

  // ===========================================================================
  // Gates of the eight register files
  // ===========================================================================
  string macro_name [MACROS];
  string port_kind  [2] = '{"read", "write"};
  logic [GATES-1:0] cell_enable;
  logic [GATES-1:0] cell_latch;
  logic [GATES-1:0] macro_enable;
  logic [GATES-1:0] macro_clock;

  // Even gates clock the read port and odd gates the write port, as in the
  // activity monitor.
  `define RF_GATES(INDEX, PATH) \
    assign cell_enable[2*INDEX]    = vmou_tb.dut.PATH.u_read_gate.u_icg.ENA; \
    assign cell_latch[2*INDEX]     = vmou_tb.dut.PATH.u_read_gate.u_icg.enable_latched; \
    assign macro_enable[2*INDEX]   = vmou_tb.dut.PATH.u_macro.ren_in; \
    assign macro_clock[2*INDEX]    = vmou_tb.dut.PATH.u_macro.rclk; \
    assign cell_enable[2*INDEX+1]  = vmou_tb.dut.PATH.u_write_gate.u_icg.ENA; \
    assign cell_latch[2*INDEX+1]   = vmou_tb.dut.PATH.u_write_gate.u_icg.enable_latched; \
    assign macro_enable[2*INDEX+1] = vmou_tb.dut.PATH.u_macro.wen_in; \
    assign macro_clock[2*INDEX+1]  = vmou_tb.dut.PATH.u_macro.wclk; \
    initial macro_name[INDEX] = `"PATH`";

  `RF_GATES(0, u_agen.g_bank[0].u_record)
  `RF_GATES(1, u_agen.g_bank[1].u_record)
  `RF_GATES(2, u_agen.g_bank[2].u_record)
  `RF_GATES(3, u_agen.g_bank[3].u_record)
  `RF_GATES(4, u_fence_queue.u_payload_low)
  `RF_GATES(5, u_fence_queue.u_payload_high)
  `RF_GATES(6, u_commit.u_meta_a)
  `RF_GATES(7, u_replay.u_meta_b)

  `undef RF_GATES

  // ===========================================================================
  // Force from time 0
  // ===========================================================================
  // The simulator merges nets joined through ports, so a force on the gate's
  // enable port also holds the wrapper's ren or wen and the macro's own enable.
  // The cell point therefore forces the gate cell's enable latch instead, which
  // with test_enable low gives the gated clock of an enable stuck at the level
  // and leaves the macro's enable to the design. The port point is the literal
  // force on u_read_gate.enable or u_write_gate.enable.
  int    gate        = -1;
  string force_point = "cell";
  logic  force_level = 1'b0;

  `define RF_FORCE(INDEX, PATH) \
    INDEX: \
      if (force_point == "port") force vmou_tb.dut.PATH.u_read_gate.enable = force_level; \
      else force vmou_tb.dut.PATH.u_read_gate.u_icg.enable_latched = force_level; \
    INDEX + 1: \
      if (force_point == "port") force vmou_tb.dut.PATH.u_write_gate.enable = force_level; \
      else force vmou_tb.dut.PATH.u_write_gate.u_icg.enable_latched = force_level;

  initial begin
    int level;
    if ($value$plusargs("rf_force_gate=%d", gate)) begin
      if (!$value$plusargs("rf_force_value=%d", level) || !(level inside {0, 1}))
        $fatal(1, "rf_gate_force: +rf_force_gate needs +rf_force_value=0 or 1");
      if (gate < 0 || gate >= GATES)
        $fatal(1, "rf_gate_force: gate %0d outside 0 to %0d", gate, GATES - 1);
      void'($value$plusargs("rf_force_point=%s", force_point));
      if (!(force_point inside {"cell", "port"}))
        $fatal(1, "rf_gate_force: +rf_force_point=%s, expected cell or port", force_point);
      force_level = 1'(level);
      case (gate)
        `RF_FORCE(0,  u_agen.g_bank[0].u_record)
        `RF_FORCE(2,  u_agen.g_bank[1].u_record)
        `RF_FORCE(4,  u_agen.g_bank[2].u_record)
        `RF_FORCE(6,  u_agen.g_bank[3].u_record)
        `RF_FORCE(8,  u_fence_queue.u_payload_low)
        `RF_FORCE(10, u_fence_queue.u_payload_high)
        `RF_FORCE(12, u_commit.u_meta_a)
        `RF_FORCE(14, u_replay.u_meta_b)
        default: ;
      endcase
      $display("rf_gate_force forced %s %s.u_%s_gate to %0d", force_point, macro_name[gate / 2],
               port_kind[gate % 2], force_level);
    end else begin
      $display("rf_gate_force none");
    end
  end

  `undef RF_FORCE

  // ===========================================================================
  // Reach of the force
  // ===========================================================================
  // Each value is sampled at the core_clk edge, where the cell's latch closes.
  // A count of the other level on ENA or on the macro's enable shows that the
  // force did not hold that net.
  longint cycles        = 0;
  longint latch_differs = 0;
  longint enable_other  = 0;
  longint macro_other   = 0;
  longint clock_edges   = 0;

  always @(posedge vmou_tb.dut.core_clk) begin
    if (gate >= 0 && gate < GATES) begin
      cycles++;
      if (cell_latch[gate] !== force_level)
        latch_differs++;
      if (cell_enable[gate] === !force_level)
        enable_other++;
      if (macro_enable[gate] === !force_level)
        macro_other++;
    end
  end

  for (genvar g = 0; g < GATES; g++) begin : g_edge
    always @(posedge macro_clock[g]) begin
      if (g == gate && macro_clock[g] === 1'b1)
        clock_edges++;
    end
  end

  final begin
    if (gate >= 0 && gate < GATES)
      $display("rf_gate_force reach cycles %0d latch_differs %0d enable_other %0d macro_other %0d clock_edges %0d",
               cycles, latch_differs, enable_other, macro_other, clock_edges);
  end

endmodule
