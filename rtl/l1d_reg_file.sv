// Register file and access engine on the core clock
//
// A request level from the register clock is taken in two steps: the held
// command words are captured once the synchronized level is seen, and the
// access is performed in the next cycle, which raises the answer level. The
// answer stays up until the request level falls, even through a core reset,
// and a request that was not yet performed waits until the reset is over.
module l1d_reg_file
  import l1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // access from the front end
  input  logic        request_sync,
  input  logic        request_write,
  input  logic [5:0]  request_word,
  input  logic [31:0] request_wdata,
  output logic        answer,
  output logic [31:0] answer_rdata,

  // way locks to the banks
  output logic [15:0] way_lock,

  // scheduler events
  input  logic [2:0]  ev_load_accepted,
  input  logic        ev_store_accepted,
  input  logic [2:0]  ev_load_combined,
  input  logic [2:0]  ev_replay_entered,
  input  logic [2:0]  ev_bank_replay,
  input  logic [2:0]  ev_load_response,
  input  logic        ev_ready_low,

  // slice events, one per bank
  input  logic [7:0]  ev_miss,

  // L2 link events
  input  logic        ev_read_sent,
  input  logic        ev_evict_sent,
  input  logic        ev_fill_accepted,
  input  logic [1:0]  ev_protocol_error,
  input  logic        ev_credit_wait
);

  localparam int WORD_ID = 0;
  localparam int WORD_WAY_LOCK = 1;
  localparam int WORD_CTRL = 2;
  localparam int WORD_COUNTER = 16;
  localparam int COUNTERS = 14;

  // Access engine
  logic        pending;
  logic        capture;
  logic        perform;
  logic        command_write;
  logic [5:0]  command_word;
  logic [31:0] command_wdata;

  assign capture = request_sync && !answer && !pending;
  assign perform = pending && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= capture;
    end
  end

  // The answer has no reset of its own: it follows the request level, so an
  // answered transfer survives a core reset until the host lowers reg_req.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      answer <= 1'b0;
    end else if (perform) begin
      answer <= 1'b1;
    end
  end

  // Command capture
  logic command_clk;

  l1d_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= request_write;
    command_word <= request_word;
    command_wdata <= request_wdata;
  end

  // Write decode
  logic write_way_lock;
  logic write_ctrl;
  logic counter_clear;
  logic counter_enable;

  assign write_way_lock = perform && command_write && (command_word == 6'(WORD_WAY_LOCK));
  assign write_ctrl = perform && command_write && (command_word == 6'(WORD_CTRL));
  assign counter_clear = write_ctrl && command_wdata[1];

  // WAY_LOCK and CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      way_lock <= 16'b0;
      counter_enable <= 1'b1;
    end else begin
      if (write_way_lock) begin
        for (int b = 0; b < 8; b++) begin
          if (command_wdata[2*b+:2] != 2'd3) begin
            way_lock[2*b+:2] <= command_wdata[2*b+:2];
          end
        end
      end
      if (write_ctrl) begin
        counter_enable <= command_wdata[0];
      end
    end
  end

  // Event registers
  logic [2:0] load_accepted;
  logic       store_accepted;
  logic [2:0] load_combined;
  logic [2:0] replay_entered;
  logic [2:0] bank_replay;
  logic [2:0] load_response;
  logic       ready_low;
  logic [7:0] miss;
  logic [3:0] miss_count;

  always_ff @(posedge clk) begin
    load_accepted <= ev_load_accepted;
    store_accepted <= ev_store_accepted;
    load_combined <= ev_load_combined;
    replay_entered <= ev_replay_entered;
    bank_replay <= ev_bank_replay;
    load_response <= ev_load_response;
    ready_low <= ev_ready_low;
    miss <= ev_miss;
  end

  always_comb begin
    miss_count = 4'd0;
    for (int b = 0; b < 8; b++) begin
      miss_count = miss_count + 4'(miss[b]);
    end
  end

  // Counters
  logic [COUNTERS-1:0][31:0] counter;

  l1d_reg_counter #(.INCREMENT_WIDTH(3)) u_counter0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (load_accepted),
    .value     (counter[0])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(1)) u_counter1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (store_accepted),
    .value     (counter[1])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(3)) u_counter2 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (load_combined),
    .value     (counter[2])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(3)) u_counter3 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (replay_entered),
    .value     (counter[3])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(3)) u_counter4 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (bank_replay),
    .value     (counter[4])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(3)) u_counter5 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (load_response),
    .value     (counter[5])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(4)) u_counter6 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (miss_count),
    .value     (counter[6])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(1)) u_counter7 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (ev_read_sent),
    .value     (counter[7])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(1)) u_counter8 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (ev_evict_sent),
    .value     (counter[8])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(1)) u_counter9 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (ev_fill_accepted),
    .value     (counter[9])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(2)) u_counter10 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (ev_protocol_error),
    .value     (counter[10])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(1)) u_counter11 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (ready_low),
    .value     (counter[11])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(1)) u_counter12 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (ev_credit_wait),
    .value     (counter[12])
  );

  l1d_reg_counter #(.INCREMENT_WIDTH(1)) u_counter13 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .enable    (counter_enable),
    .increment (1'b1),
    .value     (counter[13])
  );

  // Read selection
  // A write selects nothing, so its answer carries zeros.
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'b0;
    if (!command_write) begin
      if (command_word == 6'(WORD_ID)) begin
        read_value = ID_WORD;
      end
      if (command_word == 6'(WORD_WAY_LOCK)) begin
        read_value = {16'b0, way_lock};
      end
      if (command_word == 6'(WORD_CTRL)) begin
        read_value = {31'b0, counter_enable};
      end
      for (int k = 0; k < COUNTERS; k++) begin
        if (command_word == 6'(WORD_COUNTER + k)) begin
          read_value = counter[k];
        end
      end
    end
  end

  // Read data, held while the answer is up
  logic rdata_clk;

  l1d_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    answer_rdata <= read_value;
  end

endmodule
