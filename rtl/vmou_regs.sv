// ============================================================================
// vmou_regs.sv
// Register bank in the core clock domain
// ============================================================================

module vmou_regs #(
  parameter int ENTRIES = 64
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        ev_alloc,
  input  logic        ev_commit,
  input  logic [1:0]  ev_snoop_hit,
  input  logic        ev_replay,
  input  logic [6:0]  stat_in_use,
  input  logic [7:0]  stat_hold,
  input  logic [7:0]  stat_parked,
  input  logic        stat_replay_pending,
  input  logic        stat_store_pending,
  input  logic [79:0] stat_domain_count,
  output logic        ctrl_intake_stop
);

  // register map
  localparam logic [3:0]  IDX_ID           = 4'h0;
  localparam logic [3:0]  IDX_CONFIG       = 4'h1;
  localparam logic [3:0]  IDX_CTRL         = 4'h2;
  localparam logic [3:0]  IDX_STATUS       = 4'h3;
  localparam logic [3:0]  IDX_ALLOC_COUNT  = 4'h4;
  localparam logic [3:0]  IDX_COMMIT_COUNT = 4'h5;
  localparam logic [3:0]  IDX_SNOOP_COUNT  = 4'h6;
  localparam logic [3:0]  IDX_REPLAY_COUNT = 4'h7;
  localparam logic [3:0]  IDX_DOMAIN_COUNT = 4'h8;

  localparam logic [31:0] ID_VALUE     = 32'h564D_4F55;
  localparam logic [31:0] CONFIG_VALUE = {4'h0, 8'd64, 4'd4, 4'd2, 4'd8, 1'b0, 7'(ENTRIES)};

  logic        mapped;
  logic [3:0]  index;
  logic        write_ctrl;
  logic        write_alloc;
  logic        write_commit;
  logic        write_snoop;
  logic        write_replay;
  logic [31:0] alloc_count;
  logic [31:0] commit_count;
  logic [31:0] snoop_count;
  logic [31:0] replay_count;
  logic [31:0] snoop_step;
  logic [9:0]  domain_count;

  // address decode
  assign mapped = (addr[7:4] == 4'h0);
  assign index  = addr[3:0];

  assign write_ctrl   = write & mapped & (index == IDX_CTRL);
  assign write_alloc  = write & mapped & (index == IDX_ALLOC_COUNT);
  assign write_commit = write & mapped & (index == IDX_COMMIT_COUNT);
  assign write_snoop  = write & mapped & (index == IDX_SNOOP_COUNT);
  assign write_replay = write & mapped & (index == IDX_REPLAY_COUNT);

  // control
  always_ff @(posedge core_clk) begin
    if (rst) begin
      ctrl_intake_stop <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_intake_stop <= wdata[0];
    end
  end

  // event counters, a register write wins over a same-cycle event
  always_ff @(posedge core_clk) begin
    if (rst) begin
      alloc_count <= 32'd0;
    end else if (write_alloc) begin
      alloc_count <= wdata;
    end else if (ev_alloc) begin
      alloc_count <= alloc_count + 32'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      commit_count <= 32'd0;
    end else if (write_commit) begin
      commit_count <= wdata;
    end else if (ev_commit) begin
      commit_count <= commit_count + 32'd1;
    end
  end

  assign snoop_step = {30'd0, ev_snoop_hit[0] & ev_snoop_hit[1], ev_snoop_hit[0] ^ ev_snoop_hit[1]};

  always_ff @(posedge core_clk) begin
    if (rst) begin
      snoop_count <= 32'd0;
    end else if (write_snoop) begin
      snoop_count <= wdata;
    end else if (|ev_snoop_hit) begin
      snoop_count <= snoop_count + snoop_step;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      replay_count <= 32'd0;
    end else if (write_replay) begin
      replay_count <= wdata;
    end else if (ev_replay) begin
      replay_count <= replay_count + 32'd1;
    end
  end

  // read mux
  assign domain_count = stat_domain_count[10 * index[2:0] +: 10];

  always_comb begin
    if (!mapped) begin
      rdata = 32'd0;
    end else if (index >= IDX_DOMAIN_COUNT) begin
      rdata = {22'd0, domain_count};
    end else begin
      case (index[2:0])
        IDX_ID[2:0]:           rdata = ID_VALUE;
        IDX_CONFIG[2:0]:       rdata = CONFIG_VALUE;
        IDX_CTRL[2:0]:         rdata = {31'd0, ctrl_intake_stop};
        IDX_STATUS[2:0]:       rdata = {6'd0, stat_store_pending, stat_replay_pending, stat_parked, stat_hold, 1'b0, stat_in_use};
        IDX_ALLOC_COUNT[2:0]:  rdata = alloc_count;
        IDX_COMMIT_COUNT[2:0]: rdata = commit_count;
        IDX_SNOOP_COUNT[2:0]:  rdata = snoop_count;
        IDX_REPLAY_COUNT[2:0]: rdata = replay_count;
      endcase
    end
  end

endmodule
