// =============================================================================
// vmou_pkg.sv
// Field positions, kind codes and shared functions
// =============================================================================

package vmou_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int DOMAINS       = 8;
  localparam int GROUPS        = 8;
  localparam int CREDITS       = 4;
  localparam int STAGE_CREDITS = 64;

  // ---------------------------------------------------------------------------
  // Op kinds (5 to 7 are reserved and behave as a fence)
  // ---------------------------------------------------------------------------
  localparam logic [2:0] KIND_LOAD    = 3'd0;
  localparam logic [2:0] KIND_STORE   = 3'd1;
  localparam logic [2:0] KIND_FENCE   = 3'd2;
  localparam logic [2:0] KIND_ACQUIRE = 3'd3;
  localparam logic [2:0] KIND_RELEASE = 3'd4;

  // ---------------------------------------------------------------------------
  // Op fields, lowest bit of each
  // ---------------------------------------------------------------------------
  localparam int OP_KIND   = 0;
  localparam int OP_DOMAIN = 3;
  localparam int OP_LAST   = 6;
  localparam int OP_ESIZE  = 9;
  localparam int OP_VREG   = 11;
  localparam int OP_BASE   = 17;
  localparam int OP_STRIDE = 57;
  localparam int OP_MASK   = 73;
  localparam int OP_OPTAG  = 137;

  // ---------------------------------------------------------------------------
  // Group record fields
  // ---------------------------------------------------------------------------
  localparam int REC_ADDR  = 0;
  localparam int REC_MASK  = 40;
  localparam int REC_ESIZE = 48;
  localparam int REC_VREG  = 50;
  localparam int REC_KIND  = 56;
  localparam int REC_GROUP = 59;
  localparam int REC_FIRST = 62;
  localparam int REC_LAST  = 63;

  // ---------------------------------------------------------------------------
  // Group tag fields
  // ---------------------------------------------------------------------------
  localparam int TAG_GROUP  = 0;
  localparam int TAG_ENTRY  = 3;
  localparam int TAG_DOMAIN = 9;

  // ---------------------------------------------------------------------------
  // Fence hold queue payload (128 bits)
  // ---------------------------------------------------------------------------
  localparam int PAY_ESIZE  = 0;
  localparam int PAY_VREG   = 2;
  localparam int PAY_BASE   = 8;
  localparam int PAY_STRIDE = 48;
  localparam int PAY_MASK   = 64;

  // ---------------------------------------------------------------------------
  // Metadata word (macros A and B hold the same data)
  // ---------------------------------------------------------------------------
  localparam int META_OPTAG  = 0;
  localparam int META_KIND   = 23;
  localparam int META_DOMAIN = 26;
  localparam int META_LAST   = 29;

  // ---------------------------------------------------------------------------
  // Lowest set bit of a 64-bit vector, as a one-hot vector
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] lowest_one(input logic [63:0] request);
    logic [63:0] seen;
    seen = request;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      seen = seen | (seen << shift);
    end
    return request & ~(seen << 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Index of the set bit of a one-hot 64-bit vector
  // ---------------------------------------------------------------------------
  function automatic logic [5:0] encode64(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (onehot[bit_index]) begin
        index = index | 6'(bit_index);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Lowest set bit of an 8-bit vector, as a one-hot vector
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] lowest_one8(input logic [7:0] request);
    logic [7:0] seen;
    seen = request;
    seen = seen | (seen << 1);
    seen = seen | (seen << 2);
    seen = seen | (seen << 4);
    return request & ~(seen << 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Index of the set bit of a one-hot 8-bit vector
  // ---------------------------------------------------------------------------
  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (onehot[bit_index]) begin
        index = index | 3'(bit_index);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Round-robin pick of 8: first request above the last grant, else the lowest
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] round_robin8(input logic [7:0] request, input logic [2:0] last_grant);
    logic [7:0] above;
    logic [7:0] upper_pick;
    above = 8'hfe << last_grant;
    upper_pick = lowest_one8(request & above);
    if (|(request & above)) begin
      return upper_pick;
    end
    return lowest_one8(request);
  endfunction

endpackage
