// =============================================================================
// scan_check_tb.sv
// Shift simulation through every scan chain
// =============================================================================

`timescale 1ns/10ps

module scan_check_tb;

  // ===========================================================================
  // Shift mode
  // ===========================================================================
  localparam real PERIOD    = 10.0;
  localparam int  CHAINS    = 9;
  localparam int  CORE      = 8;
  localparam int  PATTERN   = 256;
  localparam int  MAX_CHAIN = 4096;

  logic core_clk = 1'b1;
  logic cfg_clk  = 1'b1;

  // Both clocks start high, so that the first rising edge comes after the
  // first bit is driven. cfg_clk runs at the same period, 3 ns behind.
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.0;
    forever #(PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic [8:0] scan_in = 'x;
  logic [8:0] scan_out;

  vmou dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .vi_valid       (1'b0),
    .vi_op          (160'd0),
    .vi_ready       (),
    .cm_valid       (),
    .cm_entry       (),
    .cm_tag         (),
    .cm_kind        (),
    .sn_inv0_valid  (1'b0),
    .sn_inv1_valid  (1'b0),
    .sn_inv0_line   (34'd0),
    .sn_inv1_line   (34'd0),
    .sn_ack         (),
    .sn_hit         (),
    .ls_iss0_valid  (),
    .ls_iss1_valid  (),
    .ls_iss0_record (),
    .ls_iss1_record (),
    .ls_iss0_tag    (),
    .ls_iss1_tag    (),
    .ls_iss0_replay (),
    .ls_iss1_replay (),
    .ls_iss0_credit (1'b0),
    .ls_iss1_credit (1'b0),
    .ls_stage_credit (2'b00),
    .ls_cpl0_valid  (1'b0),
    .ls_cpl1_valid  (1'b0),
    .ls_cpl0_tag    (12'd0),
    .ls_cpl1_tag    (12'd0),
    .ls_visible_valid (1'b0),
    .ls_visible_domain (3'd0),
    .ls_rpl_valid   (),
    .ls_rpl_entry   (),
    .ls_hold        (),
    .rg_req         (1'b0),
    .rg_write       (1'b0),
    .rg_addr        (8'd0),
    .rg_wdata       (32'd0),
    .rg_ack         (),
    .rg_rdata       ()
  );

  // ===========================================================================
  // Chain lengths and patterns
  // ===========================================================================

  // Lengths come as +length0=N .. +length8=N. A chain of odd length inverts,
  // because every SDFH stage passes its scan input to QN inverted.
  int          length [CHAINS];
  bit          pattern [CHAINS][MAX_CHAIN + PATTERN];
  int          failures;

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan check: no +length%0d given", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_CHAIN) begin
        $fatal(1, "scan check: chain %0d length %0d out of range", chain, length[chain]);
      end
      state = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b);
      for (int bit_index = 0; bit_index < length[chain] + PATTERN; bit_index++) begin
        state = next_state(state);
        pattern[chain][bit_index] = state[7];
      end
    end
  end

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  // Each chain gets bit k of its pattern on scan_in before its rising edge k and
  // shows it on scan_out after edge k + length - 1. scan_in changes and scan_out
  // is read at the falling edge. From an unknown start, scan_out must stay
  // unknown until that edge, which fixes the length exactly, and then match the
  // pattern bit for bit.
  int first_known [CHAINS];
  int matched     [CHAINS];
  int mismatched  [CHAINS];

  task automatic shift_chain(int chain);
    int  edges;
    bit  invert;
    edges  = 0;
    invert = length[chain] % 2;
    first_known[chain] = -1;
    while (edges < length[chain] + PATTERN) begin
      if (chain < CORE) @(negedge core_clk);
      else              @(negedge cfg_clk);
      if (edges > 0) begin
        int  expected_index;
        expected_index = edges - length[chain];
        if (!$isunknown(scan_out[chain]) && first_known[chain] < 0) begin
          first_known[chain] = edges - 1;
        end
        if (expected_index >= 0) begin
          if (scan_out[chain] === (pattern[chain][expected_index] ^ invert)) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (mismatched[chain] <= 3) begin
              $error("scan check: chain %0d, bit %0d: scan_out %b, expected %b", chain, expected_index,
                     scan_out[chain], pattern[chain][expected_index] ^ invert);
            end
          end
        end
      end
      scan_in[chain] = pattern[chain][edges];
      edges++;
    end
  endtask

  initial begin
    #0.1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = first_known[chain] == length[chain] - 1 && matched[chain] == PATTERN && mismatched[chain] == 0;
      $display("scan check: chain %0d  %s  length %5d  first known %s  %3d of %0d bits match%s  %s",
               chain, chain < CORE ? "core_clk" : "cfg_clk ", length[chain],
               first_known[chain] < 0 ? "never          " : $sformatf("after edge %5d", first_known[chain] + 1),
               matched[chain], PATTERN, length[chain] % 2 ? ", inverted" : "", good ? "pass" : "FAIL");
      if (!good) failures++;
    end

    if (failures == 0) begin
      $display("scan check: PASS, %0d chains", CHAINS);
    end else begin
      $error("scan check: %0d of %0d chains fail", failures, CHAINS);
    end
    $finish;
  end

endmodule
