// ============================================================================
// start_probe.sv : solver start and event timing probe
// ============================================================================

// Bound into himlung_rtp by tb/probe/run.sh alone, never by the sign-off bench
module start_probe (
  input logic             core_clk,

  // hit port and filter
  input logic             hit_valid,
  input logic             hit_ready,
  input logic             hit_eoe,
  input logic             filter_hit_valid,
  input logic             filter_take,
  input logic             filter_eoe,
  input logic             filter_bank,
  input logic [1:0]       filter_bank_ready,
  input logic             load_start,
  input logic             close_delivered,

  // queue and dispatcher
  input logic [8:0]       queue_sram_count,
  input logic [1:0]       queue_buffer_count,
  input logic             queue_pop,
  input logic             queue_head_valid,
  input logic             queue_head_eoe,
  input logic             dispatch_valid,
  input logic             dispatch_eoe,
  input logic [3:0]       dispatch_need,
  input logic [3:0]       dispatch_sent,
  input logic [3:0]       dispatch_deliver,
  input logic [3:0]       spine_valid,
  input logic             event_retired,

  // partitions
  input logic [3:0][6:0]  fifo_count,
  input logic [3:0]       head_valid,
  input logic [3:0]       head_eoe,
  input logic [3:0]       hold,
  input logic [3:0]       scan_idle,
  input logic [3:0]       marker_outstanding,
  input logic [3:0]       send_marker,
  input logic [3:0]       marker_seen,
  input logic [3:0]       pair_valid,
  input logic [3:0]       pair_ready,
  input logic [3:0]       pair_marker,
  input logic [3:0]       result_valid,
  input logic [3:0]       result_ready
);

  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Dispatcher wait, seeds and queue level
  // ---------------------------------------------------------------------------

  logic [3:0] dispatch_wait;
  logic       seeds_missing;
  int         queue_level;
  int         dispatch_entry = -1;
  logic       dispatch_entry_eoe = 1'b0;

  assign dispatch_wait = {4{dispatch_valid}} & dispatch_need & ~dispatch_sent & ~dispatch_deliver;
  assign seeds_missing = filter_hit_valid && !filter_bank_ready[filter_bank];
  assign queue_level   = int'(queue_sram_count) + int'(queue_buffer_count);

  // entry of the event in the dispatcher register, counted from 0
  always @(posedge core_clk)
    if (queue_pop && queue_head_valid) begin
      dispatch_entry     <= dispatch_entry_eoe ? 0 : dispatch_entry + 1;
      dispatch_entry_eoe <= queue_head_eoe;
    end

  // ---------------------------------------------------------------------------
  // Solver starts
  // ---------------------------------------------------------------------------

  // Start codes: P pair, M marker, E FIFO empty, W end of event waiting for
  // the peak finder, O end of event behind its own marker, F hit at the head
  // but no pair fetched yet, H held while the banks clear.
  function automatic string start_code(input int p);
    if (pair_valid[p])
      return pair_marker[p] ? "M" : "P";
    if (hold[p])
      return "H";
    if (!head_valid[p])
      return "E";
    if (head_eoe[p])
      return marker_outstanding[p] ? "O" : "W";
    return "F";
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++)
      if (pair_ready[p])
        $display("probe S %0d %0d %s %0d %0d %h %0d %0d %0d", p, cycle, start_code(p), fifo_count[p],
                 spine_valid[p], dispatch_wait, queue_level, seeds_missing, dispatch_entry);
  end

  // ---------------------------------------------------------------------------
  // Event timeline
  // ---------------------------------------------------------------------------

  logic       filter_waiting = 1'b0;
  logic [3:0] eoe_at_head    = 4'd0;
  logic [3:0] scan_busy      = 4'd0;
  logic [3:0] result_stalled = 4'd0;

  always @(posedge core_clk) begin
    if (hit_valid && hit_ready && hit_eoe)
      $display("probe T %0d port_eoe", cycle);
    if (filter_take && filter_eoe)
      $display("probe T %0d filter_eoe %0d", cycle, queue_level);
    if (load_start)
      $display("probe T %0d load_start", cycle);
    if (close_delivered)
      $display("probe T %0d bank_ready", cycle);
    if (event_retired)
      $display("probe T %0d retired", cycle);

    if (seeds_missing != filter_waiting) begin
      filter_waiting <= !filter_waiting;
      if (filter_waiting)
        $display("probe T %0d filter_go", cycle);
      else
        $display("probe T %0d filter_waits_seeds", cycle);
    end

    for (int p = 0; p < 4; p++) begin
      if (dispatch_deliver[p] && dispatch_eoe)
        $display("probe T %0d dispatch_eoe %0d %0d", cycle, p, queue_level);
      if ((head_valid[p] && head_eoe[p]) && !eoe_at_head[p])
        $display("probe T %0d head_eoe %0d %0d", cycle, p, scan_idle[p]);
      if (send_marker[p])
        $display("probe T %0d marker %0d", cycle, p);
      if (marker_seen[p])
        $display("probe T %0d swap %0d", cycle, p);
      if (!scan_idle[p] && !scan_busy[p])
        $display("probe T %0d scan_start %0d", cycle, p);
      if (scan_idle[p] && scan_busy[p])
        $display("probe T %0d scan_end %0d", cycle, p);
      if ((result_valid[p] && !result_ready[p]) && !result_stalled[p])
        $display("probe T %0d result_stall %0d", cycle, p);
    end
    eoe_at_head    <= head_valid & head_eoe;
    scan_busy      <= ~scan_idle;
    result_stalled <= result_valid & ~result_ready;
  end

