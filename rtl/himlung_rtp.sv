// ============================================================================
// himlung_rtp.sv : Himlung-RTP top level
// ============================================================================

module himlung_rtp (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // west hit port
  input  logic        hit_valid,
  input  logic [63:0] hit_data,
  output logic        hit_ready,

  // north seed port
  input  logic        seed_valid,
  input  logic [63:0] seed_data,
  output logic        seed_ready,

  // east result port
  output logic        result_valid,
  output logic [31:0] result_data,
  input  logic        result_ready,

  // south ring and test pins
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  input  logic        test_mode,
  input  logic        test_se,
  input  logic [7:0]  test_si,
  output logic [7:0]  test_so
);

  logic             core_reset_n;
  logic             ring_reset_n;
  logic             flush;
  logic [3:0]       partition_up;
  logic             datapath_up;

  logic             ingress_valid;
  logic [14:0]      ingress_x;
  logic [14:0]      ingress_y;
  logic             ingress_eoe;
  logic             ingress_take;

  logic             filter_valid;
  logic [14:0]      filter_x;
  logic [14:0]      filter_y;
  logic             filter_eoe;
  logic [31:0]      filter_mask;
  logic             queue_ready;

  logic             head_valid;
  logic [14:0]      head_x;
  logic [14:0]      head_y;
  logic [31:0]      head_mask;
  logic             head_pop;

  logic             load_bank_free;
  logic [1:0]       idle_banks;
  logic             load_start;
  logic             box_write;
  logic [4:0]       box_index;
  logic [59:0]      box_data;
  logic             load_close;
  logic             close_delivered;

  logic             config_request;
  logic [62:0]      config_offer;
  logic             config_ack;
  logic             needs_config;
  logic [62:0]      config_word;
  logic             config_pending;
  logic             config_sent;

  logic             bist_request;
  logic             queue_bist_start;
  logic [3:0]       part_bist_start;
  logic [1:0]       queue_bist_done;
  logic [1:0]       queue_bist_fail;
  logic             queue_bist_busy;
  logic             bist_busy;
  logic             bist_done;
  logic [5:0]       bist_fail_map;

  logic [3:0]       part_hit_valid;
  logic [3:0][14:0] part_hit_x;
  logic [3:0][14:0] part_hit_y;
  logic [3:0][7:0]  part_hit_mask;
  logic [3:0]       part_hit_eoe;
  logic [3:0]       part_hit_ready;
  logic [3:0]       part_seed_valid;
  logic [1:0]       part_seed_kind;
  logic [2:0]       part_seed_slot;
  logic [1:0]       part_seed_word;
  logic [63:0]      part_seed_data;
  logic [3:0]       part_seed_ready;
  logic [3:0]       part_result_valid;
  logic [3:0][31:0] part_result_data;
  logic [3:0]       part_result_ready;
  logic [3:0]       part_bist_done;
  logic [3:0]       part_bist_fail;

  // scan chains are stitched by the flow
  assign test_so = 8'd0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // The ports stay closed until every partition has raised its hit ready,
  // which it holds low while it clears its histogram banks.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      partition_up <= 4'd0;
    end else if (flush) begin
      partition_up <= 4'd0;
    end else begin
      partition_up <= partition_up | part_hit_ready;
    end
  end

  assign datapath_up = (&partition_up) & ~flush;

  // ------------------------------------------------------------------------
  // Hit path
  // ------------------------------------------------------------------------

  hit_ingress u_hit_ingress (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_se   (test_se),
    .clear     (flush),
    .accept    (datapath_up),
    .hit_valid (hit_valid),
    .hit_data  (hit_data),
    .hit_ready (hit_ready),
    .out_valid (ingress_valid),
    .out_x     (ingress_x),
    .out_y     (ingress_y),
    .out_eoe   (ingress_eoe),
    .out_ready (ingress_take)
  );

  window_filter u_window_filter (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_se         (test_se),
    .clear           (flush),
    .hit_valid       (ingress_valid),
    .hit_x           (ingress_x),
    .hit_y           (ingress_y),
    .hit_eoe         (ingress_eoe),
    .hit_take        (ingress_take),
    .out_valid       (filter_valid),
    .out_x           (filter_x),
    .out_y           (filter_y),
    .out_eoe         (filter_eoe),
    .out_mask        (filter_mask),
    .out_ready       (queue_ready),
    .load_bank_free  (load_bank_free),
    .idle_banks      (idle_banks),
    .load_start      (load_start),
    .box_write       (box_write),
    .box_index       (box_index),
    .box_data        (box_data),
    .load_close      (load_close),
    .close_delivered (close_delivered)
  );

  hit_queue u_hit_queue (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_se    (test_se),
    .clear      (flush),
    .in_valid   (filter_valid),
    .in_x       (filter_x),
    .in_y       (filter_y),
    .in_eoe     (filter_eoe),
    .in_mask    (filter_mask),
    .in_ready   (queue_ready),
    .head_valid (head_valid),
    .head_x     (head_x),
    .head_y     (head_y),
    .head_mask  (head_mask),
    .head_pop   (head_pop),
    .bist_start (queue_bist_start),
    .bist_done  (queue_bist_done),
    .bist_fail  (queue_bist_fail),
    .bist_busy  (queue_bist_busy)
  );

  hit_dispatcher u_hit_dispatcher (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_se    (test_se),
    .clear      (flush),
    .head_valid (head_valid),
    .head_x     (head_x),
    .head_y     (head_y),
    .head_mask  (head_mask),
    .head_pop   (head_pop),
    .part_valid (part_hit_valid),
    .part_x     (part_hit_x),
    .part_y     (part_hit_y),
    .part_mask  (part_hit_mask),
    .part_eoe   (part_hit_eoe),
    .part_ready (part_hit_ready)
  );

  // ------------------------------------------------------------------------
  // Seed path
  // ------------------------------------------------------------------------

  seed_loader u_seed_loader (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_se         (test_se),
    .clear           (flush),
    .enable          (datapath_up),
    .seed_valid      (seed_valid),
    .seed_data       (seed_data),
    .seed_ready      (seed_ready),
    .config_pending  (config_pending),
    .config_word     (config_word),
    .config_sent     (config_sent),
    .load_bank_free  (load_bank_free),
    .idle_banks      (idle_banks),
    .load_start      (load_start),
    .box_write       (box_write),
    .box_index       (box_index),
    .box_data        (box_data),
    .load_close      (load_close),
    .close_delivered (close_delivered),
    .part_valid      (part_seed_valid),
    .part_kind       (part_seed_kind),
    .part_slot       (part_seed_slot),
    .part_word       (part_seed_word),
    .part_data       (part_seed_data),
    .part_ready      (part_seed_ready)
  );

  // ------------------------------------------------------------------------
  // Result path
  // ------------------------------------------------------------------------

  result_merger u_result_merger (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_se       (test_se),
    .clear         (flush),
    .part_valid    (part_result_valid),
    .part_data     (part_result_data),
    .part_ready    (part_result_ready),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_ready  (result_ready)
  );

  // ------------------------------------------------------------------------
  // Configuration ring and BIST
  // ------------------------------------------------------------------------

  config_ring u_config_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .test_se        (test_se),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .config_request (config_request),
    .config_offer   (config_offer),
    .config_ack     (config_ack),
    .needs_config   (needs_config),
    .bist_request   (bist_request),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail_map  (bist_fail_map)
  );

  config_sync u_config_sync (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_se        (test_se),
    .ring_rst_n     (ring_rst_n),
    .config_request (config_request),
    .config_offer   (config_offer),
    .config_ack     (config_ack),
    .needs_config   (needs_config),
    .config_word    (config_word),
    .config_pending (config_pending),
    .config_sent    (config_sent)
  );

  bist_control u_bist_control (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .bist_request    (bist_request),
    .queue_start     (queue_bist_start),
    .partition_start (part_bist_start),
    .queue_done      (queue_bist_done),
    .queue_fail      (queue_bist_fail),
    .queue_busy      (queue_bist_busy),
    .partition_done  (part_bist_done),
    .partition_fail  (part_bist_fail),
    .flush           (flush),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail_map   (bist_fail_map)
  );

  // ------------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------------

  rtp_partition u_partition_0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .hit_valid    (part_hit_valid[0]),
    .hit_x        (part_hit_x[0]),
    .hit_y        (part_hit_y[0]),
    .hit_mask     (part_hit_mask[0]),
    .hit_eoe      (part_hit_eoe[0]),
    .hit_ready    (part_hit_ready[0]),
    .seed_valid   (part_seed_valid[0]),
    .seed_kind    (part_seed_kind),
    .seed_slot    (part_seed_slot),
    .seed_word    (part_seed_word),
    .seed_data    (part_seed_data),
    .seed_ready   (part_seed_ready[0]),
    .result_valid (part_result_valid[0]),
    .result_data  (part_result_data[0]),
    .result_ready (part_result_ready[0]),
    .bist_start   (part_bist_start[0]),
    .bist_done    (part_bist_done[0]),
    .bist_fail    (part_bist_fail[0]),
    .test_mode    (test_mode),
    .test_se      (test_se),
    .test_si      (test_si[1:0]),
    .test_so      ()
  );

  rtp_partition u_partition_1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .hit_valid    (part_hit_valid[1]),
    .hit_x        (part_hit_x[1]),
    .hit_y        (part_hit_y[1]),
    .hit_mask     (part_hit_mask[1]),
    .hit_eoe      (part_hit_eoe[1]),
    .hit_ready    (part_hit_ready[1]),
    .seed_valid   (part_seed_valid[1]),
    .seed_kind    (part_seed_kind),
    .seed_slot    (part_seed_slot),
    .seed_word    (part_seed_word),
    .seed_data    (part_seed_data),
    .seed_ready   (part_seed_ready[1]),
    .result_valid (part_result_valid[1]),
    .result_data  (part_result_data[1]),
    .result_ready (part_result_ready[1]),
    .bist_start   (part_bist_start[1]),
    .bist_done    (part_bist_done[1]),
    .bist_fail    (part_bist_fail[1]),
    .test_mode    (test_mode),
    .test_se      (test_se),
    .test_si      (test_si[3:2]),
    .test_so      ()
  );

  rtp_partition u_partition_2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .hit_valid    (part_hit_valid[2]),
    .hit_x        (part_hit_x[2]),
    .hit_y        (part_hit_y[2]),
    .hit_mask     (part_hit_mask[2]),
    .hit_eoe      (part_hit_eoe[2]),
    .hit_ready    (part_hit_ready[2]),
    .seed_valid   (part_seed_valid[2]),
    .seed_kind    (part_seed_kind),
    .seed_slot    (part_seed_slot),
    .seed_word    (part_seed_word),
    .seed_data    (part_seed_data),
    .seed_ready   (part_seed_ready[2]),
    .result_valid (part_result_valid[2]),
    .result_data  (part_result_data[2]),
    .result_ready (part_result_ready[2]),
    .bist_start   (part_bist_start[2]),
    .bist_done    (part_bist_done[2]),
    .bist_fail    (part_bist_fail[2]),
    .test_mode    (test_mode),
    .test_se      (test_se),
    .test_si      (test_si[5:4]),
    .test_so      ()
  );

  rtp_partition u_partition_3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .hit_valid    (part_hit_valid[3]),
    .hit_x        (part_hit_x[3]),
    .hit_y        (part_hit_y[3]),
    .hit_mask     (part_hit_mask[3]),
    .hit_eoe      (part_hit_eoe[3]),
    .hit_ready    (part_hit_ready[3]),
    .seed_valid   (part_seed_valid[3]),
    .seed_kind    (part_seed_kind),
    .seed_slot    (part_seed_slot),
    .seed_word    (part_seed_word),
    .seed_data    (part_seed_data),
    .seed_ready   (part_seed_ready[3]),
    .result_valid (part_result_valid[3]),
    .result_data  (part_result_data[3]),
    .result_ready (part_result_ready[3]),
    .bist_start   (part_bist_start[3]),
    .bist_done    (part_bist_done[3]),
    .bist_fail    (part_bist_fail[3]),
    .test_mode    (test_mode),
    .test_se      (test_se),
    .test_si      (test_si[7:6]),
    .test_so      ()
  );

endmodule
