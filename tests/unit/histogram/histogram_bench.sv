// ============================================================================
// histogram_bench.sv : back-to-back increments and count saturation
// ============================================================================

module histogram_bench;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        result_valid;
  logic        result_marker;
  logic [15:0] result_cosine;
  logic [2:0]  result_slot;
  logic [15:0] result_window_offset;
  logic [15:0] result_window_scale;
  logic        marker_seen;
  logic        scan_bank;
  logic [3:0]  scan_count;
  logic        scan_write;
  logic [7:0]  scan_write_address;
  logic [15:0] scan_read_data;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;

  histogram u_histogram (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clear                (1'b0),
    .test_se              (1'b0),
    .result_valid         (result_valid),
    .result_marker        (result_marker),
    .result_cosine        (result_cosine),
    .result_slot          (result_slot),
    .result_window_offset (result_window_offset),
    .result_window_scale  (result_window_scale),
    .marker_seen          (marker_seen),
    .scan_bank            (scan_bank),
    .scan_count           (scan_count),
    .scan_read            (1'b0),
    .scan_read_address    (8'd0),
    .scan_write           (scan_write),
    .scan_write_address   (scan_write_address),
    .scan_write_both      (1'b1),
    .scan_select          (1'b1),
    .scan_read_data       (scan_read_data),
    .bist_start           (1'b0),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Expected counts of bank 0
  // ---------------------------------------------------------------------------

  int          expected [256];
  int          errors;
  int          increments;
  logic [31:0] random_state;
  int          address;

  // inputs change on the falling edge
  task automatic send(input logic [2:0] slot, input logic [4:0] bin, input logic valid);
    @(negedge clk);
    result_valid         = valid;
    result_marker        = 1'b0;
    result_slot          = slot;
    result_cosine        = {3'd0, bin, 8'd0};
    result_window_offset = 16'd0;
    result_window_scale  = 16'd32;
    if (valid) begin
      expected[{slot, bin}] = (expected[{slot, bin}] == 65535) ? 65535 : expected[{slot, bin}] + 1;
      increments = increments + 1;
    end
  endtask

  initial begin
    errors       = 0;
    increments   = 0;
    random_state = 32'd11;
    result_valid = 1'b0;
    scan_write   = 1'b0;
    for (int i = 0; i < 256; i++) expected[i] = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // clear both banks through port B, as the peak finder does
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      scan_write         = 1'b1;
      scan_write_address = 8'(i);
    end
    @(negedge clk);
    scan_write = 1'b0;

    // one bin close to saturation
    u_histogram.g_bank[0].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h25] = 16'd65531;
    expected[8'h25] = 65531;

    // back-to-back and gapped increments on a few addresses
    for (int n = 0; n < 3000; n++) begin
      random_state = random_state * 32'd1103515245 + 32'd12345;
      send(random_state[20:19] == 2'd0 ? 3'd1 : 3'd0, {3'd0, random_state[17:16]} + 5'd4,
           random_state[23:21] != 3'd0);
    end
    send(3'd0, 5'd5, 1'b1);
    send(3'd0, 5'd5, 1'b1);
    send(3'd0, 5'd5, 1'b1);
    for (int n = 0; n < 10; n++) send(3'd1, 5'd5, 1'b1);
    for (int n = 0; n < 8; n++) send(3'd1, 5'd5, 1'b1);
    @(negedge clk);
    result_valid = 1'b0;
    repeat (8) @(negedge clk);

    for (int i = 0; i < 256; i++) begin
      address = i;
      if (u_histogram.g_bank[0].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] != 16'(expected[i])) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("address %02x: bank %0d expected %0d", i,
                   u_histogram.g_bank[0].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i], expected[i]);
        end
      end
    end
    $display("%s: %0d increments, %0d wrong words, bin 0x25 at %0d",
             errors == 0 ? "PASS" : "FAIL", increments, errors, expected[8'h25]);
    $finish;
  end

endmodule
