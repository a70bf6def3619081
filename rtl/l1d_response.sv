// Response path of one load port
//
// In R the slot record names the bank and word that serve this port; the word
// is taken from that bank's line bus when the bank reports a hit. In X the
// word is shifted to the load's byte offset and sign- or zero-extended by size
// into the response register.
module l1d_response (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                record_valid,
  input  logic [2:0]          record_bank,
  input  logic [1:0]          record_word,
  input  logic [2:0]          record_byte,
  input  logic [1:0]          record_size,
  input  logic                record_signed,
  input  logic [5:0]          record_tag,

  input  logic [7:0]          line_valid,
  input  logic [7:0][255:0]   line_data,

  output logic                align_valid,
  output logic                rsp_valid,
  output logic [5:0]          rsp_tag,
  output logic [63:0]         rsp_data
);

  // R: word selection
  logic [7:0]  bank_select;
  logic [3:0]  word_select;
  logic        hit;
  logic [63:0] word;

  always_comb begin
    bank_select = 8'b1 << record_bank;
    word_select = 4'b1 << record_word;
    hit = record_valid & |(bank_select & line_valid);
    word = '0;
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 4; w++) begin
        word = word | ({64{bank_select[b] & word_select[w]}} & line_data[b][64 * w +: 64]);
      end
    end
  end

  logic [5:0]  align_tag;
  logic [2:0]  align_byte;
  logic [1:0]  align_size;
  logic        align_signed;
  logic [63:0] align_word;
  logic        word_clk;

  l1d_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (hit),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= hit;
    end
  end

  always_ff @(posedge word_clk) begin
    align_tag <= record_tag;
    align_byte <= record_byte;
    align_size <= record_size;
    align_signed <= record_signed;
    align_word <= word;
  end

  // X: alignment and extension
  // The byte offset is aligned to the size at the port register, so byte k of
  // the result only ever comes from the bytes that an aligned offset reaches.
  logic [7:0][7:0] bytes_in;
  logic [7:0]      byte0;
  logic [7:0]      byte1;
  logic [7:0]      byte2;
  logic [7:0]      byte3;
  logic            sign;
  logic [63:0]     result;

  always_comb begin
    bytes_in = align_word;
    byte0 = bytes_in[align_byte];
    byte1 = bytes_in[{align_byte[2:1], 1'b1}];
    byte2 = bytes_in[{align_byte[2], 2'b10}];
    byte3 = bytes_in[{align_byte[2], 2'b11}];
    case (align_size)
      2'd0: begin
        sign = align_signed & byte0[7];
        result = {{56{sign}}, byte0};
      end
      2'd1: begin
        sign = align_signed & byte1[7];
        result = {{48{sign}}, byte1, byte0};
      end
      2'd2: begin
        sign = align_signed & byte3[7];
        result = {{32{sign}}, byte3, byte2, byte1, byte0};
      end
      default: begin
        sign = 1'b0;
        result = align_word;
      end
    endcase
  end

  logic data_clk;

  l1d_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= align_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    rsp_tag <= align_tag;
    rsp_data <= result;
  end

endmodule
