module lane_butterfly_stage #(
  parameter int STAGE = 1,
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       set_active,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_last,
  input  logic             in_set,
  input  logic [1:0][15:0] in_values,
  output logic             out_valid,
  output logic             out_first,
  output logic             out_last,
  output logic             out_set,
  output logic [1:0][15:0] out_values
);

  localparam int SPAN = 1 << (STAGE - 1);

  // a vector's first beat reaches this stage 2^(t-1) - 1 beats ahead of its
  // data, so its content index starts below zero
  localparam logic [STAGE-1:0] START = STAGE'(1 - SPAN);

  logic [STAGE-1:0] position;
  logic [STAGE-1:0] current;
  logic             second;
  logic             active;
  logic             advance;

  assign current = in_first ? START : position;
  assign second = current[STAGE-1];
  assign active = set_active[in_set];
  assign advance = in_valid && active;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      position <= current + 1'b1;
    end
  end

  // delay feedback butterfly
  for (genvar element = 0; element < 2; element++) begin : g_element
    logic signed [WIDTH-1:0]  value;
    logic [SPAN-1:0][WIDTH:0] delay_line;
    logic signed [WIDTH:0]    head;
    logic signed [WIDTH:0]    push;
    logic signed [WIDTH:0]    result;
    logic signed [WIDTH:0]    result_q;

    assign value = in_values[element][WIDTH-1:0];
    assign head = delay_line[SPAN-1];

    always_comb begin
      if (!active) begin
        result = (WIDTH+1)'(value);
      end else if (second) begin
        result = head + value;
      end else begin
        result = head;
      end
    end

    assign push = second ? head - value : (WIDTH+1)'(value);

    always_ff @(posedge clk) begin
      if (advance) begin
        delay_line[0] <= push;
        for (int index = 1; index < SPAN; index++) begin
          delay_line[index] <= delay_line[index-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      result_q <= result;
    end

    assign out_values[element] = 16'(result_q);
  end

  always_ff @(posedge clk) begin
    out_first <= in_first;
    out_last <= in_last;
    out_set <= in_set;
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
