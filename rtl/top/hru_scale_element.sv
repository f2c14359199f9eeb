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
  logic [15:0] factor1;

  logic        negative2;
  logic        zero2;
  logic [23:0] partial2 [8];

  logic        negative3;
  logic        zero3;
  logic [25:0] quarter3 [4];

  logic        negative4;
  logic        zero4;
  logic [29:0] half4 [2];

  logic        negative5;
  logic        zero5;
  logic [37:0] product5;

  logic        negative6;
  logic        zero6;
  logic [37:0] product6;
  logic [4:0]  shift6;
  logic [4:0]  lead_zeros;

  logic [37:0] normalized;
  logic        negative7;
  logic        zero7;
  logic [6:0]  mantissa7;
  logic        guard7;
  logic        sticky7;
  logic signed [9:0] exponent7;

  logic        round_up;
  logic [7:0]  rounded;
  logic signed [9:0] exponent_final;

  // magnitude and factor
  // Each element registers its own copy of the factor, so that no register
  // drives the partial products of all eight elements.
  always_ff @(posedge clk) begin
    negative1 <= sum[22];
    zero1 <= sum == 23'd0;
    magnitude1 <= sum[22] ? 22'(-sum) : sum[21:0];
    factor1 <= factor;
  end

  // multiply by the factor in four stages, two factor bits a partial product
  always_ff @(posedge clk) begin
    negative2 <= negative1;
    zero2 <= zero1;
    for (int j = 0; j < 8; j++) begin
      partial2[j] <= 24'(magnitude1) * 24'(factor1[2 * j +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    negative3 <= negative2;
    zero3 <= zero2;
    for (int j = 0; j < 4; j++) begin
      quarter3[j] <= 26'(partial2[2 * j]) + {partial2[2 * j + 1], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    negative4 <= negative3;
    zero4 <= zero3;
    half4[0] <= 30'(quarter3[0]) + {quarter3[1], 4'b0000};
    half4[1] <= 30'(quarter3[2]) + {quarter3[3], 4'b0000};
  end

  always_ff @(posedge clk) begin
    negative5 <= negative4;
    zero5 <= zero4;
    product5 <= 38'(half4[0]) + {half4[1], 8'b00000000};
  end

  // leading one
  // only bits 37 to 15 are searched, because every factor has its top bit
  // set and a nonzero product is therefore at least 2^15
  always_comb begin
    lead_zeros = 5'd22;
    for (int i = 15; i < 38; i++) begin
      if (product5[i]) begin
        lead_zeros = 5'(37 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    negative6 <= negative5;
    zero6 <= zero5;
    product6 <= product5;
    shift6 <= lead_zeros;
  end

  // normalize
  assign normalized = product6 << shift6;

  always_ff @(posedge clk) begin
    negative7 <= negative6;
    zero7 <= zero6;
    mantissa7 <= normalized[36:30];
    guard7 <= normalized[29];
    sticky7 <= |normalized[28:0];
    exponent7 <= signed'({1'b0, offset}) - signed'({5'b00000, shift6});
  end

  // round to nearest even and pack
  assign round_up = guard7 && (sticky7 || mantissa7[0]);
  assign rounded = {1'b0, mantissa7} + 8'(round_up);
  assign exponent_final = exponent7 + signed'({9'd0, rounded[7]});

  always_ff @(posedge clk) begin
    if (zero7) begin
      result <= 16'h0000;
    end else if (exponent_final >= 10'sd255) begin
      result <= {negative7, 8'hff, 7'h00};
    end else if (exponent_final <= 10'sd0) begin
      result <= {negative7, 15'h0000};
    end else begin
      result <= {negative7, exponent_final[7:0], rounded[6:0]};
    end
  end

endmodule
