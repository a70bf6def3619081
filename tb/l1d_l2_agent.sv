// L2 model on the credit link
module l1d_l2_agent
  import l1d_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [26:0]  req_addr,
  input  logic [3:0]   req_id,
  input  logic [255:0] req_data,
  output logic         req_credit,
  output logic         fill_valid,
  output logic [3:0]   fill_id,
  output logic [255:0] fill_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // Requests that the L1 may still send before its reset takes hold
  localparam int RESET_SETTLE = 8;

  int unsigned fill_delay_min = 2;
  int unsigned fill_delay_max = 40;
  int unsigned credit_delay_min = 1;
  int unsigned credit_delay_max = 12;
  bit          hold_fills = 0;
  bit          hold_credits = 0;
  l1d_random   rng = new(64'd1);

  logic [255:0] memory [logic [26:0]];
  bit           read_busy [16];
  logic [26:0]  read_line [16];
  logic [255:0] read_data [16];
  longint       read_due [16];
  longint       credit_due [$];
  int           l1_credits = L2_CREDITS;
  int           l1_credits_low = L2_CREDITS;
  bit           in_reset = 0;
  longint       reset_fall = 0;
  int unsigned  reads_seen = 0;
  int unsigned  evicts_seen = 0;
  int unsigned  fills_sent = 0;
  bit           trace_link = $test$plusargs("trace");

  bit           inject_fill = 0;
  logic [3:0]   inject_fill_id = 0;
  logic [255:0] inject_fill_data = 0;
  int unsigned  inject_credits = 0;

  initial begin
    for (int i = 0; i < 16; i++) begin
      read_busy[i] = 0;
      read_line[i] = 0;
      read_data[i] = 0;
      read_due[i] = 0;
    end
    req_credit = 0;
    fill_valid = 0;
    fill_id = 0;
    fill_data = 0;
  end

  function automatic void configure(logic [63:0] seed, int unsigned fill_min, int unsigned fill_max,
                                    int unsigned credit_min, int unsigned credit_max);
    rng = new(seed);
    fill_delay_min = fill_min;
    fill_delay_max = fill_max;
    credit_delay_min = credit_min;
    credit_delay_max = credit_max;
  endfunction

  function automatic logic [255:0] line_value(logic [26:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return initial_line(line);
  endfunction

  function automatic logic [63:0] word_value(logic [28:0] word);
    logic [255:0] line;
    line = line_value(word[28:2]);
    return line[64 * word[1:0] +: 64];
  endfunction

  function automatic int busy_reads();
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      count += read_busy[i];
    end
    return count;
  endfunction

  function automatic int held_reads();
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      count += (read_busy[i] && read_due[i] < 0);
    end
    return count;
  endfunction

  function automatic bit read_open(logic [26:0] line);
    for (int i = 0; i < 16; i++) begin
      if (read_busy[i] && read_line[i] == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Schedule held fills: one line, or every held line when line is all ones
  function automatic void release_line(logic [26:0] line, int unsigned delay);
    for (int i = 0; i < 16; i++) begin
      if (read_busy[i] && read_due[i] < 0 && read_line[i] == line) begin
        read_due[i] = cycle_now + delay;
      end
    end
  endfunction

  function automatic void release_all(int unsigned delay_min, int unsigned delay_max);
    for (int i = 0; i < 16; i++) begin
      if (read_busy[i] && read_due[i] < 0) begin
        read_due[i] = cycle_now + rng.range(delay_min, delay_max);
      end
    end
  endfunction

  function automatic void stop_holding();
    hold_fills = 0;
    release_all(fill_delay_min, fill_delay_max);
  endfunction

  function automatic bit idle();
    return busy_reads() == 0 && credit_due.size() == 0 && l1_credits == L2_CREDITS;
  endfunction

  function automatic void take_request();
    if (trace_link) begin
      $display("link cycle %0d: %s line %h id %0d data %h", cycle_now, req_write ? "evict" : "read",
               req_addr, req_id, req_data);
    end
    if (checks_on && l1_credits <= 0) begin
      bench_error($sformatf("L2 request (write %0d line %h id %0d) sent with no credit left",
                            req_write, req_addr, req_id));
    end
    l1_credits--;
    if (l1_credits < l1_credits_low) begin
      l1_credits_low = l1_credits;
    end
    if (!model.touched.exists(req_addr)) begin
      bench_error($sformatf("L2 %s of line %h (id %0d), which no load or store has touched",
                            req_write ? "evict" : "read", req_addr, req_id));
    end
    if (req_id[3:1] !== req_addr[2:0]) begin
      bench_error($sformatf("L2 request id %0d names bank %0d, line %h is in bank %0d",
                            req_id, req_id[3:1], req_addr, req_addr[2:0]));
    end
    if (req_write === 1'b0) begin
      if (req_data !== '0) begin
        bench_error($sformatf("L2 read of line %h carries nonzero data", req_addr));
      end
      if (read_busy[req_id]) begin
        bench_error($sformatf("L2 read of line %h with id %0d while id %0d (line %h) is outstanding",
                              req_addr, req_id, req_id, read_line[req_id]));
      end
      if (read_open(req_addr)) begin
        bench_error($sformatf("second L2 read of line %h while one is outstanding", req_addr));
      end
      model.check_read(req_addr, line_value(req_addr));
      read_busy[req_id] = 1;
      read_line[req_id] = req_addr;
      read_data[req_id] = line_value(req_addr);
      read_due[req_id] = hold_fills ? -1 : cycle_now + rng.range(fill_delay_min, fill_delay_max);
      reads_seen++;
    end else if (req_write === 1'b1) begin
      if (read_open(req_addr)) begin
        bench_error($sformatf("evict of line %h while an L2 read of it is outstanding", req_addr));
      end
      model.check_evict(req_addr, req_data);
      memory[req_addr] = req_data;
      evicts_seen++;
    end else begin
      bench_error("l2_req_write unknown on a request");
    end
    credit_due.push_back(cycle_now + rng.range(credit_delay_min, credit_delay_max));
  endfunction

  function automatic void drive_credit();
    for (int i = 0; i < credit_due.size(); i++) begin
      if (!hold_credits && credit_due[i] <= cycle_now) begin
        credit_due.delete(i);
        req_credit = 1;
        l1_credits++;
        return;
      end
    end
    if (inject_credits > 0) begin
      if (l1_credits != L2_CREDITS) begin
        bench_error("bench injected an excess credit while the L1 was short of credits");
      end
      inject_credits--;
      req_credit = 1;
    end
  endfunction

  function automatic void drive_fill();
    int due [$];
    int pick;
    if (inject_fill) begin
      inject_fill = 0;
      fill_valid = 1;
      fill_id = inject_fill_id;
      fill_data = inject_fill_data;
      return;
    end
    for (int i = 0; i < 16; i++) begin
      if (read_busy[i] && read_due[i] >= 0 && read_due[i] <= cycle_now) begin
        due.push_back(i);
      end
    end
    if (due.size() == 0) begin
      return;
    end
    pick = due[rng.below(due.size())];
    fill_valid = 1;
    fill_id = pick[3:0];
    fill_data = read_data[pick];
    read_busy[pick] = 0;
    if (trace_link) begin
      $display("link cycle %0d: fill id %0d line %h data %h", cycle_now, pick, read_line[pick], fill_data);
    end
    fills_sent++;
  endfunction

  always @(negedge clk) begin
    req_credit = 0;
    fill_valid = 0;
    fill_id = 0;
    fill_data = 0;
    if (rst_n !== 1'b1) begin
      // L2 takes the core reset: fills in flight and credits owed are dropped
      if (!in_reset) begin
        in_reset = 1;
        reset_fall = cycle_now;
      end
      for (int i = 0; i < 16; i++) begin
        read_busy[i] = 0;
      end
      credit_due.delete();
      if (req_valid === 1'b1) begin
        if (checks_on && cycle_now - reset_fall > RESET_SETTLE) begin
          bench_error($sformatf("L2 request (line %h) during core reset", req_addr));
        end else if (req_write === 1'b1) begin
          memory[req_addr] = req_data;
        end
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        l1_credits = L2_CREDITS;
        l1_credits_low = L2_CREDITS;
      end
      if (req_valid === 1'b1) begin
        take_request();
      end else if (checks_on && req_valid !== 1'b0) begin
        bench_error("l2_req_valid unknown");
      end
      drive_credit();
      drive_fill();
    end
  end

endmodule
