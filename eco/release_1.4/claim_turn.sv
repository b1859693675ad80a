// =============================================================================
// claim_turn.sv
// Claim turn of a waiting head store, as spare gates
// =============================================================================

// The logic that the metal-only change adds to the fence hold queue of release
// 1.3. In each domain the pass request of the claim reads the head-short
// register through one input of its gate; that input now also takes a parked
// head store. eco/claim_turn.tcl names the pins of release 1.3's netlist.

module claim_turn (
  input  logic [7:0] short_q,
  input  logic [7:0] parked,
  input  logic [7:0] store,
  output logic [7:0] turn
);

  assign turn = short_q | (parked & store);

endmodule
