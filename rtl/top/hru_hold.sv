module hru_hold (
  input  logic clk,
  input  logic rst,
  input  logic almost_full,
  output logic hold
);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= almost_full;
    end
  end

endmodule
