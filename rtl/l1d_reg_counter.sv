// Event counter, 32 bits, wrapping
module l1d_reg_counter #(
  parameter int INCREMENT_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       enable,
  input  logic [INCREMENT_WIDTH-1:0] increment,
  output logic [31:0]                value
);

  logic load;
  logic counter_clk;

  assign load = rst || clear || (enable && (increment != '0));

  l1d_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst || clear) begin
      value <= 32'b0;
    end else begin
      value <= value + 32'(increment);
    end
  end

endmodule
