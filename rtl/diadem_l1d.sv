// Diadem-L1D cache top level
//
// The top holds the scheduler and the four bank slices, the L2 link, the
// register port, the reset synchronizers and both stages of the packet-data
// ring. Every partition takes the core reset from a register of its own, so
// each reset net can be buffered and timed for its partition alone.
module diadem_l1d (
  input  logic          clk,
  input  logic          clk_reg,
  input  logic          rst_n,
  input  logic          rst_reg_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // core load ports
  input  logic          ld0_req_valid,
  output logic          ld0_req_ready,
  input  logic [31:0]   ld0_req_addr,
  input  logic [1:0]    ld0_req_size,
  input  logic          ld0_req_signed,
  input  logic [5:0]    ld0_req_tag,
  input  logic [1:0]    ld0_req_op,
  input  logic [63:0]   ld0_req_operand,
  output logic          ld0_rsp_valid,
  output logic [5:0]    ld0_rsp_tag,
  output logic [63:0]   ld0_rsp_data,
  input  logic          ld1_req_valid,
  output logic          ld1_req_ready,
  input  logic [31:0]   ld1_req_addr,
  input  logic [1:0]    ld1_req_size,
  input  logic          ld1_req_signed,
  input  logic [5:0]    ld1_req_tag,
  input  logic [1:0]    ld1_req_op,
  input  logic [63:0]   ld1_req_operand,
  output logic          ld1_rsp_valid,
  output logic [5:0]    ld1_rsp_tag,
  output logic [63:0]   ld1_rsp_data,
  input  logic          ld2_req_valid,
  output logic          ld2_req_ready,
  input  logic [31:0]   ld2_req_addr,
  input  logic [1:0]    ld2_req_size,
  input  logic          ld2_req_signed,
  input  logic [5:0]    ld2_req_tag,
  input  logic [1:0]    ld2_req_op,
  input  logic [63:0]   ld2_req_operand,
  output logic          ld2_rsp_valid,
  output logic [5:0]    ld2_rsp_tag,
  output logic [63:0]   ld2_rsp_data,
  input  logic          ld3_req_valid,
  output logic          ld3_req_ready,
  input  logic [31:0]   ld3_req_addr,
  input  logic [1:0]    ld3_req_size,
  input  logic          ld3_req_signed,
  input  logic [5:0]    ld3_req_tag,
  input  logic [1:0]    ld3_req_op,
  input  logic [63:0]   ld3_req_operand,
  output logic          ld3_rsp_valid,
  output logic [5:0]    ld3_rsp_tag,
  output logic [63:0]   ld3_rsp_data,

  // core store port
  input  logic          st_req_valid,
  output logic          st_req_ready,
  input  logic [31:0]   st_req_addr,
  input  logic [63:0]   st_req_data,
  input  logic [7:0]    st_req_mask,
  input  logic [5:0]    st_req_tag,

  // L2 link
  output logic          l2_req_valid,
  output logic          l2_req_write,
  output logic [26:0]   l2_req_addr,
  output logic [3:0]    l2_req_id,
  output logic [255:0]  l2_req_data,
  input  logic          l2_req_credit,
  input  logic          l2_fill_valid,
  input  logic [3:0]    l2_fill_id,
  input  logic [255:0]  l2_fill_data,

  // packet-data ring
  input  logic [575:0]  ring_in,
  output logic [575:0]  ring_out,

  // register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata
);

  // Reset synchronizers
  logic core_reset;
  logic reg_reset;

  l1d_reset_sync u_rst_sync_core (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  l1d_reset_sync u_rst_sync_reg (
    .clk       (clk_reg),
    .reset_n   (rst_reg_n),
    .test_mode (test_mode),
    .reset     (reg_reset)
  );

  // Core reset registers, one per partition
  logic       rst_sched;
  logic [3:0] rst_slice;
  logic       rst_link;
  logic       rst_regs;

  always_ff @(posedge clk) begin
    rst_sched <= core_reset;
    rst_slice <= {4{core_reset}};
    rst_link <= core_reset;
    rst_regs <= core_reset;
  end

  // Packet-data ring
  logic [575:0] ring_middle;

  l1d_ring_stage #(.WIDTH(576)) u_ring_stage1 (
    .clk (clk),
    .d   (ring_in),
    .q   (ring_middle)
  );

  l1d_ring_stage #(.WIDTH(576)) u_ring_stage2 (
    .clk (clk),
    .d   (ring_middle),
    .q   (ring_out)
  );

  // Bank buses between the scheduler and the slices
  logic         bk0_req_valid;
  logic         bk0_req_replay;
  logic         bk0_req_store;
  logic [1:0]   bk0_req_op;
  logic [23:0]  bk0_req_line;
  logic [1:0]   bk0_req_word;
  logic [3:0]   bk0_req_load;
  logic [23:0]  bk0_req_tag;
  logic [19:0]  bk0_req_offset;
  logic [7:0]   bk0_req_size;
  logic [3:0]   bk0_req_signed;
  logic [63:0]  bk0_req_data;
  logic [7:0]   bk0_req_mask;
  logic [1:0]   bk0_credit;
  logic         bk0_rsv_now;
  logic         bk0_rsv_next;
  logic         bk0_replay_valid;
  logic [2:0]   bk0_replay_port;
  logic [5:0]   bk0_replay_tag;
  logic [4:0]   bk0_replay_offset;
  logic [1:0]   bk0_replay_size;
  logic         bk0_replay_signed;
  logic         bk0_replay_two_slot;
  logic         bk0_line_valid;
  logic [255:0] bk0_line_data;

  logic         bk1_req_valid;
  logic         bk1_req_replay;
  logic         bk1_req_store;
  logic [1:0]   bk1_req_op;
  logic [23:0]  bk1_req_line;
  logic [1:0]   bk1_req_word;
  logic [3:0]   bk1_req_load;
  logic [23:0]  bk1_req_tag;
  logic [19:0]  bk1_req_offset;
  logic [7:0]   bk1_req_size;
  logic [3:0]   bk1_req_signed;
  logic [63:0]  bk1_req_data;
  logic [7:0]   bk1_req_mask;
  logic [1:0]   bk1_credit;
  logic         bk1_rsv_now;
  logic         bk1_rsv_next;
  logic         bk1_replay_valid;
  logic [2:0]   bk1_replay_port;
  logic [5:0]   bk1_replay_tag;
  logic [4:0]   bk1_replay_offset;
  logic [1:0]   bk1_replay_size;
  logic         bk1_replay_signed;
  logic         bk1_replay_two_slot;
  logic         bk1_line_valid;
  logic [255:0] bk1_line_data;

  logic         bk2_req_valid;
  logic         bk2_req_replay;
  logic         bk2_req_store;
  logic [1:0]   bk2_req_op;
  logic [23:0]  bk2_req_line;
  logic [1:0]   bk2_req_word;
  logic [3:0]   bk2_req_load;
  logic [23:0]  bk2_req_tag;
  logic [19:0]  bk2_req_offset;
  logic [7:0]   bk2_req_size;
  logic [3:0]   bk2_req_signed;
  logic [63:0]  bk2_req_data;
  logic [7:0]   bk2_req_mask;
  logic [1:0]   bk2_credit;
  logic         bk2_rsv_now;
  logic         bk2_rsv_next;
  logic         bk2_replay_valid;
  logic [2:0]   bk2_replay_port;
  logic [5:0]   bk2_replay_tag;
  logic [4:0]   bk2_replay_offset;
  logic [1:0]   bk2_replay_size;
  logic         bk2_replay_signed;
  logic         bk2_replay_two_slot;
  logic         bk2_line_valid;
  logic [255:0] bk2_line_data;

  logic         bk3_req_valid;
  logic         bk3_req_replay;
  logic         bk3_req_store;
  logic [1:0]   bk3_req_op;
  logic [23:0]  bk3_req_line;
  logic [1:0]   bk3_req_word;
  logic [3:0]   bk3_req_load;
  logic [23:0]  bk3_req_tag;
  logic [19:0]  bk3_req_offset;
  logic [7:0]   bk3_req_size;
  logic [3:0]   bk3_req_signed;
  logic [63:0]  bk3_req_data;
  logic [7:0]   bk3_req_mask;
  logic [1:0]   bk3_credit;
  logic         bk3_rsv_now;
  logic         bk3_rsv_next;
  logic         bk3_replay_valid;
  logic [2:0]   bk3_replay_port;
  logic [5:0]   bk3_replay_tag;
  logic [4:0]   bk3_replay_offset;
  logic [1:0]   bk3_replay_size;
  logic         bk3_replay_signed;
  logic         bk3_replay_two_slot;
  logic         bk3_line_valid;
  logic [255:0] bk3_line_data;

  logic         bk4_req_valid;
  logic         bk4_req_replay;
  logic         bk4_req_store;
  logic [1:0]   bk4_req_op;
  logic [23:0]  bk4_req_line;
  logic [1:0]   bk4_req_word;
  logic [3:0]   bk4_req_load;
  logic [23:0]  bk4_req_tag;
  logic [19:0]  bk4_req_offset;
  logic [7:0]   bk4_req_size;
  logic [3:0]   bk4_req_signed;
  logic [63:0]  bk4_req_data;
  logic [7:0]   bk4_req_mask;
  logic [1:0]   bk4_credit;
  logic         bk4_rsv_now;
  logic         bk4_rsv_next;
  logic         bk4_replay_valid;
  logic [2:0]   bk4_replay_port;
  logic [5:0]   bk4_replay_tag;
  logic [4:0]   bk4_replay_offset;
  logic [1:0]   bk4_replay_size;
  logic         bk4_replay_signed;
  logic         bk4_replay_two_slot;
  logic         bk4_line_valid;
  logic [255:0] bk4_line_data;

  logic         bk5_req_valid;
  logic         bk5_req_replay;
  logic         bk5_req_store;
  logic [1:0]   bk5_req_op;
  logic [23:0]  bk5_req_line;
  logic [1:0]   bk5_req_word;
  logic [3:0]   bk5_req_load;
  logic [23:0]  bk5_req_tag;
  logic [19:0]  bk5_req_offset;
  logic [7:0]   bk5_req_size;
  logic [3:0]   bk5_req_signed;
  logic [63:0]  bk5_req_data;
  logic [7:0]   bk5_req_mask;
  logic [1:0]   bk5_credit;
  logic         bk5_rsv_now;
  logic         bk5_rsv_next;
  logic         bk5_replay_valid;
  logic [2:0]   bk5_replay_port;
  logic [5:0]   bk5_replay_tag;
  logic [4:0]   bk5_replay_offset;
  logic [1:0]   bk5_replay_size;
  logic         bk5_replay_signed;
  logic         bk5_replay_two_slot;
  logic         bk5_line_valid;
  logic [255:0] bk5_line_data;

  logic         bk6_req_valid;
  logic         bk6_req_replay;
  logic         bk6_req_store;
  logic [1:0]   bk6_req_op;
  logic [23:0]  bk6_req_line;
  logic [1:0]   bk6_req_word;
  logic [3:0]   bk6_req_load;
  logic [23:0]  bk6_req_tag;
  logic [19:0]  bk6_req_offset;
  logic [7:0]   bk6_req_size;
  logic [3:0]   bk6_req_signed;
  logic [63:0]  bk6_req_data;
  logic [7:0]   bk6_req_mask;
  logic [1:0]   bk6_credit;
  logic         bk6_rsv_now;
  logic         bk6_rsv_next;
  logic         bk6_replay_valid;
  logic [2:0]   bk6_replay_port;
  logic [5:0]   bk6_replay_tag;
  logic [4:0]   bk6_replay_offset;
  logic [1:0]   bk6_replay_size;
  logic         bk6_replay_signed;
  logic         bk6_replay_two_slot;
  logic         bk6_line_valid;
  logic [255:0] bk6_line_data;

  logic         bk7_req_valid;
  logic         bk7_req_replay;
  logic         bk7_req_store;
  logic [1:0]   bk7_req_op;
  logic [23:0]  bk7_req_line;
  logic [1:0]   bk7_req_word;
  logic [3:0]   bk7_req_load;
  logic [23:0]  bk7_req_tag;
  logic [19:0]  bk7_req_offset;
  logic [7:0]   bk7_req_size;
  logic [3:0]   bk7_req_signed;
  logic [63:0]  bk7_req_data;
  logic [7:0]   bk7_req_mask;
  logic [1:0]   bk7_credit;
  logic         bk7_rsv_now;
  logic         bk7_rsv_next;
  logic         bk7_replay_valid;
  logic [2:0]   bk7_replay_port;
  logic [5:0]   bk7_replay_tag;
  logic [4:0]   bk7_replay_offset;
  logic [1:0]   bk7_replay_size;
  logic         bk7_replay_signed;
  logic         bk7_replay_two_slot;
  logic         bk7_line_valid;
  logic [255:0] bk7_line_data;

  // Events
  logic [2:0]  ev_load_accepted;
  logic        ev_store_accepted;
  logic [2:0]  ev_load_combined;
  logic [2:0]  ev_replay_entered;
  logic [2:0]  ev_bank_replay;
  logic [2:0]  ev_load_response;
  logic        ev_ready_low;
  logic [7:0]  ev_miss;
  logic        ev_read_sent;
  logic        ev_evict_sent;
  logic        ev_fill_accepted;
  logic [1:0]  ev_protocol_error;
  logic        ev_credit_wait;

  // Slice L2 channels and fill broadcast
  logic [3:0]    slice_req_valid;
  logic [3:0]    slice_req_ready;
  logic [3:0]    slice_req_write;
  logic [95:0]   slice_req_line;
  logic [3:0]    slice_req_bank;
  logic [3:0]    slice_req_buffer;
  logic [1023:0] slice_req_data;
  logic [3:0]    fill_valid;
  logic [1:0]    fill_bank;
  logic [1:0]    fill_buffer;
  logic [511:0]  fill_data;
  logic [15:0]   way_lock;

  // Scheduler
  l1d_sched u_sched (
    .clk                 (clk),
    .rst                 (rst_sched),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .ld0_req_valid       (ld0_req_valid),
    .ld0_req_ready       (ld0_req_ready),
    .ld0_req_addr        (ld0_req_addr),
    .ld0_req_size        (ld0_req_size),
    .ld0_req_signed      (ld0_req_signed),
    .ld0_req_tag         (ld0_req_tag),
    .ld0_req_op          (ld0_req_op),
    .ld0_req_operand     (ld0_req_operand),
    .ld0_rsp_valid       (ld0_rsp_valid),
    .ld0_rsp_tag         (ld0_rsp_tag),
    .ld0_rsp_data        (ld0_rsp_data),
    .ld1_req_valid       (ld1_req_valid),
    .ld1_req_ready       (ld1_req_ready),
    .ld1_req_addr        (ld1_req_addr),
    .ld1_req_size        (ld1_req_size),
    .ld1_req_signed      (ld1_req_signed),
    .ld1_req_tag         (ld1_req_tag),
    .ld1_req_op          (ld1_req_op),
    .ld1_req_operand     (ld1_req_operand),
    .ld1_rsp_valid       (ld1_rsp_valid),
    .ld1_rsp_tag         (ld1_rsp_tag),
    .ld1_rsp_data        (ld1_rsp_data),
    .ld2_req_valid       (ld2_req_valid),
    .ld2_req_ready       (ld2_req_ready),
    .ld2_req_addr        (ld2_req_addr),
    .ld2_req_size        (ld2_req_size),
    .ld2_req_signed      (ld2_req_signed),
    .ld2_req_tag         (ld2_req_tag),
    .ld2_req_op          (ld2_req_op),
    .ld2_req_operand     (ld2_req_operand),
    .ld2_rsp_valid       (ld2_rsp_valid),
    .ld2_rsp_tag         (ld2_rsp_tag),
    .ld2_rsp_data        (ld2_rsp_data),
    .ld3_req_valid       (ld3_req_valid),
    .ld3_req_ready       (ld3_req_ready),
    .ld3_req_addr        (ld3_req_addr),
    .ld3_req_size        (ld3_req_size),
    .ld3_req_signed      (ld3_req_signed),
    .ld3_req_tag         (ld3_req_tag),
    .ld3_req_op          (ld3_req_op),
    .ld3_req_operand     (ld3_req_operand),
    .ld3_rsp_valid       (ld3_rsp_valid),
    .ld3_rsp_tag         (ld3_rsp_tag),
    .ld3_rsp_data        (ld3_rsp_data),
    .st_req_valid        (st_req_valid),
    .st_req_ready        (st_req_ready),
    .st_req_addr         (st_req_addr),
    .st_req_data         (st_req_data),
    .st_req_mask         (st_req_mask),
    .st_req_tag          (st_req_tag),
    .bk0_req_valid       (bk0_req_valid),
    .bk0_req_replay      (bk0_req_replay),
    .bk0_req_store       (bk0_req_store),
    .bk0_req_op          (bk0_req_op),
    .bk0_req_line        (bk0_req_line),
    .bk0_req_word        (bk0_req_word),
    .bk0_req_load        (bk0_req_load),
    .bk0_req_tag         (bk0_req_tag),
    .bk0_req_offset      (bk0_req_offset),
    .bk0_req_size        (bk0_req_size),
    .bk0_req_signed      (bk0_req_signed),
    .bk0_req_data        (bk0_req_data),
    .bk0_req_mask        (bk0_req_mask),
    .bk0_credit          (bk0_credit),
    .bk0_rsv_now         (bk0_rsv_now),
    .bk0_rsv_next        (bk0_rsv_next),
    .bk0_replay_valid    (bk0_replay_valid),
    .bk0_replay_port     (bk0_replay_port),
    .bk0_replay_tag      (bk0_replay_tag),
    .bk0_replay_offset   (bk0_replay_offset),
    .bk0_replay_size     (bk0_replay_size),
    .bk0_replay_signed   (bk0_replay_signed),
    .bk0_replay_two_slot (bk0_replay_two_slot),
    .bk0_line_valid      (bk0_line_valid),
    .bk0_line_data       (bk0_line_data),
    .bk1_req_valid       (bk1_req_valid),
    .bk1_req_replay      (bk1_req_replay),
    .bk1_req_store       (bk1_req_store),
    .bk1_req_op          (bk1_req_op),
    .bk1_req_line        (bk1_req_line),
    .bk1_req_word        (bk1_req_word),
    .bk1_req_load        (bk1_req_load),
    .bk1_req_tag         (bk1_req_tag),
    .bk1_req_offset      (bk1_req_offset),
    .bk1_req_size        (bk1_req_size),
    .bk1_req_signed      (bk1_req_signed),
    .bk1_req_data        (bk1_req_data),
    .bk1_req_mask        (bk1_req_mask),
    .bk1_credit          (bk1_credit),
    .bk1_rsv_now         (bk1_rsv_now),
    .bk1_rsv_next        (bk1_rsv_next),
    .bk1_replay_valid    (bk1_replay_valid),
    .bk1_replay_port     (bk1_replay_port),
    .bk1_replay_tag      (bk1_replay_tag),
    .bk1_replay_offset   (bk1_replay_offset),
    .bk1_replay_size     (bk1_replay_size),
    .bk1_replay_signed   (bk1_replay_signed),
    .bk1_replay_two_slot (bk1_replay_two_slot),
    .bk1_line_valid      (bk1_line_valid),
    .bk1_line_data       (bk1_line_data),
    .bk2_req_valid       (bk2_req_valid),
    .bk2_req_replay      (bk2_req_replay),
    .bk2_req_store       (bk2_req_store),
    .bk2_req_op          (bk2_req_op),
    .bk2_req_line        (bk2_req_line),
    .bk2_req_word        (bk2_req_word),
    .bk2_req_load        (bk2_req_load),
    .bk2_req_tag         (bk2_req_tag),
    .bk2_req_offset      (bk2_req_offset),
    .bk2_req_size        (bk2_req_size),
    .bk2_req_signed      (bk2_req_signed),
    .bk2_req_data        (bk2_req_data),
    .bk2_req_mask        (bk2_req_mask),
    .bk2_credit          (bk2_credit),
    .bk2_rsv_now         (bk2_rsv_now),
    .bk2_rsv_next        (bk2_rsv_next),
    .bk2_replay_valid    (bk2_replay_valid),
    .bk2_replay_port     (bk2_replay_port),
    .bk2_replay_tag      (bk2_replay_tag),
    .bk2_replay_offset   (bk2_replay_offset),
    .bk2_replay_size     (bk2_replay_size),
    .bk2_replay_signed   (bk2_replay_signed),
    .bk2_replay_two_slot (bk2_replay_two_slot),
    .bk2_line_valid      (bk2_line_valid),
    .bk2_line_data       (bk2_line_data),
    .bk3_req_valid       (bk3_req_valid),
    .bk3_req_replay      (bk3_req_replay),
    .bk3_req_store       (bk3_req_store),
    .bk3_req_op          (bk3_req_op),
    .bk3_req_line        (bk3_req_line),
    .bk3_req_word        (bk3_req_word),
    .bk3_req_load        (bk3_req_load),
    .bk3_req_tag         (bk3_req_tag),
    .bk3_req_offset      (bk3_req_offset),
    .bk3_req_size        (bk3_req_size),
    .bk3_req_signed      (bk3_req_signed),
    .bk3_req_data        (bk3_req_data),
    .bk3_req_mask        (bk3_req_mask),
    .bk3_credit          (bk3_credit),
    .bk3_rsv_now         (bk3_rsv_now),
    .bk3_rsv_next        (bk3_rsv_next),
    .bk3_replay_valid    (bk3_replay_valid),
    .bk3_replay_port     (bk3_replay_port),
    .bk3_replay_tag      (bk3_replay_tag),
    .bk3_replay_offset   (bk3_replay_offset),
    .bk3_replay_size     (bk3_replay_size),
    .bk3_replay_signed   (bk3_replay_signed),
    .bk3_replay_two_slot (bk3_replay_two_slot),
    .bk3_line_valid      (bk3_line_valid),
    .bk3_line_data       (bk3_line_data),
    .bk4_req_valid       (bk4_req_valid),
    .bk4_req_replay      (bk4_req_replay),
    .bk4_req_store       (bk4_req_store),
    .bk4_req_op          (bk4_req_op),
    .bk4_req_line        (bk4_req_line),
    .bk4_req_word        (bk4_req_word),
    .bk4_req_load        (bk4_req_load),
    .bk4_req_tag         (bk4_req_tag),
    .bk4_req_offset      (bk4_req_offset),
    .bk4_req_size        (bk4_req_size),
    .bk4_req_signed      (bk4_req_signed),
    .bk4_req_data        (bk4_req_data),
    .bk4_req_mask        (bk4_req_mask),
    .bk4_credit          (bk4_credit),
    .bk4_rsv_now         (bk4_rsv_now),
    .bk4_rsv_next        (bk4_rsv_next),
    .bk4_replay_valid    (bk4_replay_valid),
    .bk4_replay_port     (bk4_replay_port),
    .bk4_replay_tag      (bk4_replay_tag),
    .bk4_replay_offset   (bk4_replay_offset),
    .bk4_replay_size     (bk4_replay_size),
    .bk4_replay_signed   (bk4_replay_signed),
    .bk4_replay_two_slot (bk4_replay_two_slot),
    .bk4_line_valid      (bk4_line_valid),
    .bk4_line_data       (bk4_line_data),
    .bk5_req_valid       (bk5_req_valid),
    .bk5_req_replay      (bk5_req_replay),
    .bk5_req_store       (bk5_req_store),
    .bk5_req_op          (bk5_req_op),
    .bk5_req_line        (bk5_req_line),
    .bk5_req_word        (bk5_req_word),
    .bk5_req_load        (bk5_req_load),
    .bk5_req_tag         (bk5_req_tag),
    .bk5_req_offset      (bk5_req_offset),
    .bk5_req_size        (bk5_req_size),
    .bk5_req_signed      (bk5_req_signed),
    .bk5_req_data        (bk5_req_data),
    .bk5_req_mask        (bk5_req_mask),
    .bk5_credit          (bk5_credit),
    .bk5_rsv_now         (bk5_rsv_now),
    .bk5_rsv_next        (bk5_rsv_next),
    .bk5_replay_valid    (bk5_replay_valid),
    .bk5_replay_port     (bk5_replay_port),
    .bk5_replay_tag      (bk5_replay_tag),
    .bk5_replay_offset   (bk5_replay_offset),
    .bk5_replay_size     (bk5_replay_size),
    .bk5_replay_signed   (bk5_replay_signed),
    .bk5_replay_two_slot (bk5_replay_two_slot),
    .bk5_line_valid      (bk5_line_valid),
    .bk5_line_data       (bk5_line_data),
    .bk6_req_valid       (bk6_req_valid),
    .bk6_req_replay      (bk6_req_replay),
    .bk6_req_store       (bk6_req_store),
    .bk6_req_op          (bk6_req_op),
    .bk6_req_line        (bk6_req_line),
    .bk6_req_word        (bk6_req_word),
    .bk6_req_load        (bk6_req_load),
    .bk6_req_tag         (bk6_req_tag),
    .bk6_req_offset      (bk6_req_offset),
    .bk6_req_size        (bk6_req_size),
    .bk6_req_signed      (bk6_req_signed),
    .bk6_req_data        (bk6_req_data),
    .bk6_req_mask        (bk6_req_mask),
    .bk6_credit          (bk6_credit),
    .bk6_rsv_now         (bk6_rsv_now),
    .bk6_rsv_next        (bk6_rsv_next),
    .bk6_replay_valid    (bk6_replay_valid),
    .bk6_replay_port     (bk6_replay_port),
    .bk6_replay_tag      (bk6_replay_tag),
    .bk6_replay_offset   (bk6_replay_offset),
    .bk6_replay_size     (bk6_replay_size),
    .bk6_replay_signed   (bk6_replay_signed),
    .bk6_replay_two_slot (bk6_replay_two_slot),
    .bk6_line_valid      (bk6_line_valid),
    .bk6_line_data       (bk6_line_data),
    .bk7_req_valid       (bk7_req_valid),
    .bk7_req_replay      (bk7_req_replay),
    .bk7_req_store       (bk7_req_store),
    .bk7_req_op          (bk7_req_op),
    .bk7_req_line        (bk7_req_line),
    .bk7_req_word        (bk7_req_word),
    .bk7_req_load        (bk7_req_load),
    .bk7_req_tag         (bk7_req_tag),
    .bk7_req_offset      (bk7_req_offset),
    .bk7_req_size        (bk7_req_size),
    .bk7_req_signed      (bk7_req_signed),
    .bk7_req_data        (bk7_req_data),
    .bk7_req_mask        (bk7_req_mask),
    .bk7_credit          (bk7_credit),
    .bk7_rsv_now         (bk7_rsv_now),
    .bk7_rsv_next        (bk7_rsv_next),
    .bk7_replay_valid    (bk7_replay_valid),
    .bk7_replay_port     (bk7_replay_port),
    .bk7_replay_tag      (bk7_replay_tag),
    .bk7_replay_offset   (bk7_replay_offset),
    .bk7_replay_size     (bk7_replay_size),
    .bk7_replay_signed   (bk7_replay_signed),
    .bk7_replay_two_slot (bk7_replay_two_slot),
    .bk7_line_valid      (bk7_line_valid),
    .bk7_line_data       (bk7_line_data),
    .ev_load_accepted    (ev_load_accepted),
    .ev_store_accepted   (ev_store_accepted),
    .ev_load_combined    (ev_load_combined),
    .ev_replay_entered   (ev_replay_entered),
    .ev_bank_replay      (ev_bank_replay),
    .ev_load_response    (ev_load_response),
    .ev_ready_low        (ev_ready_low)
  );

  // Slices
  l1d_slice u_slice0 (
    .clk                 (clk),
    .rst                 (rst_slice[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .bk0_req_valid       (bk0_req_valid),
    .bk0_req_replay      (bk0_req_replay),
    .bk0_req_store       (bk0_req_store),
    .bk0_req_op          (bk0_req_op),
    .bk0_req_line        (bk0_req_line),
    .bk0_req_word        (bk0_req_word),
    .bk0_req_load        (bk0_req_load),
    .bk0_req_tag         (bk0_req_tag),
    .bk0_req_offset      (bk0_req_offset),
    .bk0_req_size        (bk0_req_size),
    .bk0_req_signed      (bk0_req_signed),
    .bk0_req_data        (bk0_req_data),
    .bk0_req_mask        (bk0_req_mask),
    .bk0_credit          (bk0_credit),
    .bk0_rsv_now         (bk0_rsv_now),
    .bk0_rsv_next        (bk0_rsv_next),
    .bk0_replay_valid    (bk0_replay_valid),
    .bk0_replay_port     (bk0_replay_port),
    .bk0_replay_tag      (bk0_replay_tag),
    .bk0_replay_offset   (bk0_replay_offset),
    .bk0_replay_size     (bk0_replay_size),
    .bk0_replay_signed   (bk0_replay_signed),
    .bk0_replay_two_slot (bk0_replay_two_slot),
    .bk0_line_valid      (bk0_line_valid),
    .bk0_line_data       (bk0_line_data),
    .bk1_req_valid       (bk1_req_valid),
    .bk1_req_replay      (bk1_req_replay),
    .bk1_req_store       (bk1_req_store),
    .bk1_req_op          (bk1_req_op),
    .bk1_req_line        (bk1_req_line),
    .bk1_req_word        (bk1_req_word),
    .bk1_req_load        (bk1_req_load),
    .bk1_req_tag         (bk1_req_tag),
    .bk1_req_offset      (bk1_req_offset),
    .bk1_req_size        (bk1_req_size),
    .bk1_req_signed      (bk1_req_signed),
    .bk1_req_data        (bk1_req_data),
    .bk1_req_mask        (bk1_req_mask),
    .bk1_credit          (bk1_credit),
    .bk1_rsv_now         (bk1_rsv_now),
    .bk1_rsv_next        (bk1_rsv_next),
    .bk1_replay_valid    (bk1_replay_valid),
    .bk1_replay_port     (bk1_replay_port),
    .bk1_replay_tag      (bk1_replay_tag),
    .bk1_replay_offset   (bk1_replay_offset),
    .bk1_replay_size     (bk1_replay_size),
    .bk1_replay_signed   (bk1_replay_signed),
    .bk1_replay_two_slot (bk1_replay_two_slot),
    .bk1_line_valid      (bk1_line_valid),
    .bk1_line_data       (bk1_line_data),
    .way_lock            (way_lock[3:0]),
    .l2_req_valid        (slice_req_valid[0]),
    .l2_req_ready        (slice_req_ready[0]),
    .l2_req_write        (slice_req_write[0]),
    .l2_req_line         (slice_req_line[23:0]),
    .l2_req_bank         (slice_req_bank[0]),
    .l2_req_buffer       (slice_req_buffer[0]),
    .l2_req_data         (slice_req_data[255:0]),
    .fill_valid          (fill_valid[0]),
    .fill_bank           (fill_bank[0]),
    .fill_buffer         (fill_buffer[0]),
    .fill_data           (fill_data[255:0]),
    .ev_miss             (ev_miss[1:0])
  );

  l1d_slice u_slice1 (
    .clk                 (clk),
    .rst                 (rst_slice[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2]),
    .bk0_req_valid       (bk2_req_valid),
    .bk0_req_replay      (bk2_req_replay),
    .bk0_req_store       (bk2_req_store),
    .bk0_req_op          (bk2_req_op),
    .bk0_req_line        (bk2_req_line),
    .bk0_req_word        (bk2_req_word),
    .bk0_req_load        (bk2_req_load),
    .bk0_req_tag         (bk2_req_tag),
    .bk0_req_offset      (bk2_req_offset),
    .bk0_req_size        (bk2_req_size),
    .bk0_req_signed      (bk2_req_signed),
    .bk0_req_data        (bk2_req_data),
    .bk0_req_mask        (bk2_req_mask),
    .bk0_credit          (bk2_credit),
    .bk0_rsv_now         (bk2_rsv_now),
    .bk0_rsv_next        (bk2_rsv_next),
    .bk0_replay_valid    (bk2_replay_valid),
    .bk0_replay_port     (bk2_replay_port),
    .bk0_replay_tag      (bk2_replay_tag),
    .bk0_replay_offset   (bk2_replay_offset),
    .bk0_replay_size     (bk2_replay_size),
    .bk0_replay_signed   (bk2_replay_signed),
    .bk0_replay_two_slot (bk2_replay_two_slot),
    .bk0_line_valid      (bk2_line_valid),
    .bk0_line_data       (bk2_line_data),
    .bk1_req_valid       (bk3_req_valid),
    .bk1_req_replay      (bk3_req_replay),
    .bk1_req_store       (bk3_req_store),
    .bk1_req_op          (bk3_req_op),
    .bk1_req_line        (bk3_req_line),
    .bk1_req_word        (bk3_req_word),
    .bk1_req_load        (bk3_req_load),
    .bk1_req_tag         (bk3_req_tag),
    .bk1_req_offset      (bk3_req_offset),
    .bk1_req_size        (bk3_req_size),
    .bk1_req_signed      (bk3_req_signed),
    .bk1_req_data        (bk3_req_data),
    .bk1_req_mask        (bk3_req_mask),
    .bk1_credit          (bk3_credit),
    .bk1_rsv_now         (bk3_rsv_now),
    .bk1_rsv_next        (bk3_rsv_next),
    .bk1_replay_valid    (bk3_replay_valid),
    .bk1_replay_port     (bk3_replay_port),
    .bk1_replay_tag      (bk3_replay_tag),
    .bk1_replay_offset   (bk3_replay_offset),
    .bk1_replay_size     (bk3_replay_size),
    .bk1_replay_signed   (bk3_replay_signed),
    .bk1_replay_two_slot (bk3_replay_two_slot),
    .bk1_line_valid      (bk3_line_valid),
    .bk1_line_data       (bk3_line_data),
    .way_lock            (way_lock[7:4]),
    .l2_req_valid        (slice_req_valid[1]),
    .l2_req_ready        (slice_req_ready[1]),
    .l2_req_write        (slice_req_write[1]),
    .l2_req_line         (slice_req_line[47:24]),
    .l2_req_bank         (slice_req_bank[1]),
    .l2_req_buffer       (slice_req_buffer[1]),
    .l2_req_data         (slice_req_data[511:256]),
    .fill_valid          (fill_valid[1]),
    .fill_bank           (fill_bank[0]),
    .fill_buffer         (fill_buffer[0]),
    .fill_data           (fill_data[255:0]),
    .ev_miss             (ev_miss[3:2])
  );

  l1d_slice u_slice2 (
    .clk                 (clk),
    .rst                 (rst_slice[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .bk0_req_valid       (bk4_req_valid),
    .bk0_req_replay      (bk4_req_replay),
    .bk0_req_store       (bk4_req_store),
    .bk0_req_op          (bk4_req_op),
    .bk0_req_line        (bk4_req_line),
    .bk0_req_word        (bk4_req_word),
    .bk0_req_load        (bk4_req_load),
    .bk0_req_tag         (bk4_req_tag),
    .bk0_req_offset      (bk4_req_offset),
    .bk0_req_size        (bk4_req_size),
    .bk0_req_signed      (bk4_req_signed),
    .bk0_req_data        (bk4_req_data),
    .bk0_req_mask        (bk4_req_mask),
    .bk0_credit          (bk4_credit),
    .bk0_rsv_now         (bk4_rsv_now),
    .bk0_rsv_next        (bk4_rsv_next),
    .bk0_replay_valid    (bk4_replay_valid),
    .bk0_replay_port     (bk4_replay_port),
    .bk0_replay_tag      (bk4_replay_tag),
    .bk0_replay_offset   (bk4_replay_offset),
    .bk0_replay_size     (bk4_replay_size),
    .bk0_replay_signed   (bk4_replay_signed),
    .bk0_replay_two_slot (bk4_replay_two_slot),
    .bk0_line_valid      (bk4_line_valid),
    .bk0_line_data       (bk4_line_data),
    .bk1_req_valid       (bk5_req_valid),
    .bk1_req_replay      (bk5_req_replay),
    .bk1_req_store       (bk5_req_store),
    .bk1_req_op          (bk5_req_op),
    .bk1_req_line        (bk5_req_line),
    .bk1_req_word        (bk5_req_word),
    .bk1_req_load        (bk5_req_load),
    .bk1_req_tag         (bk5_req_tag),
    .bk1_req_offset      (bk5_req_offset),
    .bk1_req_size        (bk5_req_size),
    .bk1_req_signed      (bk5_req_signed),
    .bk1_req_data        (bk5_req_data),
    .bk1_req_mask        (bk5_req_mask),
    .bk1_credit          (bk5_credit),
    .bk1_rsv_now         (bk5_rsv_now),
    .bk1_rsv_next        (bk5_rsv_next),
    .bk1_replay_valid    (bk5_replay_valid),
    .bk1_replay_port     (bk5_replay_port),
    .bk1_replay_tag      (bk5_replay_tag),
    .bk1_replay_offset   (bk5_replay_offset),
    .bk1_replay_size     (bk5_replay_size),
    .bk1_replay_signed   (bk5_replay_signed),
    .bk1_replay_two_slot (bk5_replay_two_slot),
    .bk1_line_valid      (bk5_line_valid),
    .bk1_line_data       (bk5_line_data),
    .way_lock            (way_lock[11:8]),
    .l2_req_valid        (slice_req_valid[2]),
    .l2_req_ready        (slice_req_ready[2]),
    .l2_req_write        (slice_req_write[2]),
    .l2_req_line         (slice_req_line[71:48]),
    .l2_req_bank         (slice_req_bank[2]),
    .l2_req_buffer       (slice_req_buffer[2]),
    .l2_req_data         (slice_req_data[767:512]),
    .fill_valid          (fill_valid[2]),
    .fill_bank           (fill_bank[1]),
    .fill_buffer         (fill_buffer[1]),
    .fill_data           (fill_data[511:256]),
    .ev_miss             (ev_miss[5:4])
  );

  l1d_slice u_slice3 (
    .clk                 (clk),
    .rst                 (rst_slice[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6]),
    .bk0_req_valid       (bk6_req_valid),
    .bk0_req_replay      (bk6_req_replay),
    .bk0_req_store       (bk6_req_store),
    .bk0_req_op          (bk6_req_op),
    .bk0_req_line        (bk6_req_line),
    .bk0_req_word        (bk6_req_word),
    .bk0_req_load        (bk6_req_load),
    .bk0_req_tag         (bk6_req_tag),
    .bk0_req_offset      (bk6_req_offset),
    .bk0_req_size        (bk6_req_size),
    .bk0_req_signed      (bk6_req_signed),
    .bk0_req_data        (bk6_req_data),
    .bk0_req_mask        (bk6_req_mask),
    .bk0_credit          (bk6_credit),
    .bk0_rsv_now         (bk6_rsv_now),
    .bk0_rsv_next        (bk6_rsv_next),
    .bk0_replay_valid    (bk6_replay_valid),
    .bk0_replay_port     (bk6_replay_port),
    .bk0_replay_tag      (bk6_replay_tag),
    .bk0_replay_offset   (bk6_replay_offset),
    .bk0_replay_size     (bk6_replay_size),
    .bk0_replay_signed   (bk6_replay_signed),
    .bk0_replay_two_slot (bk6_replay_two_slot),
    .bk0_line_valid      (bk6_line_valid),
    .bk0_line_data       (bk6_line_data),
    .bk1_req_valid       (bk7_req_valid),
    .bk1_req_replay      (bk7_req_replay),
    .bk1_req_store       (bk7_req_store),
    .bk1_req_op          (bk7_req_op),
    .bk1_req_line        (bk7_req_line),
    .bk1_req_word        (bk7_req_word),
    .bk1_req_load        (bk7_req_load),
    .bk1_req_tag         (bk7_req_tag),
    .bk1_req_offset      (bk7_req_offset),
    .bk1_req_size        (bk7_req_size),
    .bk1_req_signed      (bk7_req_signed),
    .bk1_req_data        (bk7_req_data),
    .bk1_req_mask        (bk7_req_mask),
    .bk1_credit          (bk7_credit),
    .bk1_rsv_now         (bk7_rsv_now),
    .bk1_rsv_next        (bk7_rsv_next),
    .bk1_replay_valid    (bk7_replay_valid),
    .bk1_replay_port     (bk7_replay_port),
    .bk1_replay_tag      (bk7_replay_tag),
    .bk1_replay_offset   (bk7_replay_offset),
    .bk1_replay_size     (bk7_replay_size),
    .bk1_replay_signed   (bk7_replay_signed),
    .bk1_replay_two_slot (bk7_replay_two_slot),
    .bk1_line_valid      (bk7_line_valid),
    .bk1_line_data       (bk7_line_data),
    .way_lock            (way_lock[15:12]),
    .l2_req_valid        (slice_req_valid[3]),
    .l2_req_ready        (slice_req_ready[3]),
    .l2_req_write        (slice_req_write[3]),
    .l2_req_line         (slice_req_line[95:72]),
    .l2_req_bank         (slice_req_bank[3]),
    .l2_req_buffer       (slice_req_buffer[3]),
    .l2_req_data         (slice_req_data[1023:768]),
    .fill_valid          (fill_valid[3]),
    .fill_bank           (fill_bank[1]),
    .fill_buffer         (fill_buffer[1]),
    .fill_data           (fill_data[511:256]),
    .ev_miss             (ev_miss[7:6])
  );

  // L2 link
  l1d_l2_link u_l2_link (
    .clk               (clk),
    .rst               (rst_link),
    .scan_en           (scan_en),
    .slice_req_valid   (slice_req_valid),
    .slice_req_ready   (slice_req_ready),
    .slice_req_write   (slice_req_write),
    .slice_req_line    (slice_req_line),
    .slice_req_bank    (slice_req_bank),
    .slice_req_buffer  (slice_req_buffer),
    .slice_req_data    (slice_req_data),
    .fill_valid        (fill_valid),
    .fill_bank         (fill_bank),
    .fill_buffer       (fill_buffer),
    .fill_data         (fill_data),
    .l2_req_valid      (l2_req_valid),
    .l2_req_write      (l2_req_write),
    .l2_req_addr       (l2_req_addr),
    .l2_req_id         (l2_req_id),
    .l2_req_data       (l2_req_data),
    .l2_req_credit     (l2_req_credit),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_data      (l2_fill_data),
    .ev_read_sent      (ev_read_sent),
    .ev_evict_sent     (ev_evict_sent),
    .ev_fill_accepted  (ev_fill_accepted),
    .ev_protocol_error (ev_protocol_error),
    .ev_credit_wait    (ev_credit_wait)
  );

  // Register port
  l1d_reg_port u_reg_port (
    .clk               (clk),
    .clk_reg           (clk_reg),
    .rst               (rst_regs),
    .rst_reg           (reg_reset),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_word          (reg_addr[7:2]),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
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

  // The top's own chains are stitched after placement.
  assign scan_out[15:12] = 4'b0;

endmodule
