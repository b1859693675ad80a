// =============================================================================
// claim_pass.sv
// Staging claim passed on at its end, as added gates
// =============================================================================

// The logic that the functional ECO adds to the fence hold queue of release
// 1.1. Each input is a pin of a register of the routed design: the inverted
// output (_n) of a register, or the net on its D pin, which is the register's
// next state in release 1.1 (_next). The outputs replace the D nets of the
// claim registers. eco/claim_pass.tcl names the pins.

module claim_pass (
  input  logic        rst,
  input  logic        claim_valid_n,
  input  logic        claim_valid_next,
  input  logic [2:0]  claim_domain_n,
  input  logic [2:0]  claim_domain_next,
  input  logic [2:0]  claim_last_next,
  input  logic [7:0]  head_held,
  input  logic [7:0]  head_short_n,
  input  logic [7:0]  block_n,
  input  logic [7:0]  wait_valid_n,
  input  logic [7:0]  zero_n,
  input  logic [31:0] add_n,
  output logic        claim_valid_d,
  output logic [2:0]  claim_domain_d,
  output logic [2:0]  claim_last_d
);

  // Held ops of each domain
  logic [7:0] wait_ready;
  logic [7:0] held;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      wait_ready[d] = ~wait_valid_n[d] & ~zero_n[d] & (&add_n[4*d +: 4]);
      held[d]       = ((head_held[d] | ~head_short_n[d]) & block_n[d] & wait_valid_n[d]) | wait_ready[d];
    end
  end

  // Next domain in turn after the holder
  logic [2:0] holder;
  logic [7:0] request;
  logic [7:0] above;
  logic [7:0] upper;
  logic [7:0] grant;
  logic [2:0] index;

  assign holder  = ~claim_domain_n;
  assign request = held & ~(8'd1 << holder);
  assign above   = 8'hfe << holder;
  assign upper   = request & above;
  assign grant   = |upper ? upper & ~(upper - 8'd1) : request & ~(request - 8'd1);

  always_comb begin
    index = '0;
    for (int d = 0; d < 8; d++) begin
      if (grant[d]) begin
        index = index | 3'(d);
      end
    end
  end

  // Pass at the end of a claim. In release 1.1 the next state of claim_valid
  // is low, out of reset, only in the cycle in which the claim ends.
  logic pass;

  assign pass           = ~rst & ~claim_valid_n & ~claim_valid_next & (|request);
  assign claim_valid_d  = claim_valid_next | pass;
  assign claim_domain_d = pass ? index : claim_domain_next;
  assign claim_last_d   = pass ? 3'd7 : claim_last_next;

endmodule
