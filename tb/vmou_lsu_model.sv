// =============================================================================
// vmou_lsu_model.sv
// Load/store unit model: completions and credit returns
// =============================================================================

`timescale 1ns/1ps

module vmou_lsu_model
  import vmou_tb_pkg::*;
(
  input  logic        core_rst_n,
  input  logic        core_drive,
  input  logic        core_sample,

  input  logic        ls_iss0_valid,
  input  logic [11:0] ls_iss0_tag,
  input  logic        ls_iss1_valid,
  input  logic [11:0] ls_iss1_tag,

  output logic        ls_iss0_credit,
  output logic        ls_iss1_credit,
  output logic        ls_cpl0_valid,
  output logic [11:0] ls_cpl0_tag,
  output logic        ls_cpl1_valid,
  output logic [11:0] ls_cpl1_tag
);

  // ---------------------------------------------------------------------------
  // Controls, set by the test sequences
  // ---------------------------------------------------------------------------
  int          latency_min   = 2;
  int          latency_max   = 2;
  int          complete_pct  = 100;
  int          credit_delay  = 1;
  logic [1:0]  credit_hold   = 2'b00;
  logic [1:0]  credit_force  = 2'b00;
  logic [7:0]  hold_domain   = 8'h00;
  logic [63:0] hold_entry    = '0;
  logic [4095:0] hold_tag    = '0;

  // ---------------------------------------------------------------------------
  // Outstanding groups and pending credit returns
  // ---------------------------------------------------------------------------
  localparam int SLOTS = 256;

  logic [11:0] slot_tag [SLOTS];
  int          slot_due [SLOTS];
  int          slot_count = 0;
  int          credit_due0 [$];
  int          credit_due1 [$];
  int          completed_total = 0;

  random_stream accept_rng = new(STREAM_LSU_ACCEPT);
  random_stream drive_rng  = new(STREAM_LSU_DRIVE);

  initial begin
    ls_iss0_credit = 1'b0;
    ls_iss1_credit = 1'b0;
    ls_cpl0_valid  = 1'b0;
    ls_cpl1_valid  = 1'b0;
    ls_cpl0_tag    = '0;
    ls_cpl1_tag    = '0;
  end

  function automatic int pick_latency();
    if (latency_max <= latency_min)
      return latency_min;
    return latency_min + int'(accept_rng.range(latency_max - latency_min));
  endfunction

  function automatic bit slot_held(int slot);
    logic [2:0] domain;
    logic [5:0] entry;
    domain = slot_tag[slot][11:9];
    entry  = slot_tag[slot][8:3];
    return hold_domain[domain] || hold_entry[entry] || hold_tag[slot_tag[slot]];
  endfunction

  function automatic void flush();
    slot_count = 0;
    credit_due0.delete();
    credit_due1.delete();
  endfunction

  // groups still held back for one domain
  function automatic int held_in_domain(int domain);
    int count = 0;
    for (int slot = 0; slot < slot_count; slot++)
      if (slot_tag[slot][11:9] == 3'(domain))
        count++;
    return count;
  endfunction

  function automatic int outstanding();
    return slot_count;
  endfunction

  // ---------------------------------------------------------------------------
  // Accept issued groups
  // ---------------------------------------------------------------------------
  always @(posedge core_sample) begin
    if (core_rst_n !== 1'b1) begin
      flush();
    end else begin
      if (ls_iss0_valid === 1'b1) accept(0, ls_iss0_tag);
      if (ls_iss1_valid === 1'b1) accept(1, ls_iss1_tag);
    end
  end

  function automatic void accept(int lane, logic [11:0] tag);
    if (slot_count == SLOTS) begin
      bench_error("LSU model: more than 256 groups outstanding");
      return;
    end
    slot_tag[slot_count] = tag;
    slot_due[slot_count] = core_cycle + pick_latency();
    slot_count++;
    if (lane == 0)
      credit_due0.push_back(core_cycle + credit_delay);
    else
      credit_due1.push_back(core_cycle + credit_delay);
  endfunction

  // ---------------------------------------------------------------------------
  // Drive completions and credits for the current cycle
  // ---------------------------------------------------------------------------
  always @(posedge core_drive) begin
    int chosen [2];
    int found;
    logic [1:0] credit;

    ls_cpl0_valid = 1'b0;
    ls_cpl1_valid = 1'b0;
    ls_cpl0_tag   = 12'(drive_rng.word());
    ls_cpl1_tag   = 12'(drive_rng.word());
    credit        = 2'b00;

    if (core_rst_n === 1'b1) begin
      // completions: up to two eligible groups, oldest first, on random lanes
      found = 0;
      for (int slot = 0; slot < slot_count && found < 2; slot++) begin
        if (slot_due[slot] <= core_cycle && !slot_held(slot)
            && (complete_pct >= 100 || int'(drive_rng.range(99)) < complete_pct)) begin
          chosen[found] = slot;
          found++;
        end
      end
      if (found > 0) begin
        logic swap;
        logic [11:0] first_tag, second_tag;
        swap = drive_rng.range(1) == 1;
        first_tag = slot_tag[chosen[0]];
        second_tag = found > 1 ? slot_tag[chosen[1]] : 12'h000;
        if (found == 1) begin
          if (swap) begin ls_cpl1_valid = 1'b1; ls_cpl1_tag = first_tag; end
          else      begin ls_cpl0_valid = 1'b1; ls_cpl0_tag = first_tag; end
        end else begin
          ls_cpl0_valid = 1'b1;
          ls_cpl1_valid = 1'b1;
          ls_cpl0_tag   = swap ? second_tag : first_tag;
          ls_cpl1_tag   = swap ? first_tag : second_tag;
        end
        for (int index = found - 1; index >= 0; index--) begin
          for (int slot = chosen[index]; slot < slot_count - 1; slot++) begin
            slot_tag[slot] = slot_tag[slot + 1];
            slot_due[slot] = slot_due[slot + 1];
          end
          slot_count--;
        end
        completed_total += found;
      end

      // credits: one a cycle per lane, each for a group issued earlier
      if (!credit_hold[0] && credit_due0.size() > 0 && credit_due0[0] <= core_cycle) begin
        void'(credit_due0.pop_front());
        credit[0] = 1'b1;
      end
      if (!credit_hold[1] && credit_due1.size() > 0 && credit_due1[0] <= core_cycle) begin
        void'(credit_due1.pop_front());
        credit[1] = 1'b1;
      end
    end

    credit |= credit_force;
    ls_iss0_credit = credit[0];
    ls_iss1_credit = credit[1];
  end

endmodule
