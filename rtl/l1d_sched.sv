// Scheduler and response crossbar partition
//
// Port registers take the four load ports and the store port. In the next
// cycle the grant loop picks each bank's slot from at most five candidates,
// moves losing port registers into the replay queue and drives the bank
// request registers. A record of each granted load follows its slot through
// the bank, and the response path takes the word from the bank's line bus and
// aligns it, so a load that wins at once and hits responds seven cycles after
// it is accepted.
module l1d_sched
  import l1d_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        ld0_req_valid,
  output logic        ld0_req_ready,
  input  logic [31:0] ld0_req_addr,
  input  logic [1:0]  ld0_req_size,
  input  logic        ld0_req_signed,
  input  logic [5:0]  ld0_req_tag,
  input  logic [1:0]  ld0_req_op,
  input  logic [63:0] ld0_req_operand,
  output logic        ld0_rsp_valid,
  output logic [5:0]  ld0_rsp_tag,
  output logic [63:0] ld0_rsp_data,

  input  logic        ld1_req_valid,
  output logic        ld1_req_ready,
  input  logic [31:0] ld1_req_addr,
  input  logic [1:0]  ld1_req_size,
  input  logic        ld1_req_signed,
  input  logic [5:0]  ld1_req_tag,
  input  logic [1:0]  ld1_req_op,
  input  logic [63:0] ld1_req_operand,
  output logic        ld1_rsp_valid,
  output logic [5:0]  ld1_rsp_tag,
  output logic [63:0] ld1_rsp_data,

  input  logic        ld2_req_valid,
  output logic        ld2_req_ready,
  input  logic [31:0] ld2_req_addr,
  input  logic [1:0]  ld2_req_size,
  input  logic        ld2_req_signed,
  input  logic [5:0]  ld2_req_tag,
  input  logic [1:0]  ld2_req_op,
  input  logic [63:0] ld2_req_operand,
  output logic        ld2_rsp_valid,
  output logic [5:0]  ld2_rsp_tag,
  output logic [63:0] ld2_rsp_data,

  input  logic        ld3_req_valid,
  output logic        ld3_req_ready,
  input  logic [31:0] ld3_req_addr,
  input  logic [1:0]  ld3_req_size,
  input  logic        ld3_req_signed,
  input  logic [5:0]  ld3_req_tag,
  input  logic [1:0]  ld3_req_op,
  input  logic [63:0] ld3_req_operand,
  output logic        ld3_rsp_valid,
  output logic [5:0]  ld3_rsp_tag,
  output logic [63:0] ld3_rsp_data,

  input  logic        st_req_valid,
  output logic        st_req_ready,
  input  logic [31:0] st_req_addr,
  input  logic [63:0] st_req_data,
  input  logic [7:0]  st_req_mask,
  input  logic [5:0]  st_req_tag,

  output logic        bk0_req_valid,
  output logic        bk0_req_replay,
  output logic        bk0_req_store,
  output logic [1:0]  bk0_req_op,
  output logic [23:0] bk0_req_line,
  output logic [1:0]  bk0_req_word,
  output logic [3:0]  bk0_req_load,
  output logic [23:0] bk0_req_tag,
  output logic [19:0] bk0_req_offset,
  output logic [7:0]  bk0_req_size,
  output logic [3:0]  bk0_req_signed,
  output logic [63:0] bk0_req_data,
  output logic [7:0]  bk0_req_mask,
  input  logic [1:0]  bk0_credit,
  input  logic        bk0_rsv_now,
  input  logic        bk0_rsv_next,
  input  logic        bk0_replay_valid,
  input  logic [2:0]  bk0_replay_port,
  input  logic [5:0]  bk0_replay_tag,
  input  logic [4:0]  bk0_replay_offset,
  input  logic [1:0]  bk0_replay_size,
  input  logic        bk0_replay_signed,
  input  logic        bk0_replay_two_slot,
  input  logic        bk0_line_valid,
  input  logic [255:0] bk0_line_data,

  output logic        bk1_req_valid,
  output logic        bk1_req_replay,
  output logic        bk1_req_store,
  output logic [1:0]  bk1_req_op,
  output logic [23:0] bk1_req_line,
  output logic [1:0]  bk1_req_word,
  output logic [3:0]  bk1_req_load,
  output logic [23:0] bk1_req_tag,
  output logic [19:0] bk1_req_offset,
  output logic [7:0]  bk1_req_size,
  output logic [3:0]  bk1_req_signed,
  output logic [63:0] bk1_req_data,
  output logic [7:0]  bk1_req_mask,
  input  logic [1:0]  bk1_credit,
  input  logic        bk1_rsv_now,
  input  logic        bk1_rsv_next,
  input  logic        bk1_replay_valid,
  input  logic [2:0]  bk1_replay_port,
  input  logic [5:0]  bk1_replay_tag,
  input  logic [4:0]  bk1_replay_offset,
  input  logic [1:0]  bk1_replay_size,
  input  logic        bk1_replay_signed,
  input  logic        bk1_replay_two_slot,
  input  logic        bk1_line_valid,
  input  logic [255:0] bk1_line_data,

  output logic        bk2_req_valid,
  output logic        bk2_req_replay,
  output logic        bk2_req_store,
  output logic [1:0]  bk2_req_op,
  output logic [23:0] bk2_req_line,
  output logic [1:0]  bk2_req_word,
  output logic [3:0]  bk2_req_load,
  output logic [23:0] bk2_req_tag,
  output logic [19:0] bk2_req_offset,
  output logic [7:0]  bk2_req_size,
  output logic [3:0]  bk2_req_signed,
  output logic [63:0] bk2_req_data,
  output logic [7:0]  bk2_req_mask,
  input  logic [1:0]  bk2_credit,
  input  logic        bk2_rsv_now,
  input  logic        bk2_rsv_next,
  input  logic        bk2_replay_valid,
  input  logic [2:0]  bk2_replay_port,
  input  logic [5:0]  bk2_replay_tag,
  input  logic [4:0]  bk2_replay_offset,
  input  logic [1:0]  bk2_replay_size,
  input  logic        bk2_replay_signed,
  input  logic        bk2_replay_two_slot,
  input  logic        bk2_line_valid,
  input  logic [255:0] bk2_line_data,

  output logic        bk3_req_valid,
  output logic        bk3_req_replay,
  output logic        bk3_req_store,
  output logic [1:0]  bk3_req_op,
  output logic [23:0] bk3_req_line,
  output logic [1:0]  bk3_req_word,
  output logic [3:0]  bk3_req_load,
  output logic [23:0] bk3_req_tag,
  output logic [19:0] bk3_req_offset,
  output logic [7:0]  bk3_req_size,
  output logic [3:0]  bk3_req_signed,
  output logic [63:0] bk3_req_data,
  output logic [7:0]  bk3_req_mask,
  input  logic [1:0]  bk3_credit,
  input  logic        bk3_rsv_now,
  input  logic        bk3_rsv_next,
  input  logic        bk3_replay_valid,
  input  logic [2:0]  bk3_replay_port,
  input  logic [5:0]  bk3_replay_tag,
  input  logic [4:0]  bk3_replay_offset,
  input  logic [1:0]  bk3_replay_size,
  input  logic        bk3_replay_signed,
  input  logic        bk3_replay_two_slot,
  input  logic        bk3_line_valid,
  input  logic [255:0] bk3_line_data,

  output logic        bk4_req_valid,
  output logic        bk4_req_replay,
  output logic        bk4_req_store,
  output logic [1:0]  bk4_req_op,
  output logic [23:0] bk4_req_line,
  output logic [1:0]  bk4_req_word,
  output logic [3:0]  bk4_req_load,
  output logic [23:0] bk4_req_tag,
  output logic [19:0] bk4_req_offset,
  output logic [7:0]  bk4_req_size,
  output logic [3:0]  bk4_req_signed,
  output logic [63:0] bk4_req_data,
  output logic [7:0]  bk4_req_mask,
  input  logic [1:0]  bk4_credit,
  input  logic        bk4_rsv_now,
  input  logic        bk4_rsv_next,
  input  logic        bk4_replay_valid,
  input  logic [2:0]  bk4_replay_port,
  input  logic [5:0]  bk4_replay_tag,
  input  logic [4:0]  bk4_replay_offset,
  input  logic [1:0]  bk4_replay_size,
  input  logic        bk4_replay_signed,
  input  logic        bk4_replay_two_slot,
  input  logic        bk4_line_valid,
  input  logic [255:0] bk4_line_data,

  output logic        bk5_req_valid,
  output logic        bk5_req_replay,
  output logic        bk5_req_store,
  output logic [1:0]  bk5_req_op,
  output logic [23:0] bk5_req_line,
  output logic [1:0]  bk5_req_word,
  output logic [3:0]  bk5_req_load,
  output logic [23:0] bk5_req_tag,
  output logic [19:0] bk5_req_offset,
  output logic [7:0]  bk5_req_size,
  output logic [3:0]  bk5_req_signed,
  output logic [63:0] bk5_req_data,
  output logic [7:0]  bk5_req_mask,
  input  logic [1:0]  bk5_credit,
  input  logic        bk5_rsv_now,
  input  logic        bk5_rsv_next,
  input  logic        bk5_replay_valid,
  input  logic [2:0]  bk5_replay_port,
  input  logic [5:0]  bk5_replay_tag,
  input  logic [4:0]  bk5_replay_offset,
  input  logic [1:0]  bk5_replay_size,
  input  logic        bk5_replay_signed,
  input  logic        bk5_replay_two_slot,
  input  logic        bk5_line_valid,
  input  logic [255:0] bk5_line_data,

  output logic        bk6_req_valid,
  output logic        bk6_req_replay,
  output logic        bk6_req_store,
  output logic [1:0]  bk6_req_op,
  output logic [23:0] bk6_req_line,
  output logic [1:0]  bk6_req_word,
  output logic [3:0]  bk6_req_load,
  output logic [23:0] bk6_req_tag,
  output logic [19:0] bk6_req_offset,
  output logic [7:0]  bk6_req_size,
  output logic [3:0]  bk6_req_signed,
  output logic [63:0] bk6_req_data,
  output logic [7:0]  bk6_req_mask,
  input  logic [1:0]  bk6_credit,
  input  logic        bk6_rsv_now,
  input  logic        bk6_rsv_next,
  input  logic        bk6_replay_valid,
  input  logic [2:0]  bk6_replay_port,
  input  logic [5:0]  bk6_replay_tag,
  input  logic [4:0]  bk6_replay_offset,
  input  logic [1:0]  bk6_replay_size,
  input  logic        bk6_replay_signed,
  input  logic        bk6_replay_two_slot,
  input  logic        bk6_line_valid,
  input  logic [255:0] bk6_line_data,

  output logic        bk7_req_valid,
  output logic        bk7_req_replay,
  output logic        bk7_req_store,
  output logic [1:0]  bk7_req_op,
  output logic [23:0] bk7_req_line,
  output logic [1:0]  bk7_req_word,
  output logic [3:0]  bk7_req_load,
  output logic [23:0] bk7_req_tag,
  output logic [19:0] bk7_req_offset,
  output logic [7:0]  bk7_req_size,
  output logic [3:0]  bk7_req_signed,
  output logic [63:0] bk7_req_data,
  output logic [7:0]  bk7_req_mask,
  input  logic [1:0]  bk7_credit,
  input  logic        bk7_rsv_now,
  input  logic        bk7_rsv_next,
  input  logic        bk7_replay_valid,
  input  logic [2:0]  bk7_replay_port,
  input  logic [5:0]  bk7_replay_tag,
  input  logic [4:0]  bk7_replay_offset,
  input  logic [1:0]  bk7_replay_size,
  input  logic        bk7_replay_signed,
  input  logic        bk7_replay_two_slot,
  input  logic        bk7_line_valid,
  input  logic [255:0] bk7_line_data,

  output logic [2:0]  ev_load_accepted,
  output logic        ev_store_accepted,
  output logic [2:0]  ev_load_combined,
  output logic [2:0]  ev_replay_entered,
  output logic [2:0]  ev_bank_replay,
  output logic [2:0]  ev_load_response,
  output logic        ev_ready_low
);

  localparam int CREDIT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int READY_OCCUPANCY_MAX = REPLAY_ENTRIES - READY_FREE_MIN;

  // Reset register
  logic rst_q;
  logic in_reset;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign in_reset = rst | rst_q;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Bank inputs
  logic [7:0][1:0]   bank_credit;
  logic [7:0]        bank_rsv_now;
  logic [7:0]        bank_rsv_next;
  logic [7:0]        bank_replay_valid;
  logic [7:0][2:0]   bank_replay_port;
  logic [7:0][5:0]   bank_replay_tag;
  logic [7:0][4:0]   bank_replay_offset;
  logic [7:0][1:0]   bank_replay_size;
  logic [7:0]        bank_replay_signed;
  logic [7:0]        bank_replay_two_slot;
  logic [7:0]        bank_line_valid;
  logic [7:0][255:0] bank_line_data;

  assign bank_credit[0] = bk0_credit;
  assign bank_credit[1] = bk1_credit;
  assign bank_credit[2] = bk2_credit;
  assign bank_credit[3] = bk3_credit;
  assign bank_credit[4] = bk4_credit;
  assign bank_credit[5] = bk5_credit;
  assign bank_credit[6] = bk6_credit;
  assign bank_credit[7] = bk7_credit;

  assign bank_rsv_now[0] = bk0_rsv_now;
  assign bank_rsv_now[1] = bk1_rsv_now;
  assign bank_rsv_now[2] = bk2_rsv_now;
  assign bank_rsv_now[3] = bk3_rsv_now;
  assign bank_rsv_now[4] = bk4_rsv_now;
  assign bank_rsv_now[5] = bk5_rsv_now;
  assign bank_rsv_now[6] = bk6_rsv_now;
  assign bank_rsv_now[7] = bk7_rsv_now;

  assign bank_rsv_next[0] = bk0_rsv_next;
  assign bank_rsv_next[1] = bk1_rsv_next;
  assign bank_rsv_next[2] = bk2_rsv_next;
  assign bank_rsv_next[3] = bk3_rsv_next;
  assign bank_rsv_next[4] = bk4_rsv_next;
  assign bank_rsv_next[5] = bk5_rsv_next;
  assign bank_rsv_next[6] = bk6_rsv_next;
  assign bank_rsv_next[7] = bk7_rsv_next;

  assign bank_replay_valid[0] = bk0_replay_valid;
  assign bank_replay_valid[1] = bk1_replay_valid;
  assign bank_replay_valid[2] = bk2_replay_valid;
  assign bank_replay_valid[3] = bk3_replay_valid;
  assign bank_replay_valid[4] = bk4_replay_valid;
  assign bank_replay_valid[5] = bk5_replay_valid;
  assign bank_replay_valid[6] = bk6_replay_valid;
  assign bank_replay_valid[7] = bk7_replay_valid;

  assign bank_replay_port[0] = bk0_replay_port;
  assign bank_replay_port[1] = bk1_replay_port;
  assign bank_replay_port[2] = bk2_replay_port;
  assign bank_replay_port[3] = bk3_replay_port;
  assign bank_replay_port[4] = bk4_replay_port;
  assign bank_replay_port[5] = bk5_replay_port;
  assign bank_replay_port[6] = bk6_replay_port;
  assign bank_replay_port[7] = bk7_replay_port;

  assign bank_replay_tag[0] = bk0_replay_tag;
  assign bank_replay_tag[1] = bk1_replay_tag;
  assign bank_replay_tag[2] = bk2_replay_tag;
  assign bank_replay_tag[3] = bk3_replay_tag;
  assign bank_replay_tag[4] = bk4_replay_tag;
  assign bank_replay_tag[5] = bk5_replay_tag;
  assign bank_replay_tag[6] = bk6_replay_tag;
  assign bank_replay_tag[7] = bk7_replay_tag;

  assign bank_replay_offset[0] = bk0_replay_offset;
  assign bank_replay_offset[1] = bk1_replay_offset;
  assign bank_replay_offset[2] = bk2_replay_offset;
  assign bank_replay_offset[3] = bk3_replay_offset;
  assign bank_replay_offset[4] = bk4_replay_offset;
  assign bank_replay_offset[5] = bk5_replay_offset;
  assign bank_replay_offset[6] = bk6_replay_offset;
  assign bank_replay_offset[7] = bk7_replay_offset;

  assign bank_replay_size[0] = bk0_replay_size;
  assign bank_replay_size[1] = bk1_replay_size;
  assign bank_replay_size[2] = bk2_replay_size;
  assign bank_replay_size[3] = bk3_replay_size;
  assign bank_replay_size[4] = bk4_replay_size;
  assign bank_replay_size[5] = bk5_replay_size;
  assign bank_replay_size[6] = bk6_replay_size;
  assign bank_replay_size[7] = bk7_replay_size;

  assign bank_replay_signed[0] = bk0_replay_signed;
  assign bank_replay_signed[1] = bk1_replay_signed;
  assign bank_replay_signed[2] = bk2_replay_signed;
  assign bank_replay_signed[3] = bk3_replay_signed;
  assign bank_replay_signed[4] = bk4_replay_signed;
  assign bank_replay_signed[5] = bk5_replay_signed;
  assign bank_replay_signed[6] = bk6_replay_signed;
  assign bank_replay_signed[7] = bk7_replay_signed;

  assign bank_replay_two_slot[0] = bk0_replay_two_slot;
  assign bank_replay_two_slot[1] = bk1_replay_two_slot;
  assign bank_replay_two_slot[2] = bk2_replay_two_slot;
  assign bank_replay_two_slot[3] = bk3_replay_two_slot;
  assign bank_replay_two_slot[4] = bk4_replay_two_slot;
  assign bank_replay_two_slot[5] = bk5_replay_two_slot;
  assign bank_replay_two_slot[6] = bk6_replay_two_slot;
  assign bank_replay_two_slot[7] = bk7_replay_two_slot;

  assign bank_line_valid[0] = bk0_line_valid;
  assign bank_line_valid[1] = bk1_line_valid;
  assign bank_line_valid[2] = bk2_line_valid;
  assign bank_line_valid[3] = bk3_line_valid;
  assign bank_line_valid[4] = bk4_line_valid;
  assign bank_line_valid[5] = bk5_line_valid;
  assign bank_line_valid[6] = bk6_line_valid;
  assign bank_line_valid[7] = bk7_line_valid;

  assign bank_line_data[0] = bk0_line_data;
  assign bank_line_data[1] = bk1_line_data;
  assign bank_line_data[2] = bk2_line_data;
  assign bank_line_data[3] = bk3_line_data;
  assign bank_line_data[4] = bk4_line_data;
  assign bank_line_data[5] = bk5_line_data;
  assign bank_line_data[6] = bk6_line_data;
  assign bank_line_data[7] = bk7_line_data;

  // Load port inputs
  logic [3:0]        load_req_valid;
  logic [3:0][31:0]  load_req_addr;
  logic [3:0][1:0]   load_req_size;
  logic [3:0]        load_req_signed;
  logic [3:0][5:0]   load_req_tag;

  assign load_req_valid[0] = ld0_req_valid;
  assign load_req_valid[1] = ld1_req_valid;
  assign load_req_valid[2] = ld2_req_valid;
  assign load_req_valid[3] = ld3_req_valid;

  assign load_req_addr[0] = ld0_req_addr;
  assign load_req_addr[1] = ld1_req_addr;
  assign load_req_addr[2] = ld2_req_addr;
  assign load_req_addr[3] = ld3_req_addr;

  assign load_req_size[0] = ld0_req_size;
  assign load_req_size[1] = ld1_req_size;
  assign load_req_size[2] = ld2_req_size;
  assign load_req_size[3] = ld3_req_size;

  assign load_req_signed[0] = ld0_req_signed;
  assign load_req_signed[1] = ld1_req_signed;
  assign load_req_signed[2] = ld2_req_signed;
  assign load_req_signed[3] = ld3_req_signed;

  assign load_req_tag[0] = ld0_req_tag;
  assign load_req_tag[1] = ld1_req_tag;
  assign load_req_tag[2] = ld2_req_tag;
  assign load_req_tag[3] = ld3_req_tag;

  // Ready
  logic ready_q;

  assign ld0_req_ready = ready_q;
  assign ld1_req_ready = ready_q;
  assign ld2_req_ready = ready_q;
  assign ld3_req_ready = ready_q;
  assign st_req_ready = ready_q;

  // Port registers
  logic [3:0]       accept_load;
  logic             accept_store;
  logic [4:0]       port_reg_valid;
  logic [4:0][23:0] port_reg_line;
  logic [4:0][7:0]  port_reg_bank;
  logic [4:0][1:0]  port_reg_word;
  logic [3:0][2:0]  port_reg_byte;
  logic [3:0][1:0]  port_reg_size;
  logic [3:0]       port_reg_signed;
  logic [3:0][5:0]  port_reg_tag;
  logic [63:0]      port_reg_data;
  logic [7:0]       port_reg_mask;

  assign accept_load = load_req_valid & {4{ready_q}};
  assign accept_store = st_req_valid & ready_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      port_reg_valid <= '0;
    end else begin
      port_reg_valid <= {accept_store, accept_load};
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_load_port
    logic        port_clk;
    logic [2:0]  size_mask;
    logic [23:0] line_reg;
    logic [7:0]  bank_reg;
    logic [1:0]  word_reg;
    logic [2:0]  byte_reg;
    logic [1:0]  size_reg;
    logic        signed_reg;
    logic [5:0]  tag_reg;

    l1d_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (accept_load[n]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    // Address bits below the size are ignored
    assign size_mask = 3'b111 << load_req_size[n];

    always_ff @(posedge port_clk) begin
      line_reg <= load_req_addr[n][31:8];
      bank_reg <= 8'b1 << load_req_addr[n][7:5];
      word_reg <= load_req_addr[n][4:3];
      byte_reg <= load_req_addr[n][2:0] & size_mask;
      size_reg <= load_req_size[n];
      signed_reg <= load_req_signed[n];
      tag_reg <= load_req_tag[n];
    end

    assign port_reg_line[n] = line_reg;
    assign port_reg_bank[n] = bank_reg;
    assign port_reg_word[n] = word_reg;
    assign port_reg_byte[n] = byte_reg;
    assign port_reg_size[n] = size_reg;
    assign port_reg_signed[n] = signed_reg;
    assign port_reg_tag[n] = tag_reg;
  end

  logic        store_port_clk;
  logic [23:0] store_line_reg;
  logic [7:0]  store_bank_reg;
  logic [1:0]  store_word_reg;

  l1d_clock_gate u_store_port_gate (
    .clk         (clk),
    .enable      (accept_store),
    .test_enable (scan_en),
    .gated_clk   (store_port_clk)
  );

  always_ff @(posedge store_port_clk) begin
    store_line_reg <= st_req_addr[31:8];
    store_bank_reg <= 8'b1 << st_req_addr[7:5];
    store_word_reg <= st_req_addr[4:3];
    port_reg_data <= st_req_data;
    port_reg_mask <= st_req_mask;
  end

  assign port_reg_line[4] = store_line_reg;
  assign port_reg_bank[4] = store_bank_reg;
  assign port_reg_word[4] = store_word_reg;

  // Replay queue
  logic [4:0]       enter;
  logic [4:0]       leave;
  logic [4:0]       port_reg_wait;
  logic [4:0]       has_entry;
  logic [4:0][4:0]  entry_older;
  logic [4:0]       entry_wait;
  logic [4:0][23:0] entry_line;
  logic [4:0][7:0]  entry_bank;
  logic [4:0][1:0]  entry_word;
  logic [3:0][2:0]  entry_byte;
  logic [3:0][1:0]  entry_size;
  logic [3:0]       entry_signed;
  logic [3:0][5:0]  entry_tag;
  logic [63:0]      entry_data;
  logic [7:0]       entry_mask;
  logic [4:0]       entry_count;

  l1d_replay_queue u_replay_queue (
    .clk             (clk),
    .rst             (rst_q),
    .scan_en         (scan_en),
    .port_reg_valid  (port_reg_valid),
    .port_reg_line   (port_reg_line),
    .port_reg_bank   (port_reg_bank),
    .port_reg_word   (port_reg_word),
    .port_reg_byte   (port_reg_byte),
    .port_reg_size   (port_reg_size),
    .port_reg_signed (port_reg_signed),
    .port_reg_tag    (port_reg_tag),
    .port_reg_data   (port_reg_data),
    .port_reg_mask   (port_reg_mask),
    .enter           (enter),
    .leave           (leave),
    .port_reg_wait   (port_reg_wait),
    .has_entry       (has_entry),
    .entry_older     (entry_older),
    .entry_wait      (entry_wait),
    .entry_line      (entry_line),
    .entry_bank      (entry_bank),
    .entry_word      (entry_word),
    .entry_byte      (entry_byte),
    .entry_size      (entry_size),
    .entry_signed    (entry_signed),
    .entry_tag       (entry_tag),
    .entry_data      (entry_data),
    .entry_mask      (entry_mask),
    .entry_count     (entry_count)
  );

  // Bank state
  logic [7:0][CREDIT_BITS-1:0] credit_q;
  logic [7:0]                  credit_ok;
  logic [7:0]                  hold_q;
  logic [7:0]                  offer_ignore_q;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      credit_ok[b] = (credit_q[b] != '0);
    end
  end

  // Grant loop
  logic [4:0]       has_replay;
  logic [4:0][7:0]  replay_select;
  logic [4:0]       replay_grant;
  logic [7:0]       offer_grant;
  logic [4:0][23:0] candidate_line;
  logic [7:0][4:0]  first;
  logic [7:0][4:0]  slot_grant;
  logic [4:0]       grant;

  l1d_grant u_grant (
    .offer_valid    (bank_replay_valid),
    .offer_port     (bank_replay_port),
    .offer_two_slot (bank_replay_two_slot),
    .offer_ignore   (offer_ignore_q),
    .rsv_now        (bank_rsv_now),
    .rsv_next       (bank_rsv_next),
    .hold_last      (hold_q),
    .credit_ok      (credit_ok),
    .has_entry      (has_entry),
    .entry_bank     (entry_bank),
    .entry_wait     (entry_wait),
    .entry_older    (entry_older),
    .entry_line     (entry_line),
    .port_reg_valid (port_reg_valid),
    .port_reg_bank  (port_reg_bank),
    .port_reg_wait  (port_reg_wait),
    .port_reg_line  (port_reg_line),
    .has_replay     (has_replay),
    .replay_select  (replay_select),
    .replay_grant   (replay_grant),
    .offer_grant    (offer_grant),
    .candidate_line (candidate_line),
    .first          (first),
    .slot_grant     (slot_grant),
    .grant          (grant)
  );

  // Replay queue update
  assign leave = grant & has_entry;
  assign enter = port_reg_valid & ~(grant & ~has_entry);

  // Ready from the occupancy after this cycle's update
  // The occupancy after the update is the entries and valid port registers
  // of this cycle less the grants that are not bank replays. The grants are
  // sorted into a thermometer code and compared with a threshold known early,
  // to keep an adder off the end of the grant loop.
  logic [4:0] port_reg_count;
  logic [5:0] occupancy_base;
  logic [4:0] grant_sorted;
  logic       room;

  always_comb begin
    port_reg_count = '0;
    for (int p = 0; p < 5; p++) begin
      port_reg_count = port_reg_count + 5'(port_reg_valid[p]);
    end
    occupancy_base = 6'(entry_count) + 6'(port_reg_count);
  end

  always_comb begin
    grant_sorted = grant;
    for (int round = 0; round < 5; round++) begin
      for (int k = round % 2; k < 4; k += 2) begin
        logic high;
        logic low;
        high = grant_sorted[k] | grant_sorted[k + 1];
        low = grant_sorted[k] & grant_sorted[k + 1];
        grant_sorted[k] = high;
        grant_sorted[k + 1] = low;
      end
    end
  end

  always_comb begin
    room = (occupancy_base <= 6'(READY_OCCUPANCY_MAX));
    for (int k = 0; k < 5; k++) begin
      room = room | ((occupancy_base == 6'(READY_OCCUPANCY_MAX + k + 1)) & grant_sorted[k]);
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= ~in_reset & room;
  end

  // Credits, two-slot holds and replay grants
  // A credit returned in this cycle is counted from the next one.
  for (genvar b = 0; b < 8; b++) begin : g_bank_state
    logic took_credit;

    assign took_credit = |first[b];

    always_ff @(posedge clk) begin
      if (rst_q) begin
        credit_q[b] <= CREDIT_BITS'(BANK_QUEUE_DEPTH);
        hold_q[b] <= 1'b0;
        offer_ignore_q[b] <= 1'b0;
      end else begin
        credit_q[b] <= credit_q[b] + CREDIT_BITS'(bank_credit[b]) - CREDIT_BITS'(took_credit);
        hold_q[b] <= first[b][4] | (offer_grant[b] & bank_replay_two_slot[b]);
        offer_ignore_q[b] <= offer_grant[b];
      end
    end
  end

  // Bank request registers
  logic [7:0]       request_valid_q;
  logic [7:0]       request_replay_q;
  logic [7:0]       request_store_q;
  logic [7:0][23:0] request_line_q;
  logic [7:0][3:0]  request_load_q;
  logic [7:0][23:0] request_line_next;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      request_valid_q <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        request_valid_q[b] <= (|slot_grant[b]) | offer_grant[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      request_replay_q[b] <= offer_grant[b];
      request_store_q[b] <= first[b][4];
      request_load_q[b] <= slot_grant[b][3:0];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      request_line_next[b] = '0;
      for (int c = 0; c < 5; c++) begin
        request_line_next[b] = request_line_next[b] | ({24{first[b][c]}} & candidate_line[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    request_line_q <= request_line_next;
  end

  // Store fields of the bank request
  // One register cannot reach outputs spread over both side edges in time, so
  // every row of banks has its own copy. A row is the pair of banks whose pins
  // face each other across the block (3 and 5, 1 and 7, 0 and 6, 2 and 4 from
  // the bottom), and its copy sits between them. All copies load together, so
  // the eight buses carry the same store fields.
  localparam int ROWS = 4;
  localparam logic [7:0][1:0] BANK_ROW = {2'd1, 2'd2, 2'd0, 2'd3, 2'd0, 2'd3, 2'd1, 2'd2};

  logic                  store_candidate;
  logic [1:0]            store_word_next;
  logic [63:0]           store_data_next;
  logic [7:0]            store_mask_next;
  logic [ROWS-1:0][1:0]  request_word_q;
  logic [ROWS-1:0][63:0] request_data_q;
  logic [ROWS-1:0][7:0]  request_mask_q;

  assign store_candidate = has_entry[4] | port_reg_valid[4];

  always_comb begin
    if (has_entry[4]) begin
      store_word_next = entry_word[4];
      store_data_next = entry_data;
      store_mask_next = entry_mask;
    end else begin
      store_word_next = port_reg_word[4];
      store_data_next = port_reg_data;
      store_mask_next = port_reg_mask;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_store_fields
    logic        store_clk;
    logic [1:0]  word_reg;
    logic [63:0] data_reg;
    logic [7:0]  mask_reg;

    l1d_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_candidate),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      word_reg <= store_word_next;
      data_reg <= store_data_next;
      mask_reg <= store_mask_next;
    end

    assign request_word_q[r] = word_reg;
    assign request_data_q[r] = data_reg;
    assign request_mask_q[r] = mask_reg;
  end

  // Slot records
  // Port p wins at most one slot a cycle, so one record per port and stage
  // is enough. Each row of banks also keeps its own copy of the T stage load
  // fields for the per-port fields of its request buses. A bank reads them
  // only for its own load ports, but every copy loads with the record so that
  // all eight buses agree.
  logic [3:0]      record_valid_t;
  logic [3:0]      record_valid_c;
  logic [3:0]      record_valid_d;
  logic [3:0]      record_valid_r;
  logic [ROWS-1:0][3:0][4:0] request_offset_q;
  logic [ROWS-1:0][3:0][1:0] request_size_q;
  logic [ROWS-1:0][3:0]      request_signed_q;
  logic [ROWS-1:0][3:0][5:0] request_tag_q;
  logic [3:0][2:0] record_bank_r;
  logic [3:0][1:0] record_word_r;
  logic [3:0][2:0] record_byte_r;
  logic [3:0][1:0] record_size_r;
  logic [3:0]      record_signed_r;
  logic [3:0][5:0] record_tag_r;

  for (genvar p = 0; p < 4; p++) begin : g_record
    logic        granted;
    logic        candidate;
    logic [7:0]  bank_next;
    logic [2:0]  bank_index;
    logic [4:0]  offset_next;
    logic [1:0]  size_next;
    logic        signed_next;
    logic [5:0]  tag_next;
    logic        t_clk;
    logic        c_clk;
    logic        d_clk;
    logic        r_clk;
    logic [16:0] fields_t;
    logic [16:0] fields_c;
    logic [16:0] fields_d;
    logic [16:0] fields_r;

    assign granted = grant[p] | replay_grant[p];
    assign candidate = has_replay[p] | has_entry[p] | port_reg_valid[p];

    always_comb begin
      if (has_replay[p]) begin
        bank_next = replay_select[p];
        offset_next = '0;
        size_next = '0;
        signed_next = 1'b0;
        tag_next = '0;
        for (int b = 0; b < 8; b++) begin
          offset_next = offset_next | ({5{replay_select[p][b]}} & bank_replay_offset[b]);
          size_next = size_next | ({2{replay_select[p][b]}} & bank_replay_size[b]);
          signed_next = signed_next | (replay_select[p][b] & bank_replay_signed[b]);
          tag_next = tag_next | ({6{replay_select[p][b]}} & bank_replay_tag[b]);
        end
      end else if (has_entry[p]) begin
        bank_next = entry_bank[p];
        offset_next = {entry_word[p], entry_byte[p]};
        size_next = entry_size[p];
        signed_next = entry_signed[p];
        tag_next = entry_tag[p];
      end else begin
        bank_next = port_reg_bank[p];
        offset_next = {port_reg_word[p], port_reg_byte[p]};
        size_next = port_reg_size[p];
        signed_next = port_reg_signed[p];
        tag_next = port_reg_tag[p];
      end
      bank_index = '0;
      for (int b = 0; b < 8; b++) begin
        bank_index = bank_index | ({3{bank_next[b]}} & 3'(b));
      end
    end

    l1d_clock_gate u_t_gate (
      .clk         (clk),
      .enable      (candidate),
      .test_enable (scan_en),
      .gated_clk   (t_clk)
    );

    l1d_clock_gate u_c_gate (
      .clk         (clk),
      .enable      (record_valid_t[p]),
      .test_enable (scan_en),
      .gated_clk   (c_clk)
    );

    l1d_clock_gate u_d_gate (
      .clk         (clk),
      .enable      (record_valid_c[p]),
      .test_enable (scan_en),
      .gated_clk   (d_clk)
    );

    l1d_clock_gate u_r_gate (
      .clk         (clk),
      .enable      (record_valid_d[p]),
      .test_enable (scan_en),
      .gated_clk   (r_clk)
    );

    always_ff @(posedge clk) begin
      if (rst_q) begin
        record_valid_t[p] <= 1'b0;
        record_valid_c[p] <= 1'b0;
        record_valid_d[p] <= 1'b0;
        record_valid_r[p] <= 1'b0;
      end else begin
        record_valid_t[p] <= granted;
        record_valid_c[p] <= record_valid_t[p];
        record_valid_d[p] <= record_valid_c[p];
        record_valid_r[p] <= record_valid_d[p];
      end
    end

    always_ff @(posedge t_clk) begin
      fields_t <= {bank_index, offset_next, size_next, signed_next, tag_next};
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row_copy
      logic        copy_clk;
      logic [13:0] copy_reg;

      l1d_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (candidate),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        copy_reg <= {offset_next, size_next, signed_next, tag_next};
      end

      assign request_offset_q[r][p] = copy_reg[13:9];
      assign request_size_q[r][p] = copy_reg[8:7];
      assign request_signed_q[r][p] = copy_reg[6];
      assign request_tag_q[r][p] = copy_reg[5:0];
    end

    always_ff @(posedge c_clk) begin
      fields_c <= fields_t;
    end

    always_ff @(posedge d_clk) begin
      fields_d <= fields_c;
    end

    always_ff @(posedge r_clk) begin
      fields_r <= fields_d;
    end

    assign record_bank_r[p] = fields_r[16:14];
    assign record_word_r[p] = fields_r[13:12];
    assign record_byte_r[p] = fields_r[11:9];
    assign record_size_r[p] = fields_r[8:7];
    assign record_signed_r[p] = fields_r[6];
    assign record_tag_r[p] = fields_r[5:0];
  end

  // Response crossbar
  logic [3:0]       align_valid;
  logic [3:0]       rsp_valid;
  logic [3:0][5:0]  rsp_tag;
  logic [3:0][63:0] rsp_data;

  l1d_response u_response (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .record_valid  (record_valid_r),
    .record_bank   (record_bank_r),
    .record_word   (record_word_r),
    .record_byte   (record_byte_r),
    .record_size   (record_size_r),
    .record_signed (record_signed_r),
    .record_tag    (record_tag_r),
    .line_valid    (bank_line_valid),
    .line_data     (bank_line_data),
    .align_valid   (align_valid),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data)
  );

  assign ld0_rsp_valid = rsp_valid[0];
  assign ld0_rsp_tag = rsp_tag[0];
  assign ld0_rsp_data = rsp_data[0];

  assign ld1_rsp_valid = rsp_valid[1];
  assign ld1_rsp_tag = rsp_tag[1];
  assign ld1_rsp_data = rsp_data[1];

  assign ld2_rsp_valid = rsp_valid[2];
  assign ld2_rsp_tag = rsp_tag[2];
  assign ld2_rsp_data = rsp_data[2];

  assign ld3_rsp_valid = rsp_valid[3];
  assign ld3_rsp_tag = rsp_tag[3];
  assign ld3_rsp_data = rsp_data[3];

  // Events
  // Grant events are counted from the bank request registers and the
  // registered queue writes, one cycle after the grant, to keep them off the
  // grant loop.
  logic [4:0] enter_q;
  logic [2:0] combined_count;
  logic [2:0] entered_count;
  logic [2:0] accepted_count;
  logic [2:0] offer_count;
  logic [2:0] response_count;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      enter_q <= '0;
    end else begin
      enter_q <= enter;
    end
  end

  always_comb begin
    logic [7:0] shared;
    logic [3:0] combined;
    for (int b = 0; b < 8; b++) begin
      shared[b] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        for (int d = c + 1; d < 4; d++) begin
          shared[b] = shared[b] | (request_load_q[b][c] & request_load_q[b][d]);
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      combined[c] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        combined[c] = combined[c] | (request_valid_q[b] & request_load_q[b][c] & shared[b]);
      end
    end
    combined_count = '0;
    accepted_count = '0;
    response_count = '0;
    for (int c = 0; c < 4; c++) begin
      combined_count = combined_count + 3'(combined[c]);
      accepted_count = accepted_count + 3'(accept_load[c]);
      response_count = response_count + 3'(align_valid[c]);
    end
    entered_count = '0;
    for (int p = 0; p < 5; p++) begin
      entered_count = entered_count + 3'(enter_q[p]);
    end
    offer_count = '0;
    for (int b = 0; b < 8; b++) begin
      offer_count = offer_count + 3'(request_valid_q[b] & request_replay_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ev_load_accepted <= '0;
      ev_store_accepted <= 1'b0;
      ev_load_combined <= '0;
      ev_replay_entered <= '0;
      ev_bank_replay <= '0;
      ev_load_response <= '0;
      ev_ready_low <= 1'b0;
    end else begin
      ev_load_accepted <= accepted_count;
      ev_store_accepted <= accept_store;
      ev_load_combined <= combined_count;
      ev_replay_entered <= entered_count;
      ev_bank_replay <= offer_count;
      ev_load_response <= response_count;
      ev_ready_low <= ~rst & ~room;
    end
  end

  assign bk0_req_valid = request_valid_q[0];
  assign bk1_req_valid = request_valid_q[1];
  assign bk2_req_valid = request_valid_q[2];
  assign bk3_req_valid = request_valid_q[3];
  assign bk4_req_valid = request_valid_q[4];
  assign bk5_req_valid = request_valid_q[5];
  assign bk6_req_valid = request_valid_q[6];
  assign bk7_req_valid = request_valid_q[7];

  assign bk0_req_replay = request_replay_q[0];
  assign bk1_req_replay = request_replay_q[1];
  assign bk2_req_replay = request_replay_q[2];
  assign bk3_req_replay = request_replay_q[3];
  assign bk4_req_replay = request_replay_q[4];
  assign bk5_req_replay = request_replay_q[5];
  assign bk6_req_replay = request_replay_q[6];
  assign bk7_req_replay = request_replay_q[7];

  assign bk0_req_store = request_store_q[0];
  assign bk1_req_store = request_store_q[1];
  assign bk2_req_store = request_store_q[2];
  assign bk3_req_store = request_store_q[3];
  assign bk4_req_store = request_store_q[4];
  assign bk5_req_store = request_store_q[5];
  assign bk6_req_store = request_store_q[6];
  assign bk7_req_store = request_store_q[7];

  assign bk0_req_op = 2'b00;
  assign bk1_req_op = 2'b00;
  assign bk2_req_op = 2'b00;
  assign bk3_req_op = 2'b00;
  assign bk4_req_op = 2'b00;
  assign bk5_req_op = 2'b00;
  assign bk6_req_op = 2'b00;
  assign bk7_req_op = 2'b00;

  assign bk0_req_line = request_line_q[0];
  assign bk1_req_line = request_line_q[1];
  assign bk2_req_line = request_line_q[2];
  assign bk3_req_line = request_line_q[3];
  assign bk4_req_line = request_line_q[4];
  assign bk5_req_line = request_line_q[5];
  assign bk6_req_line = request_line_q[6];
  assign bk7_req_line = request_line_q[7];

  assign bk0_req_word = request_word_q[BANK_ROW[0]];
  assign bk1_req_word = request_word_q[BANK_ROW[1]];
  assign bk2_req_word = request_word_q[BANK_ROW[2]];
  assign bk3_req_word = request_word_q[BANK_ROW[3]];
  assign bk4_req_word = request_word_q[BANK_ROW[4]];
  assign bk5_req_word = request_word_q[BANK_ROW[5]];
  assign bk6_req_word = request_word_q[BANK_ROW[6]];
  assign bk7_req_word = request_word_q[BANK_ROW[7]];

  assign bk0_req_load = request_load_q[0];
  assign bk1_req_load = request_load_q[1];
  assign bk2_req_load = request_load_q[2];
  assign bk3_req_load = request_load_q[3];
  assign bk4_req_load = request_load_q[4];
  assign bk5_req_load = request_load_q[5];
  assign bk6_req_load = request_load_q[6];
  assign bk7_req_load = request_load_q[7];

  assign bk0_req_tag = request_tag_q[BANK_ROW[0]];
  assign bk1_req_tag = request_tag_q[BANK_ROW[1]];
  assign bk2_req_tag = request_tag_q[BANK_ROW[2]];
  assign bk3_req_tag = request_tag_q[BANK_ROW[3]];
  assign bk4_req_tag = request_tag_q[BANK_ROW[4]];
  assign bk5_req_tag = request_tag_q[BANK_ROW[5]];
  assign bk6_req_tag = request_tag_q[BANK_ROW[6]];
  assign bk7_req_tag = request_tag_q[BANK_ROW[7]];

  assign bk0_req_offset = request_offset_q[BANK_ROW[0]];
  assign bk1_req_offset = request_offset_q[BANK_ROW[1]];
  assign bk2_req_offset = request_offset_q[BANK_ROW[2]];
  assign bk3_req_offset = request_offset_q[BANK_ROW[3]];
  assign bk4_req_offset = request_offset_q[BANK_ROW[4]];
  assign bk5_req_offset = request_offset_q[BANK_ROW[5]];
  assign bk6_req_offset = request_offset_q[BANK_ROW[6]];
  assign bk7_req_offset = request_offset_q[BANK_ROW[7]];

  assign bk0_req_size = request_size_q[BANK_ROW[0]];
  assign bk1_req_size = request_size_q[BANK_ROW[1]];
  assign bk2_req_size = request_size_q[BANK_ROW[2]];
  assign bk3_req_size = request_size_q[BANK_ROW[3]];
  assign bk4_req_size = request_size_q[BANK_ROW[4]];
  assign bk5_req_size = request_size_q[BANK_ROW[5]];
  assign bk6_req_size = request_size_q[BANK_ROW[6]];
  assign bk7_req_size = request_size_q[BANK_ROW[7]];

  assign bk0_req_signed = request_signed_q[BANK_ROW[0]];
  assign bk1_req_signed = request_signed_q[BANK_ROW[1]];
  assign bk2_req_signed = request_signed_q[BANK_ROW[2]];
  assign bk3_req_signed = request_signed_q[BANK_ROW[3]];
  assign bk4_req_signed = request_signed_q[BANK_ROW[4]];
  assign bk5_req_signed = request_signed_q[BANK_ROW[5]];
  assign bk6_req_signed = request_signed_q[BANK_ROW[6]];
  assign bk7_req_signed = request_signed_q[BANK_ROW[7]];

  assign bk0_req_data = request_data_q[BANK_ROW[0]];
  assign bk1_req_data = request_data_q[BANK_ROW[1]];
  assign bk2_req_data = request_data_q[BANK_ROW[2]];
  assign bk3_req_data = request_data_q[BANK_ROW[3]];
  assign bk4_req_data = request_data_q[BANK_ROW[4]];
  assign bk5_req_data = request_data_q[BANK_ROW[5]];
  assign bk6_req_data = request_data_q[BANK_ROW[6]];
  assign bk7_req_data = request_data_q[BANK_ROW[7]];

  assign bk0_req_mask = request_mask_q[BANK_ROW[0]];
  assign bk1_req_mask = request_mask_q[BANK_ROW[1]];
  assign bk2_req_mask = request_mask_q[BANK_ROW[2]];
  assign bk3_req_mask = request_mask_q[BANK_ROW[3]];
  assign bk4_req_mask = request_mask_q[BANK_ROW[4]];
  assign bk5_req_mask = request_mask_q[BANK_ROW[5]];
  assign bk6_req_mask = request_mask_q[BANK_ROW[6]];
  assign bk7_req_mask = request_mask_q[BANK_ROW[7]];

endmodule
