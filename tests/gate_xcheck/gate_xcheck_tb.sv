// ============================================================================
// gate_xcheck_tb.sv : netlist control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module gate_xcheck_tb;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        hit_valid = 1'b0;
  logic [63:0] hit_data = 64'd0;
  logic        hit_ready;
  logic        seed_valid = 1'b0;
  logic [63:0] seed_data = 64'd0;
  logic        seed_ready;
  logic        result_valid;
  logic [31:0] result_data;
  logic        result_ready = 1'b1;
  logic [7:0]  ring_in = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_frame;
  logic        test_mode = 1'b0;
  logic        test_se = 1'b0;
  logic [7:0]  test_si = 8'd0;
  logic [7:0]  test_so;
  int          cycles = 600;
  int          checked = 0;
  int          errors = 0;

  himlung_rtp dut (.*);

  always #3.635 core_clk = ~core_clk;
  always #25 ring_clk = ~ring_clk;

  // first unknown sample of each output
  task automatic expect_known(input string name, input logic value, inout bit reported);
    if ($isunknown(value) && !reported) begin
      $display("XCHECK unknown %s at %0d ns", name, $time);
      reported = 1'b1;
      errors++;
    end
  endtask

  bit hit_ready_reported;
  bit seed_ready_reported;
  bit result_valid_reported;
  bit ring_out_frame_reported;

  // The fault run keeps core_rst_n high from the start, so the core never
  // sees a reset.  The resets have no initial value, which would give a
  // zero-width pulse at time 0 in that run.
  initial begin
    core_rst_n = $test$plusargs("no_core_reset") ? 1'b1 : 1'b0;
    ring_rst_n = 1'b0;
    #300;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // every cycle from the second one, in reset and after
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    @(negedge core_clk);
    repeat (cycles) begin
      @(negedge core_clk);
      expect_known("hit_ready", hit_ready, hit_ready_reported);
      expect_known("seed_ready", seed_ready, seed_ready_reported);
      expect_known("result_valid", result_valid, result_valid_reported);
      expect_known("ring_out_frame", ring_out_frame, ring_out_frame_reported);
      checked++;
    end
    $display("XCHECK hit_ready %b seed_ready %b result_valid %b ring_out_frame %b after %0d cycles",
             hit_ready, seed_ready, result_valid, ring_out_frame, cycles);
    $display("XCHECK test_so %b, not checked", test_so);
    if (errors == 0 && checked == cycles)
      $display("XCHECK PASS %0d cycles", checked);
    else
      $display("XCHECK FAIL %0d", errors);
    $finish;
  end

endmodule
