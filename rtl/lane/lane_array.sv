module lane_array #(
  parameter int SUMS_PER_CYCLE = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             load_valid,
  input  logic [3:0]       load_pair,
  input  logic [1:0][15:0] load_values,
  input  logic             load_column_end,
  input  logic             load_vector_end,
  input  logic [1:0]       load_m_code,
  input  logic [1:0]       load_r_code,
  output logic             sum_valid,
  output logic [41:0]      sum_data,
  output logic             sum_last
);

  localparam int ROWS = 28;
  localparam int SUMS = SUMS_PER_CYCLE;

  // each term enters the sum with its sign bit flipped, as a positive 16-bit
  // number, and this offset of -28 * 2^15 mod 2^21 takes the bias back out
  localparam logic [20:0] TERM_OFFSET = 21'h120000;

  logic [ROWS-1:0][15:0]  loading;
  logic [ROWS-1:0][15:0]  loaded;
  logic [ROWS-1:0][15:0]  summing;

  logic                   active;
  logic [4:0]             step;
  logic [1:0]             m_code;
  logic [1:0]             r_code;
  logic                   vector_end;

  logic                   start;
  logic                   lookup_valid;
  logic [4:0]             lookup_step;
  logic [1:0]             lookup_m_code;
  logic [1:0]             lookup_r_code;
  logic                   lookup_vector_end;
  logic [3:0]             lookup_pairs;
  logic [4:0]             lookup_step_last;
  logic [3:0]             lookup_pair;
  logic [1:0][27:0]       lookup_signs;
  logic [1:0][4:0]        lookup_negatives;
  logic [ROWS-1:0]        lookup_rows;

  logic                   term_valid;
  logic                   term_last;
  logic                   term_second;
  logic [SUMS-1:0][27:0]  term_signs;
  logic [SUMS-1:0][4:0]   term_negatives;
  logic [ROWS-1:0]        term_rows;

  logic                   reduce_valid;
  logic                   reduce_last;
  logic                   reduce_second;
  logic [SUMS-1:0][6:0][20:0] reduce_operands;

  logic                   add_valid;
  logic                   add_last;
  logic                   add_second;
  logic [SUMS-1:0][1:0][20:0] add_operands;

  logic [SUMS-1:0][20:0]  result;

  // column load
  always_comb begin
    loaded = loading;
    if (load_valid) begin
      loaded[2*load_pair] = load_values[0];
      loaded[2*load_pair+1] = load_values[1];
    end
  end

  // hand-over to the sum side
  assign start = load_valid && load_column_end;

  always_ff @(posedge clk) begin
    loading <= loaded;
    if (start) begin
      summing <= loaded;
    end
  end

  // sum steps
  // step 0 is looked up in the cycle that completes the column, so that its
  // coefficients and the column take the same edge
  always_comb begin
    case (lookup_m_code)
      2'd0: lookup_pairs = 4'((5'd1 << lookup_r_code) - 5'd1);
      2'd1: lookup_pairs = lookup_r_code[0] ? 4'd11 : 4'd5;
      2'd2: lookup_pairs = 4'd9;
      default: lookup_pairs = 4'd13;
    endcase
  end

  assign lookup_valid = start || active;
  assign lookup_step = start ? 5'd0 : step;
  assign lookup_m_code = start ? load_m_code : m_code;
  assign lookup_r_code = start ? load_r_code : r_code;
  assign lookup_vector_end = start ? load_vector_end : vector_end;
  assign lookup_step_last = (SUMS == 2) ? {1'b0, lookup_pairs} : {lookup_pairs, 1'b1};
  assign lookup_pair = (SUMS == 2) ? lookup_step[3:0] : lookup_step[4:1];

  for (genvar row = 0; row < ROWS; row++) begin : g_rows
    assign lookup_rows[row] = 4'(row / 2) <= lookup_pairs;
  end

  lane_matrix u_matrix (
    .m_code    (lookup_m_code),
    .r_code    (lookup_r_code),
    .pair      (lookup_pair),
    .signs     (lookup_signs),
    .negatives (lookup_negatives)
  );

  always_ff @(posedge clk) begin
    m_code <= lookup_m_code;
    r_code <= lookup_r_code;
    vector_end <= lookup_vector_end;
    step <= lookup_step + 1'b1;
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= lookup_valid && (lookup_step != lookup_step_last);
    end
  end

  // column spacing check
  always_ff @(posedge clk) begin
    if (!rst && start) begin
      assert (!active);
    end
  end

  // coefficient registers
  always_ff @(posedge clk) begin
    term_second <= lookup_step[0];
    term_rows <= lookup_rows;
    if (rst) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= lookup_valid;
      term_last <= lookup_valid && lookup_vector_end && (lookup_step == lookup_step_last);
    end
  end

  if (SUMS == 2) begin : g_both_rows
    always_ff @(posedge clk) begin
      term_signs <= lookup_signs;
      term_negatives <= lookup_negatives;
    end
  end else begin : g_one_row
    always_ff @(posedge clk) begin
      term_signs <= lookup_signs[lookup_step[0]];
      term_negatives <= lookup_negatives[lookup_step[0]];
    end
  end

  // term sums
  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    logic [28:0][20:0] operands;
    logic [6:0][20:0]  partial;
    logic [1:0][20:0]  pair_operands;

    for (genvar row = 0; row < ROWS; row++) begin : g_term
      logic [15:0] term;

      assign term = (summing[row] & {16{term_rows[row]}}) ^ {16{term_signs[sum][row]}};
      assign operands[row] = {5'b00000, ~term[15], term[14:0]};
    end

    assign operands[ROWS] = TERM_OFFSET | 21'(term_negatives[sum]);

    lane_carry_save #(
      .INPUTS  (29),
      .OUTPUTS (7),
      .WIDTH   (21)
    ) u_terms (
      .operands (operands),
      .results  (partial)
    );

    always_ff @(posedge clk) begin
      reduce_operands[sum] <= partial;
    end

    lane_carry_save #(
      .INPUTS  (7),
      .OUTPUTS (2),
      .WIDTH   (21)
    ) u_partials (
      .operands (reduce_operands[sum]),
      .results  (pair_operands)
    );

    always_ff @(posedge clk) begin
      add_operands[sum] <= pair_operands;
    end

    assign result[sum] = add_operands[sum][0] + add_operands[sum][1];
  end

  always_ff @(posedge clk) begin
    reduce_second <= term_second;
    add_second <= reduce_second;
    if (rst) begin
      reduce_valid <= 1'b0;
      reduce_last <= 1'b0;
      add_valid <= 1'b0;
      add_last <= 1'b0;
    end else begin
      reduce_valid <= term_valid;
      reduce_last <= term_last;
      add_valid <= reduce_valid;
      add_last <= reduce_last;
    end
  end

  // output pair
  if (SUMS == 2) begin : g_pair
    always_ff @(posedge clk) begin
      sum_data <= {result[1], result[0]};
      if (rst) begin
        sum_valid <= 1'b0;
        sum_last <= 1'b0;
      end else begin
        sum_last <= add_last;
        sum_valid <= add_valid;
      end
    end
  end else begin : g_single
    logic [20:0] even_sum;

    // row 2t waits for row 2t + 1
    always_ff @(posedge clk) begin
      if (add_valid && !add_second) begin
        even_sum <= result[0];
      end
      sum_data <= {result[0], even_sum};
      if (rst) begin
        sum_valid <= 1'b0;
        sum_last <= 1'b0;
      end else begin
        sum_last <= add_last;
        sum_valid <= add_valid && add_second;
      end
    end
  end

endmodule
