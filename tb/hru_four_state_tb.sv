`timescale 1ns/1ps

module hru_four_state_tb;

  localparam realtime CLK_PERIOD = 1.04;
  localparam realtime RING_PERIOD = 10.0;

  // shortest legal resets
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_RING_CYCLES = 4;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic [10:0]  out_addr;
  logic         out_last;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [20:0]  scan_out;

  // idle inputs
  hru dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (128'd0),
    .in_first       (1'b0),
    .in_last        (1'b0),
    .in_hdr         (16'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .out_addr       (out_addr),
    .out_last       (out_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // resets
  // Both resets start with the simulation and each is released once it has
  // lasted its minimum in both clocks.
  int core_clk_count = 0;
  int core_ring_count = 0;
  int ring_clk_count = 0;
  int ring_ring_count = 0;
  bit core_released = 0;
  bit ring_released = 0;

  always @(posedge clk) begin
    if (!rst_n) core_clk_count++;
    if (!ring_rst_n) ring_clk_count++;
  end

  always @(posedge ring_clk) begin
    if (!rst_n) core_ring_count++;
    if (!ring_rst_n) ring_ring_count++;
  end

  always @(negedge clk) begin
    if (!rst_n && core_clk_count >= RESET_CLK_CYCLES && core_ring_count >= RESET_RING_CYCLES) begin
      rst_n = 1'b1;
      core_released = 1;
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_clk_count >= RESET_CLK_CYCLES && ring_ring_count >= RESET_RING_CYCLES) begin
      ring_rst_n = 1'b1;
      ring_released = 1;
    end
  end

  // control outputs after reset
  int cycles = 2000;
  int core_cycle = 0;
  int ring_cycle = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_count = 0;
  bit [4:0] seen;

  task automatic check(input int index, input string name, input bit unknown, input string value,
                        input string clock, input int cycle);
    if (unknown) begin
      unknown_count++;
      if (!seen[index]) begin
        seen[index] = 1;
        $display("X %s = %s at cycle %0d of %s after reset (%0t)", name, value, cycle, clock, $realtime);
      end
    end
  endtask

  // a cycle is counted at the rising edge and sampled at the falling one
  always @(posedge clk) begin
    if (core_released) core_cycle++;
  end

  always @(posedge ring_clk) begin
    if (ring_released) ring_cycle++;
  end

  always @(negedge clk) begin
    if (core_cycle > 0) begin
      check(0, "in_ready", $isunknown(in_ready), $sformatf("%b", in_ready), "clk", core_cycle);
      check(1, "out_valid", $isunknown(out_valid), $sformatf("%b", out_valid), "clk", core_cycle);
      check(2, "out_last", $isunknown(out_last), $sformatf("%b", out_last), "clk", core_cycle);
      check(3, "out_addr", $isunknown(out_addr), $sformatf("%b", out_addr), "clk", core_cycle);
      core_samples++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle > 0) begin
      check(4, "ring_out_valid", $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid), "ring_clk", ring_cycle);
      ring_samples++;
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    wait (core_samples >= cycles);
    if (ring_samples == 0) begin
      $display("FOUR-STATE FAIL: ring_clk did not run after reset");
    end else if (unknown_count != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown samples in %0d cycles of clk and %0d of ring_clk",
               unknown_count, core_samples, ring_samples);
    end else begin
      $display("FOUR-STATE PASS: in_ready out_valid out_last out_addr known for %0d cycles of clk, ring_out_valid for %0d of ring_clk",
               core_samples, ring_samples);
    end
    $finish;
  end

endmodule
