// L2 request arbiter of a slice
//
// The two banks take turns onto one registered valid/ready channel. A bank
// shows one request at a time and only drops it once accepted here, so each
// bank's requests leave in its own order.
module l1d_slice_l2_arbiter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [1:0]   bank_valid,
  input  logic [1:0]   bank_write,
  input  logic [47:0]  bank_line,
  input  logic [1:0]   bank_buffer,
  input  logic [511:0] bank_data,
  output logic [1:0]   bank_accept,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [23:0]  l2_req_line,
  output logic         l2_req_bank,
  output logic         l2_req_buffer,
  output logic [255:0] l2_req_data
);

  logic take;
  logic prefer_bank1;
  logic pick;
  logic load;
  logic request_clock;

  // Output register free or leaving this cycle
  assign take = ~l2_req_valid | l2_req_ready;

  // Round robin between the banks
  assign pick = bank_valid[1] & (prefer_bank1 | ~bank_valid[0]);
  assign load = take & (|bank_valid);
  assign bank_accept[0] = load & ~pick;
  assign bank_accept[1] = load & pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_req_valid <= 1'b0;
      prefer_bank1 <= 1'b0;
      l2_req_write <= 1'b0;
      l2_req_bank <= 1'b0;
      l2_req_buffer <= 1'b0;
    end else begin
      if (take) begin
        l2_req_valid <= |bank_valid;
      end
      if (load) begin
        prefer_bank1 <= ~pick;
        l2_req_write <= bank_write[pick];
        l2_req_bank <= pick;
        l2_req_buffer <= bank_buffer[pick];
      end
    end
  end

  l1d_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  // Reads carry zero data
  always_ff @(posedge request_clock) begin
    l2_req_line <= bank_line[24 * pick +: 24];
    l2_req_data <= bank_write[pick] ? bank_data[256 * pick +: 256] : '0;
  end

endmodule
