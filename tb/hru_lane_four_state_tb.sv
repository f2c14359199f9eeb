`timescale 1ns/1ps

module hru_lane_four_state_tb;

  localparam realtime CLK_PERIOD = 1.04;
  // the lane's reset is the core reset of the unit, which lasts at least 8
  // cycles of clk
  localparam int RESET_CLK_CYCLES = 8;

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  logic        sum_valid;
  logic [41:0] sum_data;
  logic        sum_last;
  logic        sum_done;
  logic [3:0]  scan_out;

  // idle inputs
  hru_lane dut (
    .clk          (clk),
    .rst          (rst),
    .hold         (1'b0),
    .dist_valid   (1'b0),
    .dist_first   (1'b0),
    .dist_last    (1'b0),
    .dist_flush   (1'b0),
    .dist_discard (1'b0),
    .dist_data    (32'd0),
    .dist_m       (2'd0),
    .dist_k       (4'd0),
    .dist_exp     (8'd0),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .sum_last     (sum_last),
    .sum_done     (sum_done),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  int reset_count = 0;
  bit released = 0;

  always @(posedge clk) begin
    if (rst) reset_count++;
  end

  always @(negedge clk) begin
    if (rst && reset_count >= RESET_CLK_CYCLES) begin
      rst = 1'b0;
      released = 1;
    end
  end

  // control outputs after reset
  int cycles = 2000;
  int cycle = 0;
  int samples = 0;
  int unknown_count = 0;
  bit [2:0] seen;

  task automatic check(input int index, input string name, input bit unknown, input string value);
    if (unknown) begin
      unknown_count++;
      if (!seen[index]) begin
        seen[index] = 1;
        $display("X %s = %s at cycle %0d of clk after reset (%0t)", name, value, cycle, $realtime);
      end
    end
  endtask

  // a cycle is counted at the rising edge and sampled at the falling one
  always @(posedge clk) begin
    if (released) cycle++;
  end

  always @(negedge clk) begin
    if (cycle > 0) begin
      check(0, "sum_valid", $isunknown(sum_valid), $sformatf("%b", sum_valid));
      check(1, "sum_last", $isunknown(sum_last), $sformatf("%b", sum_last));
      check(2, "sum_done", $isunknown(sum_done), $sformatf("%b", sum_done));
      samples++;
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    wait (samples >= cycles);
    if (unknown_count != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown samples in %0d cycles of clk", unknown_count, samples);
    end else begin
      $display("FOUR-STATE PASS: sum_valid sum_last sum_done known for %0d cycles of clk", samples);
    end
    $finish;
  end

endmodule
