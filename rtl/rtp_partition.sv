// ============================================================================
// rtp_partition.sv : solver, histogram and peak finder for eight tracks
// ============================================================================

module rtp_partition (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // hits
  input  logic        hit_valid,
  input  logic [14:0] hit_x,
  input  logic [14:0] hit_y,
  input  logic [7:0]  hit_mask,
  input  logic        hit_eoe,
  output logic        hit_ready,

  // seeds and configuration
  input  logic        seed_valid,
  input  logic [1:0]  seed_kind,
  input  logic [2:0]  seed_slot,
  input  logic [1:0]  seed_word,
  input  logic [63:0] seed_data,
  output logic        seed_ready,

  // results
  output logic        result_valid,
  output logic [31:0] result_data,
  input  logic        result_ready,

  // memory test
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // scan
  input  logic        test_mode,
  input  logic        test_se,
  input  logic [1:0]  test_si,
  output logic [1:0]  test_so
);

  logic rst_n;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // chains are stitched by the flow
  assign test_so = 2'b00;

  // ---------------------------------------------------------------------------
  // BIST holds the datapath as in reset; the banks are cleared again after it
  // ---------------------------------------------------------------------------

  logic track_bist_busy;
  logic track_bist_done;
  logic track_bist_fail;
  logic bank_bist_busy;
  logic bank_bist_done;
  logic bank_bist_fail;
  logic clear;
  logic initializing;

  assign clear = track_bist_busy | bank_bist_busy;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= track_bist_done & bank_bist_done;
      bist_fail <= track_bist_fail | bank_bist_fail;
    end
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  logic        head_valid;
  logic [14:0] head_x;
  logic [14:0] head_y;
  logic [7:0]  head_mask;
  logic        head_eoe;
  logic        pop;

  hit_fifo u_hit_fifo (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .block      (initializing),
    .test_se    (test_se),
    .in_valid   (hit_valid),
    .in_x       (hit_x),
    .in_y       (hit_y),
    .in_mask    (hit_mask),
    .in_eoe     (hit_eoe),
    .in_ready   (hit_ready),
    .head_valid (head_valid),
    .head_x     (head_x),
    .head_y     (head_y),
    .head_mask  (head_mask),
    .head_eoe   (head_eoe),
    .pop        (pop)
  );

  logic        read_request;
  logic [2:0]  read_slot;
  logic [1:0]  read_word;
  logic [63:0] read_data;
  logic [3:0]  read_count;
  logic        read_flip;
  logic        pipeline_idle;
  logic        config_wait;
  logic [14:0] mirror_cx;
  logic [14:0] mirror_cy;
  logic [14:0] mirror_scale;
  logic [15:0] peak_threshold;
  logic [1:0]  sideband_distance;

  track_store u_track_store (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .block             (initializing),
    .test_se           (test_se),
    .seed_valid        (seed_valid),
    .seed_kind         (seed_kind),
    .seed_slot         (seed_slot),
    .seed_word         (seed_word),
    .seed_data         (seed_data),
    .seed_ready        (seed_ready),
    .read_request      (read_request),
    .read_slot         (read_slot),
    .read_word         (read_word),
    .read_data         (read_data),
    .read_count        (read_count),
    .read_flip         (read_flip),
    .pipeline_idle     (pipeline_idle),
    .config_wait       (config_wait),
    .mirror_cx         (mirror_cx),
    .mirror_cy         (mirror_cy),
    .mirror_scale      (mirror_scale),
    .peak_threshold    (peak_threshold),
    .sideband_distance (sideband_distance),
    .bist_start        (bist_start),
    .bist_busy         (track_bist_busy),
    .bist_done         (track_bist_done),
    .bist_fail         (track_bist_fail)
  );

  logic        scan_idle;
  logic        marker_seen;
  logic        pair_valid;
  logic        pair_marker;
  logic [14:0] pair_x;
  logic [14:0] pair_y;
  logic [2:0]  pair_slot;
  logic [63:0] pair_track;
  logic [31:0] pair_window;
  logic [3:0]  pair_count;
  logic        pair_ready;

  pair_sequencer u_pair_sequencer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .hold          (initializing | config_wait),
    .test_se       (test_se),
    .head_valid    (head_valid),
    .head_x        (head_x),
    .head_y        (head_y),
    .head_mask     (head_mask),
    .head_eoe      (head_eoe),
    .pop           (pop),
    .read_request  (read_request),
    .read_slot     (read_slot),
    .read_word     (read_word),
    .read_data     (read_data),
    .read_count    (read_count),
    .read_flip     (read_flip),
    .scan_idle     (scan_idle),
    .marker_seen   (marker_seen),
    .pipeline_idle (pipeline_idle),
    .pair_valid    (pair_valid),
    .pair_marker   (pair_marker),
    .pair_x        (pair_x),
    .pair_y        (pair_y),
    .pair_slot     (pair_slot),
    .pair_track    (pair_track),
    .pair_window   (pair_window),
    .pair_count    (pair_count),
    .pair_ready    (pair_ready)
  );

  logic        solved_valid;
  logic        solved_marker;
  logic [15:0] solved_cosine;
  logic [2:0]  solved_slot;
  logic [15:0] solved_window_offset;
  logic [15:0] solved_window_scale;

  angle_solver u_angle_solver (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .clear                (clear),
    .test_se              (test_se),
    .mirror_cx            (mirror_cx),
    .mirror_cy            (mirror_cy),
    .mirror_scale         (mirror_scale),
    .pair_valid           (pair_valid),
    .pair_marker          (pair_marker),
    .pair_x               (pair_x),
    .pair_y               (pair_y),
    .pair_slot            (pair_slot),
    .pair_track           (pair_track),
    .pair_window          (pair_window),
    .pair_count           (pair_count),
    .pair_ready           (pair_ready),
    .result_valid         (solved_valid),
    .result_marker        (solved_marker),
    .result_cosine        (solved_cosine),
    .result_slot          (solved_slot),
    .result_window_offset (solved_window_offset),
    .result_window_scale  (solved_window_scale)
  );

  logic        scan_bank;
  logic [3:0]  scan_count;
  logic        scan_read;
  logic [7:0]  scan_read_address;
  logic        scan_write;
  logic [7:0]  scan_write_address;
  logic        scan_write_both;
  logic        scan_select;
  logic [15:0] scan_read_data;

  histogram u_histogram (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .clear                (clear),
    .test_se              (test_se),
    .result_valid         (solved_valid),
    .result_marker        (solved_marker),
    .result_cosine        (solved_cosine),
    .result_slot          (solved_slot),
    .result_window_offset (solved_window_offset),
    .result_window_scale  (solved_window_scale),
    .marker_seen          (marker_seen),
    .scan_bank            (scan_bank),
    .scan_count           (scan_count),
    .scan_read            (scan_read),
    .scan_read_address    (scan_read_address),
    .scan_write           (scan_write),
    .scan_write_address   (scan_write_address),
    .scan_write_both      (scan_write_both),
    .scan_select          (scan_select),
    .scan_read_data       (scan_read_data),
    .bist_start           (bist_start),
    .bist_busy            (bank_bist_busy),
    .bist_done            (bank_bist_done),
    .bist_fail            (bank_bist_fail)
  );

  peak_finder u_peak_finder (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .test_se            (test_se),
    .peak_threshold     (peak_threshold),
    .sideband_distance  (sideband_distance),
    .start              (marker_seen),
    .start_bank         (scan_bank),
    .start_count        (scan_count),
    .idle               (scan_idle),
    .initializing       (initializing),
    .scan_read          (scan_read),
    .scan_read_address  (scan_read_address),
    .scan_write         (scan_write),
    .scan_write_address (scan_write_address),
    .scan_write_both    (scan_write_both),
    .scan_select        (scan_select),
    .scan_read_data     (scan_read_data),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .result_ready       (result_ready)
  );

endmodule
