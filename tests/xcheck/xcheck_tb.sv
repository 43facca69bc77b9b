// ============================================================================
// xcheck_tb.sv : control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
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
  int          errors = 0;

  himlung_rtp dut (.*);

  always #3.635 core_clk = ~core_clk;
  always #25 ring_clk = ~ring_clk;

  // one control output
  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("XCHECK unknown %s after reset", name);
      errors++;
    end
  endtask

  initial begin
    #300;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    #1;
    expect_known("hit_ready", hit_ready);
    expect_known("seed_ready", seed_ready);
    expect_known("result_valid", result_valid);
    expect_known("ring_out_frame", ring_out_frame);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", errors);
    $finish;
  end

endmodule
