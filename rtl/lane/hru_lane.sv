module hru_lane #(
  parameter int SUMS_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic        dist_valid,
  input  logic        dist_first,
  input  logic        dist_last,
  input  logic        dist_flush,
  input  logic        dist_discard,
  input  logic [31:0] dist_data,
  input  logic [1:0]  dist_m,
  input  logic [3:0]  dist_k,
  input  logic [7:0]  dist_exp,
  output logic        sum_valid,
  output logic [41:0] sum_data,
  output logic        sum_last,
  output logic        sum_done,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        rst_q;
  logic        read_clk;

  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic        beat_discard;
  logic [31:0] beat_data;
  logic [1:0]  vector_m;
  logic [3:0]  vector_k;
  logic [7:0]  vector_exp;
  logic        beat_set;

  logic             convert_valid;
  logic             convert_first;
  logic             convert_last;
  logic             convert_set;
  logic [1:0][8:0]  convert_values;

  logic             transform_valid;
  logic             transform_last;
  logic             transform_set;
  logic [1:0][15:0] transform_values;

  logic [1:0][1:0]  set_m_code;
  logic [1:0][1:0]  set_r_code;
  logic [1:0][2:0]  set_stages;
  logic [1:0][3:0]  set_pairs;
  logic [1:0]       set_discard;
  logic [1:0]       set_filled;
  logic [1:0]       set_writing;

  logic             write_enable;
  logic             write_set;
  logic [1:0]       write_bank;
  logic [7:0]       write_address;
  logic [63:0]      write_data;

  logic             read_set;
  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_address;
  logic [1:0][3:0][63:0] read_data;

  logic             load_valid;
  logic [3:0]       load_pair;
  logic [1:0][15:0] load_values;
  logic             load_column_end;
  logic             load_vector_end;
  logic [1:0]       load_m_code;
  logic [1:0]       load_r_code;

  // input registers
  // dist_flush is not used because the writer skips the first C/2 - 1
  // outputs of each vector by count
  always_ff @(posedge clk) begin
    rst_q <= rst;
    beat_first <= dist_first;
    beat_last <= dist_last;
    beat_discard <= dist_discard;
    beat_data <= dist_data;
    if (rst_q) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= dist_valid;
    end
    if (dist_valid && dist_first) begin
      vector_m <= dist_m;
      vector_k <= dist_k;
      vector_exp <= dist_exp;
    end
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // read-side clock
  // reset opens the gate so that the read side is cleared even under hold
  hru_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (~hold | rst_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  lane_convert u_convert (
    .clk        (clk),
    .rst        (rst_q),
    .in_valid   (beat_valid),
    .in_first   (beat_first),
    .in_last    (beat_last),
    .in_set     (beat_set),
    .in_data    (beat_data),
    .block_exp  (vector_exp),
    .out_valid  (convert_valid),
    .out_first  (convert_first),
    .out_last   (convert_last),
    .out_set    (convert_set),
    .out_values (convert_values)
  );

  lane_butterfly u_butterfly (
    .clk        (clk),
    .rst        (rst_q),
    .set_stages (set_stages),
    .in_valid   (convert_valid),
    .in_first   (convert_first),
    .in_last    (convert_last),
    .in_set     (convert_set),
    .in_values  (convert_values),
    .out_valid  (transform_valid),
    .out_last   (transform_last),
    .out_set    (transform_set),
    .out_values (transform_values)
  );

  lane_writer u_writer (
    .clk           (clk),
    .rst           (rst_q),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_discard  (beat_discard),
    .vector_m      (vector_m),
    .vector_k      (vector_k),
    .beat_set      (beat_set),
    .set_m_code    (set_m_code),
    .set_r_code    (set_r_code),
    .set_stages    (set_stages),
    .set_pairs     (set_pairs),
    .set_discard   (set_discard),
    .set_filled    (set_filled),
    .set_writing   (set_writing),
    .in_valid      (transform_valid),
    .in_last       (transform_last),
    .in_set        (transform_set),
    .in_values     (transform_values),
    .write_enable  (write_enable),
    .write_set     (write_set),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data)
  );

  lane_buffer u_buffer (
    .clk           (clk),
    .read_clk      (read_clk),
    .rst           (rst_q),
    .hold          (hold),
    .scan_en       (scan_en),
    .set_writing   (set_writing),
    .write_enable  (write_enable),
    .write_set     (write_set),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_set      (read_set),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  lane_reader #(
    .SUMS_PER_CYCLE (SUMS_PER_CYCLE)
  ) u_reader (
    .clk             (read_clk),
    .rst             (rst_q),
    .set_m_code      (set_m_code),
    .set_r_code      (set_r_code),
    .set_stages      (set_stages),
    .set_pairs       (set_pairs),
    .set_discard     (set_discard),
    .set_filled      (set_filled),
    .read_set        (read_set),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .load_valid      (load_valid),
    .load_pair       (load_pair),
    .load_values     (load_values),
    .load_column_end (load_column_end),
    .load_vector_end (load_vector_end),
    .load_m_code     (load_m_code),
    .load_r_code     (load_r_code),
    .set_done        (sum_done)
  );

  lane_array #(
    .SUMS_PER_CYCLE (SUMS_PER_CYCLE)
  ) u_array (
    .clk             (read_clk),
    .rst             (rst_q),
    .load_valid      (load_valid),
    .load_pair       (load_pair),
    .load_values     (load_values),
    .load_column_end (load_column_end),
    .load_vector_end (load_vector_end),
    .load_m_code     (load_m_code),
    .load_r_code     (load_r_code),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .sum_last        (sum_last)
  );

endmodule
