module lane_matrix (
  input  logic [1:0]       m_code,
  input  logic [1:0]       r_code,
  input  logic [3:0]       pair,
  output logic [1:0][27:0] signs,
  output logic [1:0][4:0]  negatives
);

  localparam int ORDER = 28;

  typedef logic [ORDER-1:0][ORDER-1:0] sign_matrix_t;
  typedef logic [255:0][2*(ORDER+5)-1:0] table_t;

  function automatic logic [ORDER-1:0] quadratic_residues(int q);
    logic [ORDER-1:0] squares;
    squares = '0;
    for (int x = 1; x < q; x++) begin
      squares[(x * x) % q] = 1'b1;
    end
    return squares;
  endfunction

  // paley core entry
  function automatic int paley_core(int q, logic [ORDER-1:0] squares, bit second, int a, int b);
    int difference;
    if (a == 0 && b == 0) begin
      return 0;
    end
    if (a == 0) begin
      return 1;
    end
    if (b == 0) begin
      return second ? 1 : -1;
    end
    difference = (b - a + q) % q;
    if (difference == 0) begin
      return 0;
    end
    return squares[difference] ? 1 : -1;
  endfunction

  // H_12 and H_28 by the second construction (q = 5, 13), H_20 by the first (q = 19)
  function automatic sign_matrix_t hadamard_signs(int m);
    sign_matrix_t     negative;
    logic [ORDER-1:0] squares;
    int               q;
    int               core;
    int               entry;
    negative = '0;
    if (m == 1) begin
      return negative;
    end
    q = (m == 20) ? 19 : m / 2 - 1;
    squares = quadratic_residues(q);
    for (int i = 0; i < m; i++) begin
      for (int j = 0; j < m; j++) begin
        if (m == 20) begin
          entry = paley_core(q, squares, 1'b0, i, j) + ((i == j) ? 1 : 0);
        end else begin
          core = paley_core(q, squares, 1'b1, i / 2, j / 2);
          if (core == 0) begin
            entry = (i % 2 == 0 && j % 2 == 0) ? 1 : -1;
          end else if (i % 2 == 1 && j % 2 == 1) begin
            entry = -core;
          end else begin
            entry = core;
          end
        end
        negative[i][j] = entry < 0;
      end
    end
    return negative;
  endfunction

  // kronecker rows and their count of -1
  function automatic table_t build_table();
    table_t       rows;
    sign_matrix_t base;
    int           m;
    int           r;
    int           size;
    int           row;
    int           count;
    logic         sign;
    rows = '0;
    for (int m_index = 0; m_index < 4; m_index++) begin
      m = (m_index == 0) ? 1 : (m_index == 1) ? 12 : (m_index == 2) ? 20 : 28;
      base = hadamard_signs(m);
      for (int r_index = 0; r_index < 4; r_index++) begin
        r = (m_index == 0) ? r_index + 1 : r_index;
        size = m << r;
        if (size <= ORDER) begin
          for (int pair_index = 0; pair_index < ORDER / 2; pair_index++) begin
            for (int half = 0; half < 2; half++) begin
              row = 2 * pair_index + half;
              count = 0;
              if (row < size) begin
                for (int column = 0; column < size; column++) begin
                  sign = base[row >> r][column >> r] ^ ^(row & column & ((1 << r) - 1));
                  rows[m_index*64 + r_index*16 + pair_index][half*ORDER + column] = sign;
                  count += int'(sign);
                end
              end
              rows[m_index*64 + r_index*16 + pair_index][2*ORDER + half*5 +: 5] = 5'(count);
            end
          end
        end
      end
    end
    return rows;
  endfunction

  localparam table_t TABLE = build_table();

  logic [2*(ORDER+5)-1:0] entry;

  assign entry = TABLE[{m_code, r_code, pair}];
  assign signs = entry[2*ORDER-1:0];
  assign negatives = entry[2*ORDER +: 10];

endmodule
