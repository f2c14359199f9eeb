module hru_ingress (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [127:0]     in_data,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [15:0]      in_hdr,

  output logic             dist_valid,
  output logic             dist_first,
  output logic             dist_last,
  output logic             dist_flush,
  output logic             dist_discard,
  output logic [127:0]     dist_data,
  output logic [1:0]       dist_m,
  output logic [3:0]       dist_k,
  output logic [7:0]       dist_exp,

  input  logic             hold,
  input  logic             set_freed,

  output logic             desc_push,
  output logic [13:0]      desc_data,
  input  logic             desc_full,

  output logic             mask_read,
  output logic [1:0]       mask_read_slot,
  output logic [7:0]       mask_read_word,
  input  logic             mask_read_done,
  input  logic [3:0][63:0] mask_read_data,
  output logic             mask_write,
  output logic [1:0]       mask_write_slot,
  output logic [7:0]       mask_write_word,
  output logic [63:0]      mask_write_data,

  input  logic             mask_req,
  input  logic [1:0]       mask_req_slot,
  input  logic [7:0]       mask_req_word,
  input  logic [63:0]      mask_req_data,
  output logic             mask_ack,
  output logic             mask_ack_error,

  output logic             error_header,
  output logic             error_length,
  output logic             error_framing,
  output logic [3:0]       slot_busy,
  output logic             busy
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    SEND,
    PAD,
    FLUSH,
    DROP
  } state_t;

  state_t        state;
  state_t        state_next;

  logic          head_valid;
  logic [145:0]  head;
  logic [127:0]  head_data;
  logic          head_first;
  logic          head_last;
  logic [1:0]    head_m;
  logic [3:0]    head_k;
  logic [7:0]    head_exp;
  logic [1:0]    head_slot;
  logic [3:0]    k_max;
  logic          head_legal;
  logic          pop;

  logic [1:0]    vec_m;
  logic [3:0]    vec_k;
  logic [7:0]    vec_exp;
  logic [1:0]    vec_slot;
  logic [4:0]    row_beats;
  logic [10:0]   beat_total;
  logic [2:0]    butterfly_bits;
  logic [5:0]    flush_total;

  logic [10:0]   beats_left;
  logic [2:0]    phase;
  logic [5:0]    flush_left;
  logic          first_pending;
  logic          discard;
  logic          drop_after;
  logic [1:0]    sets_used;

  logic [7:0]    mask_address;
  logic [63:0]   mask_word;
  logic [63:0]   mask_fetched;
  logic [7:0]    mask_bits;
  logic [127:0]  masked_data;

  logic          mask_served;
  logic          mask_pending;
  logic          mask_refused;
  logic          slot_writing;
  logic          admit;

  logic          expected_last;
  logic          word_used;
  logic          open;
  logic          beat_send;
  logic          pad_send;
  logic          flush_send;
  logic          final_beat;
  logic          final_discard;
  logic          data_done;
  logic          header_fault;
  logic          length_fault;
  logic          framing_fault;
  logic          fetch_next;

  // skid buffer at the pins
  hru_skid_buffer #(
    .WIDTH (146)
  ) u_skid (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    ({in_hdr, in_first, in_last, in_data}),
    .head_valid (head_valid),
    .head_data  (head),
    .pop        (pop)
  );

  assign head_data = head[127:0];
  assign head_last = head[128];
  assign head_first = head[129];
  assign head_m = head[131:130];
  assign head_k = head[135:132];
  assign head_exp = head[143:136];
  assign head_slot = head[145:144];

  // header check
  always_comb begin
    case (head_m)
      2'd0: k_max = 4'd13;
      2'd1: k_max = 4'd10;
      default: k_max = 4'd9;
    endcase
  end

  assign head_legal = head_k >= 4'd3 && head_k <= k_max;

  // vector shape
  always_comb begin
    case (vec_m)
      2'd0: row_beats = 5'd1;
      2'd1: row_beats = 5'd12;
      2'd2: row_beats = 5'd20;
      default: row_beats = 5'd28;
    endcase
  end

  assign beat_total = 11'(row_beats) << (vec_k - 4'd3);

  always_comb begin
    if (vec_m == 2'd0) begin
      butterfly_bits = vec_k >= 4'd10 ? 3'd7 : 3'(vec_k - 4'd3);
    end else begin
      butterfly_bits = vec_k >= 4'd9 ? 3'd7 : 3'(vec_k - 4'd2);
    end
  end

  always_comb begin
    case (butterfly_bits)
      3'd0: flush_total = 6'd0;
      3'd1: flush_total = 6'd0;
      3'd2: flush_total = 6'd1;
      3'd3: flush_total = 6'd3;
      3'd4: flush_total = 6'd7;
      3'd5: flush_total = 6'd15;
      3'd6: flush_total = 6'd31;
      default: flush_total = 6'd63;
    endcase
  end

  // mask write arbitration
  // serve a request once and ignore it until it falls, because it stays
  // high for a cycle after the acknowledge
  assign mask_pending = mask_req && !mask_served;
  assign mask_refused = mask_pending && slot_busy[mask_req_slot];
  assign mask_write = mask_pending && !slot_busy[mask_req_slot];
  assign mask_write_slot = mask_req_slot;
  assign mask_write_word = mask_req_word;
  assign mask_write_data = mask_req_data;

  // a write to the slot of the waiting vector goes first
  assign slot_writing = mask_pending && mask_req_slot == head_slot;
  assign admit = head_valid && head_first && head_legal && sets_used != 2'd2 && !desc_full && !slot_writing;

  // beat control
  assign expected_last = beats_left == 11'd1;
  assign word_used = phase == 3'd7;

  always_comb begin
    state_next = state;
    pop = 1'b0;
    open = 1'b0;
    beat_send = 1'b0;
    pad_send = 1'b0;
    flush_send = 1'b0;
    final_beat = 1'b0;
    final_discard = 1'b0;
    data_done = 1'b0;
    header_fault = 1'b0;
    length_fault = 1'b0;
    framing_fault = 1'b0;
    case (state)
      IDLE: begin
        if (head_valid && !head_first) begin
          pop = 1'b1;
          framing_fault = 1'b1;
        end else if (head_valid && !head_legal) begin
          pop = 1'b1;
          header_fault = 1'b1;
          if (!head_last) begin
            state_next = DROP;
          end
        end else if (admit) begin
          open = 1'b1;
          state_next = FETCH;
        end
      end
      FETCH: begin
        if (mask_read_done) begin
          state_next = SEND;
        end
      end
      SEND: begin
        if (head_valid) begin
          pop = 1'b1;
          beat_send = 1'b1;
          if (head_last && !expected_last) begin
            length_fault = 1'b1;
            data_done = 1'b1;
            state_next = PAD;
          end else if (expected_last) begin
            length_fault = !head_last;
            data_done = 1'b1;
            if (flush_total != 6'd0) begin
              state_next = FLUSH;
            end else begin
              final_beat = 1'b1;
              final_discard = !head_last;
              state_next = head_last ? IDLE : DROP;
            end
          end
        end
      end
      PAD: begin
        pad_send = 1'b1;
        if (expected_last) begin
          if (flush_total != 6'd0) begin
            state_next = FLUSH;
          end else begin
            final_beat = 1'b1;
            final_discard = 1'b1;
            state_next = IDLE;
          end
        end
      end
      FLUSH: begin
        flush_send = 1'b1;
        if (flush_left == 6'd1) begin
          final_beat = 1'b1;
          final_discard = discard;
          state_next = drop_after ? DROP : IDLE;
        end
      end
      DROP: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            state_next = IDLE;
          end
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // vector registers
  always_ff @(posedge clk) begin
    if (open) begin
      vec_m <= head_m;
      vec_k <= head_k;
      vec_exp <= head_exp;
      vec_slot <= head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b0;
      discard <= 1'b0;
      drop_after <= 1'b0;
    end else if (open) begin
      first_pending <= 1'b1;
      discard <= 1'b0;
      drop_after <= 1'b0;
    end else begin
      if (beat_send) begin
        first_pending <= 1'b0;
      end
      if (length_fault) begin
        discard <= 1'b1;
        drop_after <= !head_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == FETCH) begin
      beats_left <= beat_total;
    end else if (beat_send || pad_send) begin
      beats_left <= beats_left - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FETCH) begin
      phase <= 3'd0;
    end else if (beat_send) begin
      phase <= phase + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state != FLUSH) begin
      flush_left <= flush_total;
    end else begin
      flush_left <= flush_left - 6'd1;
    end
  end

  // buffer sets in use
  always_ff @(posedge clk) begin
    if (rst) begin
      sets_used <= 2'd0;
    end else begin
      sets_used <= sets_used + 2'(open) - 2'(set_freed && !hold);
    end
  end

  // mask slots in use
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (open && head_slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if (data_done && vec_slot == 2'(s)) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_served <= 1'b0;
      mask_ack <= 1'b0;
      mask_ack_error <= 1'b0;
    end else begin
      mask_served <= mask_req && (mask_served || mask_pending);
      mask_ack <= mask_pending;
      mask_ack_error <= mask_refused;
    end
  end

  // mask fetch
  // word 0 is read at the open. Each later word is read one word ahead and
  // waits in the slot's capture register until the current word is used up.
  assign mask_fetched = mask_read_data[vec_slot];
  assign fetch_next = (state == FETCH && mask_read_done && beat_total > 11'd8) || (beat_send && word_used && beats_left >= 11'd10);
  assign mask_read = open || fetch_next;
  assign mask_read_slot = open ? head_slot : vec_slot;
  assign mask_read_word = open ? 8'd0 : mask_address;

  always_ff @(posedge clk) begin
    if (open) begin
      mask_address <= 8'd1;
    end else if (fetch_next) begin
      mask_address <= mask_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == FETCH && mask_read_done) || (beat_send && word_used)) begin
      mask_word <= mask_fetched;
    end
  end

  // sign inversion
  assign mask_bits = mask_word[{phase, 3'b000} +: 8];

  always_comb begin
    masked_data = head_data;
    for (int e = 0; e < 8; e++) begin
      masked_data[16 * e + 15] = head_data[16 * e + 15] ^ mask_bits[e];
    end
  end

  // lane stage
  always_ff @(posedge clk) begin
    if (rst) begin
      dist_valid <= 1'b0;
      dist_first <= 1'b0;
      dist_last <= 1'b0;
      dist_flush <= 1'b0;
      dist_discard <= 1'b0;
    end else begin
      dist_valid <= beat_send || pad_send || flush_send;
      dist_first <= beat_send && first_pending;
      dist_last <= final_beat;
      dist_flush <= flush_send;
      dist_discard <= final_discard;
    end
  end

  always_ff @(posedge clk) begin
    dist_data <= beat_send ? masked_data : '0;
  end

  assign dist_m = vec_m;
  assign dist_k = vec_k;
  assign dist_exp = vec_exp;

  // descriptor for the read side
  assign desc_push = final_beat && !final_discard;
  assign desc_data = {vec_m, vec_k, vec_exp};

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      error_header <= 1'b0;
      error_length <= 1'b0;
      error_framing <= 1'b0;
    end else begin
      error_header <= header_fault;
      error_length <= length_fault;
      error_framing <= framing_fault;
    end
  end

  assign busy = (state != IDLE && state != DROP) || sets_used != 2'd0;

endmodule
