// ============================================================================
// bist_gate_tb.sv : March BIST of every SRAM through the ring
// ============================================================================

`timescale 1ns/1ps

module bist_gate_tb;

  localparam real CORE_HALF_NS  = 3.635;
  localparam real RING_HALF_NS  = 25.0;
  localparam real RING_DRIVE_NS = 5.0;
  localparam int  FAULT_BIT     = 5;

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
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // core cycles since the core reset release
  int cycle = 0;

  always @(posedge core_clk)
    if (core_rst_n)
      cycle <= cycle + 1;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors = 0;

  function automatic void error(input string message);
    errors++;
    $display("BIST error at cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish(input bit completed);
    if (completed && errors == 0)
      $display("BIST PASS");
    else if (completed)
      $display("BIST FAIL, %0d errors", errors);
    else
      $display("BIST FAIL, %0d errors, sequence not completed", errors);
    $finish;
  endtask

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  logic [71:0] collect = '0;
  int          collect_bytes = 0;
  logic [71:0] returned = '0;
  int          returned_bytes = 0;
  int          frames_returned = 0;

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      collect = {collect[63:0], ring_out};
      collect_bytes++;
    end else if (collect_bytes != 0) begin
      returned        = collect;
      returned_bytes  = collect_bytes;
      collect_bytes   = 0;
      frames_returned++;
    end
  end

  // Sends U[71:64] first, so the last byte lands in U[7:0].  The status that
  // comes back was captured at the edge before the frame.
  task automatic ring_frame(input logic request, output logic [71:0] status);
    logic [71:0] word = {6'd0, request, 1'b0, 64'd0};
    int          seen = frames_returned;

    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    for (int i = 8; i >= 0; i--) begin
      ring_in_frame = 1'b1;
      ring_in       = word[8*i +: 8];
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
    end
    ring_in_frame = 1'b0;
    ring_in       = 8'd0;
    repeat (4) begin
      if (frames_returned == seen)
        @(negedge ring_clk);
    end

    status = returned;
    if (frames_returned == seen) begin
      error("no frame came back on ring_out");
      status = 'x;
    end else if (returned_bytes != 9) begin
      error($sformatf("returned frame has %0d bytes, not 9", returned_bytes));
    end
    if ($isunknown(status[13:0]))
      error($sformatf("status %b has unknown bits", status[13:0]));
    if (status[71:14] != '0 || status[7:4] != '0)
      error($sformatf("status %h has bits set outside its fields", status));
  endtask

  // ==========================================================================
  // Planted fault
  // ==========================================================================

  // One bit of one macro's port A read register is held at 0, which the
  // March read of all ones must catch.  Instance names are those of the
  // final netlists, with a slash between levels.  Icarus cannot compare
  // strings in a case statement (every name selects the first item), so
  // the names are compared one by one.
  `define SRAM_2P(path) path .i_SRAM_2P_behavioral_bm_bist.dr_a_r[FAULT_BIT]
  `define SRAM_1P(path) path .i_SRAM_1P_behavioral_bm_bist.dr_r[FAULT_BIT]

  string fault = "";

  initial begin
    if ($value$plusargs("fault=%s", fault)) begin
      if (fault == "u_hit_queue.u_coordinate_sram.u_macro")
        force `SRAM_2P(dut.\u_hit_queue.u_coordinate_sram.u_macro ) = 1'b0;
      else if (fault == "u_hit_queue.u_mask_sram.u_macro")
        force `SRAM_2P(dut.\u_hit_queue.u_mask_sram.u_macro ) = 1'b0;
      else if (fault == "u_partition_0/u_histogram.g_bank[0].u_bank.u_macro")
        force `SRAM_2P(dut.u_partition_0.\u_histogram.g_bank[0].u_bank.u_macro ) = 1'b0;
      else if (fault == "u_partition_0/u_histogram.g_bank[1].u_bank.u_macro")
        force `SRAM_2P(dut.u_partition_0.\u_histogram.g_bank[1].u_bank.u_macro ) = 1'b0;
      else if (fault == "u_partition_0/u_track_store.u_memory.u_macro")
        force `SRAM_1P(dut.u_partition_0.\u_track_store.u_memory.u_macro ) = 1'b0;
      else if (fault == "u_partition_1/u_histogram.g_bank[0].u_bank.u_macro")
        force `SRAM_2P(dut.u_partition_1.\u_histogram.g_bank[0].u_bank.u_macro ) = 1'b0;
      else if (fault == "u_partition_1/u_histogram.g_bank[1].u_bank.u_macro")
        force `SRAM_2P(dut.u_partition_1.\u_histogram.g_bank[1].u_bank.u_macro ) = 1'b0;
      else if (fault == "u_partition_1/u_track_store.u_memory.u_macro")
        force `SRAM_1P(dut.u_partition_1.\u_track_store.u_memory.u_macro ) = 1'b0;
      else if (fault == "u_partition_2/u_histogram.g_bank[0].u_bank.u_macro")
        force `SRAM_2P(dut.u_partition_2.\u_histogram.g_bank[0].u_bank.u_macro ) = 1'b0;
      else if (fault == "u_partition_2/u_histogram.g_bank[1].u_bank.u_macro")
        force `SRAM_2P(dut.u_partition_2.\u_histogram.g_bank[1].u_bank.u_macro ) = 1'b0;
      else if (fault == "u_partition_2/u_track_store.u_memory.u_macro")
        force `SRAM_1P(dut.u_partition_2.\u_track_store.u_memory.u_macro ) = 1'b0;
      else if (fault == "u_partition_3/u_histogram.g_bank[0].u_bank.u_macro")
        force `SRAM_2P(dut.u_partition_3.\u_histogram.g_bank[0].u_bank.u_macro ) = 1'b0;
      else if (fault == "u_partition_3/u_histogram.g_bank[1].u_bank.u_macro")
        force `SRAM_2P(dut.u_partition_3.\u_histogram.g_bank[1].u_bank.u_macro ) = 1'b0;
      else if (fault == "u_partition_3/u_track_store.u_memory.u_macro")
        force `SRAM_1P(dut.u_partition_3.\u_track_store.u_memory.u_macro ) = 1'b0;
      else begin
        error($sformatf("no SRAM named %s", fault));
        finish(1'b0);
      end
      $display("BIST planted fault: %s read data bit %0d stuck at 0", fault, FAULT_BIT);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [71:0] status;
  logic [5:0]  expect_map = 6'd0;
  int          timeout = 8000;
  int          polls;
  int          open_cycle;
  int          request_cycle;
  int          busy_cycle;
  int          done_cycle;
  int          drop_cycle;
  int          reopen_cycle;
  bit          busy_seen;
  bit          ports_closed;

  // wait for hit_ready high, at most the given number of core cycles
  task automatic wait_open(input int limit, output bit opened);
    opened = 1'b0;
    repeat (limit) begin
      @(negedge core_clk);
      if (hit_ready === 1'b1) begin
        opened = 1'b1;
        return;
      end
    end
  endtask

  initial begin
    bit opened;

    void'($value$plusargs("expect_map=%b", expect_map));
    void'($value$plusargs("timeout=%d", timeout));
    $display("BIST expected fail map %b, timeout %0d cycles", expect_map, timeout);

    // both resets, the ring released first
    #150;
    ring_rst_n = 1'b1;
    #250;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // the histogram banks are cleared before the ports open
    wait_open(2000, opened);
    if (!opened) begin
      error("hit_ready not high within 2000 cycles of the core reset");
      finish(1'b0);
    end
    open_cycle = cycle;
    $display("BIST ports open at cycle %0d", open_cycle);

    ring_frame(1'b0, status);
    if (status[13:0] !== 14'd0)
      error($sformatf("status %b before the request, expected all zero", status[13:0]));

    // request, then poll until done
    ring_frame(1'b1, status);
    request_cycle = cycle;
    busy_seen     = 1'b0;
    ports_closed  = 1'b0;
    polls         = 0;
    do begin
      ring_frame(1'b1, status);
      polls++;
      if (status[1] === 1'b1 && !busy_seen) begin
        busy_seen  = 1'b1;
        busy_cycle = cycle;
        ports_closed = hit_ready === 1'b0 && seed_ready === 1'b0;
      end
    end while (status[2] !== 1'b1 && cycle - request_cycle < timeout);
    done_cycle = cycle;

    if (status[2] !== 1'b1) begin
      error($sformatf("done not seen within %0d cycles of the request (status %b)", timeout, status[13:0]));
      finish(1'b0);
    end
    $display("BIST busy first seen %0d cycles after the request frame", busy_cycle - request_cycle);
    $display("BIST done seen %0d cycles after the request frame, %0d polls", done_cycle - request_cycle, polls);

    // read again, done and the map must hold while the request stays high
    ring_frame(1'b1, status);
    $display("BIST status busy %b done %b fail %b fail map %b", status[1], status[2], status[3],
             status[13:8]);
    if (!busy_seen)
      error("busy never seen");
    else if (!ports_closed)
      error("hit_ready or seed_ready high while busy");
    if (status[1] !== 1'b0 || status[2] !== 1'b1)
      error("busy 0 and done 1 expected after completion");
    if (status[3] !== (expect_map != 6'd0))
      error($sformatf("fail %b, expected %b", status[3], expect_map != 6'd0));
    if (status[13:8] !== expect_map)
      error($sformatf("fail map %b, expected %b", status[13:8], expect_map));

    // drop the request, then done clears and the datapath is cleared again
    ring_frame(1'b0, status);
    drop_cycle = cycle;
    polls = 0;
    do begin
      ring_frame(1'b0, status);
      polls++;
    end while (status[2:1] !== 2'b00 && polls < 4);
    if (status[2:1] !== 2'b00)
      error($sformatf("busy %b done %b four frames after the request fell", status[1], status[2]));
    wait_open(2000, opened);
    if (!opened)
      error("hit_ready not high within 2000 cycles of dropping the request");
    reopen_cycle = cycle;
    $display("BIST ports open again %0d cycles after the frame that dropped the request", reopen_cycle - drop_cycle);

    finish(1'b1);
  end

endmodule
