// ============================================================================
// config_sync.sv : configuration handshake, core side
// ============================================================================

module config_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  // from the ring node
  input  logic        ring_rst_n,
  input  logic        config_request,
  input  logic [62:0] config_offer,
  output logic        config_ack,
  output logic        needs_config,

  // towards the seed loader
  output logic [62:0] config_word,
  output logic        config_pending,
  input  logic        config_sent
);

  logic request_sync;
  logic ring_up_sync;
  logic capture;
  logic request_low_seen;
  logic aborted;
  logic held;
  logic word_clk;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (config_request),
    .data_out (request_sync)
  );

  sync_2ff u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_rst_n),
    .data_out (ring_up_sync)
  );

  // A new word is not taken while the last one still waits to be sent to
  // the partitions, so the word register needs no separate shadow copy.
  assign capture = ~config_ack & request_sync & ring_up_sync & ~config_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack       <= 1'b0;
      request_low_seen <= 1'b0;
      aborted          <= 1'b0;
      held             <= 1'b0;
      config_pending   <= 1'b0;
    end else begin
      if (capture) begin
        config_ack       <= 1'b1;
        request_low_seen <= 1'b0;
        aborted          <= 1'b0;
      end else if (config_ack) begin
        if (!ring_up_sync) begin
          aborted <= 1'b1;
        end

        // the request must read low twice, so a ring reset is seen first
        request_low_seen <= ~request_sync;
        if (!request_sync && request_low_seen) begin
          config_ack <= 1'b0;
          if (!aborted && ring_up_sync) begin
            held           <= 1'b1;
            config_pending <= 1'b1;
          end
        end
      end

      if (config_sent) begin
        config_pending <= 1'b0;
      end
    end
  end

  assign needs_config = ~held;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_se),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    config_word <= config_offer;
  end

endmodule
