// =============================================================================
// vmou_reg_driver.sv
// Four-phase register port requester on cfg_clk
// =============================================================================

`timescale 1ns/1ps

module vmou_reg_driver
  import vmou_tb_pkg::*;
(
  input  logic        cfg_rst_n,
  input  logic        cfg_drive,
  input  logic        cfg_sample,

  output logic        rg_req,
  output logic        rg_write,
  output logic [7:0]  rg_addr,
  output logic [31:0] rg_wdata,
  input  logic        rg_ack,
  input  logic [31:0] rg_rdata
);

  localparam int TIMEOUT = 200;

  bit busy = 1'b0;
  int accesses = 0;

  random_stream idle_rng = new(STREAM_PORT_IDLE);

  function automatic void restart(int seed);
    accesses = 0;
    idle_rng.start(seed, STREAM_PORT_IDLE);
  endfunction

  initial begin
    rg_req   = 1'b0;
    rg_write = 1'b0;
    rg_addr  = '0;
    rg_wdata = '0;
  end

  // the idle port carries junk, so that the design must qualify it with rg_req
  always @(posedge cfg_drive) begin
    if (!busy) begin
      rg_write = 1'(idle_rng.word());
      rg_addr  = 8'(idle_rng.word());
      rg_wdata = idle_rng.word();
    end
  end

  // ---------------------------------------------------------------------------
  // One access; ok is 0 when a cfg reset abandoned it
  // ---------------------------------------------------------------------------
  // persist keeps the request up through a cfg reset, to be served after it
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok, input bit persist = 1'b0);
    int waited;

    ok    = 1'b0;
    rdata = '0;
    busy  = 1'b1;

    // request
    @(posedge cfg_drive);
    rg_req   = 1'b1;
    rg_write = write;
    rg_addr  = addr;
    rg_wdata = wdata;

    // acknowledge
    waited = 0;
    forever begin
      @(posedge cfg_sample);
      if (cfg_rst_n !== 1'b1 && !persist) break;
      if (rg_ack === 1'b1 && cfg_rst_n === 1'b1) begin
        ok = 1'b1;
        rdata = rg_rdata;
        break;
      end
      waited++;
      if (waited == TIMEOUT) begin
        bench_error($sformatf("register %s of 0x%02h: no rg_ack after %0d cfg_clk cycles",
                              write ? "write" : "read", addr, TIMEOUT));
        break;
      end
    end

    // release
    @(posedge cfg_drive);
    rg_req = 1'b0;
    waited = 0;
    while (rg_ack !== 1'b0 && cfg_rst_n === 1'b1) begin
      @(posedge cfg_sample);
      waited++;
      if (waited == TIMEOUT) begin
        bench_error($sformatf("register access to 0x%02h: rg_ack still high %0d cfg_clk cycles after rg_req fell",
                              addr, TIMEOUT));
        break;
      end
    end
    busy = 1'b0;
    accesses++;
  endtask

  // fields that the requester drives in its own reset, over an abandoned access
  function automatic void change_fields(bit write, logic [7:0] addr, logic [31:0] wdata);
    rg_write = write;
    rg_addr  = addr;
    rg_wdata = wdata;
  endfunction

  task automatic read(input logic [7:0] addr, output logic [31:0] data);
    bit ok;
    access(1'b0, addr, 32'h0, data, ok);
    if (!ok)
      bench_error($sformatf("register read of 0x%02h abandoned", addr));
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    access(1'b1, addr, data, unused, ok);
    if (!ok)
      bench_error($sformatf("register write of 0x%02h abandoned", addr));
  endtask

endmodule
