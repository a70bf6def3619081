// Register port: clk_reg front end, level crossings and register file
module l1d_reg_port (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst,
  input  logic        rst_reg,
  input  logic        scan_en,

  // host side on clk_reg
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_word,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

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

  // slice events
  input  logic [7:0]  ev_miss,

  // L2 link events
  input  logic        ev_read_sent,
  input  logic        ev_evict_sent,
  input  logic        ev_fill_accepted,
  input  logic [1:0]  ev_protocol_error,
  input  logic        ev_credit_wait
);

  logic        request;
  logic        request_sync;
  logic        command_write;
  logic [5:0]  command_word;
  logic [31:0] command_wdata;
  logic        answer;
  logic        answer_sync;
  logic [31:0] answer_rdata;

  l1d_reg_front u_front (
    .clk_reg       (clk_reg),
    .rst_reg       (rst_reg),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_word      (reg_word),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .command_write (command_write),
    .command_word  (command_word),
    .command_wdata (command_wdata),
    .answer_sync   (answer_sync),
    .answer_rdata  (answer_rdata)
  );

  // Level crossings
  l1d_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  l1d_sync #(.WIDTH(1)) u_answer_sync (
    .clk (clk_reg),
    .d   (answer),
    .q   (answer_sync)
  );

  l1d_reg_file u_file (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .request_sync      (request_sync),
    .request_write     (command_write),
    .request_word      (command_word),
    .request_wdata     (command_wdata),
    .answer            (answer),
    .answer_rdata      (answer_rdata),
    .way_lock          (way_lock),
    .ev_load_accepted  (ev_load_accepted),
    .ev_store_accepted (ev_store_accepted),
    .ev_load_combined  (ev_load_combined),
    .ev_replay_entered (ev_replay_entered),
    .ev_bank_replay    (ev_bank_replay),
    .ev_load_response  (ev_load_response),
    .ev_ready_low      (ev_ready_low),
    .ev_miss           (ev_miss),
    .ev_read_sent      (ev_read_sent),
    .ev_evict_sent     (ev_evict_sent),
    .ev_fill_accepted  (ev_fill_accepted),
    .ev_protocol_error (ev_protocol_error),
    .ev_credit_wait    (ev_credit_wait)
  );

endmodule
