module hru_mask_store (
  input  logic             clk,
  input  logic             rst,
  input  logic             read,
  input  logic [1:0]       read_slot,
  input  logic [7:0]       read_word,
  output logic             read_done,
  output logic [3:0][63:0] read_data,
  input  logic             write,
  input  logic [1:0]       write_slot,
  input  logic [7:0]       write_word,
  input  logic [63:0]      write_data
);

  logic [3:0]       chip_enable;
  logic [3:0]       write_enable;
  logic [7:0]       address [4];
  logic [63:0]      data_in;
  logic [3:0]       reading;
  logic [63:0]      macro_data [4];

  // request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 4'b0000;
      write_enable <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        chip_enable[s] <= (read && read_slot == 2'(s)) || (write && write_slot == 2'(s));
        write_enable[s] <= write && write_slot == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (write && write_slot == 2'(s)) begin
        address[s] <= write_word;
      end else if (read && read_slot == 2'(s)) begin
        address[s] <= read_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      data_in <= write_data;
    end
  end

  // one macro a slot
  for (genvar s = 0; s < 4; s++) begin : gen_slot
    hru_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[s]),
      .write_enable (write_enable[s]),
      .address      (address[s]),
      .write_data   (data_in),
      .read_data    (macro_data[s])
    );
  end

  // read capture
  // capture each macro in its own register, because its read data is
  // valid only in the cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 4'b0000;
      read_done <= 1'b0;
    end else begin
      reading <= chip_enable & ~write_enable;
      read_done <= |reading;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reading[s]) begin
        read_data[s] <= macro_data[s];
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(read && write && read_slot == write_slot));

endmodule
