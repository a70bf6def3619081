// Two-slot refusals of bank replay offers, at the scheduler's bank pins
//
// The monitor counts the cycles in which a bank's offer with bkB_replay_two_slot
// set (a replayed store, or a replayed atomic in the final revision) would win
// its bank but for bkB_rsv_next, and fails the run if such an offer is granted.
// It also counts the cycles in which an atomic that a load port took at the
// edge before finds its bank free but for bkB_rsv_next. It reads only the ports of l1d_sched, into which it is bound,
// so the sign-off bench, which must not reach inside the design, leaves it out.
module l1d_two_slot_monitor
  import l1d_ref_model_pkg::*;
(
  input logic            clk,
  input logic            rst,
  input logic [7:0]      req_valid,
  input logic [7:0]      req_replay,
  input logic [7:0]      req_store,
  input logic [7:0][1:0] req_op,
  input logic [7:0]      rsv_now,
  input logic [7:0]      rsv_next,
  input logic [7:0]      offer_valid,
  input logic [7:0][2:0] offer_port,
  input logic [7:0]      offer_two_slot,
  input logic [3:0]      port_valid,
  input logic            port_ready,
  input logic [3:0][1:0] port_op,
  input logic [3:0][2:0] port_bank
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [7:0] two_slot_last;
  logic [7:0] refused_last;
  logic [7:0] offer_granted;
  logic [7:0] hold_last;
  logic [7:0] offer_live;
  logic [7:0] refused;
  logic [7:0] req_atomic;
  logic [3:0] atomic_taken;
  logic [3:0][2:0] atomic_bank;

  // The bank request register shows the grants of the cycle before.
  assign offer_granted = req_valid & req_replay;
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      req_atomic[b] = req_op[b] == OP_FETCH_ADD;
    end
  end

  assign hold_last = req_valid & (req_store | req_atomic | (req_replay & two_slot_last));

  // An offer shown right after its grant is ignored, and a port takes the
  // offer of the lowest bank that has one for it.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      offer_live[b] = offer_valid[b] & ~offer_granted[b];
    end
    for (int b = 0; b < 8; b++) begin
      refused[b] = offer_live[b] & offer_two_slot[b] & ~rsv_now[b] & ~hold_last[b] & rsv_next[b];
      for (int lower = 0; lower < b; lower++) begin
        if (offer_live[lower] && offer_port[lower] == offer_port[b]) begin
          refused[b] = 1'b0;
        end
      end
    end
  end

  initial begin
    two_slot_monitor_bound = 1;
  end

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      atomic_taken[p] <= !rst && port_valid[p] && port_ready && port_op[p] == OP_FETCH_ADD;
      atomic_bank[p] <= port_bank[p];
      if (!rst && atomic_taken[p]) begin
        if (rsv_next[atomic_bank[p]] === 1'b1 && !rsv_now[atomic_bank[p]] && !hold_last[atomic_bank[p]]) begin
          atomic_rsv_meets++;
        end
      end
    end
    two_slot_last <= offer_two_slot;
    refused_last <= rst ? 8'd0 : refused;
    if (!rst) begin
      for (int b = 0; b < 8; b++) begin
        if (refused[b] === 1'b1) begin
          two_slot_refusals++;
        end
        if (refused_last[b] && offer_granted[b]) begin
          bench_error($sformatf("bank %0d: two-slot replay offer granted while bk%0d_rsv_next was high", b, b));
        end
      end
    end
  end

endmodule

bind l1d_sched l1d_two_slot_monitor u_two_slot_monitor (
  .clk            (clk),
  .rst            (rst),
  .req_valid      ({bk7_req_valid, bk6_req_valid, bk5_req_valid, bk4_req_valid,
                    bk3_req_valid, bk2_req_valid, bk1_req_valid, bk0_req_valid}),
  .req_replay     ({bk7_req_replay, bk6_req_replay, bk5_req_replay, bk4_req_replay,
                    bk3_req_replay, bk2_req_replay, bk1_req_replay, bk0_req_replay}),
  .req_store      ({bk7_req_store, bk6_req_store, bk5_req_store, bk4_req_store,
                    bk3_req_store, bk2_req_store, bk1_req_store, bk0_req_store}),
  .req_op         ({bk7_req_op, bk6_req_op, bk5_req_op, bk4_req_op,
                    bk3_req_op, bk2_req_op, bk1_req_op, bk0_req_op}),
  .rsv_now        ({bk7_rsv_now, bk6_rsv_now, bk5_rsv_now, bk4_rsv_now,
                    bk3_rsv_now, bk2_rsv_now, bk1_rsv_now, bk0_rsv_now}),
  .rsv_next       ({bk7_rsv_next, bk6_rsv_next, bk5_rsv_next, bk4_rsv_next,
                    bk3_rsv_next, bk2_rsv_next, bk1_rsv_next, bk0_rsv_next}),
  .offer_valid    ({bk7_replay_valid, bk6_replay_valid, bk5_replay_valid, bk4_replay_valid,
                    bk3_replay_valid, bk2_replay_valid, bk1_replay_valid, bk0_replay_valid}),
  .offer_port     ({bk7_replay_port, bk6_replay_port, bk5_replay_port, bk4_replay_port,
                    bk3_replay_port, bk2_replay_port, bk1_replay_port, bk0_replay_port}),
  .offer_two_slot ({bk7_replay_two_slot, bk6_replay_two_slot, bk5_replay_two_slot, bk4_replay_two_slot,
                    bk3_replay_two_slot, bk2_replay_two_slot, bk1_replay_two_slot, bk0_replay_two_slot}),
  .port_valid     ({ld3_req_valid, ld2_req_valid, ld1_req_valid, ld0_req_valid}),
  .port_ready     (ld0_req_ready),
  .port_op        ({ld3_req_op, ld2_req_op, ld1_req_op, ld0_req_op}),
  .port_bank      ({ld3_req_addr[7:5], ld2_req_addr[7:5], ld1_req_addr[7:5], ld0_req_addr[7:5]})
);