endmodule

bind himlung_rtp start_probe u_start_probe (
  .core_clk           (core_clk),
  .hit_valid          (hit_valid),
  .hit_ready          (hit_ready),
  .hit_eoe            (hit_data[63]),
  .filter_hit_valid   (ingress_valid),
  .filter_take        (ingress_take),
  .filter_eoe         (ingress_eoe),
  .filter_bank        (u_window_filter.hit_bank),
  .filter_bank_ready  (u_window_filter.bank_ready),
  .load_start         (load_start),
  .close_delivered    (close_delivered),
  .queue_sram_count   (u_hit_queue.sram_count),
  .queue_buffer_count (u_hit_queue.buffer_count),
  .queue_pop          (head_pop),
  .queue_head_valid   (head_valid),
  .queue_head_eoe     (head_mask == 32'd0),
  .dispatch_valid     (u_hit_dispatcher.current_valid),
  .dispatch_eoe       (u_hit_dispatcher.current_eoe),
  .dispatch_need      (u_hit_dispatcher.current_need),
  .dispatch_sent      (u_hit_dispatcher.current_sent),
  .dispatch_deliver   (u_hit_dispatcher.deliver),
  .spine_valid        (part_hit_valid),
  .event_retired      (event_retired),
  .fifo_count         ({u_partition_3.u_hit_fifo.count, u_partition_2.u_hit_fifo.count,
                        u_partition_1.u_hit_fifo.count, u_partition_0.u_hit_fifo.count}),
  .head_valid         ({u_partition_3.head_valid, u_partition_2.head_valid,
                        u_partition_1.head_valid, u_partition_0.head_valid}),
  .head_eoe           ({u_partition_3.head_eoe, u_partition_2.head_eoe,
                        u_partition_1.head_eoe, u_partition_0.head_eoe}),
  .hold               ({u_partition_3.initializing, u_partition_2.initializing,
                        u_partition_1.initializing, u_partition_0.initializing}),
  .scan_idle          ({u_partition_3.scan_idle, u_partition_2.scan_idle,
                        u_partition_1.scan_idle, u_partition_0.scan_idle}),
  .marker_outstanding ({u_partition_3.u_pair_sequencer.marker_outstanding,
                        u_partition_2.u_pair_sequencer.marker_outstanding,
                        u_partition_1.u_pair_sequencer.marker_outstanding,
                        u_partition_0.u_pair_sequencer.marker_outstanding}),
  .send_marker        ({u_partition_3.u_pair_sequencer.send_marker,
                        u_partition_2.u_pair_sequencer.send_marker,
                        u_partition_1.u_pair_sequencer.send_marker,
                        u_partition_0.u_pair_sequencer.send_marker}),
  .marker_seen        ({u_partition_3.marker_seen, u_partition_2.marker_seen,
                        u_partition_1.marker_seen, u_partition_0.marker_seen}),
  .pair_valid         ({u_partition_3.pair_valid, u_partition_2.pair_valid,
                        u_partition_1.pair_valid, u_partition_0.pair_valid}),
  .pair_ready         ({u_partition_3.pair_ready, u_partition_2.pair_ready,
                        u_partition_1.pair_ready, u_partition_0.pair_ready}),
  .pair_marker        ({u_partition_3.pair_marker, u_partition_2.pair_marker,
                        u_partition_1.pair_marker, u_partition_0.pair_marker}),
  .result_valid       (part_result_valid),
  .result_ready       (part_result_ready)
);
