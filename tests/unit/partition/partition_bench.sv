// ============================================================================
// partition_bench.sv : rtp_partition driven from generated event files
// ============================================================================

`timescale 1ns / 1ps

module partition_bench;

  localparam int MAX_WORDS = 65536;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #3.635 core_clk = ~core_clk;

  // ---------------------------------------------------------------------------
  // Stimulus files
  // ---------------------------------------------------------------------------

  logic [71:0] seeds [MAX_WORDS];
  logic [39:0] hits  [MAX_WORDS];
  int          seed_total;
  int          hit_total;
  int          result_total;
  int          fd;
  string       prefix;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic        hit_valid;
  logic [14:0] hit_x;
  logic [14:0] hit_y;
  logic [7:0]  hit_mask;
  logic        hit_eoe;
  logic        hit_ready;
  logic        seed_valid;
  logic [1:0]  seed_kind;
  logic [2:0]  seed_slot;
  logic [1:0]  seed_word;
  logic [63:0] seed_data;
  logic        seed_ready;
  logic        result_valid;
  logic [31:0] result_data;
  logic        result_ready;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;
  logic [1:0]  test_so;

  rtp_partition u_partition (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hit_valid    (hit_valid),
    .hit_x        (hit_x),
    .hit_y        (hit_y),
    .hit_mask     (hit_mask),
    .hit_eoe      (hit_eoe),
    .hit_ready    (hit_ready),
    .seed_valid   (seed_valid),
    .seed_kind    (seed_kind),
    .seed_slot    (seed_slot),
    .seed_word    (seed_word),
    .seed_data    (seed_data),
    .seed_ready   (seed_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .test_se      (1'b0),
    .test_si      (2'b00),
    .test_so      (test_so)
  );

  // ---------------------------------------------------------------------------
  // Drivers: seeds run ahead, hits of event k wait for its end of seeds
  // ---------------------------------------------------------------------------

  int      seed_index;
  int      hit_index;
  int      ends_accepted;
  int      hit_event;
  int      received;
  int      cycle;
  int      pairs_started;
  int      bist_cycles;
  logic [31:0] random_state;
  logic    run_bist;
  logic    inject_fault;
  logic    replaying;
  logic    streaming;
  int      first_pair;
  int      last_pair;
  int      first_push;
  int      first_fetch;

  function automatic logic [31:0] next_random(logic [31:0] value);
    return value * 32'd1103515245 + 32'd12345;
  endfunction

  initial begin
    if (!$value$plusargs("prefix=%s", prefix)) prefix = "case";
    run_bist     = $test$plusargs("bist");
    inject_fault = $test$plusargs("fault");
    replaying    = 1'b0;
    streaming    = $test$plusargs("stream");
    first_pair   = -1;
    first_push   = -1;
    first_fetch  = -1;
    $readmemh({prefix, "_seed.hex"}, seeds);
    $readmemh({prefix, "_hit.hex"}, hits);
    fd = $fopen({prefix, "_count.txt"}, "r");
    void'($fscanf(fd, "%d %d %d", seed_total, hit_total, result_total));
    $fclose(fd);
    fd = $fopen({prefix, "_rtl.txt"}, "w");
    hit_valid    = 1'b0;
    seed_valid   = 1'b0;
    result_ready = 1'b0;
    bist_start   = 1'b0;
    seed_index   = 0;
    hit_index    = 0;
    ends_accepted = 0;
    hit_event    = 0;
    received     = 0;
    cycle        = 0;
    pairs_started = 0;
    random_state = 32'd7;
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    random_state = next_random(random_state);
    if (u_partition.u_angle_solver.pair_valid && u_partition.u_angle_solver.pair_ready) begin
      pairs_started <= pairs_started + 1;
      if (first_pair < 0) first_pair = cycle;
      last_pair = cycle;
    end

    // latency of the first hit: FIFO write to the pair register
    if (first_push < 0 && hit_valid && hit_ready) first_push = cycle;
    if (first_fetch < 0 && u_partition.u_angle_solver.pair_valid) first_fetch = cycle;

    // seeds
    if (seed_valid && seed_ready) begin
      if (seed_kind == 2'd1) ends_accepted = ends_accepted + 1;
      seed_index = seed_index + 1;
    end
    if (seed_index < seed_total && (streaming || random_state[9:8] != 2'b00)) begin
      seed_valid <= 1'b1;
      {seed_kind, seed_slot, seed_word, seed_data} <= seeds[seed_index][70:0];
    end else begin
      seed_valid <= 1'b0;
    end

    // hits
    if (hit_valid && hit_ready) begin
      if (hit_eoe) hit_event = hit_event + 1;
      hit_index = hit_index + 1;
    end
    if (hit_index < hit_total && hit_event < ends_accepted && (streaming || random_state[12:10] != 3'b000)) begin
      hit_valid <= 1'b1;
      {hit_eoe, hit_mask, hit_y, hit_x} <= hits[hit_index][38:0];
    end else begin
      hit_valid <= 1'b0;
    end

    // results with back-pressure
    if (result_valid && result_ready) begin
      $fwrite(fd, "%08x\n", result_data);
      received = received + 1;
      if (received == result_total && run_bist && !replaying) begin
        bist_start <= 1'b1;
      end
      if (received == (replaying ? 2 * result_total : result_total) && !(run_bist && !replaying)) begin
        $fwrite(fd, "# cycles %0d pairs %0d first %0d last %0d latency %0d\n", cycle, pairs_started,
                first_pair, last_pair, first_fetch - first_push);
        $fclose(fd);
        $finish;
      end
    end
    result_ready <= streaming || random_state[15:13] != 3'b000;
  end

  // memory test after the traffic, then the same stimulus again
  always @(posedge core_clk) begin
    if (bist_start) begin
      bist_cycles <= bist_cycles + 1;
      if (inject_fault && bist_cycles == 100) begin
        u_partition.u_histogram.g_bank[1].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[3] = 16'h0040;
      end
      if (bist_done) begin
        $display("BIST done after %0d cycles, fail %0d", bist_cycles, bist_fail);
        bist_start    <= 1'b0;
        replaying     <= 1'b1;
        seed_index    = 0;
        hit_index     = 0;
        ends_accepted = 0;
        hit_event     = 0;
      end
    end else begin
      bist_cycles <= 0;
    end
  end

  initial begin
    #20000000;
    $display("FAIL timeout after %0d results", received);
    $finish;
  end

endmodule
