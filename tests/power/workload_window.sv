// ============================================================================
// workload_window.sv : switching activity window of the workload run
// ============================================================================

`timescale 1ns/1ps

module workload_window #(
  parameter int HIT_CAPACITY   = 65536,
  parameter int EVENT_CAPACITY = 2048,
  parameter int PASSES         = 2
) (
  input logic        core_clk,
  input longint      cycle,
  input int          hit_count,
  input int          event_count,
  input int          hits_accepted,
  input longint      hit_blocked_cycles,
  input int          error_count,
  input int          hit_end    [0:EVENT_CAPACITY-1],
  input logic [31:0] pairs_file [0:HIT_CAPACITY]
);

  int     window_cycles = 4000;
  string  saif_path     = "activity.saif";
  longint open_cycle;
  longint open_hits;
  longint open_blocked;
  real    open_ns;
  longint pairs = 0;
  int     open_event = -1;

  initial begin
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("saif=%s", saif_path));

    // Open where the bench's pair window of the balanced workload opens
    // (specification, section 12.2): the first end of event past a quarter
    // of the first pass, when the bank of the event before is being scanned
    // and the next event fills the other.
    wait (event_count > 0 && hit_count > 0);
    for (int e = event_count - 1; e >= 0; e--)
      if (hit_end[e] - 1 >= hit_count / 4)
        open_event = e;
    wait (hits_accepted >= (PASSES - 2) * hit_count + hit_end[open_event] - 1);
    @(posedge core_clk);

    open_cycle   = cycle;
    open_hits    = hits_accepted;
    open_blocked = hit_blocked_cycles;
    open_ns      = $realtime;
    $dumpfile(saif_path);
    $dumpvars;
    $display("ACTIVITY open %0.3f ns cycle %0d after end of event %0d of pass %0d",
             open_ns, open_cycle, open_event, PASSES - 1);

    repeat (window_cycles) @(posedge core_clk);

    // pairs of the hit words accepted inside the window
    for (longint k = open_hits; k < hits_accepted; k++)
      pairs += pairs_file[(k % hit_count) + 1];
    $display("ACTIVITY window %0.3f ns to %0.3f ns, %0d cycles", open_ns, $realtime, cycle - open_cycle);
    $display("ACTIVITY hits %0d pairs %0d blocked %0d pairs_per_kcycle %0.1f",
             hits_accepted - open_hits, pairs, hit_blocked_cycles - open_blocked,
             1000.0 * pairs / (cycle - open_cycle));
    if (error_count != 0)
      $display("ACTIVITY FAIL the bench reported %0d errors", error_count);
    else if (hits_accepted >= PASSES * hit_count)
      $display("ACTIVITY FAIL the window reaches past the end of the stream");
    else
      $display("ACTIVITY PASS");
    $finish;
  end

endmodule

bind himlung_tb workload_window #(
  .HIT_CAPACITY   (HIT_CAPACITY),
  .EVENT_CAPACITY (EVENT_CAPACITY),
  .PASSES         (WORKLOAD_PASSES)
) activity_window (
  .core_clk           (core_clk),
  .cycle              (cycle),
  .hit_count          (hit_count),
  .event_count        (event_count),
  .hits_accepted      (hits_accepted),
  .hit_blocked_cycles (hit_blocked_cycles),
  .error_count        (error_count),
  .hit_end            (hit_end),
  .pairs_file         (pairs_file)
);
