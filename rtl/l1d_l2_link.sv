// L2 link: slice request FIFOs, credited request channel, fill return
//
// Each slice pushes its L2 requests into its own FIFO, and a round-robin
// arbiter sends one head per cycle while a credit is left, so every slice keeps
// its issue order. The heads reach the request register through a chain of
// 2:1 selects, west (slices 0 and 1) and east (slices 3 and 2), so that the
// south channel carries one request bus at any point. A read marks its id
// outstanding until the fill returns, and a fill for an id with no read
// outstanding is dropped and counted as an error. Each pair of slices has its
// own fill register.
module l1d_l2_link
  import l1d_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // slice request channels, slice s in field s
  input  logic [3:0]    slice_req_valid,
  output logic [3:0]    slice_req_ready,
  input  logic [3:0]    slice_req_write,
  input  logic [95:0]   slice_req_line,
  input  logic [3:0]    slice_req_bank,
  input  logic [3:0]    slice_req_buffer,
  input  logic [1023:0] slice_req_data,

  // fill broadcast, pair p (slices 2p and 2p+1) in field p
  output logic [3:0]    fill_valid,
  output logic [1:0]    fill_bank,
  output logic [1:0]    fill_buffer,
  output logic [511:0]  fill_data,

  // L2 pins
  output logic          l2_req_valid,
  output logic          l2_req_write,
  output logic [26:0]   l2_req_addr,
  output logic [3:0]    l2_req_id,
  output logic [255:0]  l2_req_data,
  input  logic          l2_req_credit,
  input  logic          l2_fill_valid,
  input  logic [3:0]    l2_fill_id,
  input  logic [255:0]  l2_fill_data,

  // events
  output logic          ev_read_sent,
  output logic          ev_evict_sent,
  output logic          ev_fill_accepted,
  output logic [1:0]    ev_protocol_error,
  output logic          ev_credit_wait
);

  localparam int FIFO_DEPTH = 2;
  localparam int ENTRY_WIDTH = 283;
  localparam int CREDIT_WIDTH = $clog2(L2_CREDITS + 1);

  logic [3:0]                    head_valid;
  logic [3:0]                    head_pop;
  logic [3:0][ENTRY_WIDTH-1:0]   head_entry;
  logic [3:0]                    head_write;
  logic [3:0][23:0]              head_line;
  logic [3:0]                    head_bank;
  logic [3:0]                    head_buffer;
  logic [3:0][255:0]             head_data;

  // Slice FIFOs
  for (genvar s = 0; s < 4; s++) begin : gen_slice
    l1d_l2_fifo #(
      .DEPTH (FIFO_DEPTH),
      .WIDTH (ENTRY_WIDTH)
    ) u_fifo (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push_valid (slice_req_valid[s]),
      .push_ready (slice_req_ready[s]),
      .push_data  ({slice_req_write[s], slice_req_line[24*s+23:24*s], slice_req_bank[s], slice_req_buffer[s], slice_req_data[256*s+255:256*s]}),
      .pop        (head_pop[s]),
      .head_valid (head_valid[s]),
      .head_data  (head_entry[s])
    );

    assign head_write[s] = head_entry[s][282];
    assign head_line[s] = head_entry[s][281:258];
    assign head_bank[s] = head_entry[s][257];
    assign head_buffer[s] = head_entry[s][256];
    assign head_data[s] = head_entry[s][255:0];
  end

  // Round-robin arbitration
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic [CREDIT_WIDTH-1:0] credit_count_next;
  logic                    credit_available;
  logic [1:0]              priority_slice;
  logic                    send;
  logic [1:0]              grant_slice;
  logic [3:0]              grant;

  always_comb begin
    grant_slice = priority_slice;
    for (int i = 3; i >= 0; i--) begin
      if (head_valid[2'(priority_slice + 2'(i))]) begin
        grant_slice = 2'(priority_slice + 2'(i));
      end
    end
  end

  assign send = (head_valid != 4'b0) && credit_available;

  always_comb begin
    grant = 4'b0;
    grant[grant_slice] = send;
  end

  assign head_pop = grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_slice <= 2'd0;
    end else if (send) begin
      priority_slice <= grant_slice + 2'd1;
    end
  end

  // Request selection
  // The select chain follows the slices' order along the south channel. A
  // read sends zero data.
  logic [ENTRY_WIDTH-1:0] west_entry;
  logic [ENTRY_WIDTH-1:0] east_entry;
  logic [ENTRY_WIDTH-1:0] send_entry;
  logic         send_write;
  logic [23:0]  send_line;
  logic         send_bank;
  logic         send_buffer;
  logic [255:0] send_data;

  assign west_entry = grant[1] ? head_entry[1] : head_entry[0];
  assign east_entry = grant[2] ? head_entry[2] : head_entry[3];
  assign send_entry = grant_slice[1] ? east_entry : west_entry;

  // The write bit is taken from the grant, so that it is 0 rather than unknown when nothing is sent.
  always_comb begin
    send_write = 1'b0;
    for (int s = 0; s < 4; s++) begin
      send_write = send_write | (grant[s] & head_write[s]);
    end
  end
  assign send_line = send_entry[281:258];
  assign send_bank = send_entry[257];
  assign send_buffer = send_entry[256];
  assign send_data = {256{send_write}} & send_entry[255:0];

  // Request register
  logic request_clk;

  l1d_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    l2_req_write <= send_write;
    l2_req_addr <= {send_line, grant_slice, send_bank};
    l2_req_id <= {grant_slice, send_bank, send_buffer};
    l2_req_data <= send_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= send;
    end
  end

  // Credits
  logic credit_excess;
  logic credit_taken;

  // A credit is returned only for a request already seen by L2, so a pulse
  // while every credit is here is an error even if a request leaves now.
  assign credit_excess = l2_req_credit && (credit_count == CREDIT_WIDTH'(L2_CREDITS));
  assign credit_taken = l2_req_credit && !credit_excess;

  assign credit_count_next = credit_count + CREDIT_WIDTH'(credit_taken) - CREDIT_WIDTH'(send);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= CREDIT_WIDTH'(L2_CREDITS);
      credit_available <= 1'b1;
    end else begin
      credit_count <= credit_count_next;
      credit_available <= (credit_count_next != '0);
    end
  end

  // Outstanding reads
  logic [15:0] outstanding;
  logic        fill_known;
  logic        fill_unknown;
  logic [15:0] read_set;
  logic [15:0] fill_clear;
  logic [3:0]  send_id;

  assign send_id = {grant_slice, send_bank, send_buffer};
  assign fill_known = l2_fill_valid && outstanding[l2_fill_id];
  assign fill_unknown = l2_fill_valid && !outstanding[l2_fill_id];

  always_comb begin
    read_set = 16'b0;
    read_set[send_id] = send && !send_write;
    fill_clear = 16'b0;
    fill_clear[l2_fill_id] = fill_known;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 16'b0;
    end else begin
      outstanding <= (outstanding & ~fill_clear) | read_set;
    end
  end

  // Fill registers, one per pair of slices
  for (genvar p = 0; p < 2; p++) begin : gen_pair
    logic pair_fill;
    logic fill_clk;

    assign pair_fill = l2_fill_valid & (l2_fill_id[3] == 1'(p));

    l1d_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (pair_fill),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill_bank[p] <= l2_fill_id[1];
      fill_buffer[p] <= l2_fill_id[0];
      fill_data[256*p+255:256*p] <= l2_fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 4'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        fill_valid[s] <= fill_known && (l2_fill_id[3:2] == 2'(s));
      end
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_protocol_error <= 2'd0;
      ev_credit_wait <= 1'b0;
    end else begin
      ev_protocol_error <= 2'(fill_unknown) + 2'(credit_excess);
      ev_credit_wait <= !credit_available && (head_valid != 4'b0);
    end
  end

  assign ev_read_sent = l2_req_valid & ~l2_req_write;
  assign ev_evict_sent = l2_req_valid & l2_req_write;
  assign ev_fill_accepted = |fill_valid;

endmodule
