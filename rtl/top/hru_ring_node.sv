module hru_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        req_toggle,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [15:0] req_data,
  input  logic        ack_toggle,
  input  logic [1:0]  resp_status,
  input  logic [15:0] resp_data
);

  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd1;

  logic        ack_seen;
  logic        core_reset_seen;

  logic        ring_idle_seen;
  logic        flit_second;
  logic        stage_valid;
  logic        stage_first;
  logic [15:0] stage_data;

  logic [3:0]  header_hops;
  logic [1:0]  header_kind;
  logic [7:0]  header_address;
  logic        packet_whole;
  logic        request_passing;
  logic        request_local;
  logic        result_match;
  logic        handshake_busy;
  logic        start;
  logic        complete;
  logic [1:0]  answer_status;
  logic [15:0] flit_next;

  logic        output_valid;
  logic [15:0] output_data;
  logic        answer_pending;
  logic [15:0] answer_data;

  logic        outstanding;
  logic        result_valid;
  logic [5:0]  result_age;
  logic        result_kept;
  logic [1:0]  result_status;
  logic [15:0] result_data;

  // crossings from the core
  hru_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (ack_toggle),
    .sync_out (ack_seen)
  );

  hru_sync u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (core_rst),
    .sync_out (core_reset_seen)
  );

  // flit position
  // after a reset no flit is taken until the ring has been idle for a cycle,
  // the last cycle of the reset included, so the tail of a packet cut by the
  // reset is never taken as a head
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_idle_seen <= !ring_in_valid;
      flit_second <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      ring_idle_seen <= ring_idle_seen || !ring_in_valid;
      flit_second <= ring_in_valid && ring_idle_seen && !flit_second;
      stage_valid <= ring_in_valid && ring_idle_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_first <= !flit_second;
    stage_data <= ring_in_data;
  end

  // packet decode
  assign header_hops = stage_data[15:12];
  assign header_kind = stage_data[11:10];
  assign header_address = stage_data[7:0];

  assign packet_whole = stage_valid && stage_first && ring_in_valid;
  assign request_passing = packet_whole && !header_kind[1] && header_hops != 4'd0;
  assign request_local = packet_whole && !header_kind[1] && header_hops == 4'd0;

  assign result_match = result_valid && req_write == header_kind[0] && req_addr == header_address && req_data == ring_in_data;

  // the toggles differ after a ring reset until the core has answered the
  // request it was given before, so no new request may start until then
  assign handshake_busy = outstanding || req_toggle != ack_seen || core_reset_seen;
  assign start = request_local && !result_match && !handshake_busy && !result_kept && !ring_rst;
  assign complete = outstanding && req_toggle == ack_seen;
  assign answer_status = result_match ? result_status : STATUS_BUSY;

  // outgoing flit
  always_comb begin
    flit_next = stage_data;
    if (answer_pending) begin
      flit_next = answer_data;
    end else if (request_passing) begin
      flit_next = {header_hops - 4'd1, stage_data[11:0]};
    end else if (request_local) begin
      flit_next = {header_hops, KIND_RESPONSE, answer_status, header_address};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      output_valid <= 1'b0;
      output_data <= '0;
      answer_pending <= 1'b0;
    end else begin
      output_valid <= stage_valid;
      output_data <= stage_valid ? flit_next : '0;
      answer_pending <= request_local;
    end
  end

  always_ff @(posedge ring_clk) begin
    answer_data <= result_match ? result_data : '0;
  end

  // the output register still holds a flit in the first cycle of a reset
  assign ring_out_valid = output_valid && !ring_rst;
  assign ring_out_data = ring_rst ? '0 : output_data;

  // request to the core
  // the toggle and its data keep their values through a ring reset, because
  // clearing the toggle would look like a new request to a core that has not
  // yet seen the reset
  always_ff @(posedge ring_clk) begin
    if (start) begin
      req_toggle <= !req_toggle;
      req_write <= header_kind[0];
      req_addr <= header_address;
      req_data <= ring_in_data;
    end
  end

  // outstanding request
  // a core reset leaves the request outstanding, since the core acknowledges
  // every toggle it sees and answers busy for one that it did not carry out
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      outstanding <= 1'b0;
    end else if (start) begin
      outstanding <= 1'b1;
    end else if (complete) begin
      outstanding <= 1'b0;
    end
  end

  // held result
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      result_valid <= 1'b0;
    end else if (start) begin
      result_valid <= 1'b0;
    end else if (complete) begin
      result_valid <= resp_status != STATUS_BUSY;
    end else if (request_local && result_match) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (complete) begin
      result_status <= resp_status;
      result_data <= resp_data;
    end
  end

  // result kept for its own request
  // other requests are answered busy for the first 63 cycles of a new
  // result, so that its own request can come round and collect it. After
  // that a new request may drop it, because a result that nobody collects
  // (that of a copy sent after its done) would otherwise block the node.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      result_age <= 6'h3f;
    end else if (complete) begin
      result_age <= 6'd0;
    end else if (result_age != 6'h3f) begin
      result_age <= result_age + 6'd1;
    end
  end

  assign result_kept = result_valid && result_age != 6'h3f;

endmodule
