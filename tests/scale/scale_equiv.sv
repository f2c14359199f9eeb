module scale_equiv (
  input  logic        clk,
  input  logic [22:0] sum,
  input  logic [15:0] factor,
  input  logic [8:0]  reference_offset,
  input  logic [8:0]  element_offset,
  output logic [15:0] reference_result,
  output logic [15:0] element_result
);

  hru_scale_element_reference u_reference (
    .clk    (clk),
    .sum    (sum),
    .factor (factor),
    .offset (reference_offset),
    .result (reference_result)
  );

  hru_scale_element u_element (
    .clk    (clk),
    .sum    (sum),
    .factor (factor),
    .offset (element_offset),
    .result (element_result)
  );

endmodule
