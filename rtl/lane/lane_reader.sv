module lane_reader #(
  parameter int SUMS_PER_CYCLE = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0][1:0]       set_m_code,
  input  logic [1:0][1:0]       set_r_code,
  input  logic [1:0][2:0]       set_stages,
  input  logic [1:0][3:0]       set_pairs,
  input  logic [1:0]            set_discard,
  input  logic [1:0]            set_filled,
  output logic                  read_set,
  output logic [3:0]            read_enable,
  output logic [3:0][7:0]       read_address,
  input  logic [1:0][3:0][63:0] read_data,
  output logic                  load_valid,
  output logic [3:0]            load_pair,
  output logic [1:0][15:0]      load_values,
  output logic                  load_column_end,
  output logic                  load_vector_end,
  output logic [1:0]            load_m_code,
  output logic [1:0]            load_r_code,
  output logic                  set_done
);

  // one sum a cycle needs a read every other cycle
  localparam int SPACING = 3 - SUMS_PER_CYCLE;

  typedef struct packed {
    logic       valid;
    logic       free;
    logic       set;
    logic [1:0] bank_even;
    logic [1:0] bank_odd;
    logic [1:0] lane_even;
    logic [1:0] lane_odd;
    logic [3:0] pair;
    logic       column_end;
    logic       vector_end;
    logic [1:0] m_code;
    logic [1:0] r_code;
  } read_tag_t;

  logic [1:0] taken;
  logic       ready;
  logic       start;
  logic       drop;
  logic       issue;
  logic [4:0] next_span;

  logic       active;
  logic       slot;
  logic [4:0] drain;
  logic [6:0] column;
  logic [3:0] pair;
  logic [2:0] stages;
  logic [3:0] pairs;
  logic [1:0] m_code;
  logic [1:0] r_code;

  logic [6:0] column_last;
  logic       column_end;
  logic       vector_end;

  logic       dual;
  logic [4:0] row_even;
  logic [4:0] row_odd;
  logic [1:0] bank_even;
  logic [1:0] bank_odd;
  logic [7:0] address_even;
  logic [7:0] address_odd;
  logic [1:0] lane_even;
  logic [1:0] lane_odd;
  logic [1:0] group_shift;

  read_tag_t  issue_tag;
  read_tag_t  address_tag;
  read_tag_t  macro_tag;
  read_tag_t  data_tag;

  // vector sequencing
  // the writer and the reader each toggle a bit per set and a set is full while
  // the two differ, so no event has to cross from the gated clock to the free one
  assign ready = set_filled[read_set] ^ taken[read_set];
  assign next_span = ({1'b0, set_pairs[read_set]} + 5'd1) << (SPACING - 1);
  assign start = !active && ready && !set_discard[read_set] && (drain <= next_span);
  assign drop = !active && ready && set_discard[read_set];
  assign issue = active && !slot;

  assign column_last = ~(7'h7f << stages);
  assign column_end = pair == pairs;
  assign vector_end = column_end && (column == column_last);

  always_ff @(posedge clk) begin
    if (start) begin
      stages <= set_stages[read_set];
      pairs <= set_pairs[read_set];
      m_code <= set_m_code[read_set];
      r_code <= set_r_code[read_set];
    end
  end

  // a vector with fewer rows than the one before waits on drain, so that its
  // first column cannot reach the sum side before the last column of the other
  always_ff @(posedge clk) begin
    if (rst) begin
      read_set <= 1'b0;
      taken <= '0;
      active <= 1'b0;
      slot <= 1'b0;
      drain <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        taken[read_set] <= ~taken[read_set];
        slot <= 1'b0;
        column <= '0;
        pair <= '0;
      end else if (drop) begin
        taken[read_set] <= ~taken[read_set];
        read_set <= ~read_set;
      end
      if (active && (SPACING > 1)) begin
        slot <= ~slot;
      end
      if (issue) begin
        if (column_end) begin
          pair <= '0;
          column <= column + 1'b1;
        end else begin
          pair <= pair + 1'b1;
        end
        if (vector_end) begin
          active <= 1'b0;
          read_set <= ~read_set;
        end
      end
      if (issue && vector_end) begin
        drain <= ({1'b0, pairs} + 5'd1) << (SPACING - 1);
      end else if (drain != 5'd0) begin
        drain <= drain - 1'b1;
      end
    end
  end

  // bank and address of rows 2t and 2t + 1 of column c
  assign row_even = {pair, 1'b0};
  assign row_odd = {pair, 1'b1};
  assign group_shift = (stages > 3'd4) ? 2'(stages - 3'd4) : 2'd0;

  always_comb begin
    if (stages >= 3'd2) begin
      dual = 1'b1;
      bank_even = row_even[1:0] + column[3:2];
      bank_odd = row_odd[1:0] + column[3:2];
      address_even = (8'(row_even) << group_shift) | 8'(column[6:4]);
      address_odd = (8'(row_odd) << group_shift) | 8'(column[6:4]);
      lane_even = column[1:0];
      lane_odd = column[1:0];
    end else if (stages == 3'd1) begin
      dual = 1'b0;
      bank_even = pair[1:0];
      bank_odd = pair[1:0];
      address_even = 8'(pair[3:2]);
      address_odd = 8'(pair[3:2]);
      lane_even = {1'b0, column[0]};
      lane_odd = {1'b1, column[0]};
    end else begin
      dual = 1'b0;
      bank_even = pair[2:1];
      bank_odd = pair[2:1];
      address_even = 8'(pair[3]);
      address_odd = 8'(pair[3]);
      lane_even = {pair[0], 1'b0};
      lane_odd = {pair[0], 1'b1};
    end
  end

  // bank conflict check
  always_ff @(posedge clk) begin
    if (!rst && issue && dual) begin
      assert (bank_even != bank_odd);
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign read_enable[bank] = issue && ((bank_even == 2'(bank)) || (bank_odd == 2'(bank)));
    assign read_address[bank] = (bank_even == 2'(bank)) ? address_even : address_odd;
  end

  // read tags
  assign issue_tag.valid = issue;
  assign issue_tag.free = (issue && vector_end) || drop;
  assign issue_tag.set = read_set;
  assign issue_tag.bank_even = bank_even;
  assign issue_tag.bank_odd = bank_odd;
  assign issue_tag.lane_even = lane_even;
  assign issue_tag.lane_odd = lane_odd;
  assign issue_tag.pair = pair;
  assign issue_tag.column_end = column_end;
  assign issue_tag.vector_end = vector_end;
  assign issue_tag.m_code = m_code;
  assign issue_tag.r_code = r_code;

  always_ff @(posedge clk) begin
    address_tag <= issue_tag;
    macro_tag <= address_tag;
    data_tag <= macro_tag;
    if (rst) begin
      address_tag.valid <= 1'b0;
      address_tag.free <= 1'b0;
      macro_tag.valid <= 1'b0;
      macro_tag.free <= 1'b0;
      data_tag.valid <= 1'b0;
      data_tag.free <= 1'b0;
    end
  end

  // the set is free once its last words sit in the read data registers
  assign set_done = data_tag.free;

  // value select
  always_ff @(posedge clk) begin
    load_values[0] <= read_data[data_tag.set][data_tag.bank_even][16*data_tag.lane_even +: 16];
    load_values[1] <= read_data[data_tag.set][data_tag.bank_odd][16*data_tag.lane_odd +: 16];
    load_pair <= data_tag.pair;
    load_column_end <= data_tag.column_end;
    load_vector_end <= data_tag.vector_end;
    load_m_code <= data_tag.m_code;
    load_r_code <= data_tag.r_code;
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= data_tag.valid;
    end
  end

endmodule
