module hru_xlane (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       sum_valid,
  input  logic [3:0]       sum_last,
  input  logic [3:0]       sum_done,
  input  logic [3:0][41:0] sum_data,
  input  logic [13:0]      desc,

  output logic             set_freed,
  output logic             vector_end,
  output logic             tile_valid,
  output logic             tile_last,
  output logic [13:0]      tile_desc,
  output logic [7:0][22:0] tile_sums,
  output logic             busy
);

  logic               capture_valid;
  logic               capture_last;
  logic [3:0][41:0]   capture_data;
  logic signed [20:0] lane_sum [2][4];

  logic               pair_valid;
  logic               pair_last;
  logic [13:0]        pair_desc;
  logic signed [21:0] pair_sum [2][4];

  // lane outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
      set_freed <= 1'b0;
    end else begin
      capture_valid <= &sum_valid;
      capture_last <= &sum_last;
      set_freed <= &sum_done;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= sum_data;
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_sum[0][l] = capture_data[l][20:0];
      lane_sum[1][l] = capture_data[l][41:21];
    end
  end

  assign vector_end = capture_valid && capture_last;

  // first radix-2 stage
  // the descriptor of the vector is taken from the queue head here, because
  // the head moves on in the cycle the last pair leaves the capture stage
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= capture_valid;
      pair_last <= vector_end;
    end
  end

  always_ff @(posedge clk) begin
    pair_desc <= desc;
    for (int r = 0; r < 2; r++) begin
      pair_sum[r][0] <= lane_sum[r][0] + lane_sum[r][1];
      pair_sum[r][1] <= lane_sum[r][0] - lane_sum[r][1];
      pair_sum[r][2] <= lane_sum[r][2] + lane_sum[r][3];
      pair_sum[r][3] <= lane_sum[r][2] - lane_sum[r][3];
    end
  end

  // second radix-2 stage
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= 1'b0;
      tile_last <= 1'b0;
    end else begin
      tile_valid <= pair_valid;
      tile_last <= pair_last;
    end
  end

  always_ff @(posedge clk) begin
    tile_desc <= pair_desc;
    for (int r = 0; r < 2; r++) begin
      tile_sums[4 * r + 0] <= pair_sum[r][0] + pair_sum[r][2];
      tile_sums[4 * r + 1] <= pair_sum[r][1] + pair_sum[r][3];
      tile_sums[4 * r + 2] <= pair_sum[r][0] - pair_sum[r][2];
      tile_sums[4 * r + 3] <= pair_sum[r][1] - pair_sum[r][3];
    end
  end

  assign busy = capture_valid || pair_valid || tile_valid;

endmodule
