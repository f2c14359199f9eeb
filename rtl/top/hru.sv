module hru (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [15:0]  in_hdr,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [10:0]  out_addr,
  output logic         out_last,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  logic             rst;
  logic             ring_rst;
  logic             hold;
  logic             read_clk;

  logic             dist_valid;
  logic             dist_first;
  logic             dist_last;
  logic             dist_flush;
  logic             dist_discard;
  logic [127:0]     dist_data;
  logic [1:0]       dist_m;
  logic [3:0]       dist_k;
  logic [7:0]       dist_exp;

  logic [3:0]       sum_valid;
  logic [3:0]       sum_last;
  logic [3:0]       sum_done;
  logic [3:0][41:0] sum_data;

  logic             desc_push;
  logic [13:0]      desc_data;
  logic             desc_pop;
  logic [13:0]      desc_head;
  logic             desc_full;
  logic             desc_empty;

  logic             mask_read;
  logic [1:0]       mask_read_slot;
  logic [7:0]       mask_read_word;
  logic             mask_read_done;
  logic [3:0][63:0] mask_read_data;
  logic             mask_write;
  logic [1:0]       mask_write_slot;
  logic [7:0]       mask_write_word;
  logic [63:0]      mask_write_data;

  logic             req_toggle;
  logic             req_write;
  logic [7:0]       req_addr;
  logic [15:0]      req_data;
  logic             ack_toggle;
  logic [1:0]       resp_status;
  logic [15:0]      resp_data;

  logic             mask_req;
  logic [1:0]       mask_req_slot;
  logic [7:0]       mask_req_word;
  logic [63:0]      mask_req_data;
  logic             mask_ack;
  logic             mask_ack_error;
  logic             error_header;
  logic             error_length;
  logic             error_framing;
  logic [3:0]       slot_busy;
  logic             vector_done;
  logic             vector_busy;

  logic             set_freed;
  logic             vector_end;
  logic             tile_valid;
  logic             tile_last;
  logic [13:0]      tile_desc;
  logic [7:0][22:0] tile_sums;
  logic             result_valid;
  logic             result_last;
  logic [127:0]     result_data;
  logic             almost_full;

  logic             ingress_busy;
  logic             xlane_busy;
  logic             scale_busy;
  logic             egress_busy;

  // resets
  hru_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  hru_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_rst)
  );

  // register ring
  hru_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_rst       (rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .ack_toggle     (ack_toggle),
    .resp_status    (resp_status),
    .resp_data      (resp_data)
  );

  hru_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .ring_rst       (ring_rst),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .ack_toggle     (ack_toggle),
    .resp_status    (resp_status),
    .resp_data      (resp_data),
    .mask_req       (mask_req),
    .mask_req_slot  (mask_req_slot),
    .mask_req_word  (mask_req_word),
    .mask_req_data  (mask_req_data),
    .mask_ack       (mask_ack),
    .mask_ack_error (mask_ack_error),
    .error_header   (error_header),
    .error_length   (error_length),
    .error_framing  (error_framing),
    .vector_busy    (vector_busy),
    .slot_busy      (slot_busy),
    .vector_done    (vector_done)
  );

  // write side
  hru_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_hdr          (in_hdr),
    .dist_valid      (dist_valid),
    .dist_first      (dist_first),
    .dist_last       (dist_last),
    .dist_flush      (dist_flush),
    .dist_discard    (dist_discard),
    .dist_data       (dist_data),
    .dist_m          (dist_m),
    .dist_k          (dist_k),
    .dist_exp        (dist_exp),
    .hold            (hold),
    .set_freed       (set_freed),
    .desc_push       (desc_push),
    .desc_data       (desc_data),
    .desc_full       (desc_full),
    .mask_read       (mask_read),
    .mask_read_slot  (mask_read_slot),
    .mask_read_word  (mask_read_word),
    .mask_read_done  (mask_read_done),
    .mask_read_data  (mask_read_data),
    .mask_write      (mask_write),
    .mask_write_slot (mask_write_slot),
    .mask_write_word (mask_write_word),
    .mask_write_data (mask_write_data),
    .mask_req        (mask_req),
    .mask_req_slot   (mask_req_slot),
    .mask_req_word   (mask_req_word),
    .mask_req_data   (mask_req_data),
    .mask_ack        (mask_ack),
    .mask_ack_error  (mask_ack_error),
    .error_header    (error_header),
    .error_length    (error_length),
    .error_framing   (error_framing),
    .slot_busy       (slot_busy),
    .busy            (ingress_busy)
  );

  hru_mask_store u_mask_store (
    .clk        (clk),
    .rst        (rst),
    .read       (mask_read),
    .read_slot  (mask_read_slot),
    .read_word  (mask_read_word),
    .read_done  (mask_read_done),
    .read_data  (mask_read_data),
    .write      (mask_write),
    .write_slot (mask_write_slot),
    .write_word (mask_write_word),
    .write_data (mask_write_data)
  );

  // pop only on an edge that also clocks the read side, because the queue
  // runs on the free clock
  assign desc_pop = vector_end && !hold;

  hru_desc_queue #(
    .WIDTH (14)
  ) u_desc_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (desc_push),
    .push_data (desc_data),
    .pop       (desc_pop),
    .head      (desc_head),
    .full      (desc_full),
    .empty     (desc_empty)
  );

  // lanes
  hru_lane u_lane0 (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .dist_valid   (dist_valid),
    .dist_first   (dist_first),
    .dist_last    (dist_last),
    .dist_flush   (dist_flush),
    .dist_discard (dist_discard),
    .dist_data    ({dist_data[79:64], dist_data[15:0]}),
    .dist_m       (dist_m),
    .dist_k       (dist_k),
    .dist_exp     (dist_exp),
    .sum_valid    (sum_valid[0]),
    .sum_last     (sum_last[0]),
    .sum_done     (sum_done[0]),
    .sum_data     (sum_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  hru_lane u_lane1 (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .dist_valid   (dist_valid),
    .dist_first   (dist_first),
    .dist_last    (dist_last),
    .dist_flush   (dist_flush),
    .dist_discard (dist_discard),
    .dist_data    ({dist_data[95:80], dist_data[31:16]}),
    .dist_m       (dist_m),
    .dist_k       (dist_k),
    .dist_exp     (dist_exp),
    .sum_valid    (sum_valid[1]),
    .sum_last     (sum_last[1]),
    .sum_done     (sum_done[1]),
    .sum_data     (sum_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  hru_lane u_lane2 (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .dist_valid   (dist_valid),
    .dist_first   (dist_first),
    .dist_last    (dist_last),
    .dist_flush   (dist_flush),
    .dist_discard (dist_discard),
    .dist_data    ({dist_data[111:96], dist_data[47:32]}),
    .dist_m       (dist_m),
    .dist_k       (dist_k),
    .dist_exp     (dist_exp),
    .sum_valid    (sum_valid[2]),
    .sum_last     (sum_last[2]),
    .sum_done     (sum_done[2]),
    .sum_data     (sum_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  hru_lane u_lane3 (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .dist_valid   (dist_valid),
    .dist_first   (dist_first),
    .dist_last    (dist_last),
    .dist_flush   (dist_flush),
    .dist_discard (dist_discard),
    .dist_data    ({dist_data[127:112], dist_data[63:48]}),
    .dist_m       (dist_m),
    .dist_k       (dist_k),
    .dist_exp     (dist_exp),
    .sum_valid    (sum_valid[3]),
    .sum_last     (sum_last[3]),
    .sum_done     (sum_done[3]),
    .sum_data     (sum_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // top chains are stitched after placement
  assign scan_out[20:16] = 5'b00000;

  // read side
  hru_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  hru_xlane u_xlane (
    .clk        (read_clk),
    .rst        (rst),
    .sum_valid  (sum_valid),
    .sum_last   (sum_last),
    .sum_done   (sum_done),
    .sum_data   (sum_data),
    .desc       (desc_head),
    .set_freed  (set_freed),
    .vector_end (vector_end),
    .tile_valid (tile_valid),
    .tile_last  (tile_last),
    .tile_desc  (tile_desc),
    .tile_sums  (tile_sums),
    .busy       (xlane_busy)
  );

  hru_scale u_scale (
    .clk          (read_clk),
    .rst          (rst),
    .tile_valid   (tile_valid),
    .tile_last    (tile_last),
    .tile_desc    (tile_desc),
    .tile_sums    (tile_sums),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_data  (result_data),
    .busy         (scale_busy)
  );

  hru_egress u_egress (
    .clk          (clk),
    .read_clk     (read_clk),
    .rst          (rst),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_data  (result_data),
    .almost_full  (almost_full),
    .vector_done  (vector_done),
    .busy         (egress_busy),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_addr     (out_addr),
    .out_last     (out_last)
  );

  hru_hold u_hold (
    .clk         (clk),
    .rst         (rst),
    .almost_full (almost_full),
    .hold        (hold)
  );

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      vector_busy <= 1'b0;
    end else begin
      vector_busy <= ingress_busy || !desc_empty || xlane_busy || scale_busy || egress_busy;
    end
  end

endmodule
