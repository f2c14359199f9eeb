module hru_skid_buffer #(
  parameter int WIDTH = 146
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       fill;
  logic [1:0]       fill_next;
  logic             push;
  logic             ready;

  assign push = in_valid && in_ready;
  assign fill_next = fill + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= 2'd0;
      ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      fill <= fill_next;
      ready <= fill_next != 2'd2;
    end
  end

  // the register clears one edge after the reset is asserted, so the port is
  // held low by the reset itself, to avoid taking a beat at that edge
  assign in_ready = ready && !rst;

  assign head_valid = fill != 2'd0;
  assign head_data = entry[read_pointer];

  assert property (@(posedge clk) disable iff (rst) !(pop && !head_valid));

endmodule
