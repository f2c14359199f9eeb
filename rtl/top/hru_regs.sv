module hru_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [15:0] req_data,
  output logic        ack_toggle,
  output logic [1:0]  resp_status,
  output logic [15:0] resp_data,
  output logic        mask_req,
  output logic [1:0]  mask_req_slot,
  output logic [7:0]  mask_req_word,
  output logic [63:0] mask_req_data,
  input  logic        mask_ack,
  input  logic        mask_ack_error,
  input  logic        error_header,
  input  logic        error_length,
  input  logic        error_framing,
  input  logic        vector_busy,
  input  logic [3:0]  slot_busy,
  input  logic        vector_done
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_MASK_ADDR = 8'h02;
  localparam logic [7:0] ADDR_MASK_DATA0 = 8'h03;
  localparam logic [7:0] ADDR_MASK_DATA1 = 8'h04;
  localparam logic [7:0] ADDR_MASK_DATA2 = 8'h05;
  localparam logic [7:0] ADDR_MASK_DATA3 = 8'h06;
  localparam logic [7:0] ADDR_VECTOR_COUNT = 8'h07;

  localparam logic [15:0] ID_VALUE = 16'h4852;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  logic        request_seen;
  logic        ring_reset_seen;

  logic        request_new;
  logic        handshake_clear;
  logic        execute;
  logic        address_readable;
  logic        address_writable;
  logic        access_legal;
  logic        write_enable;
  logic        mask_start;
  logic        mask_finish;
  logic        answer_now;
  logic [15:0] read_value;
  logic [2:0]  errors_cleared;

  logic [2:0]  errors;
  logic [1:0]  mask_slot;
  logic [7:0]  mask_word;
  logic [15:0] mask_data0;
  logic [15:0] mask_data1;
  logic [15:0] mask_data2;
  logic [15:0] mask_data3;
  logic [15:0] mask_data_next;
  logic [15:0] vector_count;

  // crossings from the ring
  hru_sync u_request_sync (
    .clk      (clk),
    .async_in (req_toggle),
    .sync_out (request_seen)
  );

  hru_sync u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_rst),
    .sync_out (ring_reset_seen)
  );

  // request decode
  assign request_new = request_seen != ack_toggle && !mask_req;
  assign handshake_clear = rst || ring_reset_seen;
  assign execute = request_new && !handshake_clear;

  assign address_readable = req_addr <= ADDR_VECTOR_COUNT;
  assign address_writable = req_addr >= ADDR_STATUS && req_addr <= ADDR_MASK_DATA3;
  assign access_legal = req_write ? address_writable : address_readable;
  assign write_enable = execute && req_write && access_legal;
  assign mask_start = write_enable && req_addr == ADDR_MASK_DATA3;
  assign mask_finish = mask_req && mask_ack;

  always_comb begin
    case (req_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {8'h00, slot_busy, vector_busy, errors};
      ADDR_MASK_ADDR: read_value = {6'h00, mask_slot, mask_word};
      ADDR_MASK_DATA0: read_value = mask_data0;
      ADDR_MASK_DATA1: read_value = mask_data1;
      ADDR_MASK_DATA2: read_value = mask_data2;
      ADDR_MASK_DATA3: read_value = mask_data3;
      ADDR_VECTOR_COUNT: read_value = vector_count;
      default: read_value = '0;
    endcase
  end

  // answer to the ring
  // the acknowledge is never cleared but copies the request toggle, and a
  // request seen while either domain is in reset is answered busy without
  // being carried out, so both sides leave the reset with nothing pending
  assign answer_now = (request_new && handshake_clear) || (execute && !mask_start) || mask_finish;

  always_ff @(posedge clk) begin
    if (answer_now) begin
      ack_toggle <= request_seen;
    end
  end

  // the answer is held until the next request and is not reset, because the
  // ring may still be sampling it when a core reset begins
  always_ff @(posedge clk) begin
    if (request_new && handshake_clear) begin
      resp_status <= STATUS_BUSY;
      resp_data <= '0;
    end else if (execute && !mask_start) begin
      resp_status <= access_legal ? STATUS_DONE : STATUS_ERROR;
      resp_data <= access_legal && !req_write ? read_value : '0;
    end else if (mask_finish) begin
      resp_status <= mask_ack_error ? STATUS_ERROR : STATUS_DONE;
      resp_data <= '0;
    end
  end

  // mask write
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_req <= 1'b0;
    end else if (mask_start) begin
      mask_req <= 1'b1;
    end else if (mask_ack) begin
      mask_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_start) begin
      mask_data_next <= req_data;
    end
  end

  assign mask_req_slot = mask_slot;
  assign mask_req_word = mask_word;
  assign mask_req_data = {mask_data_next, mask_data2, mask_data1, mask_data0};

  // mask address and data
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_slot <= '0;
      mask_word <= '0;
    end else if (write_enable && req_addr == ADDR_MASK_ADDR) begin
      mask_slot <= req_data[9:8];
      mask_word <= req_data[7:0];
    end else if (mask_finish && !mask_ack_error) begin
      mask_word <= mask_word + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_data0 <= '0;
      mask_data1 <= '0;
      mask_data2 <= '0;
      mask_data3 <= '0;
    end else begin
      if (write_enable && req_addr == ADDR_MASK_DATA0) begin
        mask_data0 <= req_data;
      end
      if (write_enable && req_addr == ADDR_MASK_DATA1) begin
        mask_data1 <= req_data;
      end
      if (write_enable && req_addr == ADDR_MASK_DATA2) begin
        mask_data2 <= req_data;
      end
      if (mask_finish && !mask_ack_error) begin
        mask_data3 <= mask_data_next;
      end
    end
  end

  // status
  // an error that arrives with the write that clears it stays set
  assign errors_cleared = write_enable && req_addr == ADDR_STATUS ? req_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~errors_cleared) | {error_framing, error_length, error_header};
    end
  end

  // vector count
  always_ff @(posedge clk) begin
    if (rst) begin
      vector_count <= '0;
    end else if (vector_done) begin
      vector_count <= vector_count + 16'd1;
    end
  end

endmodule
