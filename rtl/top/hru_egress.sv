module hru_egress (
  input  logic         clk,
  input  logic         read_clk,
  input  logic         rst,

  input  logic         result_valid,
  input  logic         result_last,
  input  logic [127:0] result_data,
  output logic         almost_full,
  output logic         vector_done,
  output logic         busy,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [10:0]  out_addr,
  output logic         out_last
);

  logic [139:0] entry [8];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [3:0]   occupancy;
  logic [10:0]  address;
  logic         take;
  logic         transfer;
  logic [139:0] head;
  logic         valid;
  logic         last;
  logic [10:0]  tile_address;
  logic [127:0] data;

  // input stage on the read-side clock
  always_ff @(posedge read_clk) begin
    if (result_valid) begin
      entry[write_pointer[2:0]] <= {result_last, address, result_data};
    end
  end

  always_ff @(posedge read_clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      address <= 11'd0;
    end else if (result_valid) begin
      write_pointer <= write_pointer + 4'd1;
      address <= result_last ? 11'd0 : address + 11'd1;
    end
  end

  // the flag is set at five entries, which leaves room for the tiles that
  // arrive before the registered hold stops the read side
  assign occupancy = write_pointer - read_pointer;
  assign almost_full = occupancy >= 4'd5;

  // output register
  assign head = entry[read_pointer[2:0]];
  assign transfer = out_valid && out_ready;
  assign take = occupancy != 4'd0 && (!valid || out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 4'd0;
      valid <= 1'b0;
      last <= 1'b0;
      tile_address <= 11'd0;
      data <= '0;
    end else if (take) begin
      read_pointer <= read_pointer + 4'd1;
      valid <= 1'b1;
      last <= head[139];
      tile_address <= head[138:128];
      data <= head[127:0];
    end else if (transfer) begin
      valid <= 1'b0;
      last <= 1'b0;
      tile_address <= 11'd0;
      data <= '0;
    end
  end

  // the registers clear one edge after the reset is asserted, so the ports
  // are held low by the reset itself, to avoid handing out a tile at that edge
  assign out_valid = valid && !rst;
  assign out_last = last && !rst;
  assign out_addr = rst ? 11'd0 : tile_address;
  assign out_data = rst ? '0 : data;

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_done <= 1'b0;
    end else begin
      vector_done <= transfer && out_last;
    end
  end

  assign busy = occupancy != 4'd0 || valid;

  assert property (@(posedge clk) disable iff (rst) occupancy <= 4'd8);

endmodule
