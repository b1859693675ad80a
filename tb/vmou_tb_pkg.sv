// =============================================================================
// vmou_tb_pkg.sv
// Op format, record and error helpers of the testbench
// =============================================================================

`timescale 1ns/1ps

package vmou_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and kinds
  // ---------------------------------------------------------------------------
  localparam int ENTRIES       = 64;
  localparam int DOMAINS       = 8;
  localparam int CREDITS       = 4;
  localparam int STAGE_CREDITS = 64;
  localparam int NEVER         = -1000000;

  localparam logic [2:0] KIND_LOAD    = 3'd0;
  localparam logic [2:0] KIND_STORE   = 3'd1;
  localparam logic [2:0] KIND_FENCE   = 3'd2;
  localparam logic [2:0] KIND_ACQUIRE = 3'd3;
  localparam logic [2:0] KIND_RELEASE = 3'd4;

  localparam logic [31:0] ID_VALUE     = 32'h564D_4F55;
  localparam logic [31:0] CONFIG_VALUE = {4'd0, 8'd64, 4'd4, 4'd2, 4'd8, 1'b0, 7'd64};

  // register indices
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONFIG       = 8'h01;
  localparam logic [7:0] REG_CTRL         = 8'h02;
  localparam logic [7:0] REG_STATUS       = 8'h03;
  localparam logic [7:0] REG_ALLOC_COUNT  = 8'h04;
  localparam logic [7:0] REG_COMMIT_COUNT = 8'h05;
  localparam logic [7:0] REG_SNOOP_COUNT  = 8'h06;
  localparam logic [7:0] REG_REPLAY_COUNT = 8'h07;
  localparam logic [7:0] REG_DOMAIN_COUNT = 8'h08;

  // ---------------------------------------------------------------------------
  // Op as carried on vi_op
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [22:0] optag;
    logic [63:0] mask;
    logic [15:0] stride;
    logic [39:0] base;
    logic [5:0]  vreg;
    logic [1:0]  esize;
    logic [2:0]  last;
    logic [2:0]  domain;
    logic [2:0]  kind;
  } op_t;

  function automatic bit kind_has_groups(logic [2:0] kind);
    return kind == KIND_LOAD || kind == KIND_STORE || kind == KIND_ACQUIRE || kind == KIND_RELEASE;
  endfunction

  function automatic bit kind_markable(logic [2:0] kind);
    return kind == KIND_LOAD || kind == KIND_ACQUIRE;
  endfunction

  // fences and reserved kinds hold their domain, as acquires do
  function automatic bit kind_holds(logic [2:0] kind);
    return !kind_has_groups(kind) || kind == KIND_ACQUIRE;
  endfunction

  function automatic bit kind_barrier(logic [2:0] kind);
    return kind_holds(kind) || kind == KIND_RELEASE;
  endfunction

  // ---------------------------------------------------------------------------
  // Line bounds, group address, record and tag
  // ---------------------------------------------------------------------------
  // an op that passes the top of the address space covers every line
  function automatic logic [40:0] range_top(op_t op);
    return {1'b0, op.base} + 41'(op.last) * 41'(op.stride) + (41'd8 << op.esize) - 41'd1;
  endfunction

  function automatic logic [33:0] line_low(op_t op);
    if (range_top(op)[40])
      return '0;
    return op.base[39:6];
  endfunction

  function automatic logic [33:0] line_high(op_t op);
    logic [40:0] top;
    top = range_top(op);
    if (top[40])
      return '1;
    return top[39:6];
  endfunction

  function automatic logic [39:0] group_address(op_t op, int group);
    logic [40:0] sum;
    sum = {1'b0, op.base} + 41'(group) * 41'(op.stride);
    return sum[39:0];
  endfunction

  function automatic logic [63:0] group_record(op_t op, int group);
    logic [63:0] record;
    record[39:0]  = group_address(op, group);
    record[47:40] = op.mask[8*group +: 8];
    record[49:48] = op.esize;
    record[55:50] = op.vreg;
    record[58:56] = op.kind;
    record[61:59] = 3'(group);
    record[62]    = (group == 0);
    record[63]    = (group == int'(op.last));
    return record;
  endfunction

  function automatic logic [11:0] group_tag(logic [2:0] domain, int entry, int group);
    return {domain, 6'(entry), 3'(group)};
  endfunction

  function automatic string kind_name(logic [2:0] kind);
    case (kind)
      KIND_LOAD:    return "load";
      KIND_STORE:   return "store";
      KIND_FENCE:   return "fence";
      KIND_ACQUIRE: return "acquire";
      KIND_RELEASE: return "release";
      default:      return "reserved";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Random streams
  // ---------------------------------------------------------------------------
  // Each process that draws numbers owns a stream seeded from +seed. The
  // processes that wake on one edge run in an order of the simulator's
  // choosing, which differs between the RTL and a netlist, so a shared
  // generator would give the two different stimulus for the same seed.
  localparam int STREAM_TEST        = 1;
  localparam int STREAM_INTAKE      = 2;
  localparam int STREAM_SNOOP       = 3;
  localparam int STREAM_OPS         = 4;
  localparam int STREAM_REGISTERS   = 5;
  localparam int STREAM_LSU_ACCEPT  = 6;
  localparam int STREAM_LSU_DRIVE   = 7;
  localparam int STREAM_PORT_IDLE   = 8;
  localparam int STREAM_LSU_VISIBLE = 9;

  class random_stream;
    local longint unsigned state;

    function new(int stream);
      int seed;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      start(seed, stream);
    endfunction

    function void start(int seed, int stream);
      state = {32'(seed), 32'(stream)};
    endfunction

    // splitmix64
    function int unsigned word();
      longint unsigned mixed;
      state += 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      return 32'(mixed >> 32);
    endfunction

    // bounds in either order, both included, as $urandom_range
    function int unsigned range(int unsigned high, int unsigned low = 0);
      int unsigned span;
      if (high < low) begin
        span = high;
        high = low;
        low  = span;
      end
      span = high - low + 1;
      if (span == 0)
        return word();
      return low + word() % span;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  int error_count = 0;
  int max_errors  = 1;
  int core_cycle  = 0;

  function automatic void bench_error(string text);
    error_count++;
    $display("ERROR cycle %0d (%0.3f ns): %s", core_cycle, $realtime, text);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void bench_note(string text);
    $display("note cycle %0d: %s", core_cycle, text);
  endfunction

endpackage
