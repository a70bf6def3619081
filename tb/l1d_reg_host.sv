// Four-phase register host on clk_reg
module l1d_reg_host
  import l1d_ref_model_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  // clk_reg cycles for rst_reg_n to reach the front end, and for a transfer phase
  localparam int RESET_SETTLE = 3;
  localparam int PHASE_TIMEOUT = 400;

  int unsigned transfers = 0;
  int          reset_low_cycles = 0;
  logic        ack_before = 0;
  logic        req_before = 0;
  logic [31:0] rdata_before = 0;
  bit          host_checks = 0;
  bit          trace_host = $test$plusargs("trace");

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    ack_before = 0;
    req_before = 0;
  end

  // Protocol monitor
  always @(negedge clk_reg) begin
    if (rst_reg_n !== 1'b1) begin
      reset_low_cycles++;
      if (host_checks && reset_low_cycles > RESET_SETTLE && reg_ack !== 1'b0) begin
        bench_error("reg_ack not low during register port reset");
      end
    end else begin
      if (reset_low_cycles > RESET_SETTLE) begin
        host_checks = checks_on;
      end
      reset_low_cycles = 0;
      if (host_checks) begin
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
          bench_error("reg_ack unknown");
        end else if (reg_ack && !ack_before && !req_before) begin
          bench_error("reg_ack rose with no request");
        end else if (!reg_ack && ack_before && req_before) begin
          bench_error("reg_ack fell while reg_req was high");
        end else if (reg_ack && ack_before && reg_rdata !== rdata_before) begin
          bench_error($sformatf("reg_rdata changed while reg_ack was high (%h to %h)", rdata_before, reg_rdata));
        end
      end
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
    req_before = reg_req;
  end

  bit busy = 0;

  // One whole transfer, one caller at a time
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done,
                        output longint started, output longint answered);
    while (busy) begin
      @(negedge clk_reg);
    end
    busy = 1;
    transfer(write, address, wdata, rdata, done, started, answered);
    busy = 0;
  endtask

  // done is 0 when a register port reset abandoned the transfer
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done,
                        output longint started, output longint answered);
    int waited;
    done = 0;
    rdata = 'x;
    @(negedge clk_reg);
    waited = 0;
    while (rst_reg_n !== 1'b1 || reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (waited > PHASE_TIMEOUT) begin
        bench_error("reg_ack never fell before a new transfer");
        return;
      end
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1;
    started = cycle_now;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (rst_reg_n !== 1'b1) begin
        reg_req = 0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > PHASE_TIMEOUT) begin
        bench_error($sformatf("no reg_ack for %s of 0x%02h", write ? "write" : "read", address));
        reg_req = 0;
        return;
      end
    end
    rdata = reg_rdata;
    answered = cycle_now;
    reg_req = 0;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (rst_reg_n !== 1'b1) begin
        return;
      end
      if (reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > PHASE_TIMEOUT) begin
        bench_error($sformatf("reg_ack stuck high after %s of 0x%02h", write ? "write" : "read", address));
        return;
      end
    end
    transfers++;
    done = 1;
    if (trace_host) begin
      $display("host cycle %0d: %s 0x%02h data %h, started %0d, answered %0d", cycle_now, write ? "write" : "read",
               address, write ? wdata : rdata, started, answered);
    end
  endtask

endmodule
