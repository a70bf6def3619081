// Full grant cycles at the scheduler's ports
//
// The monitor keeps the requests accepted and not yet granted (replay entries
// and port registers) and counts the cycles with five port registers and eleven
// such requests in which all five ports win in five different banks, so ready
// turns on the fifth grant alone. It reads only the ports of l1d_sched, into
// which it is bound, so the sign-off bench leaves it out.
module l1d_ready_monitor
  import l1d_ref_model_pkg::*;
(
  input logic            clk,
  input logic            rst,
  input logic [3:0]      load_valid,
  input logic            store_valid,
  input logic            ready,
  input logic [7:0]      req_valid,
  input logic [7:0]      req_replay,
  input logic [7:0]      req_store,
  input logic [7:0][3:0] req_load
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [2:0] accepted;
  logic [2:0] grants;
  logic [3:0] banks;
  logic [2:0] accepted_q;
  logic [2:0] registers_q;
  logic [5:0] waiting_q;

  // The bank request registers show the grants of the cycle before.
  always_comb begin
    accepted = '0;
    if (ready === 1'b1) begin
      for (int p = 0; p < 4; p++) begin
        accepted = accepted + 3'(load_valid[p] === 1'b1);
      end
      accepted = accepted + 3'(store_valid === 1'b1);
    end
    grants = '0;
    banks = '0;
    for (int b = 0; b < 8; b++) begin
      if (req_valid[b] === 1'b1 && req_replay[b] !== 1'b1) begin
        banks = banks + 4'd1;
        grants = grants + 3'(req_store[b] === 1'b1);
        for (int p = 0; p < 4; p++) begin
          grants = grants + 3'(req_load[b][p] === 1'b1);
        end
      end
    end
  end

  initial begin
    ready_monitor_bound = 1;
  end

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      accepted_q <= '0;
      registers_q <= '0;
      waiting_q <= '0;
    end else begin
      if (registers_q == 3'd5 && waiting_q == 6'd11 && grants == 3'd5 && banks == 4'd5) begin
        full_grant_cycles++;
      end
      waiting_q <= waiting_q - 6'(grants) + 6'(accepted_q);
      registers_q <= accepted_q;
      accepted_q <= accepted;
    end
  end

endmodule

bind l1d_sched l1d_ready_monitor u_ready_monitor (
  .clk         (clk),
  .rst         (rst),
  .load_valid  ({ld3_req_valid, ld2_req_valid, ld1_req_valid, ld0_req_valid}),
  .store_valid (st_req_valid),
  .ready       (ld0_req_ready),
  .req_valid   ({bk7_req_valid, bk6_req_valid, bk5_req_valid, bk4_req_valid,
                 bk3_req_valid, bk2_req_valid, bk1_req_valid, bk0_req_valid}),
  .req_replay  ({bk7_req_replay, bk6_req_replay, bk5_req_replay, bk4_req_replay,
                 bk3_req_replay, bk2_req_replay, bk1_req_replay, bk0_req_replay}),
  .req_store   ({bk7_req_store, bk6_req_store, bk5_req_store, bk4_req_store,
                 bk3_req_store, bk2_req_store, bk1_req_store, bk0_req_store}),
  .req_load    ({bk7_req_load, bk6_req_load, bk5_req_load, bk4_req_load,
                 bk3_req_load, bk2_req_load, bk1_req_load, bk0_req_load})
);
