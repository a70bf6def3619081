// Replay entries each port can own, as a proof on the scheduler
//
// Port p takes the (p+1)-th free replay entry whenever its port register is
// valid, and the scheduler relies on that entry lying in entries p to
// p + OWN_SPAN. The proof runs in steps (STEP 1 to 7, or 0 for the property
// alone). Each step asserts its own invariants and assumes those of the
// earlier steps, which were proved without it, so no step leans on a later one.
module l1d_replay_span_check
  import l1d_pkg::*;
#(
  parameter int STEP = `SPAN_STEP
)
(
  input logic                                          clk,
  input logic                                          rst,
  input logic                                          ready,
  input logic [4:0]                                    port_reg_valid,
  input logic [4:0]                                    enter,
  input logic [4:0]                                    leave,
  input logic [4:0]                                    has_entry,
  input logic [REPLAY_ENTRIES-1:0]                     valid,
  input logic [REPLAY_ENTRIES-1:0]                     write,
  input logic [REPLAY_ENTRIES-1:0]                     remove,
  input logic [REPLAY_ENTRIES-1:0][4:0]                port,
  input logic [REPLAY_ENTRIES-1:0][REPLAY_ENTRIES-1:0] older,
  input logic [4:0][REPLAY_ENTRIES-1:0]                port_entry,
  input logic [4:0][REPLAY_ENTRIES-1:0]                oldest
);

  localparam int N = REPLAY_ENTRIES;
  localparam int OWN_SPAN = N - READY_FREE_MIN + 5;

  // Entry that each port takes
  logic [4:0]      found;
  logic [4:0][4:0] entry;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      logic [4:0] free_seen;
      free_seen = '0;
      found[p] = 1'b0;
      entry[p] = '0;
      for (int i = 0; i < N; i++) begin
        if (!valid[i]) begin
          if (free_seen == 5'(p) && !found[p]) begin
            found[p] = 1'b1;
            entry[p] = 5'(i);
          end
          free_seen = free_seen + 5'd1;
        end
      end
    end
  end

  // The property
  logic span_ok;

  always_comb begin
    span_ok = 1'b1;
    for (int p = 0; p < 5; p++) begin
      span_ok = span_ok & (~port_reg_valid[p] | (found[p] & (entry[p] >= 5'(p)) & (entry[p] <= 5'(p + OWN_SPAN))));
    end
  end

  // Occupancy and the previous cycle's update
  function automatic logic [4:0] ones(logic [N-1:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < N; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  logic         started = 1'b0;
  logic         updated = 1'b0;
  logic [N-1:0] valid_last;
  logic [N-1:0] remove_last;
  logic [N-1:0] write_last;
  logic [4:0]   count_last;
  logic [4:0]   removed_last;
  logic [4:0]   written_last;
  logic [4:0]   count;

  assign count = ones(valid);

  always_ff @(posedge clk) begin
    started <= 1'b1;
    updated <= started & ~rst;
    valid_last <= valid;
    remove_last <= remove;
    write_last <= write;
    count_last <= count;
    removed_last <= ones(remove);
    written_last <= ones(write);
  end

  // Step 1: the age order of valid entries is transitive, and an entry has
  // at most one port
  logic [N-1:0][N-1:0] column;
  logic [N-1:0][N-1:0] ordered;
  logic                owner_ok;

  for (genvar i = 0; i < N; i++) begin : g_order_row
    for (genvar k = 0; k < N; k++) begin : g_order_col
      for (genvar j = 0; j < N; j++) begin : g_column
        assign column[k][j] = older[j][k];
      end
      assign ordered[i][k] = ~valid[i] | ~valid[k] | older[i][k] | (i == k) | ~|(older[i] & column[k] & valid);
    end
  end

  always_comb begin
    owner_ok = 1'b1;
    for (int i = 0; i < N; i++) begin
      owner_ok = owner_ok & (~valid[i] | ((port[i] & (port[i] - 5'd1)) == 5'd0));
    end
  end

  // Step 2: a port with entries has exactly one oldest
  // A search that keeps the oldest entry seen so far stands beside the
  // queue's own. Each of its steps needs one use of the order, which the
  // solver handles far better than the whole argument at once.
  logic [4:0][N:0][N-1:0] leader;
  logic [4:0][N:0]        leader_ok;
  logic                   oldest_ok;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      leader[p][0] = '0;
      for (int m = 0; m < N; m++) begin
        if (port_entry[p][m] && (leader[p][m] == '0 || |(older[m] & leader[p][m]))) begin
          leader[p][m + 1] = N'(1) << m;
        end else begin
          leader[p][m + 1] = leader[p][m];
        end
      end
      for (int m = 0; m <= N; m++) begin
        leader_ok[p][m] = 1'b1;
        for (int j = 0; j < N; j++) begin
          if (j < m && port_entry[p][j] && !leader[p][m][j]) begin
            leader_ok[p][m] = leader_ok[p][m] & (|(column[j] & leader[p][m]));
          end
        end
      end
    end
  end

  always_comb begin
    oldest_ok = 1'b1;
    for (int p = 0; p < 5; p++) begin
      oldest_ok = oldest_ok & (~has_entry[p] | ((oldest[p] != '0) & ((oldest[p] & (oldest[p] - 1'b1)) == '0)));
    end
  end

  // Step 3: each leaving port removes one entry and each entering port
  // writes at most one
  logic remove_ok;
  logic write_ok;

  assign remove_ok = (ones(remove) == ones(N'(leave)));
  assign write_ok = (ones(write) <= ones(N'(enter)));

  // Step 4: the occupancy follows the update, counted entry by entry
  logic [N:0] update_chain;
  logic       update_now_ok;
  logic       update_ok;

  always_comb begin
    logic [4:0] now_sum;
    logic [4:0] removed_sum;
    logic [4:0] last_sum;
    logic [4:0] written_sum;
    now_sum = '0;
    removed_sum = '0;
    last_sum = '0;
    written_sum = '0;
    update_chain[0] = 1'b1;
    for (int i = 0; i < N; i++) begin
      now_sum = now_sum + 5'(valid[i]);
      removed_sum = removed_sum + 5'(remove_last[i]);
      last_sum = last_sum + 5'(valid_last[i]);
      written_sum = written_sum + 5'(write_last[i]);
      update_chain[i + 1] = (now_sum + removed_sum == last_sum + written_sum);
    end
    update_now_ok = ~updated | (count == ones(valid_last) - ones(remove_last) + ones(write_last));
    update_ok = ~updated | (count == count_last - removed_last + written_last);
  end

  // Step 5 carries step 4 over to the occupancy counts kept from the last
  // cycle, which step 6 solves much faster with.

  // Step 6: ready implies at most N - READY_FREE_MIN valid entries, and a
  // valid port register at most N - 5
  logic ready_ok;
  logic count_ok;

  assign ready_ok = ~ready | (count <= 5'(N - READY_FREE_MIN));
  assign count_ok = ~(|port_reg_valid) | (count <= 5'(N - 5));

  // Checks of each step
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (started && !rst) begin
      if (STEP == 1) begin
        assert (&ordered);
        assert (owner_ok);
      end else if (STEP > 1) begin
        assume (&ordered);
        assume (owner_ok);
      end

      if (STEP == 2) begin
        for (int p = 0; p < 5; p++) begin
          for (int m = 0; m < N; m++) begin
            assert (~leader_ok[p][m] | leader_ok[p][m + 1]);
          end
        end
        for (int p = 0; p < 5; p++) begin
          assert (~leader_ok[p][N] | ~has_entry[p] | (|(oldest[p] & leader[p][N])));
          for (int i = 0; i < N; i++) begin
            for (int j = i + 1; j < N; j++) begin
              assert (~(oldest[p][i] & oldest[p][j]));
            end
          end
        end
      end else if (STEP > 2) begin
        assume (oldest_ok);
      end

      if (STEP == 3) begin
        assert (remove_ok);
        assert (write_ok);
      end else if (STEP > 3) begin
        assume (remove_ok);
        assume (write_ok);
      end

      if (STEP == 4) begin
        for (int i = 0; i < N; i++) begin
          assert (~updated | ~update_chain[i] | update_chain[i + 1]);
        end
        assert (~updated | ~update_chain[N] | update_now_ok);
      end else if (STEP > 4) begin
        assume (update_now_ok);
      end

      if (STEP == 5) begin
        assert (update_ok);
      end else if (STEP > 5) begin
        assume (update_ok);
      end

      if (STEP == 6) begin
        assert (ready_ok);
        assert (count_ok);
      end else if (STEP > 6) begin
        assume (ready_ok);
        assume (count_ok);
      end

      if (STEP == 7 || STEP == 0) begin
        assert (span_ok);
      end
    end
  end

endmodule

// Steps 2, 4 and 5 hold for any inputs of the replay queue, so they run on the
// queue alone, which keeps their solver runs short.
`ifdef SPAN_QUEUE
bind l1d_replay_queue l1d_replay_span_check u_span_check (
  .clk            (clk),
  .rst            (rst),
  .ready          (1'b0),
  .port_reg_valid (port_reg_valid),
  .enter          (enter),
  .leave          (leave),
  .has_entry      (has_entry),
  .valid          (valid_q),
  .write          (write),
  .remove         (remove),
  .port           (port_q),
  .older          (older),
  .port_entry     (port_entry),
  .oldest         (oldest)
);
`else
bind l1d_sched l1d_replay_span_check u_span_check (
  .clk            (clk),
  .rst            (rst_q),
  .ready          (ready_q),
  .port_reg_valid (port_reg_valid),
  .enter          (enter),
  .leave          (leave),
  .has_entry      (has_entry),
  .valid          (u_replay_queue.valid_q),
  .write          (u_replay_queue.write),
  .remove         (u_replay_queue.remove),
  .port           (u_replay_queue.port_q),
  .older          (u_replay_queue.older),
  .port_entry     (u_replay_queue.port_entry),
  .oldest         (u_replay_queue.oldest)
);
`endif
