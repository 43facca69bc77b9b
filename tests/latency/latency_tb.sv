// ============================================================================
// latency_tb.sv : uncontended hit latency to each partition's solver input
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  localparam int  LIMIT_CYCLES = 8;
  localparam real CORE_HALF_NS = 3.635;
  localparam real RING_HALF_NS = 25.0;

  // configuration of the basic case
  localparam logic [63:0] CONFIG_WORD = 64'h2001100020004000;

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

  himlung_rtp dut (.*);

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  initial #13.37 forever #(RING_HALF_NS) ring_clk = ~ring_clk;

  // solver input register of each partition
  logic [3:0]  pair_valid;
  logic [14:0] pair_x [4];
  assign pair_valid[0] = dut.u_partition_0.pair_valid;
  assign pair_valid[1] = dut.u_partition_1.pair_valid;
  assign pair_valid[2] = dut.u_partition_2.pair_valid;
  assign pair_valid[3] = dut.u_partition_3.pair_valid;
  assign pair_x[0] = dut.u_partition_0.pair_x;
  assign pair_x[1] = dut.u_partition_1.pair_x;
  assign pair_x[2] = dut.u_partition_2.pair_x;
  assign pair_x[3] = dut.u_partition_3.pair_x;

  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // seed word 0 of a track whose box holds every hit
  function automatic logic [63:0] box_word(input bit last);
    return {2'd0, last, 1'b0, 15'h7fff, 15'h0000, 15'h7fff, 15'h0000};
  endfunction

  // configuration frame, control byte first
  task automatic ring_frame(input logic [71:0] word);
    @(posedge ring_clk);
    #5;
    for (int i = 8; i >= 0; i--) begin
      ring_in_frame = 1'b1;
      ring_in = word[8*i +: 8];
      @(posedge ring_clk);
      #5;
    end
    ring_in_frame = 1'b0;
    ring_in = 8'd0;
  endtask

  task automatic send_seed(input logic [63:0] word);
    seed_valid = 1'b1;
    seed_data = word;
    do @(posedge core_clk); while (!seed_ready);
    #1;
    seed_valid = 1'b0;
  endtask

  int errors = 0;
  int start_cycle;
  int arrival [4];

  initial begin
    #400;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_frame({8'h01, CONFIG_WORD});
    $display("LATENCY configuration sent at cycle %0d", cycle);

    // four tracks, one in each partition
    for (int track = 0; track < 4; track++) begin
      send_seed(box_word(track == 3));
      send_seed({16'h0000, 16'h2000, 16'h0000, 16'h1000});
      send_seed({32'd0, 16'd1600, 16'h1f00});
    end

    $display("LATENCY seeds sent at cycle %0d", cycle);

    // queue empty, every partition idle: one hit in every box
    wait (hit_ready);
    repeat (400) @(posedge core_clk);
    #1;
    hit_valid = 1'b1;
    hit_data = {33'd0, 15'd16900, 1'b0, 15'd17300};
    @(posedge core_clk);
    while (!hit_ready) @(posedge core_clk);
    // cycle 0 is the clock edge of the transfer, counted after that edge
    #1;
    start_cycle = cycle;
    hit_valid = 1'b0;

    arrival = '{-1, -1, -1, -1};
    repeat (40) begin
      @(posedge core_clk);
      #1;
      for (int part = 0; part < 4; part++)
        if (arrival[part] < 0 && pair_valid[part] && pair_x[part] == 15'd17300)
          arrival[part] = cycle - start_cycle;
    end
    for (int part = 0; part < 4; part++) begin
      $display("LATENCY partition %0d cycles %0d", part, arrival[part]);
      if (arrival[part] < 0 || arrival[part] > LIMIT_CYCLES)
        errors++;
    end
    if (errors == 0)
      $display("LATENCY PASS limit %0d", LIMIT_CYCLES);
    else
      $display("LATENCY FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("LATENCY FAIL watchdog");
    $finish;
  end

endmodule
