// simulation model of the fakeram_256x64 macro, for testbenches only
// The kit's own model cannot be parsed by Icarus (edge path in its specify
// block) and ORs write data into the old word. This one overwrites the word.
// As in the kit's model, read data is unknown after a clock without ce_in,
// and an unknown write enable or address corrupts the whole array.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
