// Entries of the replay queue that each port can own
//
// Port p allocates the (p+1)-th free replay entry whenever its port register
// is valid. Ready admits requests only while at most REPLAY_ENTRIES -
// READY_FREE_MIN entries are valid, so at most five more are valid when they
// allocate, and port p's entry then lies in entries p to p + OWN_SPAN. The
// scheduler keeps the store's fields only in entries 4 to 15 on that ground.
// The monitor recomputes the allocation from the queue's valid bits and fails
// the run when a valid port register would take an entry outside its span or
// find none.
module l1d_replay_owner_monitor
  import l1d_pkg::*;
  import l1d_ref_model_pkg::*;
(
  input logic                      clk,
  input logic                      rst,
  input logic [4:0]                port_reg_valid,
  input logic [REPLAY_ENTRIES-1:0] valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int N = REPLAY_ENTRIES;
  localparam int OWN_SPAN = N - READY_FREE_MIN + 5;

  always @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < 5; p++) begin
        int free_seen;
        int entry;
        if (port_reg_valid[p] === 1'b1) begin
          free_seen = 0;
          entry = -1;
          for (int i = 0; i < N; i++) begin
            if (valid[i] !== 1'b1) begin
              if (free_seen == p && entry < 0) begin
                entry = i;
              end
              free_seen++;
            end
          end
          if (entry < 0) begin
            bench_error($sformatf("replay queue: port %0d register valid with %0d free entries", p, free_seen));
          end else if (entry < p || entry > p + OWN_SPAN) begin
            bench_error($sformatf("replay queue: port %0d allocates entry %0d, outside entries %0d to %0d",
                                  p, entry, p, p + OWN_SPAN));
          end
        end
      end
    end
  end

endmodule

bind l1d_replay_queue l1d_replay_owner_monitor u_owner_monitor (
  .clk            (clk),
  .rst            (rst),
  .port_reg_valid (port_reg_valid),
  .valid          (valid_q)
);
