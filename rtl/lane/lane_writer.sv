module lane_writer (
  input  logic             clk,
  input  logic             rst,
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic             beat_discard,
  input  logic [1:0]       vector_m,
  input  logic [3:0]       vector_k,
  output logic             beat_set,
  output logic [1:0][1:0]  set_m_code,
  output logic [1:0][1:0]  set_r_code,
  output logic [1:0][2:0]  set_stages,
  output logic [1:0][3:0]  set_pairs,
  output logic [1:0]       set_discard,
  output logic [1:0]       set_filled,
  output logic [1:0]       set_writing,
  input  logic             in_valid,
  input  logic             in_last,
  input  logic             in_set,
  input  logic [1:0][15:0] in_values,
  output logic             write_enable,
  output logic             write_set,
  output logic [1:0]       write_bank,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data
);

  logic [2:0]  stages;
  logic [2:0]  array_bits;
  logic [1:0]  r_code;
  logic [3:0]  pairs;

  logic        done;
  logic        done_set;

  logic [2:0]  vector_stages;
  logic [5:0]  skip_limit;
  logic [4:0]  column_limit;
  logic        drop;
  logic        keep;
  logic        word_ready;
  logic        vector_end;

  logic [5:0]  skipped;
  logic        half;
  logic [31:0] pack;
  logic [9:0]  word;
  logic [4:0]  column;
  logic [4:0]  row;

  // lane shape of the opening vector
  always_comb begin
    if (vector_m == 2'd0) begin
      stages = (vector_k >= 4'd10) ? 3'd7 : 3'(vector_k - 4'd3);
    end else begin
      stages = (vector_k >= 4'd9) ? 3'd7 : 3'(vector_k - 4'd2);
    end
  end

  assign array_bits = 3'(vector_k - 4'd2 - {1'b0, stages});
  assign r_code = (vector_m == 2'd0) ? 2'(array_bits - 3'd1) : array_bits[1:0];

  always_comb begin
    case (vector_m)
      2'd0: pairs = 4'((5'd1 << r_code) - 5'd1);
      2'd1: pairs = r_code[0] ? 4'd11 : 4'd5;
      2'd2: pairs = 4'd9;
      default: pairs = 4'd13;
    endcase
  end

  // set descriptors
  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      set_m_code[beat_set] <= vector_m;
      set_r_code[beat_set] <= r_code;
      set_stages[beat_set] <= stages;
      set_pairs[beat_set] <= pairs;
    end
    if (beat_valid && beat_last) begin
      set_discard[beat_set] <= beat_discard;
    end
  end

  // set state
  // a set stays in writing for one cycle after its last word is issued, so
  // that its clock runs for the macro write and for the idle bank registers
  always_ff @(posedge clk) begin
    done_set <= in_set;
    if (rst) begin
      beat_set <= 1'b0;
      done <= 1'b0;
      set_writing <= '0;
      set_filled <= '0;
    end else begin
      done <= in_valid && in_last;
      if (beat_valid && beat_last) begin
        beat_set <= ~beat_set;
      end
      for (int set = 0; set < 2; set++) begin
        if (beat_valid && beat_first && (beat_set == 1'(set))) begin
          set_writing[set] <= 1'b1;
        end else if (done && (done_set == 1'(set))) begin
          set_writing[set] <= 1'b0;
        end
      end
      if (done) begin
        set_filled[done_set] <= ~set_filled[done_set];
      end
    end
  end

  // latency skip and packing
  assign vector_stages = set_stages[in_set];

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_skip_limit
    assign skip_limit[bit_index] = vector_stages > 3'(bit_index + 1);
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_column_limit
    assign column_limit[bit_index] = vector_stages > 3'(bit_index + 2);
  end

  assign drop = skipped != skip_limit;
  assign keep = in_valid && !drop;
  assign word_ready = keep && (half || in_last);
  assign vector_end = in_valid && in_last;

  always_ff @(posedge clk) begin
    if (keep && !half) begin
      pack <= in_values;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || vector_end) begin
      skipped <= '0;
      half <= 1'b0;
      word <= '0;
      column <= '0;
      row <= '0;
    end else if (in_valid) begin
      if (drop) begin
        skipped <= skipped + 1'b1;
      end else begin
        half <= ~half;
      end
      if (word_ready) begin
        word <= word + 1'b1;
        if (column == column_limit) begin
          column <= '0;
          row <= row + 1'b1;
        end else begin
          column <= column + 1'b1;
        end
      end
    end
  end

  // word placement
  assign write_enable = word_ready;
  assign write_set = in_set;
  assign write_bank = row[1:0] + column[1:0];
  assign write_address = (vector_stages[2:1] == 2'b01) ? {3'b000, row} : word[9:2];
  assign write_data = {in_values, half ? pack : in_values};

endmodule
