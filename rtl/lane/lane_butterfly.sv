module lane_butterfly (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0][2:0]  set_stages,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_last,
  input  logic             in_set,
  input  logic [1:0][8:0]  in_values,
  output logic             out_valid,
  output logic             out_last,
  output logic             out_set,
  output logic [1:0][15:0] out_values
);

  localparam int STAGES = 7;

  logic [STAGES-1:0]       valid;
  logic [STAGES-1:0]       first;
  logic [STAGES-1:0]       last;
  logic [STAGES-1:0]       set;
  logic [1:0][15:0]        values [STAGES];

  // stage 0 within a beat
  logic signed [8:0]       even;
  logic signed [8:0]       odd;
  logic signed [9:0]       even_q;
  logic signed [9:0]       odd_q;
  logic                    pair_valid;
  logic                    pair_first;
  logic                    pair_last;
  logic                    pair_set;

  assign even = in_values[0];
  assign odd = in_values[1];

  always_ff @(posedge clk) begin
    if (set_stages[in_set] != 3'd0) begin
      even_q <= even + odd;
      odd_q <= even - odd;
    end else begin
      even_q <= 10'(even);
      odd_q <= 10'(odd);
    end
    pair_first <= in_first;
    pair_last <= in_last;
    pair_set <= in_set;
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
    end
  end

  assign valid[0] = pair_valid;
  assign first[0] = pair_first;
  assign last[0] = pair_last;
  assign set[0] = pair_set;
  assign values[0][0] = 16'(even_q);
  assign values[0][1] = 16'(odd_q);

  // delay-line stages
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    logic [1:0] set_active;

    assign set_active[0] = set_stages[0] > 3'(stage);
    assign set_active[1] = set_stages[1] > 3'(stage);

    lane_butterfly_stage #(
      .STAGE (stage),
      .WIDTH (9 + stage)
    ) u_stage (
      .clk        (clk),
      .rst        (rst),
      .set_active (set_active),
      .in_valid   (valid[stage-1]),
      .in_first   (first[stage-1]),
      .in_last    (last[stage-1]),
      .in_set     (set[stage-1]),
      .in_values  (values[stage-1]),
      .out_valid  (valid[stage]),
      .out_first  (first[stage]),
      .out_last   (last[stage]),
      .out_set    (set[stage]),
      .out_values (values[stage])
    );
  end

  assign out_valid = valid[STAGES-1];
  assign out_last = last[STAGES-1];
  assign out_set = set[STAGES-1];
  assign out_values = values[STAGES-1];

endmodule
