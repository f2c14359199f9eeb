module lane_convert (
  input  logic            clk,
  input  logic            rst,
  input  logic            in_valid,
  input  logic            in_first,
  input  logic            in_last,
  input  logic            in_set,
  input  logic [31:0]     in_data,
  input  logic [7:0]      block_exp,
  output logic            out_valid,
  output logic            out_first,
  output logic            out_last,
  output logic            out_set,
  output logic [1:0][8:0] out_values
);

  logic [2:0] valid_pipe;
  logic [2:0] first_pipe;
  logic [2:0] last_pipe;
  logic [2:0] set_pipe;

  // beat markers
  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[1:0], in_first};
    last_pipe <= {last_pipe[1:0], in_last};
    set_pipe <= {set_pipe[1:0], in_set};
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[2];
  assign out_first = first_pipe[2];
  assign out_last = last_pipe[2];
  assign out_set = set_pipe[2];

  for (genvar element = 0; element < 2; element++) begin : g_element
    logic       sign;
    logic [7:0] exponent;
    logic [6:0] fraction;
    logic [8:0] difference;
    logic       underflow;
    logic       saturate;

    logic       align_sign;
    logic [6:0] align_fraction;
    logic [3:0] align_shift;
    logic       align_zero;
    logic       align_saturate;

    logic [8:0] shifted;
    logic [9:0] rounded;

    logic       magnitude_sign;
    logic [7:0] magnitude;
    logic [8:0] value;

    assign sign = in_data[16*element+15];
    assign exponent = in_data[16*element+14 -: 8];
    assign fraction = in_data[16*element+6 -: 7];

    // exponent compare
    assign difference = {1'b0, block_exp} - {1'b0, exponent};
    assign saturate = (exponent == 8'hff) || difference[8];
    assign underflow = !difference[8] && (difference[7:0] > 8'd8);

    always_ff @(posedge clk) begin
      align_sign <= sign;
      align_fraction <= fraction;
      align_shift <= difference[3:0];
      align_zero <= (exponent == 8'h00) || underflow;
      align_saturate <= saturate;
    end

    // rounded alignment shift
    // the mantissa enters at twice its weight so that a shift of 0 passes it through
    assign shifted = {1'b1, align_fraction, 1'b0} >> align_shift;
    assign rounded = {1'b0, shifted} + 10'd1;

    always_ff @(posedge clk) begin
      magnitude_sign <= align_sign;
      if (align_zero) begin
        magnitude <= 8'h00;
      end else if (align_saturate) begin
        magnitude <= 8'hff;
      end else begin
        magnitude <= rounded[8:1];
      end
    end

    // apply the sign
    always_ff @(posedge clk) begin
      if (magnitude_sign) begin
        value <= -{1'b0, magnitude};
      end else begin
        value <= {1'b0, magnitude};
      end
    end

    assign out_values[element] = value;
  end

endmodule
