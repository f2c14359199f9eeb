module hru_scale (
  input  logic             clk,
  input  logic             rst,
  input  logic             tile_valid,
  input  logic             tile_last,
  input  logic [13:0]      tile_desc,
  input  logic [7:0][22:0] tile_sums,
  output logic             result_valid,
  output logic             result_last,
  output logic [127:0]     result_data,
  output logic             busy
);

  logic [1:0]  desc_m;
  logic [3:0]  desc_k;
  logic [7:0]  desc_exp;
  logic [15:0] factor;
  logic [3:0]  factor_exponent;
  logic [8:0]  offset;

  logic [4:1]  valid;
  logic [4:1]  last;
  logic [8:0]  offset_stage [1:3];

  assign desc_m = tile_desc[13:12];
  assign desc_k = tile_desc[11:8];
  assign desc_exp = tile_desc[7:0];

  // factor 1/sqrt(m * 2^(k mod 2)) as a mantissa and 15 plus its exponent
  always_comb begin
    case ({desc_m, desc_k[0]})
      3'b000: begin
        factor = 16'h8000;
        factor_exponent = 4'd15;
      end
      3'b001: begin
        factor = 16'hb505;
        factor_exponent = 4'd14;
      end
      3'b010: begin
        factor = 16'h93cd;
        factor_exponent = 4'd13;
      end
      3'b011: begin
        factor = 16'hd106;
        factor_exponent = 4'd12;
      end
      3'b100: begin
        factor = 16'he4f9;
        factor_exponent = 4'd12;
      end
      3'b101: begin
        factor = 16'ha1e9;
        factor_exponent = 4'd12;
      end
      3'b110: begin
        factor = 16'hc185;
        factor_exponent = 4'd12;
      end
      default: begin
        factor = 16'h88d6;
        factor_exponent = 4'd12;
      end
    endcase
  end

  // exponent of a product whose leading one is at bit 37, before rounding
  assign offset = 9'(desc_exp) + 9'(factor_exponent) - 9'(desc_k[3:1]);

  // control pipeline
  // The elements take four cycles and read the offset in their last.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[3:1], tile_valid};
      last <= {last[3:1], tile_last};
    end
  end

  always_ff @(posedge clk) begin
    offset_stage[1] <= offset;
    for (int s = 2; s <= 3; s++) begin
      offset_stage[s] <= offset_stage[s - 1];
    end
  end

  // one rounding pipeline an element
  for (genvar e = 0; e < 8; e++) begin : gen_element
    hru_scale_element u_element (
      .clk    (clk),
      .sum    (tile_sums[e]),
      .factor (factor),
      .offset (offset_stage[3]),
      .result (result_data[16 * e +: 16])
    );
  end

  assign result_valid = valid[4];
  assign result_last = last[4];
  assign busy = |valid;

endmodule
