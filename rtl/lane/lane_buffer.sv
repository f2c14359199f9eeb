module lane_buffer (
  input  logic                  clk,
  input  logic                  read_clk,
  input  logic                  rst,
  input  logic                  hold,
  input  logic                  scan_en,
  input  logic [1:0]            set_writing,
  input  logic                  write_enable,
  input  logic                  write_set,
  input  logic [1:0]            write_bank,
  input  logic [7:0]            write_address,
  input  logic [63:0]           write_data,
  input  logic                  read_set,
  input  logic [3:0]            read_enable,
  input  logic [3:0][7:0]       read_address,
  output logic [1:0][3:0][63:0] read_data
);

  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_word <= write_data;
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic set_clk;

    // a set being written runs on the free clock, any other set stops with
    // the read side so that its macros keep their read data through a hold
    // the bank registers share this clock, so a read address held over a
    // hold reaches the macro once
    hru_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_writing[set] | ~hold | rst),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic        chip_enable;
      logic        bank_write;
      logic [7:0]  address;
      logic [63:0] macro_data;
      logic [63:0] read_word;

      always_ff @(posedge set_clk) begin
        if (rst) begin
          chip_enable <= 1'b0;
          bank_write <= 1'b0;
        end else if (set_writing[set]) begin
          chip_enable <= write_enable && (write_set == 1'(set)) && (write_bank == 2'(bank));
          bank_write <= write_enable && (write_set == 1'(set)) && (write_bank == 2'(bank));
        end else begin
          chip_enable <= read_enable[bank] && (read_set == 1'(set));
          bank_write <= 1'b0;
        end
      end

      always_ff @(posedge set_clk) begin
        if (set_writing[set]) begin
          address <= write_address;
        end else begin
          address <= read_address[bank];
        end
      end

      hru_sram_256x64 u_macro (
        .clk          (set_clk),
        .chip_enable  (chip_enable),
        .write_enable (bank_write),
        .address      (address),
        .write_data   (write_word),
        .read_data    (macro_data)
      );

      always_ff @(posedge read_clk) begin
        read_word <= macro_data;
      end

      assign read_data[set][bank] = read_word;
    end
  end

  // no read of a set in writing
  always_ff @(posedge read_clk) begin
    if (!rst && (read_enable != 4'b0000)) begin
      assert (!set_writing[read_set]);
    end
  end

endmodule
