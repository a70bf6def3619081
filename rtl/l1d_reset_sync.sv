// Reset synchronizer with test bypass
module l1d_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n;
    stage2 <= stage1;
  end

  // Scan takes the reset straight from the pin so that it stays controllable.
  assign reset = test_mode ? ~reset_n : stage2;

endmodule
