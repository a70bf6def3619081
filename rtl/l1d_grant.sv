// Grant loop of the scheduler
//
// Each port offers one candidate, its oldest request: a bank replay offered
// for it (lowest bank first), else its oldest replay queue entry, else its
// port register. Each bank then grants its eligible bank replay, or else the
// oldest eligible candidate, and joins every other eligible load candidate to
// the same line into a load winner's slot. Candidates are chosen without
// looking at eligibility, so no bank's decision depends on another's.
module l1d_grant
  import l1d_pkg::*;
(
  input  logic [7:0]          offer_valid,
  input  logic [7:0][2:0]     offer_port,
  input  logic [7:0]          offer_two_slot,
  input  logic [7:0]          offer_ignore,
  input  logic [7:0]          rsv_now,
  input  logic [7:0]          rsv_next,
  input  logic [7:0]          hold_last,
  input  logic [7:0]          credit_ok,

  input  logic [4:0]          has_entry,
  input  logic [4:0][7:0]     entry_bank,
  input  logic [4:0]          entry_wait,
  input  logic [4:0][4:0]     entry_older,
  input  logic [4:0][23:0]    entry_line,

  input  logic [4:0]          port_reg_valid,
  input  logic [4:0][7:0]     port_reg_bank,
  input  logic [4:0]          port_reg_wait,
  input  logic [4:0][23:0]    port_reg_line,

  output logic [4:0]          has_replay,
  output logic [4:0][7:0]     replay_select,
  output logic [4:0]          replay_grant,
  output logic [7:0]          offer_grant,
  output logic [4:0][23:0]    candidate_line,
  output logic [7:0][4:0]     first,
  output logic [7:0][4:0]     slot_grant,
  output logic [4:0]          grant
);

  // Bank replay candidates
  logic [4:0][7:0] offer_for;
  logic [7:0]      bank_open;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      for (int b = 0; b < 8; b++) begin
        offer_for[p][b] = offer_valid[b] & ~offer_ignore[b] & (offer_port[b] == 3'(p));
      end
      has_replay[p] = |offer_for[p];
      replay_select[p] = offer_for[p] & ~(offer_for[p] - 8'd1);
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_open[b] = ~rsv_now[b] & ~hold_last[b];
      offer_grant[b] = 1'b0;
      for (int p = 0; p < 5; p++) begin
        offer_grant[b] = offer_grant[b] | replay_select[p][b];
      end
      offer_grant[b] = offer_grant[b] & bank_open[b] & (~offer_two_slot[b] | ~rsv_next[b]);
    end
  end

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      replay_grant[p] = |(replay_select[p] & offer_grant);
    end
  end

  // Entry or port register candidates
  logic [4:0][7:0] candidate_bank;
  logic [4:0]      candidate_wait;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      if (has_entry[p]) begin
        candidate_bank[p] = entry_bank[p];
        candidate_line[p] = entry_line[p];
        candidate_wait[p] = entry_wait[p];
      end else begin
        candidate_bank[p] = port_reg_bank[p] & {8{port_reg_valid[p]}};
        candidate_line[p] = port_reg_line[p];
        candidate_wait[p] = port_reg_wait[p];
      end
    end
  end

  // Eligibility
  // The store port's candidate holds two slots, so it also needs the next
  // slot free.
  logic [7:0][4:0] eligible;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 5; p++) begin
        eligible[b][p] = candidate_bank[p][b] & ~has_replay[p] & ~candidate_wait[p] & bank_open[b] & credit_ok[b];
        if (p == 4) begin
          eligible[b][p] = eligible[b][p] & ~rsv_next[b];
        end
      end
    end
  end

  // Age order among candidates
  // Entries are older than port registers, and port registers of one cycle
  // are ordered by port number.
  logic [4:0][4:0] ahead;

  always_comb begin
    for (int d = 0; d < 5; d++) begin
      for (int c = 0; c < 5; c++) begin
        if (has_entry[d] && has_entry[c]) begin
          ahead[d][c] = entry_older[d][c];
        end else if (has_entry[d] || has_entry[c]) begin
          ahead[d][c] = has_entry[d];
        end else begin
          ahead[d][c] = (d < c);
        end
      end
    end
  end

  // Bank arbitration
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int c = 0; c < 5; c++) begin
        first[b][c] = eligible[b][c] & ~offer_grant[b];
        for (int d = 0; d < 5; d++) begin
          if (d != c) begin
            first[b][c] = first[b][c] & ~(eligible[b][d] & ahead[d][c]);
          end
        end
      end
    end
  end

  // Load combining
  logic [3:0][3:0] same_line;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 4; d++) begin
        same_line[c][d] = (candidate_line[c] == candidate_line[d]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int c = 0; c < 4; c++) begin
        slot_grant[b][c] = first[b][c];
        for (int d = 0; d < 4; d++) begin
          if (d != c) begin
            slot_grant[b][c] = slot_grant[b][c] | (eligible[b][c] & first[b][d] & same_line[c][d]);
          end
        end
      end
      slot_grant[b][4] = first[b][4];
    end
  end

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      grant[p] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        grant[p] = grant[p] | slot_grant[b][p];
      end
    end
  end

endmodule
