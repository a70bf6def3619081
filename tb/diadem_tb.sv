// Diadem-L1D top-level testbench
module diadem_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l1d_ref_model_pkg::*;

  // Cycles for rst_n to reach every register, and a few more for outputs
  localparam int RESET_SETTLE = 8;
  localparam int CORE_RESET_MIN = 16;
  localparam int REG_RESET_MIN = 8;
  localparam int LOAD_TIMEOUT = 6000;
  localparam logic [31:0] ID_WORD = FINAL_REVISION ? 32'hD1AD_0002 : 32'hD1AD_0001;

  // Clocks
  real    period_ns = 1.25;
  real    reg_period_ns = 5.0;
  real    reg_phase_ns = 1.37;
  logic   clk = 0;
  logic   clk_reg = 0;
  longint max_cycles = 200000;
  string  test_name = "random";
  int     seed = 1;
  bit     started = 0;
  bit     trace_ports = $test$plusargs("trace");

  // Ports
  logic          rst_n = 0;
  logic          rst_reg_n = 0;
  logic          scan_en = 0;
  logic          test_mode = 0;
  logic [15:0]   scan_in = 0;
  logic [15:0]   scan_out;
  logic          ld_req_valid [4];
  logic          ld_req_ready [4];
  logic [31:0]   ld_req_addr [4];
  logic [1:0]    ld_req_size [4];
  logic          ld_req_signed [4];
  logic [5:0]    ld_req_tag [4];
  logic [1:0]    ld_req_op [4];
  logic [63:0]   ld_req_operand [4];
  logic          ld_rsp_valid [4];
  logic [5:0]    ld_rsp_tag [4];
  logic [63:0]   ld_rsp_data [4];
  logic          st_req_valid = 0;
  logic          st_req_ready;
  logic [31:0]   st_req_addr = 0;
  logic [63:0]   st_req_data = 0;
  logic [7:0]    st_req_mask = 0;
  logic [5:0]    st_req_tag = 0;
  logic          l2_req_valid;
  logic          l2_req_write;
  logic [26:0]   l2_req_addr;
  logic [3:0]    l2_req_id;
  logic [255:0]  l2_req_data;
  logic          l2_req_credit;
  logic          l2_fill_valid;
  logic [3:0]    l2_fill_id;
  logic [255:0]  l2_fill_data;
  logic [575:0]  ring_in = 0;
  logic [575:0]  ring_out;
  logic          reg_req;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  diadem_l1d dut (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .rst_n           (rst_n),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ld0_req_valid   (ld_req_valid[0]),
    .ld0_req_ready   (ld_req_ready[0]),
    .ld0_req_addr    (ld_req_addr[0]),
    .ld0_req_size    (ld_req_size[0]),
    .ld0_req_signed  (ld_req_signed[0]),
    .ld0_req_tag     (ld_req_tag[0]),
    .ld0_req_op      (ld_req_op[0]),
    .ld0_req_operand (ld_req_operand[0]),
    .ld0_rsp_valid   (ld_rsp_valid[0]),
    .ld0_rsp_tag     (ld_rsp_tag[0]),
    .ld0_rsp_data    (ld_rsp_data[0]),
    .ld1_req_valid   (ld_req_valid[1]),
    .ld1_req_ready   (ld_req_ready[1]),
    .ld1_req_addr    (ld_req_addr[1]),
    .ld1_req_size    (ld_req_size[1]),
    .ld1_req_signed  (ld_req_signed[1]),
    .ld1_req_tag     (ld_req_tag[1]),
    .ld1_req_op      (ld_req_op[1]),
    .ld1_req_operand (ld_req_operand[1]),
    .ld1_rsp_valid   (ld_rsp_valid[1]),
    .ld1_rsp_tag     (ld_rsp_tag[1]),
    .ld1_rsp_data    (ld_rsp_data[1]),
    .ld2_req_valid   (ld_req_valid[2]),
    .ld2_req_ready   (ld_req_ready[2]),
    .ld2_req_addr    (ld_req_addr[2]),
    .ld2_req_size    (ld_req_size[2]),
    .ld2_req_signed  (ld_req_signed[2]),
    .ld2_req_tag     (ld_req_tag[2]),
    .ld2_req_op      (ld_req_op[2]),
    .ld2_req_operand (ld_req_operand[2]),
    .ld2_rsp_valid   (ld_rsp_valid[2]),
    .ld2_rsp_tag     (ld_rsp_tag[2]),
    .ld2_rsp_data    (ld_rsp_data[2]),
    .ld3_req_valid   (ld_req_valid[3]),
    .ld3_req_ready   (ld_req_ready[3]),
    .ld3_req_addr    (ld_req_addr[3]),
    .ld3_req_size    (ld_req_size[3]),
    .ld3_req_signed  (ld_req_signed[3]),
    .ld3_req_tag     (ld_req_tag[3]),
    .ld3_req_op      (ld_req_op[3]),
    .ld3_req_operand (ld_req_operand[3]),
    .ld3_rsp_valid   (ld_rsp_valid[3]),
    .ld3_rsp_tag     (ld_rsp_tag[3]),
    .ld3_rsp_data    (ld_rsp_data[3]),
    .st_req_valid    (st_req_valid),
    .st_req_ready    (st_req_ready),
    .st_req_addr     (st_req_addr),
    .st_req_data     (st_req_data),
    .st_req_mask     (st_req_mask),
    .st_req_tag      (st_req_tag),
    .l2_req_valid    (l2_req_valid),
    .l2_req_write    (l2_req_write),
    .l2_req_addr     (l2_req_addr),
    .l2_req_id       (l2_req_id),
    .l2_req_data     (l2_req_data),
    .l2_req_credit   (l2_req_credit),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_data    (l2_fill_data),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  l1d_l2_agent u_l2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (l2_req_valid),
    .req_write  (l2_req_write),
    .req_addr   (l2_req_addr),
    .req_id     (l2_req_id),
    .req_data   (l2_req_data),
    .req_credit (l2_req_credit),
    .fill_valid (l2_fill_valid),
    .fill_id    (l2_fill_id),
    .fill_data  (l2_fill_data)
  );

  l1d_reg_host u_host (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Request queues of the port drivers
  typedef struct {
    logic [31:0] address;
    logic [1:0]  size;
    logic        sign;
    logic [1:0]  op;
    logic [63:0] operand;
    bit          probe;
    bit          paired;
    bit          slow;
    longint      not_before;
  } load_request_t;

  typedef struct {
    logic [31:0] address;
    logic [63:0] data;
    logic [7:0]  mask;
    bit          paired;
    longint      not_before;
  } store_request_t;

  load_request_t  load_queue [4][$];
  store_request_t store_queue [$];
  logic [5:0]     tag_pointer [4];

  l1d_random rng;
  l1d_random port_rng;

  // Reset and driver state
  bit     ports_quiet = 0;
  bit     reset_junk = 0;
  longint core_reset_fall = 0;
  longint core_reset_rise = 0;
  longint last_ready_low = 0;

  // Event totals for the counter checks, one snapshot a cycle
  localparam int TOTALS = 16;
  int unsigned totals [TOTALS] = '{default: 0};
  logic [32*TOTALS-1:0] trace [$];
  longint counter_base_low = 0;
  longint counter_base_high = 0;
  bit     counters_exact = 1;

  // Lines that a store has reached since the last core reset
  bit stored_lines [logic [26:0]];

  // Register model
  logic [15:0] way_lock_model = 0;
  logic [15:0] way_lock_other = 0;
  bit          way_lock_either = 0;
  bit          enable_model = 1;

  // Results
  int unsigned loads_accepted = 0;
  int unsigned stores_accepted = 0;
  int unsigned atomics_accepted = 0;
  int unsigned responses = 0;
  int          probe_latency_max = -1;
  int unsigned probe_count = 0;
  int          atomic_latency_max = -1;
  int unsigned atomic_probe_count = 0;
  logic [16:0] fresh_tag = 17'h1_8000;
  logic [575:0] ring_history [2] = '{default: '0};

  // Clock generation
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    // clk_reg runs a little off 5.0 ns so that the crossings see every phase
    reg_period_ns = 5.0 + 0.011 * ((seed % 3) + 1);
    reg_phase_ns = 1.37 + 0.29 * (seed % 5);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #(reg_period_ns / 2.0);
          clk_reg = ~clk_reg;
        end
      end
    join_none
  end

  always @(posedge clk) begin
    cycle_now <= cycle_now + 1;
  end

  // Watchdog
  initial begin
    #1;
    wait (started);
    while (cycle_now < max_cycles) begin
      #(period_ns * 1000.0);
    end
    bench_error($sformatf("watchdog: run did not end within %0d cycles", max_cycles));
    finish_run();
  end

  // Port drivers and response checks
  function automatic bit free_tag(int port, output logic [5:0] tag);
    for (int i = 0; i < TAGS; i++) begin
      tag = tag_pointer[port] + i[5:0];
      if (!model.tag_busy(port, tag)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit in_core_reset();
    return rst_n !== 1'b1 && cycle_now - core_reset_fall > RESET_SETTLE;
  endfunction

  function automatic void check_outputs();
    int latency;
    logic ready;
    ready = ld_req_ready[0];
    if (!checks_on) begin
      return;
    end
    for (int p = 0; p < 4; p++) begin
      if (ld_req_ready[p] !== ready) begin
        bench_error($sformatf("ld%0d_req_ready %b differs from ld0_req_ready %b", p, ld_req_ready[p], ready));
      end
    end
    if (st_req_ready !== ready) begin
      bench_error($sformatf("st_req_ready %b differs from ld0_req_ready %b", st_req_ready, ready));
    end
    if (ready !== 1'b0 && ready !== 1'b1) begin
      bench_error("ready unknown");
    end
    if (in_core_reset() && ready !== 1'b0) begin
      bench_error("ready high during core reset");
    end
    for (int p = 0; p < 4; p++) begin
      if (ld_rsp_valid[p] === 1'b1) begin
        if (trace_ports) begin
          $display("port cycle %0d: ld%0d response tag %0d data %h", cycle_now, p, ld_rsp_tag[p], ld_rsp_data[p]);
        end
        latency = model.respond(p, ld_rsp_tag[p], ld_rsp_data[p]);
        responses++;
        if (latency >= 0 && model.loads[p][ld_rsp_tag[p]].probe) begin
          if (model.loads[p][ld_rsp_tag[p]].atomic) begin
            atomic_probe_count++;
            if (latency > atomic_latency_max) begin
              atomic_latency_max = latency;
            end
          end else begin
            probe_count++;
            if (latency > probe_latency_max) begin
              probe_latency_max = latency;
            end
          end
          if (latency != 7) begin
            bench_error($sformatf("port %0d tag %0d resident conflict-free %s %h answered at A+%0d, not A+7",
                                  p, ld_rsp_tag[p], request_kind(model.loads[p][ld_rsp_tag[p]].atomic),
                                  model.loads[p][ld_rsp_tag[p]].address, latency));
          end
        end
      end else if (ld_rsp_valid[p] !== 1'b0) begin
        bench_error($sformatf("ld%0d_rsp_valid unknown", p));
      end
    end
    if (ready === 1'b0) begin
      last_ready_low = cycle_now;
    end
  endfunction

  function automatic void drive_ports();
    logic [5:0] tag;
    bit         accepted;
    load_request_t  load;
    store_request_t store;
    bit             pair_due;
    // A paired load on port 0 and a paired store go out only together
    pair_due = load_queue[0].size() > 0 && load_queue[0][0].paired && load_queue[0][0].not_before <= cycle_now + 1
               && store_queue.size() > 0 && store_queue[0].paired && store_queue[0].not_before <= cycle_now + 1
               && free_tag(0, tag);
    for (int p = 0; p < 4; p++) begin
      ld_req_valid[p] = 0;
      ld_req_addr[p] = port_rng.next64();
      ld_req_size[p] = port_rng.below(4);
      ld_req_signed[p] = port_rng.below(2);
      ld_req_tag[p] = port_rng.below(64);
      ld_req_op[p] = port_rng.below(4);
      ld_req_operand[p] = port_rng.next64();
      if (reset_junk) begin
        ld_req_valid[p] = port_rng.below(2);
        if (ld_req_valid[p] && ld_req_ready[p] === 1'b1 && checks_on) begin
          bench_error($sformatf("ld%0d accepted a load during core reset", p));
        end
      end else if (!ports_quiet && load_queue[p].size() > 0 && load_queue[p][0].not_before <= cycle_now + 1
                   && (!load_queue[p][0].paired || pair_due) && free_tag(p, tag)) begin
        load = load_queue[p][0];
        ld_req_valid[p] = 1;
        ld_req_addr[p] = load.address;
        ld_req_size[p] = load.size;
        ld_req_signed[p] = load.sign;
        ld_req_tag[p] = tag;
        ld_req_op[p] = load.op;
        ld_req_operand[p] = load.operand;
        if (ld_req_ready[p] === 1'b1) begin
          if (trace_ports) begin
            $display("port cycle %0d: ld%0d accepts tag %0d address %h size %0d signed %0d op %0d operand %h",
                     cycle_now + 1, p, tag, load.address, load.size, load.sign, load.op, load.operand);
          end
          model.accept_load(p, tag, load.address, load.size, load.sign, load.probe, load.op, load.operand,
                            load.slow);
          if (model.is_atomic(load.op)) begin
            stored_lines[load.address[31:5]] = 1;
            atomics_accepted++;
          end
          void'(load_queue[p].pop_front());
          tag_pointer[p] = tag + 6'd1;
          loads_accepted++;
        end
      end
    end
    st_req_valid = 0;
    st_req_addr = port_rng.next64();
    st_req_data = port_rng.next64();
    st_req_mask = port_rng.below(256);
    st_req_tag = port_rng.below(64);
    if (reset_junk) begin
      st_req_valid = port_rng.below(2);
      if (st_req_valid && st_req_ready === 1'b1 && checks_on) begin
        bench_error("store port accepted a store during core reset");
      end
    end else if (!ports_quiet && store_queue.size() > 0 && store_queue[0].not_before <= cycle_now + 1
                 && (!store_queue[0].paired || pair_due)) begin
      store = store_queue[0];
      st_req_valid = 1;
      st_req_addr = store.address;
      st_req_data = store.data;
      st_req_mask = store.mask;
      // Bits [2:0] are ignored by the cache, so they carry noise
      st_req_addr[2:0] = port_rng.below(8);
      if (st_req_ready === 1'b1) begin
        if (trace_ports) begin
          $display("port cycle %0d: st accepts address %h data %h mask %h", cycle_now + 1, store.address,
                   store.data, store.mask);
        end
        model.store(store.address, store.data, store.mask);
        stored_lines[store.address[31:5]] = 1;
        void'(store_queue.pop_front());
        stores_accepted++;
      end
    end
  endfunction

  function automatic void record_totals();
    logic [32*TOTALS-1:0] snapshot;
    totals[0] = loads_accepted;
    totals[1] = stores_accepted;
    totals[5] = responses;
    totals[7] = u_l2.reads_seen;
    totals[8] = u_l2.evicts_seen;
    totals[9] = u_l2.fills_sent;
    if (rst_n === 1'b1) begin
      totals[13]++;
      if (ld_req_ready[0] !== 1'b1) begin
        totals[11]++;
      end
    end
    for (int k = 0; k < TOTALS; k++) begin
      snapshot[32*k +: 32] = totals[k];
    end
    while (trace.size() <= cycle_now) begin
      trace.push_back(snapshot);
    end
  endfunction

  function automatic void check_ring();
    if (checks_on && cycle_now > 4 && ring_out !== ring_history[1]) begin
      bench_error("ring_out differs from ring_in two cycles earlier");
    end
    ring_history[1] = ring_history[0];
    for (int k = 0; k < 18; k++) begin
      ring_in[32*k +: 32] = port_rng.next64();
    end
    ring_history[0] = ring_in;
  endfunction

  always @(negedge clk) begin
    if (started) begin
      check_outputs();
      drive_ports();
      record_totals();
      check_ring();
      if (checks_on && cycle_now % 512 == 0) begin
        model.report_outstanding(cycle_now - LOAD_TIMEOUT);
      end
    end
  end

  // A line that no store has reached is clean, so it must never be evicted
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      stored_lines.delete();
    end else if (started && checks_on && l2_req_valid === 1'b1 && l2_req_write === 1'b1
                 && !stored_lines.exists(l2_req_addr)) begin
      bench_error($sformatf("evict of line %h (id %0d), which no store has reached since reset", l2_req_addr,
                            l2_req_id));
    end
  end

  // Request helpers
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(period_ns / 5.0);
  endtask

  function automatic void push_load(int port, logic [31:0] address, logic [1:0] size = 3, logic sign = 0,
                                    bit probe = 0, longint not_before = 0, logic [1:0] op = 0,
                                    logic [63:0] operand = 0, bit paired = 0, bit slow = 0);
    load_request_t request;
    request.address = address;
    request.size = size;
    request.sign = sign;
    request.op = op;
    request.operand = operand;
    request.probe = probe;
    request.paired = paired;
    request.slow = slow;
    request.not_before = not_before;
    load_queue[port].push_back(request);
  endfunction

  // A fetch-and-add in the final revision. Size and sign are noise, since the word is taken whole.
  function automatic void push_atomic(int port, logic [31:0] address, logic [63:0] operand, longint not_before = 0,
                                      bit probe = 0, bit slow = 0);
    push_load(port, address, 2'(port_rng.below(4)), port_rng.below(2), probe, not_before, OP_FETCH_ADD, operand, 0,
              slow);
  endfunction

  function automatic void push_store(logic [31:0] address, logic [63:0] data, logic [7:0] mask = 8'hFF,
                                     longint not_before = 0, bit paired = 0);
    store_request_t request;
    request.address = address;
    request.data = data;
    request.mask = mask;
    request.paired = paired;
    request.not_before = not_before;
    store_queue.push_back(request);
  endfunction

  function automatic logic [16:0] new_tag();
    fresh_tag = fresh_tag + 17'd1;
    return fresh_tag;
  endfunction

  function automatic bit queues_empty();
    return load_queue[0].size() == 0 && load_queue[1].size() == 0 && load_queue[2].size() == 0
           && load_queue[3].size() == 0 && store_queue.size() == 0;
  endfunction

  // Wait until every queued request is accepted and every load answered
  task automatic wait_loads(int timeout = 8000);
    int waited;
    waited = 0;
    while (!queues_empty() || model.outstanding != 0) begin
      tick();
      waited++;
      if (waited > timeout) begin
        bench_error($sformatf("%0d loads still outstanding after %0d cycles, %0d requests not accepted",
                              model.outstanding, timeout, load_queue[0].size() + load_queue[1].size()
                              + load_queue[2].size() + load_queue[3].size() + store_queue.size()));
        model.report_outstanding(cycle_now + 1);
        u_l2.stop_holding();
        return;
      end
    end
  endtask

  // Wait for the cache to go idle: loads answered, L2 quiet, stores performed
  task automatic wait_quiet(int timeout = 8000);
    int waited;
    wait_loads(timeout);
    waited = 0;
    while (u_l2.busy_reads() != 0 || u_l2.credit_due.size() != 0) begin
      tick();
      waited++;
      if (waited > timeout) begin
        bench_error($sformatf("L2 not idle after %0d cycles: %0d reads open, %0d credits owed",
                              timeout, u_l2.busy_reads(), u_l2.credit_due.size()));
        u_l2.stop_holding();
        return;
      end
    end
    tick(40);
  endtask

  // With required low, fewer reads are fine: a shallow bank queue may hold back a miss
  task automatic wait_held_reads(int count, int timeout = 2000, bit required = 1);
    int waited;
    waited = 0;
    while (u_l2.held_reads() < count) begin
      tick();
      waited++;
      if (!required && waited > timeout && u_l2.held_reads() > 0) begin
        return;
      end
      if (waited > timeout + (required ? 0 : 2000)) begin
        bench_error($sformatf("expected %0d L2 reads, saw %0d", count, u_l2.held_reads()));
        u_l2.stop_holding();
        return;
      end
    end
  endtask

  task automatic wait_ready(int timeout = 4000);
    int waited;
    waited = 0;
    while (ld_req_ready[0] !== 1'b1) begin
      tick();
      waited++;
      if (waited > timeout) begin
        bench_error("ready never rose");
        return;
      end
    end
  endtask

  // Resets
  task automatic core_reset(int cycles = CORE_RESET_MIN, bit junk = 1);
    @(posedge clk);
    #(period_ns / 5.0);
    ports_quiet = 1;
    rst_n = 0;
    core_reset_fall = cycle_now;
    repeat (RESET_SETTLE) @(posedge clk);
    #(period_ns / 5.0);
    model.drop_outstanding();
    reset_junk = junk;
    repeat (cycles - RESET_SETTLE) @(posedge clk);
    #(period_ns / 5.0);
    rst_n = 1;
    reset_junk = 0;
    core_reset_rise = cycle_now;
    model.rebase(u_l2.memory);
    way_lock_model = 0;
    way_lock_either = 0;
    enable_model = 1;
    counters_exact = 1;
    counter_base_low = core_reset_fall;
    counter_base_high = core_reset_rise + RESET_SETTLE;
    ports_quiet = 0;
  endtask

  task automatic reg_reset(int cycles = REG_RESET_MIN);
    @(posedge clk_reg);
    #(reg_period_ns / 7.0);
    rst_reg_n = 0;
    repeat (cycles) @(posedge clk_reg);
    #(reg_period_ns / 7.0);
    rst_reg_n = 1;
  endtask

  // Register accesses and their checks
  function automatic logic [15:0] way_lock_after(logic [15:0] old, logic [31:0] data);
    logic [15:0] result;
    result = old;
    for (int b = 0; b < 8; b++) begin
      if (data[2*b +: 2] != 2'd3) begin
        result[2*b +: 2] = data[2*b +: 2];
      end
    end
    return result;
  endfunction

  function automatic int unsigned total_at(int k, longint at);
    logic [32*TOTALS-1:0] snapshot;
    if (at < 0) begin
      at = 0;
    end
    if (trace.size() == 0) begin
      return 0;
    end
    if (at >= trace.size()) begin
      at = trace.size() - 1;
    end
    snapshot = trace[at];
    return snapshot[32*k +: 32];
  endfunction

  function automatic void check_counter(int k, logic [31:0] value, longint started_at, longint answered_at);
    longint low;
    longint high;
    int     source;
    if (!counters_exact) begin
      return;
    end
    source = k;
    case (k)
      0, 1, 5, 7, 8, 9, 11, 13: begin
        low = longint'(total_at(source, started_at - 8)) - longint'(total_at(source, counter_base_high));
        high = longint'(total_at(source, answered_at)) - longint'(total_at(source, counter_base_low));
      end
      10: begin
        low = longint'(total_at(10, started_at - 8)) - longint'(total_at(10, counter_base_high));
        high = longint'(total_at(14, answered_at)) - longint'(total_at(14, counter_base_low));
      end
      2: begin
        low = 0;
        high = longint'(total_at(0, answered_at)) - longint'(total_at(0, counter_base_low));
      end
      3: begin
        low = 0;
        high = longint'(total_at(0, answered_at)) - longint'(total_at(0, counter_base_low))
               + longint'(total_at(1, answered_at)) - longint'(total_at(1, counter_base_low));
      end
      // A miss may count when its read enters the link, up to one read per fill buffer id ahead of the pins
      6: begin
        low = 0;
        high = longint'(total_at(7, answered_at)) - longint'(total_at(7, counter_base_low)) + 16;
      end
      4, 12: begin
        low = 0;
        high = longint'(total_at(13, answered_at)) - longint'(total_at(13, counter_base_low));
      end
      default: begin
        low = 0;
        high = 0;
      end
    endcase
    if (low < 0) begin
      low = 0;
    end
    if (longint'(value) < low || longint'(value) > high) begin
      bench_error($sformatf("COUNTER %0d read %0d (started cycle %0d, answered %0d), expected %0d to %0d",
                            k, value, started_at, answered_at, low, high));
    end
  endfunction

  function automatic void check_register(logic [7:0] address, logic [31:0] value, longint started_at,
                                         longint answered_at);
    logic [5:0] index;
    index = address[7:2];
    if (index == 0) begin
      if (value !== ID_WORD) begin
        bench_error($sformatf("ID read %h, expected %h", value, ID_WORD));
      end
    end else if (index == 1) begin
      if (value !== {16'd0, way_lock_model} && !(way_lock_either && value === {16'd0, way_lock_other})) begin
        bench_error($sformatf("WAY_LOCK read %h, expected %h%s", value, {16'd0, way_lock_model},
                              way_lock_either ? $sformatf(" or %h", {16'd0, way_lock_other}) : ""));
      end else begin
        way_lock_model = value[15:0];
        way_lock_either = 0;
      end
    end else if (index == 2) begin
      if (value !== {31'd0, enable_model}) begin
        bench_error($sformatf("CTRL read %h, expected %h", value, {31'd0, enable_model}));
      end
    end else if (index >= 16 && index < 32) begin
      check_counter(int'(index) - 16, value, started_at, answered_at);
    end else if (value !== 32'd0) begin
      bench_error($sformatf("unmapped register 0x%02h read %h, expected 0", address, value));
    end
  endfunction

  task automatic register_read(logic [7:0] address, output logic [31:0] value, input bit check = 1);
    bit     done;
    longint started_at;
    longint answered_at;
    u_host.access(0, address, 0, value, done, started_at, answered_at);
    if (!done) begin
      bench_error($sformatf("register read of 0x%02h did not complete", address));
    end else if (check && (address[7:2] == 0 || core_reset_fall < started_at - RESET_SETTLE)) begin
      // A read that a core reset overlaps may show the value before or after it
      check_register(address, value, started_at, answered_at);
    end
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] value);
    bit          done;
    logic [31:0] unused;
    longint      started_at;
    longint      answered_at;
    u_host.access(1, address, value, unused, done, started_at, answered_at);
    if (!done) begin
      bench_error($sformatf("register write of 0x%02h did not complete", address));
    end
    if (address[7:2] == 1 && core_reset_fall >= started_at - RESET_SETTLE) begin
      way_lock_model = way_lock_after(16'd0, value);
      way_lock_other = 16'd0;
      way_lock_either = 1;
    end else if (address[7:2] == 1) begin
      way_lock_model = way_lock_after(way_lock_model, value);
    end else if (address[7:2] == 2) begin
      if (value[1] && value[0]) begin
        counter_base_low = started_at;
        counter_base_high = answered_at;
        counters_exact = 1;
      end
      if (!value[0]) begin
        counters_exact = 0;
      end
      enable_model = value[0];
    end
  endtask

  task automatic read_counters();
    logic [31:0] value;
    for (int k = 0; k < 16; k++) begin
      register_read(8'h40 + 8'(4 * k), value);
    end
  endtask

  // Address helpers
  function automatic logic [31:0] fresh_line(logic [2:0] bank, logic [6:0] set);
    return make_address(new_tag(), set, bank, 2'd0, 3'd0);
  endfunction

  // Byte offset within the word whose byte is negative
  function automatic logic [2:0] negative_byte(logic [31:0] address);
    logic [63:0] word;
    word = model.word_value(address[31:3]);
    for (int i = 0; i < 8; i++) begin
      if (word[8*i + 7]) begin
        return i[2:0];
      end
    end
    return 3'd0;
  endfunction

  task automatic make_resident(logic [31:0] lines [$], int port = 0);
    foreach (lines[i]) begin
      push_load((port + i) % 4, lines[i]);
    end
    wait_quiet();
  endtask

  // Loads of every word of a line on the given port
  function automatic void check_line(int port, logic [31:0] line);
    for (int w = 0; w < 4; w++) begin
      push_load(port, {line[31:5], w[1:0], 3'd0});
    end
  endfunction

  // Random traffic
  int unsigned random_load_percent = 40;
  int unsigned random_store_percent = 30;
  int unsigned random_tags = 5;
  int unsigned random_sets = 3;
  bit          random_ops = 0;
  int unsigned random_atomic_percent = 0;
  bit          traffic_running = 0;

  function automatic logic [31:0] random_address();
    logic [16:0] tag;
    logic [6:0]  set;
    // Mostly two tags a set, which stay resident, so that hits and combining are common
    tag = 17'h00100 + 17'(rng.chance(60) ? rng.below(2) : rng.below(random_tags));
    set = 7'(rng.below(random_sets) * 37);
    return make_address(tag, set, 3'(rng.below(8)), 2'(rng.below(4)), 3'(rng.below(8)));
  endfunction

  function automatic logic [7:0] random_mask();
    logic [7:0] mask;
    case (rng.below(4))
      0: mask = 8'hFF;
      1: mask = 8'h01 << rng.below(8);
      2: mask = 8'h0F << (4 * rng.below(2));
      default: mask = 8'(rng.range(1, 255));
    endcase
    return mask;
  endfunction

  task automatic random_traffic(int cycles);
    logic [31:0] address;
    for (int c = 0; c < cycles; c++) begin
      for (int p = 0; p < 4; p++) begin
        if (load_queue[p].size() < 2 && rng.chance(random_load_percent)) begin
          address = random_address();
          if (random_atomic_percent > 0 && rng.chance(random_atomic_percent)) begin
            push_atomic(p, address, rng.chance(50) ? 64'd1 : rng.next64());
          end else begin
            push_load(p, address, 2'(rng.below(4)), rng.below(2), 0, 0,
                      random_ops ? 2'(rng.below(4)) : 2'd0, random_ops ? rng.next64() : 64'd0);
          end
        end
      end
      if (store_queue.size() < 2 && rng.chance(random_store_percent)) begin
        push_store(random_address(), rng.next64(), random_mask());
      end
      tick();
    end
  endtask

  task automatic random_registers();
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0]  address;
    int          choice;
    while (traffic_running) begin
      repeat (rng.range(2, 40)) @(posedge clk_reg);
      if (!traffic_running || rst_n !== 1'b1) begin
        continue;
      end
      choice = rng.below(10);
      address = 8'(rng.below(4));
      if (choice < 4) begin
        register_read(8'h40 + 8'(4 * rng.below(16)) + address[1:0], value);
      end else if (choice < 6) begin
        register_read(8'(4 * rng.below(3)) + address[1:0], value);
      end else if (choice < 8) begin
        data = rng.next64();
        register_write(8'h04, data);
      end else if (choice < 9) begin
        register_read(8'(4 * rng.range(3, 15)) | (rng.chance(50) ? 8'h80 : 8'h00), value);
      end else begin
        register_write(8'(4 * rng.range(3, 15)) | (rng.chance(50) ? 8'h80 : 8'h00), rng.next64());
      end
    end
  endtask

  // Drain: evict every line that may be dirty, then compare L2 with the model
  task automatic drain_and_compare();
    bit          sets [logic [9:0]];
    logic [31:0] first [logic [9:0]];
    logic [31:0] second [logic [9:0]];
    logic [28:0] word;
    int          port;
    int          mismatches;
    wait_quiet();
    register_write(8'h04, 32'd0);
    foreach (model.image[w]) begin
      sets[{w[4:2], w[11:5]}] = 1;
    end
    foreach (u_l2.memory[line]) begin
      sets[{line[2:0], line[9:3]}] = 1;
    end
    // Two fresh lines a set, each loaded twice so that it is the newest
    foreach (sets[key]) begin
      first[key] = fresh_line(key[9:7], key[6:0]);
      second[key] = fresh_line(key[9:7], key[6:0]);
    end
    for (int round = 0; round < 4; round++) begin
      port = 0;
      foreach (sets[key]) begin
        push_load(port, round < 2 ? first[key] : second[key]);
        port = (port + 1) % 4;
      end
      wait_quiet();
    end
    mismatches = 0;
    foreach (model.image[w]) begin
      if (u_l2.word_value(w) !== model.image[w]) begin
        mismatches++;
        bench_error($sformatf("after draining, L2 word %h (address %h) holds %h, the model %h",
                              w, {w, 3'd0}, u_l2.word_value(w), model.image[w]));
      end
    end
    foreach (u_l2.memory[line]) begin
      for (int k = 0; k < 4; k++) begin
        word = {line, k[1:0]};
        if (!model.image.exists(word) && u_l2.word_value(word) !== initial_word(word)) begin
          bench_error($sformatf("after draining, L2 word %h holds %h, never stored (initial %h)",
                                word, u_l2.word_value(word), initial_word(word)));
        end
      end
    end
    $display("drain: %0d sets evicted, %0d stored words compared, %0d mismatches", sets.size(),
             model.image.size(), mismatches);
  endtask

  // Review findings
  task automatic case_dr1();
    logic [31:0] line0;
    logic [31:0] line6;
    logic [2:0]  offset0;
    logic [2:0]  offset6;
    $display("case DR-1: port 1 misses in banks 0 and 6, fills close together, signed byte replays");
    for (int gap = 0; gap < 4; gap++) begin
      for (int order = 0; order < 2; order++) begin
        u_l2.hold_fills = 1;
        line0 = fresh_line(3'd0, 7'(5 + gap));
        line6 = fresh_line(3'd6, 7'(5 + gap));
        offset0 = negative_byte(line0 + 32'd8);
        offset6 = negative_byte(line6 + 32'd16);
        push_load(1, line0 + 32'd8 + offset0, 2'd0, 1'b1);
        push_load(1, line6 + 32'd16 + offset6, 2'd0, 1'b1);
        push_load(1, line0 + 32'd24 + 32'(negative_byte(line0 + 32'd24)), 2'd0, 1'b1);
        push_load(1, line6 + 32'd2, 2'd1, 1'b1);
        push_load(0, line6 + 32'd16 + offset6, 2'd0, 1'b1);
        push_load(2, line0 + 32'd4, 2'd2, 1'b1);
        wait_held_reads(2);
        tick(4);
        if (order == 0) begin
          u_l2.release_line(line0[31:5], 1);
          u_l2.release_line(line6[31:5], 1 + gap);
        end else begin
          u_l2.release_line(line6[31:5], 1);
          u_l2.release_line(line0[31:5], 1 + gap);
        end
        u_l2.stop_holding();
        wait_quiet();
      end
    end
  endtask

  task automatic case_dr2();
    logic [31:0] dirty_a;
    logic [31:0] dirty_b;
    logic [31:0] other;
    logic [31:0] miss;
    longint      base;
    $display("case DR-2: stores racing a victim read and a fill write in the next slot");
    for (int offset = 0; offset < 8; offset++) begin
      dirty_a = fresh_line(3'd2, 7'(40 + offset));
      dirty_b = fresh_line(3'd2, 7'(40 + offset));
      other = fresh_line(3'd2, 7'(90 + offset));
      push_store(dirty_a + 32'd8, rng.next64());
      push_store(dirty_b + 32'd16, rng.next64());
      push_store(other, rng.next64(), 8'h0F);
      wait_quiet();
      u_l2.hold_fills = 1;
      miss = fresh_line(3'd2, 7'(40 + offset));
      base = cycle_now + 2;
      push_load(0, miss + 32'd8, 2'd3, 0, 0, base);
      // Stores to the same bank around the victim read
      for (int i = 0; i < 6; i++) begin
        push_store(other + 32'(8 * (i % 4)), rng.next64(), random_mask(), base + i);
        push_store(dirty_a + 32'(8 * (i % 4)), rng.next64(), random_mask(), base + i);
        push_store(dirty_b + 32'(8 * (i % 4)), rng.next64(), random_mask(), base + i);
      end
      wait_held_reads(1);
      u_l2.release_line(miss[31:5], 4);
      u_l2.stop_holding();
      // Stores to the same bank around the fill write
      base = cycle_now + 1 + offset / 2;
      for (int i = 0; i < 8; i++) begin
        push_store(other + 32'(8 * (i % 4)), rng.next64(), random_mask(), base + i);
        push_store(dirty_a + 32'(8 * ((i + 1) % 4)), rng.next64(), random_mask(), base + i);
        push_load(1, other + 32'(8 * (i % 4)), 2'd3, 0, 0, base + i);
        push_load(2, dirty_a + 32'(8 * (i % 4)), 2'd2, 1, 0, base + i);
      end
      wait_quiet();
      check_line(0, dirty_a);
      check_line(1, dirty_b);
      check_line(2, other);
      check_line(3, miss);
      wait_quiet();
    end
  endtask

  task automatic case_dr3();
    logic [31:0] line_x;
    logic [31:0] line_y;
    longint      base;
    $display("case DR-3: back-to-back same-line load and store misses, fills in reverse order");
    for (int delta = 0; delta < 4; delta++) begin
      for (int same_word = 0; same_word < 2; same_word++) begin
        line_x = fresh_line(3'd3, 7'(10 + delta));
        line_y = fresh_line(3'd3, 7'(20 + delta));
        u_l2.hold_fills = 1;
        base = cycle_now + 2;
        push_load(0, line_x + 32'd8, 2'd3, 0, 0, base);
        push_store(line_x + (same_word ? 32'd8 : 32'd16), rng.next64(), random_mask(), base + delta);
        push_load(1, line_y + 32'd0, 2'd3, 0, 0, base + delta + 1);
        push_store(line_y + (same_word ? 32'd0 : 32'd24), rng.next64(), random_mask(), base + delta + 2);
        wait_held_reads(2, 200, 0);
        tick(30);
        u_l2.release_line(line_y[31:5], 1);
        u_l2.release_line(line_x[31:5], 4);
        u_l2.stop_holding();
        wait_quiet();
        check_line(2, line_x);
        check_line(3, line_y);
        wait_quiet();
      end
    end
  endtask

  task automatic case_dr4();
    logic [31:0] way_a;
    logic [31:0] way_b;
    logic [31:0] miss_1;
    logic [31:0] miss_2;
    logic [31:0] miss_3;
    $display("case DR-4: two misses to one set, out-of-order fills, with and without a locked way");
    for (int lock = 0; lock < 3; lock++) begin
      register_write(8'h04, lock == 0 ? 32'h0 : (lock == 1 ? 32'h0000_0100 : 32'h0000_0200));
      for (int round = 0; round < 2; round++) begin
        way_a = fresh_line(3'd4, 7'(60 + round + 2 * lock));
        way_b = fresh_line(3'd4, 7'(60 + round + 2 * lock));
        push_store(way_a + 32'd0, rng.next64(), random_mask());
        push_store(way_b + 32'd8, rng.next64(), random_mask());
        wait_quiet();
        u_l2.hold_fills = 1;
        miss_1 = fresh_line(3'd4, 7'(60 + round + 2 * lock));
        miss_2 = fresh_line(3'd4, 7'(60 + round + 2 * lock));
        miss_3 = fresh_line(3'd4, 7'(100 + round + 2 * lock));
        push_load(0, miss_1 + 32'd8);
        push_load(1, miss_2 + 32'd16);
        push_store(miss_2 + 32'd24, rng.next64(), random_mask());
        push_load(2, miss_3);
        wait_held_reads(2, 200, 0);
        tick(20);
        // Newest first
        u_l2.release_line(miss_3[31:5], 1);
        u_l2.release_line(miss_1[31:5], 6);
        if (round == 1) begin
          register_write(8'h04, lock == 2 ? 32'h0000_0100 : 32'h0000_0200);
        end
        wait_held_reads(1);
        tick(10);
        u_l2.stop_holding();
        wait_quiet();
        check_line(0, way_a);
        check_line(1, way_b);
        check_line(2, miss_1);
        check_line(3, miss_2);
        wait_quiet();
      end
    end
    // A lock written while a miss is open
    for (int round = 0; round < 2; round++) begin
      register_write(8'h04, 32'h0);
      way_a = fresh_line(3'd5, 7'(70 + round));
      way_b = fresh_line(3'd5, 7'(70 + round));
      push_store(way_a + 32'd0, rng.next64());
      push_store(way_b + 32'd0, rng.next64());
      wait_quiet();
      u_l2.hold_fills = 1;
      miss_1 = fresh_line(3'd5, 7'(70 + round));
      miss_2 = fresh_line(3'd5, 7'(70 + round));
      push_load(0, miss_1);
      push_store(miss_2 + 32'd8, rng.next64());
      wait_held_reads(1);
      register_write(8'h04, round == 0 ? 32'h0000_0400 : 32'h0000_0800);
      u_l2.release_all(1, 1);
      wait_held_reads(1);
      u_l2.release_all(1, 1);
      u_l2.stop_holding();
      wait_quiet();
      check_line(0, way_a);
      check_line(1, way_b);
      check_line(2, miss_1);
      check_line(3, miss_2);
      wait_quiet();
    end
    register_write(8'h04, 32'h0);
  endtask

  task automatic case_dr5();
    logic [31:0] line_a;
    logic [31:0] miss;
    longint      base;
    $display("case DR-5: store hit, then a miss to the same set with the other way locked");
    for (int gap = 0; gap < 6; gap++) begin
      register_write(8'h04, 32'h0000_0001 << (2 * (gap % 8) + (gap / 3)));
      line_a = fresh_line(3'(gap % 8), 7'(80 + gap));
      push_load(0, line_a);
      wait_quiet();
      base = cycle_now + 2;
      push_store(line_a + 32'd8, rng.next64(), random_mask(), base);
      miss = fresh_line(3'(gap % 8), 7'(80 + gap));
      push_load(1, miss, 2'd3, 0, 0, base + gap);
      wait_quiet();
      push_load(2, line_a + 32'd8);
      wait_quiet();
    end
    register_write(8'h04, 32'h0);
  endtask

  // While L2 holds every credit and misses wait, counter 12 counts each cycle
  task automatic credit_wait_check();
    logic [31:0] first;
    logic [31:0] second;
    bit          done;
    longint      first_start;
    longint      first_answer;
    longint      second_start;
    longint      second_answer;
    if (u_l2.l1_credits != 0) begin
      bench_error($sformatf("expected the L1 to have used all its credits, %0d left", u_l2.l1_credits));
    end
    u_host.access(0, 8'h70, 0, first, done, first_start, first_answer);
    tick(100);
    u_host.access(0, 8'h70, 0, second, done, second_start, second_answer);
    if (longint'(second - first) < second_start - first_answer - 8
        || longint'(second - first) > second_answer - first_start + 8) begin
      bench_error($sformatf("COUNTER 12 rose by %0d over about %0d cycles with no credit and misses waiting",
                            second - first, second_start - first_start));
    end
  endtask

  task automatic case_dr6();
    logic [31:0] lines [$];
    logic [3:0]  stale_ids [$];
    logic [31:0] value;
    $display("case DR-6: core reset with L2 reads open, stale fill and credit after it ends");
    u_l2.hold_fills = 1;
    for (int i = 0; i < 6; i++) begin
      lines.push_back(fresh_line(3'(i), 7'(3 + i)));
      push_load(i % 4, lines[i] + 32'(8 * (i % 4)));
    end
    wait_held_reads(6);
    for (int i = 0; i < 16; i++) begin
      if (u_l2.read_busy[i]) begin
        stale_ids.push_back(4'(i));
      end
    end
    fork
      core_reset(CORE_RESET_MIN);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        u_l2.inject_fill_id = stale_ids[0];
        u_l2.inject_fill_data = ~u_l2.line_value(lines[0][31:5]);
        u_l2.inject_fill = 1;
        u_l2.inject_credits = 1;
        totals[14] += 2;
      end
    join
    u_l2.stop_holding();
    wait_ready();
    tick(2);
    u_l2.inject_fill_id = stale_ids[1];
    u_l2.inject_fill_data = ~u_l2.line_value(lines[1][31:5]);
    u_l2.inject_fill = 1;
    u_l2.inject_credits = 1;
    totals[10] += 2;
    totals[14] += 2;
    tick(4);
    // The L1 must stop at its own credits while L2 returns none
    u_l2.hold_credits = 1;
    for (int i = 0; i < 12; i++) begin
      push_load(i % 4, fresh_line(3'(i % 8), 7'(30 + i)) + 32'(8 * (i % 4)));
    end
    tick(60);
    credit_wait_check();
    tick(60);
    if (u_l2.l1_credits_low < 0) begin
      bench_error("L1 sent more L2 requests than its credits after the excess credit pulse");
    end
    u_l2.hold_credits = 0;
    wait_quiet();
    foreach (lines[i]) begin
      check_line(i % 4, lines[i]);
    end
    wait_quiet();
    register_read(8'h68, value);
    $display("protocol errors counted: %0d", value);
  endtask

  // Core reset while every fill buffer waits for its fill
  task automatic case_reset_open_buffers();
    logic [31:0] lines [$];
    $display("case: core reset with both fill buffers of every bank waiting, then two misses a bank");
    u_l2.hold_fills = 1;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 2; k++) begin
        push_load((2 * b + k) % 4, fresh_line(3'(b), 7'(40 + k)));
      end
    end
    wait_held_reads(16);
    core_reset(CORE_RESET_MIN);
    u_l2.stop_holding();
    wait_ready();
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 2; k++) begin
        lines.push_back(fresh_line(3'(b), 7'(50 + k)));
        push_load((2 * b + k) % 4, lines[lines.size() - 1] + 32'(8 * k));
      end
    end
    wait_quiet();
    foreach (lines[i]) begin
      check_line(i % 4, lines[i]);
    end
    wait_quiet();
  endtask

  // Length in clk cycles of one register transfer, from request to the end of acknowledge
  int transfer_cycles = 48;
  int transfer_reg_cycles = 12;

  task automatic measure_transfer();
    logic [31:0] value;
    longint      begin_cycle;
    begin_cycle = cycle_now;
    register_read(8'h00, value);
    transfer_cycles = int'(cycle_now - begin_cycle) + 4;
    transfer_reg_cycles = int'(real'(transfer_cycles) * period_ns / reg_period_ns) + 2;
    $display("register transfer takes about %0d clk cycles (%0d clk_reg cycles)", transfer_cycles,
             transfer_reg_cycles);
  endtask

  task automatic case_dr7();
    logic [31:0] value;
    logic [31:0] pattern;
    bit          done;
    longint      started_at;
    longint      answered_at;
    bit          answered_before;
    $display("case DR-7: core reset in each cycle of a register transfer");
    measure_transfer();
    for (int k = 0; k < transfer_cycles; k++) begin
      for (int write = 0; write < 2; write++) begin
        pattern = 32'h0000_9249 ^ 32'(k);
        answered_before = 0;
        fork
          u_host.access(write, write ? 8'h04 : 8'h00, pattern, value, done, started_at, answered_at);
          begin
            @(posedge reg_req);
            repeat (k) @(posedge clk);
            if (reg_ack === 1'b1) begin
              answered_before = 1;
            end
            core_reset(CORE_RESET_MIN, 0);
          end
        join
        if (!done) begin
          bench_error($sformatf("register %s with core reset %0d cycles in did not complete",
                                write ? "write" : "read", k));
        end else if (!write && value !== ID_WORD) begin
          bench_error($sformatf("ID read with core reset %0d cycles in returned %h", k, value));
        end
        if (write) begin
          // Performed after the reset it holds the pattern, before it the reset value
          way_lock_model = answered_before ? 16'd0 : way_lock_after(16'd0, pattern);
          way_lock_other = 16'd0;
          way_lock_either = !answered_before;
        end
        register_read(8'h04, value);
        register_read(8'h00, value);
      end
    end
  endtask

  task automatic case_reg_reset_cycles();
    logic [31:0] value;
    logic [31:0] pattern;
    bit          done;
    longint      started_at;
    longint      answered_at;
    logic [15:0] previous_lock;
    $display("case DR-7: register port reset alone in each cycle of a register transfer");
    measure_transfer();
    for (int k = 0; k < transfer_reg_cycles; k++) begin
      for (int write = 0; write < 2; write++) begin
        pattern = 32'h0000_2492 ^ 32'(k << 2);
        previous_lock = way_lock_model;
        fork
          u_host.access(write, write ? 8'h04 : 8'h08, pattern, value, done, started_at, answered_at);
          begin
            @(posedge reg_req);
            repeat (k) @(posedge clk_reg);
            reg_reset(REG_RESET_MIN);
          end
        join
        if (write) begin
          way_lock_model = way_lock_after(previous_lock, pattern);
          way_lock_other = previous_lock;
          way_lock_either = !done;
        end else if (done && value !== {31'd0, enable_model}) begin
          bench_error($sformatf("CTRL read with register reset %0d cycles in returned %h", k, value));
        end
        // The next transfer starts in the first clk_reg cycle after the reset
        register_read(8'h00, value);
        register_read(8'h04, value);
      end
    end
  endtask

  task automatic case_reg_reset_after_answer();
    logic [31:0] value;
    bit          done;
    longint      started_at;
    longint      answered_at;
    $display("case 4: register port reset right after an answered read, then a read of another register");
    register_write(8'h04, 32'h0000_1221);
    for (int round = 0; round < 6; round++) begin
      fork
        u_host.access(0, 8'h04, 0, value, done, started_at, answered_at);
        begin
          @(posedge reg_ack);
          if (round >= 3) begin
            @(negedge reg_ack);
          end
          repeat (round % 3) @(posedge clk_reg);
          reg_reset(REG_RESET_MIN);
        end
      join
      if (value !== {16'd0, way_lock_model}) begin
        bench_error($sformatf("WAY_LOCK read before the register reset returned %h", value));
      end
      register_read(round % 2 ? 8'h00 : 8'h08, value);
      register_read(8'h40 + 8'(4 * 13), value);
    end
    register_write(8'h04, 32'h0);
  endtask

  // Further cases
  task automatic case_backlog_same_word();
    logic [31:0] crowd [$];
    logic [31:0] single [$];
    logic [31:0] target;
    longint      base;
    $display("case 1: port 0 replay backlog, then a load and a store to one word in one cycle");
    for (int i = 0; i < 12; i++) begin
      crowd.push_back(fresh_line(3'd3, 7'(i)));
    end
    for (int round = 0; round < 6; round++) begin
      target = fresh_line(3'(5 + round % 3), 7'(50 + round)) + 32'(8 * (round % 4));
      single.delete();
      single.push_back(target & ~32'h1F);
      make_resident(single);
      make_resident(crowd);
      base = cycle_now + 2;
      for (int c = 0; c < 6; c++) begin
        for (int p = 1; p < 4; p++) begin
          push_load(p, crowd[(c * 3 + p) % 12] + 32'(8 * p), 2'd3, 0, 0, base + c);
        end
        if (c >= 2) begin
          push_load(0, crowd[(c + 5) % 12], 2'd3, 0, 0, base + c);
        end
      end
      push_load(0, target + 32'(round % 8), 2'(round % 4), round[0], 0, base + 6 + round % 2, 0, 0, 1);
      push_store(target, rng.next64(), round < 3 ? 8'hFF : random_mask(), base + 6 + round % 2, 1);
      push_load(1, target, 2'd3, 0, 0, base + 12);
      wait_quiet();
    end
  endtask

  // A store must wait for an older load to its word that sits deep in the replay
  // queue. Port q's oldest entry waits on bank 0, which has no credit, so the
  // load behind it (entry 8 + q) is not a candidate when the store arrives.
  // The bench cannot read the bank queue depth, so it measures it first.
  task automatic case_deep_entry_same_word();
    logic [31:0] stuck [$];
    logic [31:0] resident [$];
    logic [31:0] target;
    longint      base;
    int          waited;
    int          depth;
    logic [31:0] value;
    $display("case: store and load to the word of an older load or store held deep in the replay queue");

    // Bank queue depth: six held misses on one port, the excess enters the replay queue
    register_write(8'h08, 32'h3);
    u_l2.hold_fills = 1;
    for (int k = 0; k < 6; k++) begin
      push_load(0, fresh_line(3'd0, 7'(80 + k)));
    end
    wait_held_reads(2);
    tick(40);
    register_read(8'h4C, value);
    depth = 6 - int'(value);
    u_l2.stop_holding();
    wait_quiet();
    if (depth < 2 || depth > 6) begin
      bench_error($sformatf("deep entry case: bank queue depth measured as %0d", depth));
      return;
    end

    for (int q = 3; q >= 0; q--) begin
      stuck.delete();
      resident.delete();
      resident.push_back(fresh_line(3'd0, 7'(100 + q)));
      resident.push_back(fresh_line(3'd1, 7'(100 + q)));
      resident.push_back(fresh_line(3'(2 + q), 7'(100 + q)));
      make_resident(resident);
      target = resident[2] + 32'(16 * (q % 2));

      // Held misses in banks 0 and 1 take all their credits
      u_l2.hold_fills = 1;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < depth; k++) begin
          stuck.push_back(fresh_line(3'(b), 7'(2 + 8 * q + k)));
          push_load(k % 4, stuck[stuck.size() - 1]);
        end
      end
      wait_held_reads(4);
      tick(20);

      // Entries 0 to 7, then port q's load to the target word
      base = cycle_now + 2;
      for (int p = 0; p < 4; p++) begin
        push_load(p, p == q ? resident[0] : resident[1], 2'd3, 0, 0, base);
        push_load(p, resident[1] + 32'(8 * p), 2'd3, 0, 0, base + 1);
      end
      push_load(q, target, 2'd3, 0, 0, base + 2);
      while (cycle_now < base + 3) begin
        tick();
      end
      if (!queues_empty()) begin
        bench_error("deep entry case: requests not accepted in the three planned cycles");
      end

      // Bank 1 drains, port q keeps its three entries
      waited = 0;
      while (waited < 60 || ld_req_ready[0] !== 1'b1 && waited < 400) begin
        for (int k = depth; k < 2 * depth; k++) begin
          u_l2.release_line(stuck[k][31:5], 1);
        end
        tick();
        waited++;
      end
      base = cycle_now + 2;
      push_store(target, ~model.word_value(target[31:3]), 8'hFF, base);
      tick(40);
      u_l2.stop_holding();
      wait_quiet();
    end

    // The other way round: a load on port r must wait for an older store to its
    // word in entry 11, behind a store entry that waits on bank 0
    for (int r = 0; r < 4; r++) begin
      stuck.delete();
      resident.delete();
      resident.push_back(fresh_line(3'd0, 7'(110 + r)));
      resident.push_back(fresh_line(3'd1, 7'(110 + r)));
      resident.push_back(fresh_line(3'(2 + r), 7'(110 + r)));
      make_resident(resident);
      target = resident[2] + 32'(16 * (r % 2));

      u_l2.hold_fills = 1;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < depth; k++) begin
          stuck.push_back(fresh_line(3'(b), 7'(40 + 8 * r + k)));
          push_load(k % 4, stuck[stuck.size() - 1]);
        end
      end
      wait_held_reads(4);
      tick(20);

      // Entries 0 to 6 with the store port's in entry 4, then the store to the target in entry 11
      base = cycle_now + 2;
      for (int p = 0; p < 4; p++) begin
        push_load(p, resident[1] + 32'(8 * p), 2'd3, 0, 0, base);
      end
      push_store(resident[0] + 32'd8, rng.next64(), 8'hFF, base);
      push_load(0, resident[1], 2'd3, 0, 0, base + 1);
      push_load(1, resident[1] + 32'd8, 2'd3, 0, 0, base + 1);
      push_store(target, ~model.word_value(target[31:3]), 8'hFF, base + 2);
      while (cycle_now < base + 3) begin
        tick();
      end
      if (!queues_empty()) begin
        bench_error("deep store case: requests not accepted in the three planned cycles");
      end

      waited = 0;
      while (waited < 60 || ld_req_ready[0] !== 1'b1 && waited < 400) begin
        for (int k = depth; k < 2 * depth; k++) begin
          u_l2.release_line(stuck[k][31:5], 1);
        end
        tick();
        waited++;
      end
      base = cycle_now + 2;
      push_load(r, target, 2'd3, 0, 0, base);
      tick(40);
      u_l2.stop_holding();
      wait_quiet();
    end
  endtask

  // The final revision takes op 1 as a fetch-and-add, so only the reserved values stay loads there
  function automatic logic [1:0] ignored_op(int choice);
    return FINAL_REVISION ? 2'(2 + choice % 2) : 2'(1 + choice % 3);
  endfunction

  task automatic case_ops_ignored();
    logic [31:0] line;
    if (FINAL_REVISION) begin
      $display("case 2: reserved ldN_req_op values are loads, and the operand is ignored");
    end else begin
      $display("case 2: ldN_req_op and ldN_req_operand are ignored in the base revision");
    end
    for (int round = 0; round < 8; round++) begin
      line = fresh_line(3'(round), 7'(110 + round));
      push_store(line + 32'd8, rng.next64());
      for (int p = 0; p < 4; p++) begin
        push_load(p, line + 32'(8 * p), 2'(p), p[0], 0, 0, ignored_op(round + p), rng.next64());
        push_load(p, line + 32'd8, 2'd3, 0, 0, 0, ignored_op(p), rng.next64());
      end
      wait_quiet();
      check_line(round % 4, line);
      wait_quiet();
    end
  endtask

  task automatic case_bank_full_of_misses();
    logic [31:0] lines [$];
    logic [31:0] single [$];
    logic [31:0] resident;
    longint      base;
    $display("case 3: four misses fill one bank's queue, then more traffic to that bank");
    for (int round = 0; round < 3; round++) begin
      resident = fresh_line(3'd4, 7'(120 + round));
      single.delete();
      single.push_back(resident);
      make_resident(single);
      lines.delete();
      u_l2.hold_fills = round != 2;
      base = cycle_now + 2;
      for (int p = 0; p < 4; p++) begin
        lines.push_back(fresh_line(3'd4, 7'(4 * round + p + 1)));
        push_load(p, lines[p] + 32'(8 * p), 2'd3, 0, 0, base);
      end
      for (int c = 0; c < 24; c++) begin
        for (int p = 0; p < 4; p++) begin
          if (rng.chance(60)) begin
            push_load(p, (c % 3 == 0 ? lines[(c + p) % 4] : resident) + 32'(8 * rng.below(4)),
                      2'(rng.below(4)), rng.below(2), 0, base + 1 + c);
          end
        end
        if (c % 2 == 0) begin
          push_store((c % 4 == 0 ? resident : lines[c % 4]) + 32'(8 * rng.below(4)), rng.next64(),
                     random_mask(), base + 1 + c);
        end
        if (c == 10) begin
          push_load(0, fresh_line(3'd4, 7'(4 * round + 100)), 2'd3, 0, 0, base + 1 + c);
        end
      end
      if (round != 2) begin
        tick(150);
        u_l2.release_all(1, 30);
        u_l2.stop_holding();
      end
      wait_quiet();
      foreach (lines[i]) begin
        check_line(i, lines[i]);
      end
      wait_quiet();
    end
  endtask

  task automatic expect_counter(int k, longint expected, string what);
    logic [31:0] value;
    register_read(8'h40 + 8'(4 * k), value);
    if (longint'(value) != expected) begin
      bench_error($sformatf("COUNTER %0d after %s read %0d, expected exactly %0d", k, what, value, expected));
    end
  endtask

  // Counters that the bench can predict exactly in a quiet, conflict-free window
  task automatic case_counters_exact();
    logic [31:0] resident [$];
    logic [31:0] line;
    longint      base;
    $display("case: exact event counts for combining, replay entries, bank replays and misses");
    for (int s = 0; s < 4; s++) begin
      resident.push_back(fresh_line(3'd1, 7'(64 + s)));
    end
    make_resident(resident);

    register_write(8'h08, 32'h3);
    base = cycle_now + 2;
    for (int p = 0; p < 4; p++) begin
      push_load(p, resident[0] + 32'(8 * p), 2'd3, 0, 0, base);
    end
    wait_quiet();
    expect_counter(0, 4, "four loads to one line in one cycle");
    expect_counter(2, 4, "four loads to one line in one cycle");
    expect_counter(3, 0, "four loads to one line in one cycle");
    expect_counter(5, 4, "four loads to one line in one cycle");

    register_write(8'h08, 32'h3);
    base = cycle_now + 2;
    for (int p = 0; p < 4; p++) begin
      push_load(p, resident[p], 2'd3, 0, 0, base);
    end
    wait_quiet();
    expect_counter(2, 0, "four loads to four lines of one bank");
    expect_counter(3, 3, "four loads to four lines of one bank");
    expect_counter(4, 0, "four loads to four lines of one bank");
    expect_counter(6, 0, "four loads to four lines of one bank");

    register_write(8'h08, 32'h3);
    line = fresh_line(3'd2, 7'd64);
    push_load(0, line);
    wait_quiet();
    line = fresh_line(3'd3, 7'd64);
    push_load(1, line + 32'd8);
    wait_quiet();
    expect_counter(4, 2, "two misses to fresh lines");
    expect_counter(6, 2, "two misses to fresh lines");
    expect_counter(7, 2, "two misses to fresh lines");
    expect_counter(8, 0, "two misses to fresh lines");
    expect_counter(9, 2, "two misses to fresh lines");
    expect_counter(12, 0, "two misses to fresh lines");

    // Combining in every bank
    for (int b = 0; b < 8; b++) begin
      resident.delete();
      resident.push_back(fresh_line(3'(b), 7'd70));
      make_resident(resident);
      register_write(8'h08, 32'h3);
      base = cycle_now + 2;
      push_load(0, resident[0], 2'd3, 0, 0, base);
      push_load(1, resident[0] + 32'd8, 2'd3, 0, 0, base);
      wait_quiet();
      expect_counter(2, 2, $sformatf("two loads to one line of bank %0d in one cycle", b));
    end
  endtask

  // Ready with eight requests in the queue and port registers and three grants
  task automatic case_ready_after_grants();
    logic [31:0] lines [$];
    longint      base;
    $display("case: ready stays high when the grants leave six replay entries or fewer");
    for (int s = 0; s < 4; s++) begin
      lines.push_back(fresh_line(3'd0, 7'(90 + s)));
    end
    for (int b = 1; b < 6; b++) begin
      lines.push_back(fresh_line(3'(b), 7'd90));
    end
    make_resident(lines);

    // Four loads to four lines of bank 0: one wins, three enter the queue
    base = cycle_now + 2;
    for (int p = 0; p < 4; p++) begin
      push_load(p, lines[p], 2'd3, 0, 0, base);
    end
    // Next cycle: three entries and five port registers, and grants to banks 0, 1 and 2
    push_load(0, lines[4], 2'd3, 0, 0, base + 1);
    for (int p = 1; p < 4; p++) begin
      push_load(p, lines[5 + p], 2'd3, 0, 0, base + 1);
    end
    push_store(lines[5] + 32'd8, rng.next64(), 8'hFF, base + 1);
    while (cycle_now < base + 2) begin
      tick();
    end
    if (!queues_empty()) begin
      bench_error("ready case: requests not accepted in the two planned cycles");
    end
    wait_quiet();
    if (last_ready_low >= base) begin
      bench_error($sformatf("ready low in cycle %0d, with at most six replay entries in use after the grants",
                            last_ready_low));
    end
  endtask

  // Ready when the grants bring the occupancy back to exactly six. Ports
  // outside the pattern park six requests on bank 1, which has no credit, and
  // the pattern's ports win free banks in the last cycle. The five patterns
  // between them give every comparator of the scheduler's grant count a pair
  // of grants to sort.
  task automatic case_ready_patterns();
    logic [4:0]  patterns [5] = '{5'b00011, 5'b01100, 5'b00111, 5'b11100, 5'b01111};
    logic [31:0] lines [$];
    logic [31:0] value;
    int          outside [$];
    int          count [5];
    int          depth;
    int          left;
    longint      base;
    longint      first;
    $display("case: ready with six replay entries left after two, three or four grants");

    // Bank queue depth, as in the deep entry case
    register_write(8'h08, 32'h3);
    u_l2.hold_fills = 1;
    for (int k = 0; k < 6; k++) begin
      push_load(0, fresh_line(3'd1, 7'(80 + k)));
    end
    wait_held_reads(2);
    tick(40);
    register_read(8'h4C, value);
    depth = 6 - int'(value);
    u_l2.stop_holding();
    wait_quiet();
    if (depth < 2 || depth > 6) begin
      bench_error($sformatf("ready case: bank queue depth measured as %0d", depth));
      return;
    end

    foreach (patterns[i]) begin
      lines.delete();
      outside.delete();
      for (int p = 0; p < 5; p++) begin
        lines.push_back(fresh_line(3'(2 + p), 7'(120 + i)));
      end
      lines.push_back(fresh_line(3'd1, 7'(120 + i)));
      lines.push_back(fresh_line(3'd1, 7'(125 + i)));
      make_resident(lines);

      // Bank 1 loses its credits to held misses
      u_l2.hold_fills = 1;
      for (int k = 0; k < depth; k++) begin
        push_load(k % 4, fresh_line(3'd1, 7'(88 + 6 * i + k)));
      end
      wait_held_reads(2);
      tick(20);

      // Six requests to bank 1 from the ports outside the pattern, the last ones in cycle base
      for (int p = 0; p < 5; p++) begin
        count[p] = 0;
        if (!patterns[i][p]) begin
          outside.push_back(p);
        end
      end
      left = 6;
      while (left > 0) begin
        foreach (outside[j]) begin
          if (left > 0) begin
            count[outside[j]]++;
            left--;
          end
        end
      end
      base = cycle_now + 10;
      first = base;
      for (int p = 0; p < 5; p++) begin
        for (int c = 0; c < count[p]; c++) begin
          if (base - c < first) begin
            first = base - c;
          end
          if (p == 4) begin
            push_store(lines[6] + 32'(8 * (c % 4)), rng.next64(), 8'hFF, base - count[p] + 1 + c);
          end else begin
            push_load(p, lines[5] + 32'(8 * p), 2'd3, 0, 0, base - count[p] + 1 + c);
          end
        end
        if (patterns[i][p]) begin
          if (p == 4) begin
            push_store(lines[p] + 32'd8, rng.next64(), 8'hFF, base);
          end else begin
            push_load(p, lines[p], 2'd3, 0, 0, base);
          end
        end
      end
      while (cycle_now < base + 3) begin
        tick();
      end
      if (!queues_empty()) begin
        bench_error($sformatf("ready pattern %b: requests not accepted in the planned cycles", patterns[i]));
      end
      u_l2.stop_holding();
      wait_quiet();
      if (last_ready_low >= first) begin
        bench_error($sformatf("ready pattern %b: ready low in cycle %0d, with six replay entries left after the grants",
                              patterns[i], last_ready_low));
      end
    end
  endtask

  // Ready when five grants to five banks leave exactly six replay entries. A
  // store holds bank 7 for one cycle, so four loads to it enter the replay
  // queue, and in the next cycle ports 0 to 2 win it together on one line while
  // port 3 keeps its entry. From then on each port wins its own bank in every
  // cycle, with six entries and five port registers before the grants. The
  // store port alternates between banks 4 and 5, because a store also holds its
  // bank for the following cycle.
  task automatic case_ready_five_grants();
    logic [31:0] shared;
    logic [31:0] behind;
    logic [31:0] holder;
    logic [31:0] own [4];
    logic [31:0] stored [2];
    logic [31:0] lines [$];
    int          edges = 12;
    int          unheld = 0;
    int unsigned full;
    longint      base;
    // Without the holding store no backlog builds up, which the count of full grant cycles must catch
    if ($value$plusargs("ready_case_unheld=%d", unheld)) begin
      $display("case R-1: bank 7 not held");
    end
    $display("case R-1: ready after five grants to five banks that leave six replay entries");
    shared = fresh_line(3'd7, 7'd104);
    behind = fresh_line(3'd7, 7'd105);
    holder = fresh_line(3'd7, 7'd106);
    for (int p = 0; p < 4; p++) begin
      own[p] = fresh_line(3'(p), 7'd104);
    end
    stored[0] = fresh_line(3'd4, 7'd104);
    stored[1] = fresh_line(3'd5, 7'd104);
    lines = '{shared, behind, holder, own[0], own[1], own[2], own[3], stored[0], stored[1]};
    make_resident(lines);
    register_write(8'h08, 32'h3);
    full = full_grant_cycles;

    base = cycle_now + 3;
    if (unheld == 0) begin
      push_store(holder, rng.next64(), 8'hFF, base - 1);
    end
    for (int p = 0; p < 3; p++) begin
      push_load(p, shared + 32'(8 * p), 2'd3, 0, 0, base);
    end
    push_load(3, behind, 2'd3, 0, 0, base);
    push_store(stored[0] + 32'd24, rng.next64(), 8'hFF, base);
    for (int k = 1; k <= edges; k++) begin
      for (int p = 0; p < 4; p++) begin
        push_load(p, own[p] + 32'(8 * (k % 4)), 2'd3, 0, 0, base + k);
      end
      push_store(stored[1 - k % 2] + 32'(8 * (k % 4)), rng.next64(), random_mask(), base + k);
    end
    while (cycle_now < base + edges + 1) begin
      tick();
    end
    if (!queues_empty()) begin
      bench_error("case R-1: requests not accepted at the planned edges");
    end
    wait_quiet();
    if (last_ready_low >= base - 2) begin
      bench_error($sformatf("case R-1: ready low in cycle %0d, with six replay entries left after the grants",
                            last_ready_low));
    end
    expect_counter(11, 0, "five grants that leave six replay entries");
    expect_counter(3, 4 + 5 * edges, "five grants that leave six replay entries");
    expect_counter(2, 3, "five grants that leave six replay entries");
    expect_counter(4, 0, "five grants that leave six replay entries");
    expect_counter(6, 0, "five grants that leave six replay entries");
    if (ready_monitor_bound) begin
      $display("case R-1: five grants to five banks with eleven requests waiting in %0d cycles",
               full_grant_cycles - full);
      if (full_grant_cycles == full) begin
        bench_error("case R-1: no cycle had five grants to five banks with eleven requests waiting");
      end
    end
  endtask

  // Requests to five different banks at one edge all win at once, so none enters the replay queue.
  // The banks rotate, so that every port meets every bank. In the final revision the odd rounds
  // send atomics on the load ports.
  task automatic case_five_banks_one_edge();
    logic [31:0] lines [$];
    longint      base;
    $display("case: five requests to five banks at one edge, none enters the replay queue");
    for (int round = 0; round < 8; round++) begin
      lines.delete();
      for (int p = 0; p < 5; p++) begin
        lines.push_back(fresh_line(3'((round + p) % 8), 7'(16 + round)));
      end
      make_resident(lines);
      register_write(8'h08, 32'h3);
      base = cycle_now + 2;
      for (int p = 0; p < 4; p++) begin
        if (FINAL_REVISION && round % 2 == 1) begin
          push_atomic(p, lines[p] + 32'(8 * rng.below(4)), rng.next64(), base, 1);
        end else begin
          push_load(p, lines[p] + 32'(8 * rng.below(4)) + 32'(rng.below(8)), 2'(rng.below(4)), rng.below(2), 1, base);
        end
      end
      push_store(lines[4] + 32'(8 * rng.below(4)), rng.next64(), random_mask(), base);
      wait_quiet();
      expect_counter(2, 0, $sformatf("five requests to five banks at one edge, round %0d", round));
      expect_counter(3, 0, $sformatf("five requests to five banks at one edge, round %0d", round));
    end
  endtask

  // Stores, and atomics in the final revision, held in the replay queue because their bank has no
  // credit must not hold back a request to the same tag, set and word in another bank. The other
  // ports send writes for three edges, so that they fill many entries, and the probe port sends a
  // load that must answer at A+7, at an edge that moves across the burst.
  task automatic case_same_word_other_bank();
    logic [16:0] tag;
    logic [6:0]  set;
    logic [2:0]  bank;
    logic [2:0]  other;
    logic [1:0]  word;
    logic [31:0] held;
    logic [31:0] probe;
    logic [31:0] single [$];
    int          probe_port;
    longint      base;
    $display("case: writes held in the replay queue and probes to their tag, set and word in other banks");
    for (int round = 0; round < 24; round++) begin
      probe_port = round % 4;
      bank = 3'(round % 8);
      other = 3'((round + 3) % 8);
      word = 2'(round % 4);
      tag = new_tag();
      set = 7'(56 + round % 8);
      held = make_address(tag, set, bank, word, 3'd0);
      probe = make_address(tag, set, other, word, 3'd0);
      single.delete();
      single.push_back(probe);
      make_resident(single);

      // Six held misses take every credit of the bank
      u_l2.hold_fills = 1;
      for (int k = 0; k < 6; k++) begin
        push_load((probe_port + 1 + k % 3) % 4, fresh_line(bank, 7'(64 + 8 * (round % 2) + k)));
      end
      wait_held_reads(2, 200, 0);
      tick(20);
      base = cycle_now + 2;
      for (int c = 0; c < 3; c++) begin
        for (int p = 0; p < 4; p++) begin
          if (FINAL_REVISION && p != probe_port) begin
            push_atomic(p, held, rng.next64(), base + c);
          end
        end
        push_store(held, rng.next64(), random_mask(), base + c);
      end
      push_load(probe_port, probe + 32'(rng.below(8)), 2'(rng.below(4)), rng.below(2), 1, base + round / 4);
      if (FINAL_REVISION) begin
        push_atomic(probe_port, probe, rng.next64(), base + 8 + round / 4, 1);
      end
      tick(30);
      u_l2.stop_holding();
      wait_quiet();
      push_load(probe_port, held, 2'd3);
      push_load((probe_port + 1) % 4, probe, 2'd3);
      wait_quiet();
    end
  endtask

  // Clean lines replaced in set 1 of every bank, both ways
  task automatic case_clean_evicts();
    $display("case: lines that no store has reached are replaced without an evict");
    register_write(8'h04, 32'd0);
    for (int round = 0; round < 4; round++) begin
      for (int b = 0; b < 8; b++) begin
        push_load(b % 4, fresh_line(3'(b), 7'd1) + 32'(8 * round));
      end
      wait_quiet();
    end
  endtask

  task automatic case_queue_merge();
    logic [31:0] line;
    longint      base;
    $display("case: stores and loads queued behind one open miss");
    for (int round = 0; round < 8; round++) begin
      line = fresh_line(3'(round), 7'(20 + round));
      u_l2.hold_fills = 1;
      base = cycle_now + 2;
      if (round % 2 == 0) begin
        push_load(0, line + 32'd8, 2'd3, 0, 0, base);
      end else begin
        push_store(line + 32'd8, rng.next64(), random_mask(), base);
      end
      for (int i = 0; i < 8; i++) begin
        push_store(line + 32'(8 * ((i + round) % 4)), rng.next64(), random_mask(), base + 1 + i);
        push_load(1 + i % 3, line + 32'(8 * ((i + round) % 4)) + 32'(rng.below(8)), 2'(rng.below(4)),
                  rng.below(2), 0, base + 1 + i);
        if (i % 3 == 0) begin
          push_load(0, line + 32'(8 * (i % 4)), 2'd3, 0, 0, base + 1 + i);
        end
      end
      wait_held_reads(1);
      tick(round * 6);
      u_l2.stop_holding();
      wait_quiet();
      check_line(round % 4, line);
      wait_quiet();
    end
  endtask

  // Stores, or atomics of port 1 in the final revision, that miss in a high
  // bank come back as two-slot replay offers once their fill is written. The
  // port serves the lowest bank first, so replays of lower banks can keep such
  // an offer standing for several cycles. Each round moves the fill write of a
  // second line, or a victim read, one cycle further across the offers. A store
  // or atomic must wait for two free slots and still take effect in acceptance
  // order.
  function automatic void push_replay_write(bit atomic, logic [31:0] address, longint base);
    if (atomic) begin
      push_atomic(1, address, rng.next64(), base);
    end else begin
      push_store(address, rng.next64(), random_mask(), base);
    end
  endfunction

  task automatic replay_setup(bit atomic, logic [2:0] bank, int lower_banks, logic [6:0] set, logic [1:0] word,
                              longint base, output logic [31:0] lower [4], output logic [31:0] line_x);
    for (int i = 0; i < 4; i++) begin
      lower[i] = fresh_line(bank - 3'(4 - i), set);
    end
    line_x = fresh_line(bank, set);
    for (int k = 0; k < 3; k++) begin
      for (int i = 4 - lower_banks; i < 4; i++) begin
        push_replay_write(atomic, lower[i] + 32'(8 * k), base);
      end
      if (k == 0) begin
        push_replay_write(atomic, line_x + 32'(8 * word), base);
      end
    end
    push_load(atomic ? 2 : 1, line_x + 32'(8 * word), 2'd3, 0, 0, base + 6);
  endtask

  function automatic void replay_refusals(string label, bit atomic, string holder, int unsigned count);
    string kind;
    if (!two_slot_monitor_bound) begin
      return;
    end
    kind = atomic ? "atomic" : "store";
    $display("case %s: %s alone held a replayed %s back in %0d %s", label, holder, kind, count,
             count == 1 ? "cycle" : "cycles");
    if (count == 0) begin
      bench_error($sformatf("case %s: %s never held a replayed %s back by bkB_rsv_next alone", label, holder,
                            kind));
    end
  endfunction

  task automatic case_replay_store_reserved();
    logic [31:0] lower [4];
    logic [31:0] line_x;
    logic [31:0] line_y;
    logic [31:0] dirty [2];
    logic [31:0] miss;
    logic [2:0]  bank;
    int          lower_banks;
    logic [1:0]  word;
    longint      base;
    int          late = 0;
    int unsigned refusals;
    // A late second fill and miss take the reservations away from the offers, which the counts must catch.
    if ($value$plusargs("replay_store_late=%d", late)) begin
      $display("case R2-2: second fill and miss %0d cycles late", late);
    end
    $display("case R2-2: replayed stores offered while a fill write holds a slot of their bank");
    register_write(8'h04, 32'd0);
    refusals = two_slot_refusals;

    // Fill write of a second line in the bank
    for (int round = 0; round < 32; round++) begin
      bank = round < 16 ? 3'd7 : 3'd6;
      lower_banks = round < 16 ? 1 : 4;
      word = 2'(round % 4);
      u_l2.hold_fills = 1;
      base = cycle_now + 2;
      replay_setup(0, bank, lower_banks, 7'(8 + round % 16), word, base, lower, line_x);
      line_y = fresh_line(bank, 7'(24 + round % 16));
      push_store(line_y + 32'(8 * (word ^ 2'd1)), rng.next64(), random_mask(), base);
      // Same edge as the second store to the word, so it is ordered ahead of it
      push_load(0, line_x + 32'(8 * word) + 32'((3 * round) % 8), 2'd0, 1, 0, base, 0, 0, 1);
      push_store(line_x + 32'(8 * word), rng.next64(), random_mask(), base, 1);
      push_load(2, line_x + 32'(8 * word) + 32'(4 * (round % 2)), 2'd2, 1, 0, base + 16);
      push_load(3, line_y + 32'(8 * (word ^ 2'd1)), 2'd3, 0, 0, base + 16);
      wait_held_reads(2 + lower_banks, 200, 0);
      tick(10);
      for (int i = 4 - lower_banks; i < 4; i++) begin
        u_l2.release_line(lower[i][31:5], 1 + i);
      end
      u_l2.release_line(line_x[31:5], 5);
      u_l2.release_line(line_y[31:5], 6 + round % 16 + late);
      u_l2.stop_holding();
      wait_quiet();
      for (int i = 4 - lower_banks; i < 4; i++) begin
        check_line(i, lower[i]);
      end
      check_line(0, line_x);
      check_line(1, line_y);
      wait_quiet();
    end
    replay_refusals("R2-2", 0, "a fill write", two_slot_refusals - refusals);

    // Victim read of a dirty line for a miss in another set
    $display("case R2-2: replayed stores offered while a victim read holds a slot of their bank");
    refusals = two_slot_refusals;
    for (int round = 0; round < 16; round++) begin
      bank = round % 2 == 0 ? 3'd7 : 3'd6;
      word = 2'(round % 4);
      dirty[0] = fresh_line(bank, 7'(48 + round));
      dirty[1] = fresh_line(bank, 7'(48 + round));
      for (int k = 0; k < 2; k++) begin
        push_store(dirty[k] + 32'(8 * k), rng.next64(), random_mask());
        push_load(k, dirty[k] + 32'(8 * k));
      end
      wait_quiet();
      miss = fresh_line(bank, 7'(48 + round));
      u_l2.hold_fills = 1;
      base = cycle_now + 2;
      replay_setup(0, bank, 4, 7'(72 + round), word, base, lower, line_x);
      push_store(line_x + 32'(8 * (word ^ 2'd2)), rng.next64(), random_mask(), base);
      wait_held_reads(5, 200, 0);
      tick(10);
      base = cycle_now + 5;
      for (int i = 0; i < 4; i++) begin
        u_l2.release_line(lower[i][31:5], 1 + i);
      end
      u_l2.release_line(line_x[31:5], 5);
      push_load(2, miss + 32'(8 * word), 2'd3, 0, 0, base + round - 2 + late);
      u_l2.stop_holding();
      wait_quiet();
      for (int i = 0; i < 4; i++) begin
        check_line(i, lower[i]);
      end
      check_line(0, line_x);
      check_line(1, dirty[0]);
      check_line(2, dirty[1]);
      check_line(3, miss);
      wait_quiet();
    end
    replay_refusals("R2-2", 0, "a victim read", two_slot_refusals - refusals);
  endtask

  // Bank queue depth: six held misses on port 0, and the excess enters the replay queue
  task automatic measure_bank_depth(logic [2:0] bank, output int depth);
    logic [31:0] value;
    register_write(8'h08, 32'h3);
    u_l2.hold_fills = 1;
    for (int k = 0; k < 6; k++) begin
      push_load(0, fresh_line(bank, 7'(80 + k)));
    end
    wait_held_reads(2);
    tick(40);
    register_read(8'h4C, value);
    depth = 6 - int'(value);
    u_l2.stop_holding();
    wait_quiet();
  endtask

  // Port p takes the (p+1)-th free replay entry, and at most 11 entries are
  // valid when it does, so load port p can own entries p to 11 + p. Loads
  // parked on port 0 behind bank 0, which has no credit, fill entries 0 to k-1,
  // and two bursts of all five ports follow in consecutive cycles, so over the
  // rounds every load port gets every entry it can own. Their tags have bit 4
  // set, and each load is answered from its entry. In the last round the second
  // store lands in entry 15 and must wait for the older loads of ports 1 to 3.
  task automatic case_replay_entry_places();
    logic [31:0] resident [$];
    int          depth;
    longint      base;
    $display("case: tagged loads in every replay entry of their port, and a store in entry 15");
    measure_bank_depth(3'd0, depth);
    if (depth < 2 || depth > 6) begin
      bench_error($sformatf("replay entry case: bank queue depth measured as %0d", depth));
      return;
    end
    for (int s = 0; s < 16; s++) begin
      resident.push_back(fresh_line(3'd0, 7'(16 + s)));
    end
    make_resident(resident);

    for (int parked = 0; parked <= 6; parked++) begin
      // Held misses take every credit of bank 0
      for (int p = 0; p < 4; p++) begin
        tag_pointer[p] = 6'h20;
      end
      u_l2.hold_fills = 1;
      for (int k = 0; k < depth; k++) begin
        push_load(k % 4, fresh_line(3'd0, 7'(64 + 8 * parked + k)));
      end
      wait_held_reads(2);
      tick(20);

      // Entries 0 to parked - 1, from port 0 alone
      register_write(8'h08, 32'h3);
      base = cycle_now + 2;
      for (int n = 0; n < parked; n++) begin
        push_load(0, resident[n] + 32'(8 * (n % 4)), 2'd3, 0, 0, base + n);
      end
      while (cycle_now < base + parked) begin
        tick();
      end

      // Two bursts of four loads and a store, tags 16 and up
      for (int p = 0; p < 4; p++) begin
        tag_pointer[p] = 6'h10;
      end
      base = cycle_now + 2;
      for (int burst = 0; burst < 2; burst++) begin
        for (int p = 0; p < 4; p++) begin
          push_load(p, resident[6 + 4 * burst + p] + 32'(8 * p), 2'd3, 0, 0, base + burst);
        end
        push_store(resident[14 + burst] + 32'd8, rng.next64(), random_mask(), base + burst);
      end
      while (cycle_now < base + 2) begin
        tick();
      end
      if (!queues_empty()) begin
        bench_error($sformatf("replay entry case: bursts after %0d parked loads not accepted in two cycles",
                              parked));
      end
      expect_counter(3, parked + 10, $sformatf("%0d parked loads and two bursts", parked));
      u_l2.stop_holding();
      wait_quiet();
    end
    check_line(0, resident[14]);
    check_line(1, resident[15]);
    wait_quiet();
  endtask

  // A miss that finds both fill buffers busy waits in its entry without a
  // replay, so it replays twice in all, like a later miss to an open set. Two
  // owners hold the buffers with their fills held, and the miss lands in each
  // entry of the bank queue in turn: behind joins to the first owner's line,
  // or in the entry of an owner that has retired while a miss to its set took
  // over its buffer. Counter 4 must then count exactly one replay for every
  // other load and two for this miss. Each entry gets two rounds, because its
  // wait bit has no reset and only the first round leaves it in a known state.
  task automatic case_miss_without_buffer();
    logic [31:0] owner [2];
    logic [31:0] taker;
    logic [31:0] miss;
    int          depth;
    int          replays;
    int          k;
    longint      base;
    $display("case: a miss that finds both fill buffers busy, in every entry of every bank queue");
    measure_bank_depth(3'd0, depth);
    if (depth < 3 || depth > 6) begin
      $display("case skipped: with a bank queue of %0d entries no miss finds both fill buffers busy", depth);
      return;
    end
    for (int b = 0; b < 8; b++) begin
      for (int round = 0; round < 2 * depth; round++) begin
        k = round / 2;
        register_write(8'h08, 32'h3);
        u_l2.hold_fills = 1;
        base = cycle_now + 2;
        for (int n = 0; n < 2; n++) begin
          owner[n] = fresh_line(3'(b), 7'(20 + 8 * k + n));
          push_load(n, owner[n], 2'd3, 0, 0, base + n);
        end
        if (k < 2) begin
          // A miss to the set of owner k takes its buffer once owner k retires
          taker = fresh_line(3'(b), 7'(20 + 8 * k + k));
          push_load(2, taker, 2'd3, 0, 0, base + 2);
          wait_held_reads(2);
          tick(20);
          u_l2.release_line(owner[k][31:5], 1);
          tick(10);
          wait_held_reads(2);
          replays = 6;
        end else begin
          // Joins to owner 0's line take entries 2 to k - 1
          for (int n = 2; n < k; n++) begin
            push_load(2, owner[0] + 32'(8 * (n - 1)), 2'd3, 0, 0, base + n);
          end
          replays = k + 2;
        end
        wait_held_reads(2);
        tick(10);
        miss = fresh_line(3'(b), 7'(20 + 8 * k + 2));
        push_load(3, miss + 32'(8 * (k % 4)), 2'd3, 0, 0, cycle_now + 2);
        tick(30);
        u_l2.stop_holding();
        wait_quiet();
        expect_counter(4, replays, $sformatf("a miss in entry %0d of bank %0d with both fill buffers busy", k, b));
      end
    end
  endtask

  // Banks of each slice in the order their L2 reads leave
  bit turn_watch = 0;
  int turn_banks [4][$];

  always @(negedge clk) begin
    if (turn_watch && l2_req_valid === 1'b1 && l2_req_write === 1'b0) begin
      turn_banks[l2_req_id[3:2]].push_back(int'(l2_req_id[1]));
    end
  end

  // The two banks of a slice take turns on its L2 request channel. Each bank
  // of one slice gets two misses in the same two cycles, with clean victims so
  // that no evict comes between, and the four reads must leave alternating.
  task automatic case_bank_turns();
    logic [31:0] lines [$];
    string       order;
    longint      base;
    $display("case: the two banks of a slice take turns with their L2 reads");
    for (int s = 0; s < 4; s++) begin
      for (int round = 0; round < 2; round++) begin
        lines.delete();
        for (int k = 0; k < 8; k++) begin
          lines.push_back(fresh_line(3'(2 * s + k % 2), 7'(60 + 2 * round + (k / 2) % 2)));
        end
        make_resident(lines);
        turn_banks[s].delete();
        turn_watch = 1;
        base = cycle_now + 2;
        for (int p = 0; p < 4; p++) begin
          push_load(p, fresh_line(3'(2 * s + p % 2), 7'(60 + 2 * round + p / 2)), 2'd3, 0, 0, base);
        end
        wait_quiet();
        turn_watch = 0;
        order = "";
        foreach (turn_banks[s][n]) begin
          order = {order, $sformatf(" %0d", 2 * s + turn_banks[s][n])};
        end
        if (turn_banks[s].size() != 4) begin
          bench_error($sformatf("slice %0d sent %0d L2 reads for four misses (banks%s)", s, turn_banks[s].size(),
                                order));
        end
        for (int n = 1; n < turn_banks[s].size(); n++) begin
          if (turn_banks[s][n] == turn_banks[s][n - 1]) begin
            bench_error($sformatf("slice %0d sent its L2 reads in bank order%s, not taking turns", s, order));
            break;
          end
        end
      end
    end
  endtask

  task automatic case_registers();
    logic [31:0] value;
    logic [31:0] again;
    $display("case: register map, way lock fields, counter enable and clear");
    read_counters();
    register_read(8'h00, value);
    register_read(8'h03, value);
    register_read(8'h08, value);
    register_write(8'h04, 32'hFFFF_6699);
    register_read(8'h04, value);
    register_write(8'h04, 32'h0000_FFFF);
    register_read(8'h04, value);
    register_write(8'h04, 32'h0000_C3A5);
    register_read(8'h05, value);
    register_write(8'h10, 32'hFFFF_FFFF);
    register_write(8'h44, 32'hFFFF_FFFF);
    register_read(8'h10, value);
    register_read(8'hFC, value);
    register_read(8'h04, value);
    register_write(8'h04, 32'h0);
    // Counters hold while disabled
    register_write(8'h08, 32'h0);
    register_read(8'h08, value);
    register_read(8'h74, value, 0);
    push_load(0, fresh_line(3'd1, 7'd1));
    push_store(fresh_line(3'd2, 7'd2), rng.next64());
    wait_quiet();
    register_read(8'h74, again, 0);
    if (again !== value) begin
      bench_error($sformatf("cycle counter moved from %0d to %0d while counters were disabled", value, again));
    end
    register_read(8'h40, value, 0);
    register_read(8'h40, again, 0);
    if (again !== value) begin
      bench_error("load counter moved while counters were disabled");
    end
    // Clear with enable
    register_write(8'h08, 32'h3);
    register_read(8'h08, value);
    read_counters();
    push_load(1, fresh_line(3'd1, 7'd2));
    push_load(2, fresh_line(3'd1, 7'd2) + 32'd8);
    push_store(fresh_line(3'd3, 7'd2), rng.next64());
    wait_quiet();
    read_counters();
  endtask

  // Core reset alone in mid-traffic, with an access in the first cycle after it
  task automatic case_core_reset_mid_traffic(int length);
    logic [31:0] value;
    fork
      random_traffic(300);
      begin
        tick(150 + rng.below(100));
        core_reset(length);
        push_load(rng.below(4), random_address(), 2'(rng.below(4)), rng.below(2), 0, cycle_now);
        push_store(random_address(), rng.next64(), random_mask(), cycle_now);
      end
    join
    wait_quiet();
    register_read(8'h40, value);
    register_read(8'h44, value);
  endtask

  // Register port reset alone in mid-traffic, then a register access right after it
  task automatic case_reg_reset_mid_traffic();
    logic [31:0] value;
    bit          done;
    longint      started_at;
    longint      answered_at;
    logic [15:0] previous_lock;
    fork
      random_traffic(400);
      begin
        tick(100);
        previous_lock = way_lock_model;
        fork
          u_host.access(1, 8'h04, rng.next64(), value, done, started_at, answered_at);
          begin
            @(posedge reg_req);
            repeat (rng.below(6)) @(posedge clk_reg);
            reg_reset(REG_RESET_MIN + rng.below(3));
          end
        join
        way_lock_other = previous_lock;
        way_lock_model = way_lock_after(previous_lock, u_host.reg_wdata);
        way_lock_either = !done;
        register_read(8'h04, value);
        register_read(8'h40, value);
        register_read(8'h74, value);
      end
    join
    wait_quiet();
  endtask

  // Random inputs on every port, then both resets at their minimum length
  task automatic scramble_then_reset_both();
    int cycles;
    checks_on = 0;
    u_host.host_checks = 0;
    cycles = rng.range(20, 120);
    reset_junk = 1;
    for (int c = 0; c < cycles; c++) begin
      u_l2.inject_fill = rng.chance(30);
      u_l2.inject_fill_id = 4'(rng.below(16));
      u_l2.inject_fill_data = {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
      u_host.reg_req = rng.below(2);
      u_host.reg_write = rng.below(2);
      u_host.reg_addr = 8'(rng.below(256));
      u_host.reg_wdata = rng.next64();
      tick();
    end
    u_host.reg_req = 0;
    u_l2.inject_fill = 0;
    fork
      core_reset(CORE_RESET_MIN);
      begin
        #(period_ns / 3.0);
        reg_reset(REG_RESET_MIN);
      end
      begin
        tick(RESET_SETTLE);
        checks_on = 1;
      end
    join
    // Evicts from the scrambled state may reach L2 before the reset takes hold
    model.rebase(u_l2.memory);
  endtask

  task automatic case_both_resets_in_transfer();
    logic [31:0] value;
    bit          done;
    longint      started_at;
    longint      answered_at;
    $display("case: both resets together in each cycle of a register transfer");
    measure_transfer();
    for (int k = 0; k < transfer_cycles; k++) begin
      fork
        u_host.access(1, 8'h04, 32'h0000_4924 ^ 32'(k), value, done, started_at, answered_at);
        begin
          @(posedge reg_req);
          repeat (k) @(posedge clk);
          fork
            core_reset(CORE_RESET_MIN, 0);
            reg_reset(REG_RESET_MIN);
          join
        end
      join
      way_lock_model = 16'd0;
      way_lock_other = way_lock_after(16'd0, 32'h0000_4924 ^ 32'(k));
      way_lock_either = 1;
      register_read(8'h00, value);
      register_read(8'h04, value);
      register_read(8'h74, value);
    end
  endtask

  // Fetch-and-add of the final revision
  function automatic logic [31:0] word_address(logic [31:0] line, int word);
    return {line[31:5], 2'(word), 3'd0};
  endfunction

  function automatic void expect_word(logic [31:0] address, logic [63:0] expected, string what);
    if (model.word_value(address[31:3]) !== expected) begin
      bench_error($sformatf("%s: word %h holds %h in the model, expected %h", what, address,
                            model.word_value(address[31:3]), expected));
    end
  endfunction

  // Threads on all four ports count packets and bytes. Counter 0 is shared by every thread, the
  // others sit in one line with it, in a second line of its bank, in other banks, and in a line that
  // starts out of the cache. Every old value is checked at its response, and the sums at the end.
  task automatic case_atomic_counters();
    logic [31:0] lines [$];
    logic [31:0] counters [$];
    logic [63:0] start [$];
    logic [63:0] added [$];
    logic [63:0] length;
    int          pick;
    int          port;
    $display("case A-1: four ports adding to one counter and to a set of counters");
    lines.push_back(fresh_line(3'd2, 7'd3));
    lines.push_back(fresh_line(3'd2, 7'd4));
    lines.push_back(fresh_line(3'd3, 7'd3));
    lines.push_back(fresh_line(3'd5, 7'd9));
    make_resident(lines);
    lines.push_back(fresh_line(3'd6, 7'd10));
    counters.push_back(word_address(lines[0], 1));
    counters.push_back(word_address(lines[0], 0));
    counters.push_back(word_address(lines[0], 3));
    counters.push_back(word_address(lines[1], 1));
    counters.push_back(word_address(lines[2], 2));
    counters.push_back(word_address(lines[3], 0));
    counters.push_back(word_address(lines[4], 1));
    counters.push_back(word_address(lines[4], 2));
    foreach (counters[i]) begin
      start.push_back(model.word_value(counters[i][31:3]));
      added.push_back(64'd0);
    end

    // One counter, back to back from every port
    for (int i = 0; i < 48; i++) begin
      for (int p = 0; p < 4; p++) begin
        push_atomic(p, counters[0] + 32'(rng.below(8)), 64'd1);
        added[0] += 64'd1;
      end
    end
    wait_quiet();

    // Packet and byte counter pairs, with reads of the counters in between
    for (int i = 0; i < 96; i++) begin
      for (int p = 0; p < 4; p++) begin
        if (rng.chance(15)) begin
          push_load(p, counters[rng.below(counters.size())], 2'd3);
          continue;
        end
        pick = 2 * rng.below(counters.size() / 2);
        length = 64'(rng.range(64, 1518));
        push_atomic(p, counters[pick], 64'd1);
        push_atomic(p, counters[pick + 1], length);
        added[pick] += 64'd1;
        added[pick + 1] += length;
      end
      if (i % 8 == 0) begin
        push_store(word_address(lines[rng.below(lines.size())], rng.below(4)) ^ 32'h8, rng.next64(), 8'h00);
      end
    end
    wait_quiet();
    foreach (counters[i]) begin
      expect_word(counters[i], start[i] + added[i], $sformatf("counter %0d after its adds", i));
      for (int p = 0; p < 4; p++) begin
        push_load(p, counters[i], 2'd3);
      end
    end
    wait_quiet();
  endtask

  // An atomic against loads, atomics and stores to its word at its own edge and the edges after it.
  // A load on a lower port at the same edge returns the word before the add, one on a higher port the
  // sum, and a load at the next edge waits for the two slots of the atomic.
  task automatic case_atomic_same_word();
    logic [31:0] line;
    logic [31:0] other;
    logic [31:0] word;
    logic [31:0] pair [$];
    int          atomic_port;
    longint      base;
    $display("case A-2: atomic and loads, atomics or stores to its word at its edge and the next ones");
    for (int round = 0; round < 16; round++) begin
      line = fresh_line(3'(round % 8), 7'(20 + round));
      other = fresh_line(3'(round % 8), 7'(40 + round));
      pair.delete();
      pair.push_back(line);
      pair.push_back(other);
      make_resident(pair);
      word = word_address(line, round % 4);

      // Two slots: a request to the bank one edge later waits, two edges later it does not
      base = cycle_now + 4;
      push_atomic(0, word, rng.next64(), base, 1);
      push_load(1, other + 32'(8 * rng.below(4)), 2'd3, 0, 0, base + 1, 0, 0, 0, 1);
      wait_quiet();
      base = cycle_now + 4;
      push_atomic(0, word, rng.next64(), base, 1);
      push_load(1, other + 32'(8 * rng.below(4)), 2'd3, 0, 1, base + 2);
      wait_quiet();
      base = cycle_now + 4;
      push_atomic(0, word, rng.next64(), base, 1);
      push_load(1, word + 32'(rng.below(8)), 2'(rng.below(4)), rng.below(2), 1, base + 2);
      wait_quiet();
      base = cycle_now + 4;
      push_atomic(0, word, rng.next64(), base, 1);
      push_atomic(2, word_address(other, round % 4), rng.next64(), base + 1, 0, 1);
      wait_quiet();

      // Loads on every other port at the same edge, then a load, an atomic and a load
      atomic_port = round % 4;
      base = cycle_now + 4;
      push_atomic(atomic_port, word, rng.next64(), base, atomic_port == 0);
      for (int p = 0; p < 4; p++) begin
        if (p != atomic_port) begin
          push_load(p, word + 32'(rng.below(8)), 2'(rng.below(4)), rng.below(2), 0, base, 0, 0, 0, p > atomic_port);
        end
      end
      push_load((atomic_port + 1) % 4, word + 32'(rng.below(8)), 2'(rng.below(4)), rng.below(2), 0, base + 1,
                0, 0, 0, 1);
      push_atomic((atomic_port + 2) % 4, word, rng.next64(), base + 2);
      push_load(atomic_port, word, 2'd3, 0, 0, base + 3);
      wait_quiet();

      // Two atomics at one edge and a third at the next
      base = cycle_now + 4;
      push_atomic(round % 2, word, rng.next64(), base);
      push_atomic(3 - round % 2, word, rng.next64(), base);
      push_atomic(2 - round % 2, word, rng.next64(), base + 1, 0, 1);
      push_load(round % 2, word, 2'd3, 0, 0, base + 2);
      wait_quiet();
    end

    // The interface's example: 5, a load on port 1, add 3 on port 2, a load on port 3 and a store of
    // 100 at one edge, then add 1 at the next edge
    line = fresh_line(3'd4, 7'd60);
    word = word_address(line, 2);
    push_store(word, 64'd5);
    wait_quiet();
    base = cycle_now + 4;
    push_load(1, word, 2'd3, 0, 0, base);
    push_atomic(2, word, 64'd3, base);
    push_load(3, word, 2'd3, 0, 0, base);
    push_store(word, 64'd100, 8'hFF, base);
    push_atomic(0, word, 64'd1, base + 1);
    wait_quiet();
    expect_word(word, 64'd101, "the interface's example");
    push_load(0, word, 2'd3);
    wait_quiet();
  endtask

  // An atomic and a store to one word at one edge: the atomic first, then the store's bytes over the sum
  task automatic case_atomic_store();
    logic [7:0]  masks [8] = '{8'hFF, 8'h0F, 8'hF0, 8'h01, 8'h80, 8'h00, 8'h3C, 8'hA5};
    logic [31:0] line;
    logic [31:0] word;
    logic [31:0] single [$];
    longint      base;
    $display("case A-3: atomic and store to one word at one edge, and at neighbouring edges");
    for (int round = 0; round < 16; round++) begin
      line = fresh_line(3'(round % 8), 7'(64 + round));
      word = word_address(line, round % 4);
      // Half the rounds start with the line out of the cache
      if (round % 2 == 0) begin
        single.delete();
        single.push_back(line);
        make_resident(single);
      end
      base = cycle_now + 4;
      push_atomic(round % 4, word, rng.next64(), base);
      push_store(word, rng.next64(), masks[round % 8], base);
      push_load((round + 1) % 4, word, 2'd3, 0, 0, base + 1);
      push_store(word, rng.next64(), masks[(round + 3) % 8], base + 2);
      push_atomic((round + 2) % 4, word, rng.next64(), base + 3);
      push_atomic((round + 3) % 4, word, rng.next64(), base + 4);
      push_store(word, rng.next64(), masks[(round + 5) % 8], base + 5);
      push_load(round % 4, word + 32'(rng.below(8)), 2'(rng.below(4)), rng.below(2), 0, base + 6);
      wait_quiet();
      check_line(round % 4, line);
      wait_quiet();
    end
  endtask

  // Exact counts: an atomic counts as a load in counters 0, 3, 4, 5 and 6, and never combines
  task automatic case_atomic_counts();
    logic [31:0] resident [$];
    logic [31:0] banks [$];
    logic [31:0] line;
    longint      base;
    $display("case A-4: atomics from four ports to one bank, to words of one line, and their event counts");
    for (int s = 0; s < 4; s++) begin
      resident.push_back(fresh_line(3'd1, 7'(96 + s)));
    end
    make_resident(resident);

    register_write(8'h08, 32'h3);
    base = cycle_now + 2;
    for (int p = 0; p < 4; p++) begin
      push_atomic(p, word_address(resident[p], p), rng.next64(), base);
    end
    wait_quiet();
    expect_counter(0, 4, "four atomics to four lines of one bank");
    expect_counter(1, 0, "four atomics to four lines of one bank");
    expect_counter(2, 0, "four atomics to four lines of one bank");
    expect_counter(3, 3, "four atomics to four lines of one bank");
    expect_counter(4, 0, "four atomics to four lines of one bank");
    expect_counter(5, 4, "four atomics to four lines of one bank");
    expect_counter(6, 0, "four atomics to four lines of one bank");

    register_write(8'h08, 32'h3);
    base = cycle_now + 2;
    for (int p = 0; p < 4; p++) begin
      push_atomic(p, word_address(resident[0], p) + 32'(p), rng.next64(), base);
    end
    wait_quiet();
    expect_counter(2, 0, "four atomics to four words of one line");
    expect_counter(3, 3, "four atomics to four words of one line");
    expect_counter(5, 4, "four atomics to four words of one line");

    register_write(8'h08, 32'h3);
    base = cycle_now + 2;
    for (int p = 0; p < 4; p++) begin
      push_atomic(p, word_address(resident[1], 2), 64'(p + 1), base);
    end
    wait_quiet();
    expect_counter(2, 0, "four atomics to one word");
    expect_counter(3, 3, "four atomics to one word");

    // Loads to the other words of the atomic's line combine with each other, never with the atomic
    register_write(8'h08, 32'h3);
    base = cycle_now + 2;
    push_atomic(0, word_address(resident[2], 0), rng.next64(), base, 1);
    for (int p = 1; p < 4; p++) begin
      push_load(p, word_address(resident[2], p), 2'd3, 0, 0, base, 0, 0, 0, 1);
    end
    wait_quiet();
    expect_counter(0, 4, "an atomic and three loads to one line");
    expect_counter(2, 3, "an atomic and three loads to one line");
    expect_counter(3, 3, "an atomic and three loads to one line");

    register_write(8'h08, 32'h3);
    base = cycle_now + 2;
    push_load(0, word_address(resident[3], 0), 2'd3, 0, 1, base);
    push_load(1, word_address(resident[3], 1), 2'd3, 0, 1, base);
    push_atomic(2, word_address(resident[3], 2), rng.next64(), base, 0, 1);
    push_load(3, word_address(resident[3], 3), 2'd3, 0, 1, base);
    wait_quiet();
    expect_counter(2, 3, "three loads and an atomic to one line");
    expect_counter(3, 1, "three loads and an atomic to one line");

    // Each bank decides alone: atomics to four banks and a store to a fifth are all granted at once
    for (int b = 0; b < 5; b++) begin
      banks.push_back(fresh_line(3'(b + 3), 7'd100));
    end
    make_resident(banks);
    base = cycle_now + 2;
    for (int p = 0; p < 4; p++) begin
      push_atomic(p, word_address(banks[p], p), rng.next64(), base, 1);
    end
    push_store(word_address(banks[4], 1), rng.next64(), random_mask(), base);
    push_load(0, word_address(banks[4], 1), 2'd3, 0, 0, base + 2);
    wait_quiet();

    // One port, one line, a word an edge: each atomic waits for the two slots of the one before
    base = cycle_now + 2;
    for (int w = 0; w < 4; w++) begin
      push_atomic(0, word_address(resident[0], w), rng.next64(), base + w, w == 0, w > 0);
    end
    wait_quiet();

    // Misses
    register_write(8'h08, 32'h3);
    line = fresh_line(3'd2, 7'd96);
    push_atomic(0, word_address(line, 1), rng.next64());
    wait_quiet();
    line = fresh_line(3'd3, 7'd96);
    push_atomic(3, word_address(line, 3), rng.next64());
    wait_quiet();
    expect_counter(0, 2, "two atomics to fresh lines");
    expect_counter(4, 2, "two atomics to fresh lines");
    expect_counter(5, 2, "two atomics to fresh lines");
    expect_counter(6, 2, "two atomics to fresh lines");
    expect_counter(7, 2, "two atomics to fresh lines");
    expect_counter(9, 2, "two atomics to fresh lines");
  endtask

  // Wrap-around, and atomics that are misaligned or narrower than a word
  task automatic case_atomic_arithmetic();
    logic [63:0] values [6] = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_FFFF_FFFF, 64'h8000_0000_0000_0000,
                                64'h7FFF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0000, 64'hFFFF_FFFF_0000_0000};
    logic [63:0] operands [6] = '{64'd1, 64'd1, 64'h8000_0000_0000_0000, 64'd1, 64'hFFFF_FFFF_FFFF_FFFF,
                                  64'hFFFF_FFFF_FFFF_FFFF};
    logic [31:0] line;
    logic [31:0] word;
    $display("case A-5: wrap-around, and misaligned and sub-word atomics on the whole word");
    for (int i = 0; i < 6; i++) begin
      line = fresh_line(3'(i), 7'd80);
      word = word_address(line, i % 4);
      push_store(word, values[i]);
      push_atomic(i % 4, word, operands[i], cycle_now + 6);
      push_load((i + 1) % 4, word, 2'd3, 0, 0, cycle_now + 8);
      wait_quiet();
      expect_word(word, values[i] + operands[i], "wrap-around");
    end
    word = word_address(fresh_line(3'd6, 7'd80), 0);
    push_store(word, 64'hFFFF_FFFF_FFFF_FFFF);
    push_atomic(0, word, 64'd1, cycle_now + 6);
    wait_quiet();
    expect_word(word, 64'd0, "adding 1 to all ones");

    // Every offset and size; a carry out of bit 31 must reach bytes 4 to 7
    for (int offset = 0; offset < 8; offset++) begin
      for (int size = 0; size < 4; size++) begin
        line = fresh_line(3'((offset + size) % 8), 7'(81 + offset));
        word = word_address(line, size);
        push_store(word, 64'h0000_0000_FFFF_FFF0 | 64'(offset));
        push_load(size, word + 32'(offset), 2'(size), 1'(offset % 2), 0, cycle_now + 6, OP_FETCH_ADD,
                  64'h20 + 64'(size));
        push_load((size + 1) % 4, word + 32'(offset), 2'(size), 1'(offset % 2), 0, cycle_now + 7);
        push_load((size + 2) % 4, word + 32'(offset), 2'(size), 1'(offset % 2), 0, cycle_now + 7,
                  OP_FETCH_ADD, 64'h1_0000_0000);
        wait_quiet();
        expect_word(word, 64'h0000_0002_0000_0010 + 64'(offset) + 64'(size), "sub-word atomic");
        push_load(offset % 4, word + 32'(4 * (offset % 2)), 2'd2, 1);
        wait_quiet();
      end
    end
  endtask

  // Atomics that arrive while their line or bank is busy: behind an open miss, and against the slots
  // that fill writes and victim reads reserve
  task automatic case_atomic_open_miss();
    logic [31:0] line;
    longint      base;
    $display("case A-6: atomics, loads and stores queued behind one open miss");
    for (int round = 0; round < 8; round++) begin
      line = fresh_line(3'(round), 7'(28 + round));
      u_l2.hold_fills = 1;
      base = cycle_now + 2;
      case (round % 3)
        0: push_load(0, line + 32'd8, 2'd3, 0, 0, base);
        1: push_store(line + 32'd8, rng.next64(), random_mask(), base);
        default: push_atomic(0, line + 32'd8, rng.next64(), base);
      endcase
      for (int i = 0; i < 8; i++) begin
        push_atomic(1 + i % 3, word_address(line, (i + round) % 4), rng.next64(), base + 1 + i);
        push_load(1 + (i + 1) % 3, word_address(line, (i + round) % 4) + 32'(rng.below(8)), 2'(rng.below(4)),
                  rng.below(2), 0, base + 1 + i);
        if (i % 2 == 0) begin
          push_store(word_address(line, (i + round + 1) % 4), rng.next64(), random_mask(), base + 1 + i);
        end
        if (i % 3 == 0) begin
          push_atomic(0, line + 32'(8 * (i % 4)), 64'd1, base + 1 + i);
        end
      end
      wait_held_reads(1);
      tick(round * 6);
      u_l2.stop_holding();
      wait_quiet();
      check_line(round % 4, line);
      wait_quiet();
    end
  endtask

  // An atomic to a resident line while a fill write of another line of its bank, or a victim read,
  // takes a slot. The atomic's edge moves one cycle a round across the reservation, with same-word
  // loads on a higher port at its edge and at the next.
  task automatic case_atomic_reserved_slots();
    logic [31:0] resident;
    logic [31:0] filled;
    logic [31:0] dirty [2];
    logic [31:0] miss;
    logic [31:0] single [$];
    logic [31:0] word;
    logic [2:0]  bank;
    longint      base;
    int unsigned meets;
    $display("case A-7: atomics to resident lines across the slots of a fill write and a victim read");
    register_write(8'h04, 32'd0);
    meets = atomic_rsv_meets;
    for (int round = 0; round < 24; round++) begin
      bank = 3'(round % 8);
      resident = fresh_line(bank, 7'(100 + round));
      single.delete();
      single.push_back(resident);
      make_resident(single);
      word = word_address(resident, round % 4);
      filled = fresh_line(bank, 7'(2 + round));
      u_l2.hold_fills = 1;
      push_load(3, filled);
      wait_held_reads(1);
      tick(4);
      u_l2.release_line(filled[31:5], 2);
      u_l2.stop_holding();
      base = cycle_now + 1 + round / 2;
      push_atomic(round % 2, word, rng.next64(), base);
      push_load(2, word + 32'(rng.below(8)), 2'(rng.below(4)), rng.below(2), 0, base);
      push_load(1 + round % 2, word, 2'd3, 0, 0, base + 1);
      push_store(word_address(resident, (round + 1) % 4), rng.next64(), random_mask(), base + 1);
      push_atomic(round % 2, word_address(resident, (round + 2) % 4), rng.next64(), base + 2);
      push_load(3, word, 2'd3, 0, 0, base + 3);
      wait_quiet();
      check_line(round % 4, filled);
      wait_quiet();
    end

    for (int round = 0; round < 16; round++) begin
      bank = 3'(round % 8);
      dirty[0] = fresh_line(bank, 7'(120 + round % 4));
      dirty[1] = fresh_line(bank, 7'(120 + round % 4));
      resident = fresh_line(bank, 7'(110 + round));
      for (int k = 0; k < 2; k++) begin
        push_atomic(k, word_address(dirty[k], k), rng.next64());
        push_load(k + 2, dirty[k]);
      end
      push_load(1, resident);
      wait_quiet();
      word = word_address(resident, round % 4);
      miss = fresh_line(bank, 7'(120 + round % 4));
      base = cycle_now + 4;
      push_load(3, miss + 32'(8 * (round % 4)), 2'd3, 0, 0, base);
      push_atomic(round % 2, word, rng.next64(), base + round / 2);
      push_load(2, word, 2'd3, 0, 0, base + round / 2);
      push_load(1 + round % 2, word, 2'd3, 0, 0, base + round / 2 + 1);
      push_atomic(round % 2, word_address(dirty[round % 2], 3), rng.next64(), base + round / 2 + 1);
      wait_quiet();
      check_line(0, dirty[0]);
      check_line(1, dirty[1]);
      check_line(2, miss);
      wait_quiet();
    end
    if (two_slot_monitor_bound) begin
      $display("case A-7: a new atomic found its bank free but for bkB_rsv_next in %0d cycles", atomic_rsv_meets - meets);
      if (atomic_rsv_meets == meets) begin
        bench_error("case A-7: no new atomic met bkB_rsv_next alone");
      end
    end
  endtask

  // The atomic form of R2-2, on port 1
  task automatic case_atomic_replay_reserved();
    logic [31:0] lower [4];
    logic [31:0] line_x;
    logic [31:0] line_y;
    logic [31:0] dirty [2];
    logic [31:0] miss;
    logic [2:0]  bank;
    int          lower_banks;
    logic [1:0]  word;
    longint      base;
    int          late = 0;
    int unsigned refusals;
    if ($value$plusargs("replay_store_late=%d", late)) begin
      $display("case A-8: second fill and miss %0d cycles late", late);
    end
    $display("case A-8: replayed atomics offered while a fill write holds a slot of their bank");
    register_write(8'h04, 32'd0);
    refusals = two_slot_refusals;
    for (int round = 0; round < 32; round++) begin
      bank = round < 16 ? 3'd7 : 3'd6;
      lower_banks = round < 16 ? 1 : 4;
      word = 2'(round % 4);
      u_l2.hold_fills = 1;
      base = cycle_now + 2;
      replay_setup(1, bank, lower_banks, 7'(8 + round % 16), word, base, lower, line_x);
      line_y = fresh_line(bank, 7'(24 + round % 16));
      push_atomic(3, line_y + 32'(8 * (word ^ 2'd1)), rng.next64(), base);
      push_load(0, line_x + 32'(8 * word) + 32'((3 * round) % 8), 2'd0, 1, 0, base + 1);
      push_load(2, line_x + 32'(8 * word) + 32'(4 * (round % 2)), 2'd2, 1, 0, base + 16);
      push_load(3, line_y + 32'(8 * (word ^ 2'd1)), 2'd3, 0, 0, base + 16);
      wait_held_reads(2 + lower_banks, 200, 0);
      tick(10);
      for (int i = 4 - lower_banks; i < 4; i++) begin
        u_l2.release_line(lower[i][31:5], 1 + i);
      end
      u_l2.release_line(line_x[31:5], 5);
      u_l2.release_line(line_y[31:5], 6 + round % 16 + late);
      u_l2.stop_holding();
      wait_quiet();
      for (int i = 4 - lower_banks; i < 4; i++) begin
        check_line(i, lower[i]);
      end
      check_line(0, line_x);
      check_line(1, line_y);
      wait_quiet();
    end
    replay_refusals("A-8", 1, "a fill write", two_slot_refusals - refusals);

    $display("case A-8: replayed atomics offered while a victim read holds a slot of their bank");
    refusals = two_slot_refusals;
    for (int round = 0; round < 16; round++) begin
      bank = round % 2 == 0 ? 3'd7 : 3'd6;
      word = 2'(round % 4);
      dirty[0] = fresh_line(bank, 7'(48 + round));
      dirty[1] = fresh_line(bank, 7'(48 + round));
      for (int k = 0; k < 2; k++) begin
        push_atomic(k, dirty[k] + 32'(8 * k), rng.next64());
        push_load(k + 2, dirty[k] + 32'(8 * k));
      end
      wait_quiet();
      miss = fresh_line(bank, 7'(48 + round));
      u_l2.hold_fills = 1;
      base = cycle_now + 2;
      replay_setup(1, bank, 4, 7'(72 + round), word, base, lower, line_x);
      push_atomic(3, line_x + 32'(8 * (word ^ 2'd2)), rng.next64(), base);
      wait_held_reads(5, 200, 0);
      tick(10);
      base = cycle_now + 5;
      for (int i = 0; i < 4; i++) begin
        u_l2.release_line(lower[i][31:5], 1 + i);
      end
      u_l2.release_line(line_x[31:5], 5);
      push_load(0, miss + 32'(8 * word), 2'd3, 0, 0, base + round - 2 + late);
      u_l2.stop_holding();
      wait_quiet();
      for (int i = 0; i < 4; i++) begin
        check_line(i, lower[i]);
      end
      check_line(0, line_x);
      check_line(1, dirty[0]);
      check_line(2, dirty[1]);
      check_line(3, miss);
      wait_quiet();
    end
    replay_refusals("A-8", 1, "a victim read", two_slot_refusals - refusals);
  endtask

  // Lines dirtied only by atomics, an add of 0 included, must be written back when replaced
  task automatic case_atomic_evict();
    logic [31:0] ways [2];
    logic [31:0] fresh [2];
    logic [6:0]  set;
    $display("case A-9: lines dirtied by atomics alone are evicted with their sums");
    for (int round = 0; round < 8; round++) begin
      set = 7'(88 + round);
      register_write(8'h04, round >= 6 ? 32'h1 << (2 * round + round % 2) : 32'd0);
      for (int k = 0; k < 2; k++) begin
        ways[k] = fresh_line(3'(round), set);
        push_atomic(k, word_address(ways[k], (round + k) % 4), round % 2 == 0 && k == 0 ? 64'd0 : rng.next64());
        wait_quiet();
      end
      for (int k = 0; k < 2; k++) begin
        fresh[k] = fresh_line(3'(round), set);
        push_load(2 + k, fresh[k]);
        wait_quiet();
        push_load(2 + k, fresh[k] + 32'd8);
        wait_quiet();
      end
      for (int k = 0; k < 2; k++) begin
        if (!u_l2.memory.exists(ways[k][31:5])) begin
          bench_error($sformatf("case A-9: line %h, dirtied by an atomic adding %0s, was replaced without an evict",
                                ways[k], round % 2 == 0 && k == 0 ? "0" : "a random operand"));
        end
        check_line(k, ways[k]);
      end
      wait_quiet();
    end
    register_write(8'h04, 32'd0);
  endtask

  // Each reset in mid-atomic. The core reset falls one cycle later each round, so that it meets the
  // atomics between acceptance and response, between read and write, and in their replays. Atomics
  // accepted before it either answer correctly or never, and the next ones start from L2's contents.
  task automatic case_atomic_resets();
    logic [31:0] lines [$];
    logic [31:0] counters [4];
    logic [31:0] value;
    longint      base;
    $display("case A-10: core reset, register port reset and both, in each cycle of a run of atomics");
    for (int round = 0; round < 30; round++) begin
      lines.delete();
      for (int p = 0; p < 4; p++) begin
        lines.push_back(fresh_line(3'(2 * p + round % 2), 7'(12 + round % 8)));
      end
      make_resident(lines);
      for (int p = 0; p < 4; p++) begin
        counters[p] = word_address(lines[(p + round) % 4], p);
      end
      lines.push_back(fresh_line(3'(round % 8), 7'(30 + round)));
      base = cycle_now + 2;
      for (int c = 0; c < 12; c++) begin
        for (int p = 0; p < 4; p++) begin
          if (c % 4 == 3 && p == 3) begin
            push_atomic(p, word_address(lines[4], c / 4), rng.next64(), base + c);
          end else begin
            push_atomic(p, counters[(p + c) % 4], 64'd1, base + c);
          end
        end
      end
      while (cycle_now < base + round / 3) begin
        tick();
      end
      case (round % 3)
        0: core_reset(CORE_RESET_MIN);
        1: begin
          fork
            core_reset(CORE_RESET_MIN);
            reg_reset(REG_RESET_MIN);
          join
        end
        default: begin
          reg_reset(REG_RESET_MIN);
          wait_quiet();
          register_read(8'h00, value);
          register_read(8'h40, value);
          continue;
        end
      endcase
      // The first requests after the reset: atomics that miss and return L2's word
      for (int p = 0; p < 4; p++) begin
        load_queue[p].delete();
        push_atomic(p, counters[p], 64'd1, cycle_now);
      end
      store_queue.delete();
      wait_quiet();
      for (int p = 0; p < 4; p++) begin
        push_load(p, counters[p], 2'd3);
      end
      wait_quiet();
      register_read(8'h00, value);
      register_read(8'h40, value);
      register_read(8'h54, value);
    end
  endtask

  // Workload
  task automatic workload();
    logic [31:0] footprint [$];
    longint      window_start;
    int unsigned loads_start;
    int unsigned reads_start;
    real         rate;
    real         peak_banks;
    real         peak_line;
    real         sustained;
    int          window;
    logic [31:0] line;
    $display("workload: warming a resident footprint of 1024 lines");
    u_l2.configure(64'(seed) * 77 + 5, 2, 12, 1, 4);
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 128; s++) begin
        footprint.push_back(make_address(17'h0_2000 + 17'(s), 7'(s), 3'(b), 2'd0, 3'd0));
      end
    end
    for (int i = 0; i < 1024; i++) begin
      push_load(i % 4, footprint[128 * (i % 8) + i / 8]);
    end
    wait_loads(40000);
    wait_quiet();
    reads_start = u_l2.reads_seen;

    // Latency of conflict-free hits
    for (int round = 0; round < 64; round++) begin
      tick(12);
      for (int p = 0; p < 4; p++) begin
        line = footprint[128 * ((2 * p + round) % 8) + rng.below(128)];
        push_load(p, line + 32'(8 * rng.below(4)) + 32'(rng.below(8)), 2'(rng.below(4)), rng.below(2), 1,
                  cycle_now + 1);
      end
      wait_loads();
    end

    // Peak: four banks a cycle, then one line a cycle
    window = 600;
    for (int c = 0; c < window + 40; c++) begin
      for (int p = 0; p < 4; p++) begin
        line = footprint[128 * (4 * (c % 2) + p) + rng.below(128)];
        push_load(p, line + 32'(8 * rng.below(4)), 2'd3);
      end
    end
    tick(20);
    window_start = cycle_now;
    loads_start = loads_accepted;
    tick(window);
    peak_banks = real'(loads_accepted - loads_start) / real'(window);
    wait_loads();
    for (int c = 0; c < window + 40; c++) begin
      line = footprint[rng.below(1024)];
      for (int p = 0; p < 4; p++) begin
        push_load(p, line + 32'(8 * rng.below(4)) + 32'(rng.below(8)), 2'(rng.below(4)), rng.below(2));
      end
    end
    tick(20);
    loads_start = loads_accepted;
    tick(window);
    peak_line = real'(loads_accepted - loads_start) / real'(window);
    wait_loads();

    // Sustained uniform random loads
    window = 3000;
    for (int c = 0; c < window * 5 / 4 + 400; c++) begin
      for (int p = 0; p < 4; p++) begin
        line = footprint[rng.below(1024)];
        push_load(p, line + 32'(8 * rng.below(4)) + 32'(rng.below(8)), 2'(rng.below(4)), rng.below(2));
      end
    end
    tick(300);
    loads_start = loads_accepted;
    tick(window);
    sustained = real'(loads_accepted - loads_start) / real'(window);
    wait_loads(40000);
    if (u_l2.reads_seen != reads_start) begin
      bench_error($sformatf("%0d L2 reads during the resident workload", u_l2.reads_seen - reads_start));
    end
    rate = peak_banks < peak_line ? peak_banks : peak_line;
    $display("workload: peak %0.3f loads a cycle to distinct banks, %0.3f to one line", peak_banks, peak_line);
    $display("FIGURE peak_loads_per_cycle %0.3f", rate);
    $display("FIGURE loads_per_cycle %0.3f", sustained);
    $display("FIGURE load_latency_cycles %0d", probe_latency_max);
    $display("workload: %0d conflict-free probe loads", probe_count);
    if (FINAL_REVISION) begin
      workload_atomics(footprint);
    end
  endtask

  // Counters in the resident footprint: conflict-free atomics, four ports sending atomics to distinct
  // banks, and a uniform random stream in which one request in eight is an atomic
  task automatic workload_atomics(logic [31:0] footprint [$]);
    int unsigned atomics_start;
    int unsigned requests_start;
    int unsigned reads_start;
    int          window;
    real         peak;
    real         mixed;
    logic [31:0] line;
    reads_start = u_l2.reads_seen;
    for (int round = 0; round < 64; round++) begin
      tick(12);
      for (int p = 0; p < 4; p++) begin
        line = footprint[128 * ((2 * p + round) % 8) + rng.below(128)];
        push_atomic(p, line + 32'(8 * rng.below(4)) + 32'(rng.below(8)), 64'(rng.range(1, 1518)), cycle_now + 1, 1);
      end
      wait_loads();
    end

    // Each bank gets an atomic every other cycle, which its two slots allow
    window = 600;
    for (int c = 0; c < window + 40; c++) begin
      for (int p = 0; p < 4; p++) begin
        line = footprint[128 * (4 * (c % 2) + p) + rng.below(128)];
        push_atomic(p, line + 32'(8 * rng.below(4)), 64'd1);
      end
    end
    tick(20);
    atomics_start = atomics_accepted;
    tick(window);
    peak = real'(atomics_accepted - atomics_start) / real'(window);
    wait_loads();

    window = 3000;
    for (int c = 0; c < window * 5 / 4 + 400; c++) begin
      for (int p = 0; p < 4; p++) begin
        line = footprint[rng.below(1024)];
        if (rng.below(8) == 0) begin
          push_atomic(p, line + 32'(8 * rng.below(4)), 64'(rng.range(1, 1518)));
        end else begin
          push_load(p, line + 32'(8 * rng.below(4)) + 32'(rng.below(8)), 2'(rng.below(4)), rng.below(2));
        end
      end
    end
    tick(300);
    requests_start = loads_accepted;
    atomics_start = atomics_accepted;
    tick(window);
    mixed = real'(loads_accepted - requests_start) / real'(window);
    $display("workload: mixed stream with %0.3f atomics a cycle", real'(atomics_accepted - atomics_start) / real'(window));
    wait_loads(40000);
    if (u_l2.reads_seen != reads_start) begin
      bench_error($sformatf("%0d L2 reads during the resident atomic workload", u_l2.reads_seen - reads_start));
    end
    $display("FIGURE peak_atomics_per_cycle %0.3f", peak);
    $display("FIGURE mixed_requests_per_cycle %0.3f", mixed);
    $display("FIGURE atomic_latency_cycles %0d", atomic_latency_max);
    $display("workload: %0d conflict-free probe atomics", atomic_probe_count);
  endtask

  // End of run
  task automatic finish_run();
    if (model.outstanding != 0) begin
      model.report_outstanding(cycle_now + 1);
    end
    if (trace.size() > 0) begin
      $display("run %s seed %0d: %0d cycles, %0d loads, %0d stores, %0d responses, %0d L2 reads, %0d evicts, %0d register transfers",
               test_name, seed, cycle_now, loads_accepted, stores_accepted, responses, u_l2.reads_seen,
               u_l2.evicts_seen, u_host.transfers);
      if (FINAL_REVISION) begin
        $display("run %s seed %0d: %0d of the loads were atomics", test_name, seed, atomics_accepted);
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // L2 stops returning credits or fills for a while, so that requests queue up in the link
  task automatic random_outages();
    while (traffic_running) begin
      tick(rng.range(300, 2000));
      if (!traffic_running) begin
        break;
      end
      if (rng.chance(50)) begin
        u_l2.hold_credits = 1;
        tick(rng.range(50, 400));
        u_l2.hold_credits = 0;
      end else begin
        u_l2.hold_fills = 1;
        tick(rng.range(50, 300));
        u_l2.stop_holding();
      end
    end
  endtask

  task automatic run_random(int cycles);
    traffic_running = 1;
    fork
      random_outages();
      random_registers();
      begin
        random_traffic(cycles);
        traffic_running = 0;
      end
    join
  endtask

  initial begin
    model = new;
    rng = new(64'(seed) * 64'h9E37_79B9 + 64'd17);
    port_rng = new(64'(seed) + 64'd99);
    for (int p = 0; p < 4; p++) begin
      ld_req_valid[p] = 0;
      ld_req_addr[p] = 0;
      ld_req_size[p] = 0;
      ld_req_signed[p] = 0;
      ld_req_tag[p] = 0;
      ld_req_op[p] = 0;
      ld_req_operand[p] = 0;
      tag_pointer[p] = 0;
    end
    u_l2.configure(64'(seed) * 31 + 7, 2, 40, 1, 12);
    #(period_ns / 5.0);
    started = 1;

    // First reset: both pins low from time zero
    ports_quiet = 1;
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        #(period_ns / 5.0);
        rst_n = 1;
        core_reset_rise = cycle_now;
        counter_base_high = cycle_now + RESET_SETTLE;
      end
      begin
        repeat (RESET_SETTLE) @(posedge clk);
        checks_on = 1;
      end
      begin
        repeat (REG_RESET_MIN) @(posedge clk_reg);
        #(reg_period_ns / 7.0);
        rst_reg_n = 1;
      end
    join
    ports_quiet = 0;
    model.rebase(u_l2.memory);
    tick(4);
    wait_ready();

    case (test_name)
      "review": begin
        max_cycles = 120000;
        case_dr1();
        case_dr2();
        case_dr3();
        case_dr4();
        case_dr5();
        drain_and_compare();
      end
      "review_reset": begin
        max_cycles = 120000;
        case_dr6();
        case_dr7();
        case_reg_reset_cycles();
        case_reg_reset_after_answer();
        case_reset_open_buffers();
        drain_and_compare();
      end
      "cases": begin
        max_cycles = 120000;
        case_registers();
        case_counters_exact();
        case_ready_after_grants();
        case_ready_patterns();
        case_clean_evicts();
        case_deep_entry_same_word();
        case_backlog_same_word();
        case_ops_ignored();
        case_bank_full_of_misses();
        case_queue_merge();
        case_replay_store_reserved();
        case_replay_entry_places();
        case_miss_without_buffer();
        case_bank_turns();
        case_five_banks_one_edge();
        case_same_word_other_bank();
        case_ready_five_grants();
        drain_and_compare();
      end
      "random": begin
        max_cycles = 150000;
        random_ops = seed % 2;
        random_tags = 3 + seed % 4;
        random_sets = 1 + seed % 3;
        // Seed 5 spreads over many sets and tags, seed 6 hammers one set
        if (seed == 5) begin
          random_tags = 12;
          random_sets = 7;
        end else if (seed == 6) begin
          random_tags = 3;
          random_sets = 1;
        end
        random_load_percent = 30 + 15 * (seed % 4);
        random_store_percent = 20 + 10 * (seed % 3);
        u_l2.configure(64'(seed) * 31 + 7, 1, 10 + 30 * (seed % 3), 1, 4 + 10 * (seed % 2));
        run_random(40000);
        wait_quiet();
        read_counters();
        drain_and_compare();
      end
      "resets": begin
        max_cycles = 150000;
        random_tags = 4;
        random_sets = 2;
        random_ops = FINAL_REVISION;
        traffic_running = 1;
        for (int round = 0; round < 6; round++) begin
          fork
            random_registers();
            begin
              case_core_reset_mid_traffic(CORE_RESET_MIN + (round == 0 ? 0 : rng.below(12)));
              traffic_running = 0;
            end
          join
          traffic_running = 1;
          case_reg_reset_mid_traffic();
          scramble_then_reset_both();
          wait_ready();
          run_random(1500);
          wait_quiet();
          read_counters();
        end
        traffic_running = 0;
        case_both_resets_in_transfer();
        drain_and_compare();
      end
      "workload": begin
        max_cycles = 150000;
        workload();
      end
      "atomic": begin
        max_cycles = 150000;
        if (!FINAL_REVISION) begin
          bench_error("the atomic cases need the final revision (L1D_FINAL)");
        end else begin
          case_atomic_counters();
          case_atomic_same_word();
          case_atomic_store();
          case_atomic_counts();
          case_atomic_arithmetic();
          case_atomic_open_miss();
          case_atomic_reserved_slots();
          case_atomic_replay_reserved();
          case_atomic_evict();
          case_atomic_resets();
          $display("case A-11: random traffic to two lines a bank, half the load port requests atomics");
          random_tags = 2;
          random_sets = 1;
          random_load_percent = 60;
          random_atomic_percent = 50;
          run_random(4000);
          wait_quiet();
          read_counters();
          drain_and_compare();
        end
      end
      default: begin
        bench_error($sformatf("unknown test %s", test_name));
      end
    endcase
    wait_quiet();
    finish_run();
  end

endmodule
