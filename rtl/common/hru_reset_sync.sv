module hru_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // assertion and release are both synchronous: every register behind this
  // takes the reset as a synchronous input, since no scan flop has an
  // asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n;
    stage2 <= stage1;
  end

  // in test the pin drives the reset directly, so scan controls it
  assign reset = test_mode ? ~reset_n : stage2;

endmodule
