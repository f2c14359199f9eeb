module lane_carry_save #(
  parameter int INPUTS = 29,
  parameter int OUTPUTS = 7,
  parameter int WIDTH = 21
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  operands,
  output logic [OUTPUTS-1:0][WIDTH-1:0] results
);

  // operand count per level
  function automatic int remaining(int count, int levels);
    int left;
    left = count;
    for (int level = 0; level < levels; level++) begin
      left = left - left / 3;
    end
    return left;
  endfunction

  function automatic int depth(int count, int target);
    int levels;
    levels = 0;
    while (remaining(count, levels) > target) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth(INPUTS, OUTPUTS);

  logic [INPUTS-1:0][WIDTH-1:0] layer [LEVELS+1];

  assign layer[0] = operands;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = remaining(INPUTS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = COUNT - GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] carry;

      assign a = layer[level][3*group];
      assign b = layer[level][3*group+1];
      assign c = layer[level][3*group+2];
      assign carry = (a & b) | (a & c) | (b & c);
      assign layer[level+1][2*group] = a ^ b ^ c;
      assign layer[level+1][2*group+1] = {carry[WIDTH-2:0], 1'b0};
    end

    for (genvar index = 3 * GROUPS; index < COUNT; index++) begin : g_pass
      assign layer[level+1][index-GROUPS] = layer[level][index];
    end

    for (genvar index = NEXT; index < INPUTS; index++) begin : g_empty
      assign layer[level+1][index] = '0;
    end
  end

  assign results = layer[LEVELS][OUTPUTS-1:0];

endmodule
