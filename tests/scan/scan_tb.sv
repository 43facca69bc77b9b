// ============================================================================
// scan_tb.sv : scan shift through both netlist levels
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  partition_si = 2'd0;
  logic [1:0]  partition_so;
  logic [7:0]  top_si = 8'd0;
  logic [7:0]  top_so;
  logic [31:0] state [10];
  int          cycles;
  int          log_file;
  string       log_path;

  // ---------------------------------------------------------------------------
  // Partition alone
  // ---------------------------------------------------------------------------
  rtp_partition partition (
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .hit_valid    (1'b0),
    .hit_x        (15'd0),
    .hit_y        (15'd0),
    .hit_mask     (8'd0),
    .hit_eoe      (1'b0),
    .hit_ready    (),
    .seed_valid   (1'b0),
    .seed_kind    (2'd0),
    .seed_slot    (3'd0),
    .seed_word    (2'd0),
    .seed_data    (64'd0),
    .seed_ready   (),
    .result_valid (),
    .result_data  (),
    .result_ready (1'b0),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    (),
    .test_mode    (1'b1),
    .test_se      (1'b1),
    .test_si      (partition_si),
    .test_so      (partition_so)
  );

  // ---------------------------------------------------------------------------
  // Top, both clocks from the same edge
  // ---------------------------------------------------------------------------
  himlung_rtp top (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (rst_n),
    .hit_valid      (1'b0),
    .hit_data       (64'd0),
    .hit_ready      (),
    .seed_valid     (1'b0),
    .seed_data      (64'd0),
    .seed_ready     (),
    .result_valid   (),
    .result_data    (),
    .result_ready   (1'b0),
    .ring_in        (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out       (),
    .ring_out_frame (),
    .test_mode      (1'b1),
    .test_se        (1'b1),
    .test_si        (top_si),
    .test_so        (top_so)
  );

  always #25 clk = ~clk;

  // xorshift32, one generator per chain
  function automatic logic [31:0] next_state(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Scan data changes at the falling edge, where the outputs are also
  // sampled, so every row pairs the bit entering with the bit leaving.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("log=%s", log_path))
      $fatal(1, "scan_tb: +cycles= and +log= are required");
    log_file = $fopen(log_path, "w");
    if (log_file == 0)
      $fatal(1, "scan_tb: cannot write %s", log_path);
    for (int chain = 0; chain < 10; chain++)
      state[chain] = 32'h9e37_79b9 * (chain + 1);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 10; chain++)
        state[chain] = next_state(state[chain]);
      for (int chain = 0; chain < 2; chain++)
        partition_si[chain] = state[chain][0];
      for (int chain = 0; chain < 8; chain++)
        top_si[chain] = state[chain + 2][0];
      $fwrite(log_file, "%b %b %b %b\n", partition_si, partition_so, top_si, top_so);
    end

    $fclose(log_file);
    $finish;
  end

endmodule
