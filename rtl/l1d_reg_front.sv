// Register port front end on clk_reg
module l1d_reg_front (
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        scan_en,

  // host handshake
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_word,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // toward the core clock
  output logic        request,
  output logic        command_write,
  output logic [5:0]  command_word,
  output logic [31:0] command_wdata,
  input  logic        answer_sync,
  input  logic [31:0] answer_rdata
);

  logic start;
  logic answer_rise;

  // A new request waits until the previous answer has gone, so the core side
  // always sees the request level fall between two transfers.
  assign start = !rst_reg && !request && reg_req && !answer_sync;
  assign answer_rise = request && answer_sync && !reg_ack;

  // Request level
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      request <= 1'b0;
    end else if (request) begin
      request <= reg_req;
    end else begin
      request <= start;
    end
  end

  // Command words, held while the request is up
  logic command_clk;

  l1d_clock_gate u_command_gate (
    .clk         (clk_reg),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= reg_write;
    command_word <= reg_word;
    command_wdata <= reg_wdata;
  end

  // Acknowledge
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= answer_sync && (reg_ack || request);
    end
  end

  // Read data, taken on the answer's rising edge
  logic rdata_clk;

  l1d_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (answer_rise || rst_reg),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst_reg) begin
      reg_rdata <= 32'b0;
    end else begin
      reg_rdata <= answer_rdata;
    end
  end

endmodule
