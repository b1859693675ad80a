// =============================================================================
// vmou_domain.sv
// Ordering tracker of one domain
// =============================================================================

module vmou_domain (
  input  logic       core_clk,
  input  logic       rst,

  input  logic [3:0] add_amount,
  input  logic       sub0,
  input  logic       sub1,
  input  logic       barrier_release,
  input  logic       marked_any,
  input  logic       s3_any,

  input  logic       wait_load,
  input  logic [5:0] wait_load_entry,
  input  logic [3:0] wait_load_groups,
  input  logic       wait_grant,

  output logic       hold_q,
  output logic       block_q,
  output logic [9:0] count_q,
  output logic       wait_valid,
  output logic [5:0] wait_entry,
  output logic [3:0] wait_groups,
  output logic       wait_ready
);

  // ---------------------------------------------------------------------------
  // Registered counter inputs
  // ---------------------------------------------------------------------------
  logic [3:0] add_q;
  logic       sub0_q;
  logic       sub1_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      add_q  <= '0;
      sub0_q <= 1'b0;
      sub1_q <= 1'b0;
    end else begin
      add_q  <= add_amount;
      sub0_q <= sub0;
      sub1_q <= sub1;
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding groups: one carry-save step, then the add and the zero test
  // ---------------------------------------------------------------------------
  logic [9:0] operand_add;
  logic [9:0] operand_sub;
  logic [9:0] partial_sum;
  logic [8:0] partial_carry;
  logic [9:0] carry_shifted;
  logic [9:0] count_next;
  logic [9:0] zero_terms;
  logic       count_zero;
  logic       drained;
  logic       zero_q;

  assign operand_add   = {6'd0, add_q};
  assign operand_sub   = {{9{sub0_q | sub1_q}}, sub0_q ^ sub1_q};
  assign partial_sum   = count_q ^ operand_add ^ operand_sub;
  assign partial_carry = (count_q[8:0] & operand_add[8:0]) | (count_q[8:0] & operand_sub[8:0]) | (operand_add[8:0] & operand_sub[8:0]);
  assign carry_shifted = {partial_carry, 1'b0};
  assign count_next    = partial_sum + carry_shifted;

  // A + B is zero exactly when every bit of A ^ B equals the OR of the bit pair
  // below it, so the test needs no carry chain and runs beside the add.
  assign zero_terms = (partial_sum ^ carry_shifted) ^ {partial_sum[8:0] | carry_shifted[8:0], 1'b0};
  assign count_zero = ~|zero_terms;
  assign drained    = count_zero & ~marked_any & ~s3_any;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      count_q <= '0;
      zero_q  <= 1'b1;
    end else begin
      count_q <= count_next;
      zero_q  <= drained;
    end
  end

  // ---------------------------------------------------------------------------
  // Barrier and hold
  // ---------------------------------------------------------------------------
  // The block stops younger releases from the cycle after the barrier; the pin
  // rises a cycle later, and only if the domain did not drain in between.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      block_q <= 1'b0;
      hold_q  <= 1'b0;
    end else begin
      block_q <= barrier_release | (block_q & ~drained);
      hold_q  <= block_q & ~drained;
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting release
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= wait_load | (wait_valid & ~wait_grant);
    end
  end

  always_ff @(posedge core_clk) begin
    if (wait_load) begin
      wait_entry  <= wait_load_entry;
      wait_groups <= wait_load_groups;
    end
  end

  // zero_q is a cycle old, so a hit in the third snoop stage in the leave
  // cycle itself is taken from the current term.
  assign wait_ready = wait_valid & zero_q & ~|add_q & ~s3_any;

endmodule
