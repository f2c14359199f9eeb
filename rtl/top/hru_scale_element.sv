module hru_scale_element (
  input  logic        clk,
  input  logic [22:0] sum,
  input  logic [15:0] factor,
  input  logic [8:0]  offset,
  output logic [15:0] result
);

  logic [21:0] magnitude;
  logic [4:0]  lead_zeros;

  logic        negative1;
  logic [21:0] normalized1;
  logic [4:0]  shift1;
  logic [15:0] factor1;

  logic [15:0][37:0] partials;
  logic [1:0][37:0]  rows;
  logic [6:0]  group_generate;
  logic [6:0]  group_propagate;
  logic [4:0]  magnitude_trailing;
  logic [4:0]  factor_trailing;

  logic        negative2;
  logic        zero2;
  logic [9:0]  high_sum2;
  logic [9:0]  high_carry2;
  logic [6:0]  carry_generate2;
  logic [6:0]  carry_propagate2;
  logic        sticky2;
  logic [4:0]  shift2;

  logic        low_carry;
  logic [9:0]  high;
  logic        top;
  logic [6:0]  mantissa;
  logic        guard;
  logic        sticky;

  logic        negative3;
  logic        zero3;
  logic [6:0]  mantissa3;
  logic        round3;
  logic [4:0]  shift3;

  logic [7:0]  rounded;
  logic signed [9:0] exponent;

  // magnitude, normalized to bit 21
  // A sum of -2^22 wraps to a magnitude of 0 that is not flagged as zero, and
  // the released element shifts it by 22. The count stops at bit 1, so that
  // it gets 21 here and one more for the product's clear top bit.
  assign magnitude = sum[22] ? 22'(-sum) : sum[21:0];

  always_comb begin
    lead_zeros = 5'd21;
    for (int i = 1; i < 22; i++) begin
      if (magnitude[i]) begin
        lead_zeros = 5'(21 - i);
      end
    end
  end

  // Each element registers its own copy of the factor, so that no register
  // drives the partial products of all eight elements.
  always_ff @(posedge clk) begin
    negative1 <= sum[22];
    normalized1 <= magnitude << lead_zeros;
    shift1 <= lead_zeros;
    factor1 <= factor;
  end

  // partial products to two rows
  for (genvar j = 0; j < 16; j++) begin : gen_partial
    assign partials[j] = 38'(normalized1 & {22{factor1[j]}}) << j;
  end

  lane_carry_save #(
    .INPUTS  (16),
    .OUTPUTS (2),
    .WIDTH   (38)
  ) u_partials (
    .operands (partials),
    .results  (rows)
  );

  // bits below 28
  // The product's leading one is at bit 37 or 36, so only bits 37 to 28 are
  // kept as rows. Below them only the carry into bit 28 is needed, kept as the
  // generate and propagate of groups of four bits, and whether any bit is set,
  // which the trailing zeros of the two factors give without a sum.
  for (genvar g = 0; g < 7; g++) begin : gen_group
    logic [4:0] group_sum;

    assign group_sum = 5'(rows[0][4 * g +: 4]) + 5'(rows[1][4 * g +: 4]);
    assign group_generate[g] = group_sum[4];
    assign group_propagate[g] = &(rows[0][4 * g +: 4] ^ rows[1][4 * g +: 4]);
  end

  // A zero magnitude counts as 28 trailing zeros, which clears the sticky bit.
  always_comb begin
    magnitude_trailing = 5'd28;
    for (int i = 21; i >= 0; i--) begin
      if (normalized1[i]) begin
        magnitude_trailing = 5'(i);
      end
    end
    factor_trailing = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (factor1[i]) begin
        factor_trailing = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    negative2 <= negative1;
    zero2 <= !normalized1[21] && !negative1;
    high_sum2 <= rows[0][37:28];
    high_carry2 <= rows[1][37:28];
    carry_generate2 <= group_generate;
    carry_propagate2 <= group_propagate;
    sticky2 <= 6'(magnitude_trailing) + 6'(factor_trailing) < 6'd28;
    shift2 <= shift1;
  end

  // add, then normalize by the product's top bit
  always_comb begin
    low_carry = 1'b0;
    for (int g = 0; g < 7; g++) begin
      low_carry = carry_generate2[g] || (carry_propagate2[g] && low_carry);
    end
  end

  assign high = high_sum2 + high_carry2 + 10'(low_carry);
  assign top = high[9];
  assign mantissa = top ? high[8:2] : high[7:1];
  assign guard = top ? high[1] : high[0];
  assign sticky = sticky2 || (top && high[0]);

  always_ff @(posedge clk) begin
    negative3 <= negative2;
    zero3 <= zero2;
    mantissa3 <= mantissa;
    round3 <= guard && (sticky || mantissa[0]);
    shift3 <= shift2 + 5'(!top);
  end

  // round to nearest even and pack
  assign rounded = {1'b0, mantissa3} + 8'(round3);
  assign exponent = signed'({1'b0, offset}) - signed'({5'b00000, shift3}) + signed'({9'd0, rounded[7]});

  always_ff @(posedge clk) begin
    if (zero3) begin
      result <= 16'h0000;
    end else if (exponent >= 10'sd255) begin
      result <= {negative3, 8'hff, 7'h00};
    end else if (exponent <= 10'sd0) begin
      result <= {negative3, 15'h0000};
    end else begin
      result <= {negative3, exponent[7:0], rounded[6:0]};
    end
  end

endmodule
