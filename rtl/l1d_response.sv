// Response crossbar of the four load ports
//
// In R each slot record names the bank and word that serve its port. Every
// bank selects each port's word beside its own line bus pins, and a chain of
// muxes up the side edges picks the port's bank row by row, so only 64-bit
// words run the height of the block, never the line buses. In X the word is
// shifted to the load's byte offset and sign- or zero-extended by size into
// the response register.
module l1d_response (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [3:0]          record_valid,
  input  logic [3:0][2:0]     record_bank,
  input  logic [3:0][1:0]     record_word,
  input  logic [3:0][2:0]     record_byte,
  input  logic [3:0][1:0]     record_size,
  input  logic [3:0]          record_signed,
  input  logic [3:0][5:0]     record_tag,

  input  logic [7:0]          line_valid,
  input  logic [7:0][255:0]   line_data,

  output logic [3:0]          align_valid,
  output logic [3:0]          rsp_valid,
  output logic [3:0][5:0]     rsp_tag,
  output logic [3:0][63:0]    rsp_data
);

  // Bank order along the side edges
  // Banks 0 to 3 enter on the west edge and 4 to 7 on the east edge, in four
  // rows from the bottom (3 and 5, 1 and 7, 0 and 6, 2 and 4). Ports 0 and 1
  // leave at the top of the west edge and ports 2 and 3 at the top of the east
  // edge.
  localparam int ROWS = 4;
  localparam logic [ROWS-1:0][2:0] WEST_BANK = {3'd2, 3'd0, 3'd1, 3'd3};
  localparam logic [ROWS-1:0][2:0] EAST_BANK = {3'd4, 3'd6, 3'd7, 3'd5};

  // R: word selection beside each bank
  // The selected words and the row outputs below are kept nets. Without them
  // synthesis flattens the whole selection into one wide AND-OR per bit, which
  // gathers all eight line buses in one place, the wiring this chain avoids.
  logic [7:0][3:0][63:0] bank_word;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar p = 0; p < 4; p++) begin : g_port
      (* keep *) logic [63:0] selected;

      assign selected = line_data[b][64 * record_word[p] +: 64];
      assign bank_word[b][p] = selected;
    end
  end

  // R: bank selection, row by row up the edge
  // Each row passes on its own word when it holds the port's bank and the
  // word from below otherwise, and the bottom row has no choice to make.
  logic [3:0][ROWS-1:0][63:0] row_sum;
  logic [3:0][63:0]           word;

  for (genvar p = 0; p < 4; p++) begin : g_chain
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic [63:0]            row_word;
      (* keep *) logic [63:0] row_out;

      assign row_word = record_bank[p][2] ? bank_word[EAST_BANK[r]][p] : bank_word[WEST_BANK[r]][p];

      if (r == 0) begin : g_bottom
        assign row_out = row_word;
      end else begin : g_upper
        logic row_hit;

        assign row_hit = (record_bank[p] == WEST_BANK[r]) | (record_bank[p] == EAST_BANK[r]);
        assign row_out = row_hit ? row_word : row_sum[p][r - 1];
      end

      assign row_sum[p][r] = row_out;
    end

    assign word[p] = row_sum[p][ROWS - 1];
  end

  // R and X registers of each port
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic        hit;
    logic        align_reg;
    logic [5:0]  align_tag;
    logic [2:0]  align_byte;
    logic [1:0]  align_size;
    logic        align_signed;
    logic [63:0] align_word;
    logic        word_clk;

    assign hit = record_valid[p] & line_valid[record_bank[p]];

    l1d_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        align_reg <= 1'b0;
      end else begin
        align_reg <= hit;
      end
    end

    always_ff @(posedge word_clk) begin
      align_tag <= record_tag[p];
      align_byte <= record_byte[p];
      align_size <= record_size[p];
      align_signed <= record_signed[p];
      align_word <= word[p];
    end

    // X: alignment and extension
    // The byte offset is aligned to the size at the port register, so byte k
    // of the result only ever comes from the bytes that an aligned offset
    // reaches.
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

    logic        data_clk;
    logic        valid_reg;
    logic [5:0]  tag_reg;
    logic [63:0] data_reg;

    l1d_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (align_reg),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_reg <= 1'b0;
      end else begin
        valid_reg <= align_reg;
      end
    end

    always_ff @(posedge data_clk) begin
      tag_reg <= align_tag;
      data_reg <= result;
    end

    assign align_valid[p] = align_reg;
    assign rsp_valid[p] = valid_reg;
    assign rsp_tag[p] = tag_reg;
    assign rsp_data[p] = data_reg;
  end

endmodule
