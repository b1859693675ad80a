// =============================================================================
// rf_activity.sv
// Register-file accesses and clock edges in the workload window
// =============================================================================

`timescale 1ns/1ps

module rf_activity;

  localparam int MACROS = 8;
  localparam int PORTS  = 2 * MACROS;

  // ===========================================================================
  // Ports of the eight register files
  // ===========================================================================
  string macro_name [MACROS];
  string port_kind  [2] = '{"read", "write"};
  logic [PORTS-1:0] port_clock;
  logic [PORTS-1:0] port_enable;

  // Even ports read and odd ports write.
  `define RF_MACRO(INDEX, PATH) \
    assign port_clock[2*INDEX]    = vmou_tb.dut.PATH.rclk; \
    assign port_enable[2*INDEX]   = vmou_tb.dut.PATH.ren_in; \
    assign port_clock[2*INDEX+1]  = vmou_tb.dut.PATH.wclk; \
    assign port_enable[2*INDEX+1] = vmou_tb.dut.PATH.wen_in; \
    initial macro_name[INDEX] = `"PATH`";

  `RF_MACRO(0, u_agen.g_bank[0].u_record.u_macro)
  `RF_MACRO(1, u_agen.g_bank[1].u_record.u_macro)
  `RF_MACRO(2, u_agen.g_bank[2].u_record.u_macro)
  `RF_MACRO(3, u_agen.g_bank[3].u_record.u_macro)
  `RF_MACRO(4, u_fence_queue.u_payload_low.u_macro)
  `RF_MACRO(5, u_fence_queue.u_payload_high.u_macro)
  `RF_MACRO(6, u_commit.u_meta_a.u_macro)
  `RF_MACRO(7, u_replay.u_meta_b.u_macro)

  `undef RF_MACRO

  // ===========================================================================
  // Window
  // ===========================================================================
  // The window is given in whole ns, as the bench prints it on a first run of
  // the same test. Each bound is moved back by half a period, so that the
  // core_clk edge that the bench rounded to it is the first edge in or out
  // whichever way the rounding went.
  longint window_start_ns = -1;
  longint window_end_ns   = -1;
  bit     window_given    = 1'b0;

  initial begin
    window_given = $value$plusargs("rf_window_start_ns=%d", window_start_ns)
                 & $value$plusargs("rf_window_end_ns=%d", window_end_ns);
  end

  function automatic bit in_window();
    real half_period;
    half_period = vmou_tb.core_period / 2.0;
    return window_given && $realtime >= window_start_ns - half_period && $realtime < window_end_ns - half_period;
  endfunction

  // ===========================================================================
  // Counts
  // ===========================================================================
  longint window_cycles = 0;
  longint accesses [PORTS];
  longint edges    [PORTS];
  longint unknown  [PORTS];

  initial begin
    foreach (accesses[p]) begin
      accesses[p] = 0;
      edges[p]    = 0;
      unknown[p]  = 0;
    end
  end

  // Enables are sampled at the core_clk edge, before the flops behind them
  // update, which is the value that the macro itself takes at that edge.
  always @(posedge vmou_tb.dut.core_clk) begin
    if (in_window()) begin
      window_cycles++;
      for (int p = 0; p < PORTS; p++) begin
        if (port_enable[p] === 1'b1)
          accesses[p]++;
        else if (port_enable[p] !== 1'b0)
          unknown[p]++;
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_edge
    always @(posedge port_clock[p]) begin
      if (port_clock[p] === 1'b1 && in_window())
        edges[p]++;
    end
  end

  // ===========================================================================
  // Report
  // ===========================================================================
  final begin
    if (!window_given) begin
      $display("rf_activity window none");
    end else begin
      $display("rf_activity window %0d %0d %0d", window_start_ns, window_end_ns, window_cycles);
      for (int p = 0; p < PORTS; p++)
        $display("rf_activity port %s %s %0d %0d %0d", macro_name[p / 2], port_kind[p % 2],
                 accesses[p], edges[p], unknown[p]);
      $display("rf_activity done %0d ports", PORTS);
    end
  end

endmodule
