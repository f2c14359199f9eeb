module hru_scale_element (
  input  logic        clk,
  input  logic [22:0] sum,
  input  logic [15:0] factor,
  input  logic [8:0]  offset,
  output logic [15:0] result
);

  logic        negative1;
  logic        zero1;
  logic [21:0] magnitude1;

  logic        negative2;
  logic        zero2;
  logic [25:0] partial2 [4];

  logic        negative3;
  logic        zero3;
  logic [29:0] half3 [2];

  logic        negative4;
  logic        zero4;
  logic [37:0] product4;

  logic        negative5;
  logic        zero5;
  logic [37:0] product5;
  logic [4:0]  shift5;
  logic [4:0]  lead_zeros;

  logic [37:0] normalized;
  logic        negative6;
  logic        zero6;
  logic [6:0]  mantissa6;
  logic        guard6;
  logic        sticky6;
  logic signed [9:0] exponent6;

  logic        round_up;
  logic [7:0]  rounded;
  logic signed [9:0] exponent_final;

  // magnitude
  always_ff @(posedge clk) begin
    negative1 <= sum[22];
    zero1 <= sum == 23'd0;
    magnitude1 <= sum[22] ? 22'(-sum) : sum[21:0];
  end

  // multiply by the factor in three stages
  always_ff @(posedge clk) begin
    negative2 <= negative1;
    zero2 <= zero1;
    for (int j = 0; j < 4; j++) begin
      partial2[j] <= 26'(magnitude1) * 26'(factor[4 * j +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    negative3 <= negative2;
    zero3 <= zero2;
    half3[0] <= 30'(partial2[0]) + {partial2[1], 4'b0000};
    half3[1] <= 30'(partial2[2]) + {partial2[3], 4'b0000};
  end

  always_ff @(posedge clk) begin
    negative4 <= negative3;
    zero4 <= zero3;
    product4 <= 38'(half3[0]) + {half3[1], 8'b00000000};
  end

  // leading one
  // only bits 37 to 15 are searched, because every factor has its top bit
  // set and a nonzero product is therefore at least 2^15
  always_comb begin
    lead_zeros = 5'd22;
    for (int i = 15; i < 38; i++) begin
      if (product4[i]) begin
        lead_zeros = 5'(37 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    negative5 <= negative4;
    zero5 <= zero4;
    product5 <= product4;
    shift5 <= lead_zeros;
  end

  // normalize
  assign normalized = product5 << shift5;

  always_ff @(posedge clk) begin
    negative6 <= negative5;
    zero6 <= zero5;
    mantissa6 <= normalized[36:30];
    guard6 <= normalized[29];
    sticky6 <= |normalized[28:0];
    exponent6 <= signed'({1'b0, offset}) - signed'({5'b00000, shift5});
  end

  // round to nearest even and pack
  assign round_up = guard6 && (sticky6 || mantissa6[0]);
  assign rounded = {1'b0, mantissa6} + 8'(round_up);
  assign exponent_final = exponent6 + signed'({9'd0, rounded[7]});

  always_ff @(posedge clk) begin
    if (zero6) begin
      result <= 16'h0000;
    end else if (exponent_final >= 10'sd255) begin
      result <= {negative6, 8'hff, 7'h00};
    end else if (exponent_final <= 10'sd0) begin
      result <= {negative6, 15'h0000};
    end else begin
      result <= {negative6, exponent_final[7:0], rounded[6:0]};
    end
  end

endmodule
