// ============================================================================
// himlung_tb.sv : self-checking top-level testbench of himlung_rtp
// ============================================================================

`timescale 1ns/1ps

module himlung_tb;

  import rtp_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real RING_PERIOD_NS    = 50.0;
  localparam real RING_START_NS     = 13.37;
  localparam real DRIVE_DELAY_NS    = 1.0;
  localparam real RESET_DELAY_NS    = 2.0;
  localparam real RING_DRIVE_NS     = 5.0;
  localparam real RING_RESET_NS     = 2.0 * RING_PERIOD_NS;
  localparam int  ERROR_LIMIT       = 8;
  localparam int  QUIET_CYCLES      = 100;
  localparam int  STALL_CYCLES      = 30000;
  localparam int  WORKLOAD_PASSES   = 2;
  localparam int  ABORT_RING_CYCLES = 50;
  localparam real POLL_TOLERANCE    = 0.005;
  // share of the plan rate; a regression floor, not the 0.98 goal
  localparam real RATE_FLOOR        = 0.90;

  real core_period_ns = 7.27;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        core_clk       = 1'b0;
  logic        core_rst_n     = 1'b1;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b1;
  logic        hit_valid      = 1'b0;
  logic [63:0] hit_data       = '0;
  logic        hit_ready;
  logic        seed_valid     = 1'b0;
  logic [63:0] seed_data      = '0;
  logic        seed_ready;
  logic        result_valid;
  logic [31:0] result_data;
  logic        result_ready   = 1'b0;
  logic [7:0]  ring_in        = '0;
  logic        ring_in_frame  = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_frame;
  logic        test_mode      = 1'b0;
  logic        test_se        = 1'b0;
  logic [7:0]  test_si        = '0;
  logic [7:0]  test_so;

  himlung_rtp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_ready      (hit_ready),
    .seed_valid     (seed_valid),
    .seed_data      (seed_data),
    .seed_ready     (seed_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .test_se        (test_se),
    .test_si        (test_si),
    .test_so        (test_so)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("core_clk period %0.3f ns", core_period_ns);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The ring clock starts off the core grid, so the two clocks slide past
  // each other through every phase during a run.
  initial begin : ring_clock
    #(RING_START_NS);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================

  int  error_count   = 0;
  bit  run_completed = 1'b0;

  task automatic finish_run();
    if (error_count == 0 && run_completed) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("%0d errors, run %s", error_count, run_completed ? "completed" : "not completed");
    $display("BENCH FAIL");
    $error("himlung_tb failed");
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("error limit reached");
      $display("BENCH FAIL");
      $error("himlung_tb failed");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Test case files
  // ==========================================================================

  localparam int SEED_CAPACITY   = 32768;
  localparam int HIT_CAPACITY    = 65536;
  localparam int RESULT_CAPACITY = 8192;
  localparam int CONFIG_CAPACITY = 16;
  localparam int EVENT_CAPACITY  = 2048;

  logic [63:0] seed_file         [0:SEED_CAPACITY];
  logic [63:0] hit_file          [0:HIT_CAPACITY];
  logic [31:0] result_file       [0:RESULT_CAPACITY];
  logic [31:0] pairs_file        [0:HIT_CAPACITY];
  logic [63:0] config_file       [0:CONFIG_CAPACITY];
  logic [31:0] config_event_file [0:CONFIG_CAPACITY];

  int seed_count   = 0;
  int hit_count    = 0;
  int result_count = 0;
  int config_count = 0;
  int event_count  = 0;

  // word ranges of each event, first word inclusive, end exclusive
  int seed_begin   [0:EVENT_CAPACITY-1];
  int seed_end     [0:EVENT_CAPACITY-1];
  int hit_begin    [0:EVENT_CAPACITY-1];
  int hit_end      [0:EVENT_CAPACITY-1];
  int result_begin [0:EVENT_CAPACITY-1];
  int result_end   [0:EVENT_CAPACITY-1];

  string case_dir = "tests/cases";

  // The first line of every file is its entry count. Entry 0 is preset to
  // all ones so that a missing file, which only warns, is caught.
  task automatic read_case(input string name);
    string prefix;
    int    events_seen;
    int    errors_before = error_count;

    void'($value$plusargs("case_dir=%s", case_dir));
    prefix = {case_dir, "/", name};
    seed_file[0]         = '1;
    hit_file[0]          = '1;
    result_file[0]       = '1;
    pairs_file[0]        = '1;
    config_file[0]       = '1;
    config_event_file[0] = '1;
    $readmemh({prefix, "_seed.hex"}, seed_file);
    $readmemh({prefix, "_hit.hex"}, hit_file);
    $readmemh({prefix, "_result.hex"}, result_file);
    $readmemh({prefix, "_pairs.hex"}, pairs_file);
    $readmemh({prefix, "_config.hex"}, config_file);
    $readmemh({prefix, "_config_events.hex"}, config_event_file);

    if (seed_file[0] >= SEED_CAPACITY || hit_file[0] >= HIT_CAPACITY
        || result_file[0] >= RESULT_CAPACITY || pairs_file[0] >= HIT_CAPACITY
        || config_file[0] >= CONFIG_CAPACITY || config_event_file[0] >= CONFIG_CAPACITY) begin
      fail($sformatf("case %s: a file is missing or larger than the bench holds", name));
      finish_run();
    end
    seed_count   = int'(seed_file[0]);
    hit_count    = int'(hit_file[0]);
    result_count = int'(result_file[0]);
    config_count = int'(config_file[0]);
    if (int'(pairs_file[0]) != hit_count)
      fail($sformatf("case %s: %0d pair counts for %0d hit words", name, pairs_file[0], hit_count));
    if (int'(config_event_file[0]) != config_count || config_count == 0)
      fail($sformatf("case %s: %0d configurations, %0d first events", name, config_count,
                     config_event_file[0]));

    frame_seed_file();
    events_seen = event_count;
    frame_hit_file(events_seen);
    frame_result_file(events_seen);
    note($sformatf("case %s: %0d events, %0d seed words, %0d hit words, %0d results, %0d configurations",
                   name, event_count, seed_count, hit_count, result_count, config_count));
    if (error_count != errors_before)
      finish_run();
  endtask

  // Seed framing: three words a track, last flag or 32nd track closes the
  // event, a marker is a one-word event. Reserved words go with the next
  // event and discarded records after the 32nd with the event before.
  task automatic frame_seed_file();
    int position   = 1;
    int start      = 1;
    int tracks     = 0;
    bit discarding = 1'b0;
    logic [63:0] word;

    event_count = 0;
    while (position <= seed_count) begin
      word = seed_file[position];
      if (word[63:62] != 2'd0) begin
        position++;
        if (word[63:62] == 2'd1) begin
          seed_begin[event_count] = start;
          seed_end[event_count]   = position;
          event_count++;
          start = position;
        end
      end else begin
        position += 3;
        if (discarding) begin
          discarding = !word[61];
          seed_end[event_count-1] = position;
          start = position;
        end else begin
          tracks++;
          if (word[61] || tracks == TRACKS_PER_EVENT) begin
            seed_begin[event_count] = start;
            seed_end[event_count]   = position;
            event_count++;
            start      = position;
            tracks     = 0;
            discarding = !word[61];
          end
        end
      end
      if (event_count >= EVENT_CAPACITY) begin
        fail("too many events in the seed file");
        return;
      end
    end
    if (position != seed_count + 1 || tracks != 0 || discarding)
      fail("seed file ends inside an event");
  endtask

  task automatic frame_hit_file(input int expected_events);
    int events = 0;
    int start  = 1;

    for (int i = 1; i <= hit_count; i++) begin
      if (hit_file[i][63]) begin
        if (events < expected_events) begin
          hit_begin[events] = start;
          hit_end[events]   = i + 1;
        end
        events++;
        start = i + 1;
      end
    end
    if (events != expected_events || start != hit_count + 1)
      fail($sformatf("hit file has %0d events, seed file %0d", events, expected_events));
  endtask

  task automatic frame_result_file(input int expected_events);
    int events = 0;
    int start  = 1;

    for (int i = 1; i <= result_count; i++) begin
      if (result_file[i][31]) begin
        if (events < expected_events) begin
          result_begin[events] = start;
          result_end[events]   = i + 1;
        end
        events++;
        start = i + 1;
      end
    end
    if (events != expected_events || start != result_count + 1)
      fail($sformatf("result file has %0d events, seed file %0d", events, expected_events));
  endtask

  // Results of every event under each configuration in turn, for the cases
  // whose configuration split is decided at the ports. Each block has the
  // event layout of the result file.
  logic [31:0] config_result_file [0:RESULT_CAPACITY];

  task automatic read_config_results(input string name);
    int base;
    int errors_before = error_count;

    config_result_file[0] = '1;
    $readmemh({case_dir, "/", name, "_config_result.hex"}, config_result_file);
    if (int'(config_result_file[0]) != config_count * result_count
        || config_count * result_count >= RESULT_CAPACITY) begin
      fail($sformatf("case %s: %0d results under every configuration, expected %0d x %0d", name,
                     config_result_file[0], config_count, result_count));
      finish_run();
    end
    for (int k = 1; k <= config_count; k++) begin
      base = (k - 1) * result_count;
      for (int e = 0; e < event_count; e++)
        for (int i = result_begin[e]; i < result_end[e]; i++)
          if (config_result_file[base + i][31] != (i == result_end[e] - 1))
            fail($sformatf("case %s: configuration %0d, event %0d is framed unlike the result file",
                           name, k, e));
    end
    if (error_count != errors_before)
      finish_run();
  endtask

  function automatic int config_index_for_event(input int event_index);
    int chosen = 0;

    for (int k = 1; k <= config_count; k++)
      if (int'(config_event_file[k]) <= event_index)
        chosen = k;
    return chosen;
  endfunction

  // ==========================================================================
  // Stream queues
  // ==========================================================================

  logic [63:0] seed_queue     [$];
  logic [63:0] hit_queue      [$];
  logic [31:0] expected_words [$];
  int          expected_sizes [$];
  logic [31:0] pending        [$];

  task automatic push_seeds(input int first, input int last);
    for (int e = first; e <= last; e++)
      for (int i = seed_begin[e]; i < seed_end[e]; i++)
        seed_queue.push_back(seed_file[i]);
  endtask

  task automatic push_hits(input int first, input int last);
    for (int e = first; e <= last; e++)
      for (int i = hit_begin[e]; i < hit_end[e]; i++)
        hit_queue.push_back(hit_file[i]);
  endtask

  task automatic push_expected(input int first, input int last);
    for (int e = first; e <= last; e++) begin
      expected_sizes.push_back(result_end[e] - result_begin[e]);
      for (int i = result_begin[e]; i < result_end[e]; i++)
        expected_words.push_back(result_file[i]);
    end
  endtask

  task automatic push_events(input int first, input int last);
    push_expected(first, last);
    push_seeds(first, last);
    push_hits(first, last);
  endtask

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  // Inputs change DRIVE_DELAY_NS after the rising edge. Outputs are sampled
  // at the falling edge, where registered outputs and driven inputs are
  // both settled, and a transfer is booked for the following rising edge.

  int hit_gap_percent      = 0;
  int hit_gap_max          = 0;
  int seed_gap_percent     = 0;
  int seed_gap_max         = 0;
  int result_stall_percent = 0;
  int result_stall_max     = 1;
  bit random_activity      = 1'b0;

  bit     hit_fire            = 1'b0;
  bit     seed_fire           = 1'b0;
  int     hits_accepted       = 0;
  int     seeds_accepted      = 0;
  int     results_received    = 0;
  int     events_completed    = 0;
  longint hit_blocked_cycles  = 0;
  longint last_result_cycle   = 0;
  longint last_transfer_cycle = 0;

  longint hit_accept_cycle   [0:HIT_CAPACITY-1];
  longint event_done_cycle   [0:EVENT_CAPACITY-1];
  longint hit_accept_blocked [0:HIT_CAPACITY-1];
  realtime hit_accept_time   [0:HIT_CAPACITY-1];

  initial begin : hit_driver
    int idle = 0;

    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      if (hit_fire) begin
        hit_fire = 1'b0;
        if (hits_accepted < HIT_CAPACITY) begin
          hit_accept_cycle[hits_accepted]   = cycle;
          hit_accept_blocked[hits_accepted] = hit_blocked_cycles;
          hit_accept_time[hits_accepted]    = $realtime;
        end
        hits_accepted++;
        if (hit_queue.size() != 0)
          void'(hit_queue.pop_front());
        hit_valid = 1'b0;
        idle = ($urandom_range(99) < hit_gap_percent) ? $urandom_range(hit_gap_max, 1) : 0;
      end
      if (random_activity) begin
        hit_valid = $urandom_range(1);
        hit_data  = {$urandom, $urandom};
      end else if (!hit_valid) begin
        if (idle > 0) begin
          idle--;
        end else if (hit_queue.size() != 0) begin
          hit_data  = hit_queue[0];
          hit_valid = 1'b1;
        end
      end
    end
  end

  initial begin : seed_driver
    int idle = 0;

    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      if (seed_fire) begin
        seed_fire = 1'b0;
        seeds_accepted++;
        if (seed_queue.size() != 0)
          void'(seed_queue.pop_front());
        seed_valid = 1'b0;
        idle = ($urandom_range(99) < seed_gap_percent) ? $urandom_range(seed_gap_max, 1) : 0;
      end
      if (random_activity) begin
        seed_valid = $urandom_range(1);
        seed_data  = {$urandom, $urandom};
      end else if (!seed_valid) begin
        if (idle > 0) begin
          idle--;
        end else if (seed_queue.size() != 0) begin
          seed_data  = seed_queue[0];
          seed_valid = 1'b1;
        end
      end
    end
  end

  initial begin : result_driver
    int stall = 0;

    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
      if (random_activity) begin
        result_ready = $urandom_range(1);
      end else if (stall > 0) begin
        stall--;
        result_ready = 1'b0;
      end else if ($urandom_range(99) < result_stall_percent) begin
        stall = $urandom_range(result_stall_max, 1) - 1;
        result_ready = 1'b0;
      end else begin
        result_ready = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  bit          reset_checks          = 1'b0;
  bit          ports_closed          = 1'b0;
  bit          result_drop_allowed   = 1'b0;
  int          quiet_after_reset     = 0;
  logic        previous_result_valid = 1'b0;
  logic        previous_result_ready = 1'b0;
  logic        previous_core_rst_n   = 1'b0;
  logic [31:0] previous_result_data  = '0;
  int          event_number          = 0;

  // Results of events whose configuration is judged at the ports are kept
  // in port order and compared once the run has decided each event.
  bit          capture_results       = 1'b0;
  int          capture_awaited       = 0;
  int          captured_events       = 0;
  logic [31:0] captured_words [$];

  always @(negedge core_clk) begin
    hit_fire  = hit_valid && hit_ready;
    seed_fire = seed_valid && seed_ready;
    if (hit_valid && !hit_ready)
      hit_blocked_cycles++;
    if (hit_fire || seed_fire || (result_valid && result_ready))
      last_transfer_cycle = cycle;

    // closed ports
    if (reset_checks && !core_rst_n && (hit_ready || seed_ready || result_valid))
      fail($sformatf("core reset: hit_ready %b seed_ready %b result_valid %b",
                     hit_ready, seed_ready, result_valid));
    if (ports_closed && (hit_ready || seed_ready))
      fail($sformatf("BIST: hit_ready %b seed_ready %b", hit_ready, seed_ready));
    if (quiet_after_reset > 0) begin
      quiet_after_reset--;
      if (hit_fire || seed_fire || (result_valid && result_ready))
        fail($sformatf("transfer %0d cycles after core reset release (hit %b seed %b result %b)",
                       QUIET_CYCLES - quiet_after_reset, hit_fire, seed_fire, result_valid && result_ready));
    end

    // result held until taken
    if (previous_result_valid && !previous_result_ready && previous_core_rst_n && core_rst_n
        && !result_drop_allowed && !random_activity) begin
      if (!result_valid)
        fail("result_valid fell before the word was taken");
      else if (result_data != previous_result_data)
        fail($sformatf("result_data changed from %h to %h while stalled",
                       previous_result_data, result_data));
    end
    previous_result_valid = result_valid;
    previous_result_ready = result_ready;
    previous_result_data  = result_data;
    previous_core_rst_n   = core_rst_n;

    if (result_valid && result_ready)
      check_result(result_data);
  end

  // Each event's words are compared as a set: the merger's round robin makes
  // the order inside an event depend on timing. Bit 31 must be set exactly on
  // the event's final word.
  function automatic void check_result(input logic [31:0] word);
    int          found      = -1;
    logic [31:0] same_track = '1;

    if (random_activity)
      return;
    results_received++;
    last_result_cycle = cycle;
    if (capture_results) begin
      captured_words.push_back(word);
      if (word[31])
        captured_events++;
      return;
    end
    if (pending.size() == 0) begin
      if (expected_sizes.size() == 0) begin
        fail($sformatf("unexpected result %h", word));
        return;
      end
      repeat (expected_sizes.pop_front())
        pending.push_back(expected_words.pop_front());
    end

    for (int i = 0; i < pending.size(); i++)
      if (pending[i][30:0] == word[30:0])
        found = i;
    if (found < 0) begin
      for (int i = 0; i < pending.size(); i++)
        if (pending[i][29:25] == word[29:25])
          same_track = pending[i];
      fail($sformatf("event %0d: result %h (track %0d, bin %0d, signal %0d) not expected, track %0d expects %h",
                     event_number, word, word[29:25], word[24:20], word[17:0], word[29:25], same_track));
      return;
    end
    pending.delete(found);
    if (word[31] != (pending.size() == 0))
      fail($sformatf("event %0d: result %h has last flag %b with %0d words to come",
                     event_number, word, word[31], pending.size()));
    if (pending.size() == 0) begin
      if (events_completed < EVENT_CAPACITY)
        event_done_cycle[events_completed] = cycle;
      events_completed++;
      event_number++;
    end
  endfunction

  function automatic bit results_outstanding();
    return expected_sizes.size() != 0 || pending.size() != 0
           || (capture_results && captured_events < capture_awaited);
  endfunction

  // ==========================================================================
  // Flow control tasks
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_for_results(input int limit, input string what);
    int waited = 0;

    while (results_outstanding() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (results_outstanding())
      fail($sformatf("%s: %0d events still missing after %0d cycles (%0d seed and %0d hit words unsent)",
                     what, expected_sizes.size() + (pending.size() != 0), limit,
                     seed_queue.size(), hit_queue.size()));
  endtask

  task automatic wait_for_seeds(input int limit, input string what);
    int waited = 0;

    while ((seed_queue.size() != 0 || seed_valid) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (seed_queue.size() != 0)
      fail($sformatf("%s: %0d seed words not taken after %0d cycles", what, seed_queue.size(), limit));
  endtask

  // Finish a phase: all words sent, all results in, and nothing more for a while.
  task automatic drain(input int limit, input string what);
    int saved_percent = result_stall_percent;

    wait_for_results(limit, what);
    result_stall_percent = 0;
    wait_cycles(300);
    result_stall_percent = saved_percent;
    if (seed_queue.size() != 0 || hit_queue.size() != 0)
      fail($sformatf("%s: %0d seed and %0d hit words left over", what, seed_queue.size(), hit_queue.size()));
  endtask

  // Drop everything the bench still has to send or expects. Called just after
  // a rising edge, once the drivers have booked that edge's transfers.
  task automatic flush_traffic();
    seed_queue.delete();
    hit_queue.delete();
    expected_words.delete();
    expected_sizes.delete();
    pending.delete();
    hit_valid  = 1'b0;
    seed_valid = 1'b0;
    hit_fire   = 1'b0;
    seed_fire  = 1'b0;
  endtask

  task automatic align_to_core();
    @(posedge core_clk);
    #(RESET_DELAY_NS);
  endtask

  function automatic int stream_limit(input int first, input int last);
    int words = 0;

    for (int e = first; e <= last; e++)
      words += hit_end[e] - hit_begin[e] + seed_end[e] - seed_begin[e];
    return 20000 + 40 * words;
  endfunction

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  logic [71:0] ring_collect        = '0;
  int          ring_collect_bytes  = 0;
  logic [71:0] ring_status         = '0;
  int          ring_status_bytes   = 0;
  int          ring_frames_seen    = 0;
  logic        previous_in_frame   = 1'b0;
  int          ring_settle         = 0;
  bit          ring_checks         = 1'b0;
  bit          random_ring         = 1'b0;

  logic [63:0] ring_config  = '0;
  logic        ring_valid   = 1'b0;
  logic        bist_request = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_out_frame) begin
      ring_collect = {ring_collect[63:0], ring_out};
      ring_collect_bytes++;
    end else if (ring_collect_bytes != 0) begin
      ring_status       = ring_collect;
      ring_status_bytes = ring_collect_bytes;
      ring_collect_bytes = 0;
      ring_frames_seen++;
    end

    // A single node delays the frame by one ring_clk cycle. The check rests
    // for three cycles after a ring reset, while the node's reset
    // synchronizer still holds it.
    if (ring_checks && !ring_rst_n && ring_out_frame)
      fail("ring_out_frame high during ring reset");
    if (ring_checks && ring_rst_n && ring_settle == 0 && !random_ring
        && ring_out_frame != previous_in_frame)
      fail($sformatf("ring_out_frame %b, ring_in_frame one cycle before %b", ring_out_frame,
                     previous_in_frame));
    if (!ring_rst_n)
      ring_settle = 3;
    else if (ring_settle > 0)
      ring_settle--;
    previous_in_frame = ring_in_frame;
  end

  // Random frames of 1 to 12 bytes, used only to scramble the start state.
  initial begin : ring_scrambler
    int length = 0;

    forever begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      if (random_ring) begin
        if (length > 0) begin
          length--;
          ring_in = $urandom;
          ring_in_frame = 1'b1;
        end else begin
          ring_in_frame = 1'b0;
          if ($urandom_range(3) == 0)
            length = $urandom_range(12, 1);
        end
      end
    end
  end

  function automatic logic [71:0] ring_word(input bit status_read = 1'b0);
    logic [5:0] spare = $urandom;

    return {spare[4:0], status_read, bist_request, ring_valid, ring_config};
  endfunction

  // Sends U[71:64] first, so the last byte sent lands in U[7:0]. The node
  // returns the status captured just before the frame, byte 8 first.
  task automatic ring_frame(output logic [71:0] status, input bit right_away = 1'b0,
                            input bit status_read = 1'b0);
    logic [71:0] frame = ring_word(status_read);
    int          seen  = ring_frames_seen;
    int          waited = 0;

    if (!right_away) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
    end
    for (int i = 8; i >= 0; i--) begin
      ring_in_frame = 1'b1;
      ring_in = frame[8*i +: 8];
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
    end
    ring_in_frame = 1'b0;
    ring_in = '0;
    while (ring_frames_seen == seen && waited < 4 && !right_away) begin
      @(negedge ring_clk);
      waited++;
    end
    status = ring_status;
    if (right_away) begin
      repeat (4) @(negedge ring_clk);
      note($sformatf("frame sent in the first ring cycle after reset came back with %0d bytes",
                     ring_frames_seen == seen ? 0 : ring_status_bytes));
      return;
    end
    if (ring_frames_seen == seen) begin
      fail("no frame came back on ring_out");
      status = '0;
    end else if (ring_status_bytes != 9 && !right_away) begin
      fail($sformatf("ring_out_frame lasted %0d cycles for a 9-byte frame", ring_status_bytes));
    end
    if (status[71:14] != '0 || status[7:4] != '0)
      fail($sformatf("status %h has bits set outside the status and fail map fields", status));
  endtask

  // The status is captured before a frame, so a read returns what the
  // previous frame's handshake left behind. A read sets the status read bit
  // and leaves U as it is.
  task automatic ring_poll(output logic [71:0] status);
    ring_frame(status, 1'b0, 1'b1);
  endtask

  // A load can wait for the events in flight to drain, so the polls back
  // off.
  task automatic load_config(input logic [63:0] word, input string what);
    logic [71:0] status;
    int          tries    = 0;
    int          interval = 30;

    ring_config = word;
    ring_valid  = 1'b1;
    ring_frame(status);
    do begin
      repeat (interval) @(posedge ring_clk);
      ring_poll(status);
      tries++;
      interval = (interval < 500) ? 2 * interval : 1000;
    end while (!status[0] && tries < 9);
    if (!status[0])
      fail($sformatf("%s: configuration %h not reported loaded (status %h)", what, word, status[13:0]));
  endtask

  bit     status_polling   = 1'b0;
  bit     poll_status_read = 1'b1;
  int     polls_sent       = 0;
  int     polls_checked    = 0;
  int     polls_unloaded   = 0;
  int     polls_wrong      = 0;
  int     poll_frames_seen = 0;
  bit     polls_finished   = 1'b0;

  // Every returned frame carries the status captured just before it, so
  // each one must show the configuration loaded and BIST idle.
  function automatic void check_poll_status();
    if (ring_frames_seen == poll_frames_seen)
      return;
    if (ring_frames_seen != poll_frames_seen + 1 || ring_status_bytes != 9)
      polls_wrong++;
    poll_frames_seen = ring_frames_seen;
    polls_checked++;
    if (ring_status != 72'd1) begin
      if (ring_status[0])
        polls_wrong++;
      else
        polls_unloaded++;
      if (polls_unloaded + polls_wrong == 1)
        note($sformatf("poll %0d returned status %h", polls_checked, ring_status));
    end
  endfunction

  // Back-to-back frames with one idle ring edge between them, each holding
  // the configuration word in U. Only the status read bit keeps them from
  // being loads, and +poll_status_read=0 clears it.
  task automatic poll_continuously();
    logic [71:0] frame;

    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    poll_frames_seen = ring_frames_seen;
    while (status_polling) begin
      frame = ring_word(poll_status_read);
      for (int i = 8; i >= 0; i--) begin
        ring_in_frame = 1'b1;
        ring_in = frame[8*i +: 8];
        @(posedge ring_clk);
        #(RING_DRIVE_NS);
        check_poll_status();
      end
      ring_in_frame = 1'b0;
      ring_in = '0;
      polls_sent++;
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
    end
    repeat (3) @(negedge ring_clk);
    check_poll_status();
    polls_finished = 1'b1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic real core_reset_length();
    return 4.0 * RING_PERIOD_NS + 4.0 * core_period_ns;
  endfunction

  // Asserted just after a rising edge, after the drivers have booked it.
  // Traffic still queued is dropped and new traffic may be pushed at once, so
  // the first access lands in the first cycle after the release.
  task automatic core_reset_pulse(input bit with_ring, input string what);
    align_to_core();
    core_rst_n = 1'b0;
    if (with_ring)
      ring_rst_n = 1'b0;
    random_activity = 1'b0;
    random_ring     = 1'b0;
    flush_traffic();
    #0.1;
    if (hit_ready || seed_ready || result_valid)
      fail($sformatf("%s: outputs not low at core reset assertion", what));
    if (with_ring) begin
      ring_in_frame = 1'b0;
      ring_valid    = 1'b0;
      bist_request  = 1'b0;
      #(RING_RESET_NS - 0.1);
      ring_rst_n = 1'b1;
      #(core_reset_length() - RING_RESET_NS);
    end else begin
      #(core_reset_length() - 0.1);
    end
    core_rst_n = 1'b1;
    quiet_after_reset = QUIET_CYCLES;
    fork
      check_release();
    join_none
  endtask

  // The synchronized reset holds the ports low for at least two edges.
  task automatic check_release();
    repeat (2) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (hit_ready || seed_ready || result_valid)
        fail("ports open within two edges of the core reset release");
    end
  endtask

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #($urandom_range(45, 1) * 1.0);
    ring_rst_n = 1'b0;
    random_ring = 1'b0;
    ring_in_frame = 1'b0;
    ring_valid = 1'b0;
    bist_request = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================

  task automatic start_up(input string name);
    read_case(name);
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #20;
    reset_checks = 1'b1;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    #(core_reset_length());
    align_to_core();
    core_rst_n = 1'b1;
    ring_checks = 1'b1;
    load_config(config_file[config_index_for_event(0)], "start");
  endtask

  // Pushes events first..last with their configurations: a configuration
  // change waits until every seed before it has been taken, so that it
  // applies from the right event.
  task automatic stream_with_configs(input int first, input int last, input string what);
    int segment_start = first;
    int current = config_index_for_event(first);

    push_expected(first, last);
    push_hits(first, last);
    for (int e = first; e <= last + 1; e++) begin
      if (e == last + 1 || config_index_for_event(e) != current) begin
        push_seeds(segment_start, e - 1);
        if (e <= last) begin
          wait_for_seeds(stream_limit(segment_start, e - 1), what);
          if (!results_outstanding())
            note($sformatf("%s: traffic ended before the configuration change", what));
          current = config_index_for_event(e);
          note($sformatf("%s: configuration %0d from event %0d", what, current - 1, e));
          load_config(config_file[current], what);
          segment_start = e;
        end
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_plain(input string name);
    start_up(name);
    result_stall_percent = 10;
    result_stall_max     = 4;
    stream_with_configs(0, event_count - 1, name);
    drain(stream_limit(0, event_count - 1), name);
    run_completed = 1'b1;
  endtask

  // A case is sent twice in a row (specification, section 12.2), and the
  // pair window spans exactly one pass: it opens when the first end of
  // event past a quarter of the first pass is accepted and closes when the
  // same word of the second pass is accepted. Both ends then fall at the
  // same point of the stream, so the queue and the partition FIFOs hold the
  // same hits at both ends and the pairs counted at the west port are the
  // pairs the partitions took. The queue has filled long before the window
  // opens, since the bench offers a hit in every cycle and the hit port is
  // blocked whenever the design is the bottleneck. The window of the
  // unlabelled measurement (the balanced workload) is printed as the power
  // window of the sign-off runs.
  task automatic measure_workload(input string label, output real rate);
    longint start_cycle;
    int     hit_base   = hits_accepted;
    int     event_base = events_completed;
    int     open_event = -1;
    int     open_index;
    int     close_index;
    longint window_pairs = 0;
    longint window_cycles;
    longint window_blocked;
    real    rate_floor = RATE_FLOOR * 4000.0 * SOLVER_MULTIPLIERS / 48.0;

    rate = 0.0;
    result_stall_percent = 5;
    result_stall_max     = 3;
    start_cycle = cycle;
    repeat (WORKLOAD_PASSES)
      push_events(0, event_count - 1);
    drain(WORKLOAD_PASSES * stream_limit(0, event_count - 1), "workload");
    if (label == "")
      $display("FIGURE solver_multipliers %0d", SOLVER_MULTIPLIERS);
    $display("FIGURE %0scycles %0d", label, last_result_cycle - start_cycle);

    for (int e = event_count - 1; e >= 0; e--)
      if (hit_end[e] - 1 >= hit_count / 4)
        open_event = e;
    if (hits_accepted - hit_base != WORKLOAD_PASSES * hit_count
        || hits_accepted > HIT_CAPACITY) begin
      fail($sformatf("%0d hit words accepted, %0d sent", hits_accepted - hit_base,
                     WORKLOAD_PASSES * hit_count));
      return;
    end

    // hit word i of the file is accepted as number i - 1 of a pass
    open_index  = hit_base + (WORKLOAD_PASSES - 2) * hit_count + hit_end[open_event] - 2;
    close_index = open_index + hit_count;
    for (int i = 1; i <= hit_count; i++)
      window_pairs += pairs_file[i];
    window_cycles  = hit_accept_cycle[close_index] - hit_accept_cycle[open_index];
    window_blocked = hit_accept_blocked[close_index] - hit_accept_blocked[open_index];
    rate = 1000.0 * window_pairs / window_cycles;
    note($sformatf("pair window: end of event %0d in passes %0d and %0d, %0d pairs in %0d cycles, hit port blocked %0d cycles",
                   open_event, WORKLOAD_PASSES - 1, WORKLOAD_PASSES, window_pairs, window_cycles,
                   window_blocked));
    if (label == "") begin
      $display("FIGURE peak_start_ns %0.3f", hit_accept_time[open_index]);
      $display("FIGURE peak_end_ns %0.3f", hit_accept_time[close_index]);
    end
    if (window_blocked == 0)
      note("hit port never blocked in the window: the figure is a lower bound");
    $display("FIGURE %0spairs_per_kcycle %0.1f", label, rate);
    if (rate < rate_floor)
      fail($sformatf("%0spairs_per_kcycle %0.1f below the floor of %0.1f (%0.2f of plan)",
                     label, rate, rate_floor, RATE_FLOOR));

    // cross-check over the same period at the result port
    open_event += event_base + (WORKLOAD_PASSES - 2) * event_count;
    if (events_completed - event_base == WORKLOAD_PASSES * event_count)
      note($sformatf("result port: one pass took %0d cycles, %0.1f pairs per 1000 cycles",
                     event_done_cycle[open_event + event_count] - event_done_cycle[open_event],
                     1000.0 * window_pairs / (event_done_cycle[open_event + event_count] - event_done_cycle[open_event])));
    note($sformatf("rate against plan %0.3f", rate * 48.0 / (4000.0 * SOLVER_MULTIPLIERS)));
  endtask

  // The random case (specification, section 12.3) after the workload, with
  // the same configuration and its own pair window: it prints the
  // random-event rate, and its floor is RATE_FLOOR as well.
  task automatic measure_random();
    real         rate;
    logic [63:0] workload_config = config_file[1];

    read_case("random");
    if (config_count != 1 || config_file[1] != workload_config)
      fail("random case must use the workload's one configuration");
    measure_workload("random_", rate);
  endtask

  task automatic run_workload();
    real rate;

    start_up("workload");
    if (config_count != 1)
      fail("workload case must use one configuration");
    measure_workload("", rate);
    measure_random();
    run_completed = 1'b1;
  endtask

  // The workload as the workload test runs it, then once more with status
  // polls on the ring for the whole run, then the random case. Results are
  // checked in all three, and the polled rate must stay within
  // POLL_TOLERANCE of the first.
  task automatic run_status_poll();
    real     reference;
    real     polled;
    real     deviation;
    longint  ring_cycles;
    realtime poll_start;

    void'($value$plusargs("poll_status_read=%d", poll_status_read));
    start_up("workload");
    if (config_count != 1)
      fail("workload case must use one configuration");
    measure_workload("", reference);

    note($sformatf("status polls start, status read bit %0d", poll_status_read));
    status_polling = 1'b1;
    poll_start = $realtime;
    fork
      poll_continuously();
    join_none
    repeat (20) @(posedge ring_clk);
    measure_workload("polled_", polled);
    status_polling = 1'b0;
    while (!polls_finished)
      @(posedge ring_clk);
    ring_cycles = longint'(($realtime - poll_start) / RING_PERIOD_NS);

    note($sformatf("%0d polls sent in %0d ring cycles, %0d returned, %0d with configuration loaded 0, %0d otherwise wrong",
                   polls_sent, ring_cycles, polls_checked, polls_unloaded, polls_wrong));
    if (polls_sent < ring_cycles / 10 - 2 || polls_checked != polls_sent)
      fail($sformatf("polls not back to back: %0d sent and %0d returned in %0d ring cycles",
                     polls_sent, polls_checked, ring_cycles));
    if (polls_unloaded != 0)
      fail($sformatf("%0d of %0d polls read configuration loaded 0", polls_unloaded, polls_checked));
    if (polls_wrong != 0)
      fail($sformatf("%0d of %0d polls returned a wrong status or frame", polls_wrong, polls_checked));

    deviation = (reference > 0.0) ? (polled - reference) / reference : 1.0;
    note($sformatf("pairs per 1000 cycles: %0.1f without polls, %0.1f with polls, deviation %0.2f%%",
                   reference, polled, 100.0 * deviation));
    if (deviation > POLL_TOLERANCE || deviation < -POLL_TOLERANCE)
      fail($sformatf("pair rate with polls %0.1f differs from %0.1f by more than %0.1f%%",
                     polled, reference, 100.0 * POLL_TOLERANCE));
    measure_random();
    run_completed = 1'b1;
  endtask

  // Back-to-back short events, then again with long result stalls, which
  // hold the peak finder on one bank while the next events complete.
  task automatic run_short_events();
    start_up("short_events");
    result_stall_percent = 10;
    result_stall_max     = 4;
    push_events(0, event_count - 1);
    drain(stream_limit(0, event_count - 1), "short events");

    result_stall_percent = 60;
    result_stall_max     = 40;
    push_events(0, event_count - 1);
    drain(4 * stream_limit(0, event_count - 1), "short events with stalls");
    run_completed = 1'b1;
  endtask

  // The first half of the events runs with seeds ahead and hits lagging,
  // the second half the other way round.
  task automatic run_seed_race();
    int middle;

    start_up("seed_race");
    middle = event_count / 2;
    result_stall_percent = 10;
    result_stall_max     = 4;

    // seeds race ahead, hits lag
    hit_gap_percent = 60;
    hit_gap_max     = 8;
    push_expected(0, middle - 1);
    push_seeds(0, middle - 1);
    wait_cycles(400);
    push_hits(0, middle - 1);
    drain(2 * stream_limit(0, middle - 1), "hits lagging");

    // hits ahead, seeds lag
    hit_gap_percent  = 0;
    seed_gap_percent = 60;
    seed_gap_max     = 8;
    push_expected(middle, event_count - 1);
    push_hits(middle, event_count - 1);
    wait_cycles(400);
    push_seeds(middle, event_count - 1);
    drain(2 * stream_limit(middle, event_count - 1), "seeds lagging");
    run_completed = 1'b1;
  endtask

  task automatic run_merger_order();
    start_up("merger_order");

    // long result stalls
    result_stall_percent = 40;
    result_stall_max     = 24;
    push_events(0, event_count - 1);
    drain(4 * stream_limit(0, event_count - 1), "long stalls");

    // ready toggling every few cycles, seeds and hits sparse
    result_stall_percent = 50;
    result_stall_max     = 2;
    hit_gap_percent      = 20;
    hit_gap_max          = 3;
    seed_gap_percent     = 20;
    seed_gap_max         = 3;
    event_number         = 0;
    push_events(0, event_count - 1);
    drain(4 * stream_limit(0, event_count - 1), "short stalls");
    run_completed = 1'b1;
  endtask

  task automatic run_hits_first();
    int hits_before;
    int results_before;
    int open_cycles;

    start_up("basic");
    result_stall_percent = 10;
    result_stall_max     = 4;
    for (int e = 0; e < event_count; e++) begin
      hits_before   = hits_accepted;
      results_before = results_received;
      push_expected(e, e);
      push_hits(e, e);
      wait_cycles(50);
      open_cycles = 0;
      repeat (150) begin
        @(negedge core_clk);
        if (hit_ready)
          open_cycles++;
      end
      if (hits_accepted - hits_before > 4)
        fail($sformatf("event %0d: %0d hits taken before its seeds", e, hits_accepted - hits_before));
      if (open_cycles != 0)
        fail($sformatf("event %0d: hit_ready high in %0d cycles while its seeds were missing", e, open_cycles));
      if (results_received != results_before)
        fail($sformatf("event %0d: results before its seeds", e));
      note($sformatf("event %0d: %0d hits taken while waiting for seeds", e, hits_accepted - hits_before));
      push_seeds(e, e);
      drain(stream_limit(e, e), $sformatf("event %0d", e));
    end
    run_completed = 1'b1;
  endtask

  // The second event goes in without its end of event, so its counts stay
  // in the fill bank of every partition until the reset. Sent again after
  // the reset, it fills the same bank and slots, so a count that the clear
  // missed shows in its results.
  task automatic counts_held_at_reset();
    int held   = 1;
    int pairs  = 0;
    int waited = 0;

    if (event_count <= held || seed_end[held] - seed_begin[held] < 3 * PARTITIONS)
      fail("core_reset case needs a second event with a track in every partition");
    push_expected(0, held - 1);
    push_seeds(0, held);
    push_hits(0, held - 1);
    for (int i = hit_begin[held]; i < hit_end[held] - 1; i++) begin
      hit_queue.push_back(hit_file[i]);
      pairs += int'(pairs_file[i]);
    end
    wait_for_results(stream_limit(0, held), "events before the held one");
    while ((hit_queue.size() != 0 || hit_valid) && waited < stream_limit(held, held)) begin
      @(posedge core_clk);
      waited++;
    end
    if (hit_queue.size() != 0 || pairs == 0)
      fail($sformatf("held event: %0d hit words not taken, %0d pairs", hit_queue.size(), pairs));

    // one pair per 48 / M cycles in a partition, plus the pipeline
    wait_cycles(pairs * 48 / SOLVER_MULTIPLIERS + 1000);
    note($sformatf("core reset with %0d pairs of event %0d counted and its end of event held", pairs, held));
    core_reset_pulse(1'b0, "reset with counts held");
    event_number = 0;
    push_events(0, event_count - 1);
    drain(stream_limit(0, event_count - 1), "after the reset with counts held");
  endtask

  task automatic run_core_reset();
    logic [71:0] status;
    int          mark;

    start_up("basic");
    result_stall_percent = 10;
    result_stall_max     = 4;
    counts_held_at_reset();

    // mid-event: half the hits of the second event taken
    push_events(0, event_count - 1);
    mark = hits_accepted + hit_begin[1] - 1 + (hit_end[1] - hit_begin[1]) / 2;
    while (hits_accepted < mark)
      @(posedge core_clk);
    wait_cycles($urandom_range(7));
    note($sformatf("core reset after %0d hit words", hits_accepted));
    core_reset_pulse(1'b0, "mid-event reset");
    event_number = 0;
    push_events(0, event_count - 1);
    drain(stream_limit(0, event_count - 1), "after mid-event reset");

    // mid-result: first word of the second event taken, long stalls
    result_stall_percent = 40;
    result_stall_max     = 12;
    mark = events_completed + 1;
    push_events(0, event_count - 1);
    while ((events_completed < mark || pending.size() == 0) && results_outstanding())
      @(posedge core_clk);
    if (!results_outstanding())
      fail("no point found with part of an event's results delivered");
    note($sformatf("core reset with %0d words of an event still due", pending.size()));
    core_reset_pulse(1'b0, "mid-result reset");
    event_number = 0;
    result_stall_percent = 10;
    result_stall_max     = 4;
    push_events(0, event_count - 1);
    drain(stream_limit(0, event_count - 1), "after mid-result reset");

    ring_poll(status);
    if (!status[0])
      fail($sformatf("configuration not reported loaded after the core resets (status %h)", status[13:0]));

    partition_symmetry("symmetry after the core resets");
    run_completed = 1'b1;
  endtask

  // Configurations 0 and 1 of the config_change case. A load of
  // configuration 1 is cut by a ring reset and must leave configuration 0 in
  // force. The seeds of the last configuration 0 event are held back until
  // then, so that a load that slipped through would show in its results.
  task automatic run_ring_reset();
    int first_new = -1;
    int transfers_before;

    start_up("config_change");
    result_stall_percent = 10;
    result_stall_max     = 4;
    for (int e = event_count - 1; e >= 0; e--)
      if (config_index_for_event(e) != config_index_for_event(0))
        first_new = e;
    if (config_count < 2 || first_new < 2)
      fail("config_change case needs two configurations and two events before the change");

    // ring reset in mid-traffic
    push_expected(0, first_new - 1);
    push_hits(0, first_new - 1);
    push_seeds(0, first_new - 2);
    while (hits_accepted < 10)
      @(posedge core_clk);
    transfers_before = hits_accepted + seeds_accepted + results_received;
    ring_reset_pulse();
    ring_config = config_file[config_index_for_event(0)];
    ring_valid  = 1'b1;
    begin
      logic [71:0] status;
      ring_frame(status, 1'b1);
    end
    if (hits_accepted + seeds_accepted + results_received == transfers_before)
      fail("core ports stopped during the ring reset");
    load_config(config_file[config_index_for_event(0)], "load after mid-traffic ring reset");

    // ring reset during a configuration load
    wait_for_seeds(stream_limit(0, first_new - 2), "before the cut load");
    ring_config = config_file[config_index_for_event(first_new)];
    ring_valid  = 1'b1;
    begin
      logic [71:0] status;
      ring_frame(status);
    end
    ring_reset_pulse();
    note("configuration load cut by a ring reset");
    push_seeds(first_new - 1, first_new - 1);
    drain(stream_limit(0, first_new - 1), "configuration 0 events");

    // a later load
    load_config(config_file[config_index_for_event(first_new)], "load after ring resets");
    push_events(first_new, event_count - 1);
    drain(stream_limit(first_new, event_count - 1), "configuration 1 events");
    run_completed = 1'b1;
  endtask

  task automatic run_config_change();
    start_up("config_change");
    result_stall_percent = 10;
    result_stall_max     = 4;
    if (config_count < 2)
      fail("config_change case has one configuration");
    stream_with_configs(0, event_count - 1, "config_change");
    drain(stream_limit(0, event_count - 1), "config_change");
    run_completed = 1'b1;
  endtask

  // Random traffic on every port and random ring frames, then both resets
  // together at their minimum lengths. Each round starts from the state the
  // one before left.
  task automatic run_both_resets();
    start_up("basic");
    for (int round = 0; round < 3; round++) begin
      random_activity = 1'b1;
      random_ring     = 1'b1;
      result_drop_allowed = 1'b1;
      wait_cycles($urandom_range(1200, 200));
      note($sformatf("round %0d: both resets", round));
      core_reset_pulse(1'b1, "both resets");
      result_drop_allowed = 1'b0;
      event_number = 0;
      result_stall_percent = 10;
      result_stall_max     = 4;
      push_events(0, event_count - 1);
      ring_config = config_file[config_index_for_event(0)];
      load_config(ring_config, "after both resets");
      drain(stream_limit(0, event_count - 1), "after both resets");
    end
    run_completed = 1'b1;
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  bit bist_busy_seen = 1'b0;

  task automatic wait_bist_done(input string what);
    logic [71:0] status;
    int          polls = 0;

    bist_busy_seen = 1'b0;
    do begin
      repeat (50) @(posedge ring_clk);
      ring_poll(status);
      if (status[1])
        bist_busy_seen = 1'b1;
      polls++;
    end while (!status[2] && polls < 80);
    if (!status[2])
      fail($sformatf("%s: BIST not done after %0d polls (status %h)", what, polls, status[13:0]));
    else if (status[3] || status[13:8] != '0)
      fail($sformatf("%s: BIST failed, fail map %b", what, status[13:8]));
    else
      note($sformatf("%s: BIST done without fail after %0d polls", what, polls));
    if (!bist_busy_seen && polls > 1)
      fail($sformatf("%s: busy never reported while BIST ran", what));
  endtask

  task automatic raise_bist();
    logic [71:0] status;

    bist_request = 1'b1;
    result_drop_allowed = 1'b1;
    ring_frame(status);
  endtask

  task automatic drop_bist();
    logic [71:0] status;

    bist_request = 1'b0;
    ring_frame(status);
  endtask

  // Full BIST with traffic: ports closed while it runs, clean status, traffic
  // restarts afterwards. Words and results still in flight are abandoned.
  task automatic bist_in_traffic(input string what);
    int base = hits_accepted;

    push_events(0, event_count - 1);
    push_events(0, event_count - 1);
    while (hits_accepted - base < hit_count / 2)
      @(posedge core_clk);
    note($sformatf("%s: BIST request", what));
    raise_bist();
    repeat (2) @(posedge ring_clk);
    wait_cycles(8);
    ports_closed = 1'b1;
    wait_bist_done(what);
    align_to_core();
    flush_traffic();
    ports_closed = 1'b0;
    drop_bist();
    result_drop_allowed = 1'b0;
    event_number = 0;
    push_events(0, event_count - 1);
    drain(stream_limit(0, event_count - 1) + 20000, {what, ": traffic after BIST"});
  endtask

  // Core reset at its minimum length in one phase of the BIST handshake.
  // While the request stays high after the reset the core must not start a
  // test, and traffic must run normally.
  task automatic bist_reset_phase(input int phase);
    logic [71:0] status;
    string       what = $sformatf("BIST phase %0d", phase);

    push_events(0, event_count - 1);
    wait_cycles($urandom_range(300, 50));
    raise_bist();
    case (phase)
      0: repeat ($urandom_range(3)) @(posedge ring_clk);
      1: begin
        repeat (20) @(posedge ring_clk);
        ring_poll(status);
        if (!status[1])
          fail($sformatf("%s: BIST not busy 20 ring cycles after the request (status %h)", what, status[13:0]));
        repeat ($urandom_range(40)) @(posedge ring_clk);
      end
      2: wait_bist_done(what);
      default: begin
        wait_bist_done(what);
        drop_bist();
        repeat ($urandom_range(3)) @(posedge ring_clk);
      end
    endcase
    wait_cycles($urandom_range(7));
    note($sformatf("%s: core reset", what));
    core_reset_pulse(1'b0, what);
    result_drop_allowed = 1'b0;

    // with the request still high no test may start
    event_number = 0;
    push_events(0, event_count - 1);
    repeat (60) @(posedge ring_clk);
    ring_poll(status);
    if (status[2:1] != 2'b00)
      fail($sformatf("%s: BIST started or done after the core reset (status %h)", what, status[13:0]));
    drain(stream_limit(0, event_count - 1) + 20000, {what, ": traffic after reset"});
    if (bist_request)
      drop_bist();
  endtask

  // The request falls in the second March element, up(r0, w1), about 500
  // core cycles into the test, when the low addresses of every bank SRAM
  // (slot 0 and more) hold ones. The banks must be cleared again before the
  // first pair, and the events that follow use slot 0 of every partition.
  // The element spans core cycles 256 to 768, which leaves some 30 ring
  // cycles of margin on either side of ABORT_RING_CYCLES.
  task automatic bist_abort();
    logic [71:0] status;
    int          base = hits_accepted;

    push_events(0, event_count - 1);
    while (hits_accepted - base < hit_count / 4)
      @(posedge core_clk);
    note("BIST abort: request");
    raise_bist();
    repeat (2) @(posedge ring_clk);
    wait_cycles(8);
    ports_closed = 1'b1;
    repeat (ABORT_RING_CYCLES) @(posedge ring_clk);
    ring_poll(status);
    if (status[2:1] != 2'b01)
      fail($sformatf("BIST abort: test not running before the request fell (status %h)", status[13:0]));
    align_to_core();
    flush_traffic();
    ports_closed = 1'b0;
    drop_bist();
    note("BIST abort: request dropped");
    repeat (20) @(posedge ring_clk);
    ring_poll(status);
    if (status[2:1] != 2'b00)
      fail($sformatf("BIST abort: busy or done after the request fell (status %h)", status[13:0]));
    result_drop_allowed = 1'b0;
    event_number = 0;
    push_events(0, event_count - 1);
    drain(stream_limit(0, event_count - 1) + 20000, "BIST abort: traffic after it");
  endtask

  task automatic run_bist();
    start_up("basic");
    result_stall_percent = 10;
    result_stall_max     = 4;
    bist_in_traffic("first BIST");
    for (int phase = 0; phase < 4; phase++)
      bist_reset_phase(phase);
    bist_abort();
    bist_in_traffic("BIST after resets");
    lone_bist_restart();
    run_completed = 1'b1;
  endtask

  // ==========================================================================
  // Partition at its own ports
  // ==========================================================================

  // The top keeps bist_start low for its release count and a ring frame
  // after every cut test, so the one-cycle lows below reach a partition only
  // at its own ports. The bench may not reach into dut, so a further copy of
  // the partition stands beside it, clocked only while the case runs.
  // The bank test alone takes 2,816 cycles in RUN.
  localparam int LONE_TEST_CYCLES = 4000;

  logic        lone_clock_on   = 1'b0;
  logic        lone_reset_n    = 1'b1;
  logic        lone_bist_start = 1'b0;
  logic        lone_clk;
  logic        lone_hit_ready;
  logic        lone_seed_ready;
  logic        lone_result_valid;
  logic [31:0] lone_result_data;
  logic        lone_bist_done;
  logic        lone_bist_fail;
  logic [1:0]  lone_test_so;

  assign lone_clk = core_clk & lone_clock_on;

  rtp_partition lone_partition (
    .core_clk     (lone_clk),
    .core_rst_n   (core_rst_n & lone_reset_n),
    .hit_valid    (1'b0),
    .hit_x        (15'd0),
    .hit_y        (15'd0),
    .hit_mask     (8'd0),
    .hit_eoe      (1'b0),
    .hit_ready    (lone_hit_ready),
    .seed_valid   (1'b0),
    .seed_kind    (2'd0),
    .seed_slot    (3'd0),
    .seed_word    (2'd0),
    .seed_data    (64'd0),
    .seed_ready   (lone_seed_ready),
    .result_valid (lone_result_valid),
    .result_data  (lone_result_data),
    .result_ready (1'b1),
    .bist_start   (lone_bist_start),
    .bist_done    (lone_bist_done),
    .bist_fail    (lone_bist_fail),
    .test_mode    (1'b0),
    .test_se      (1'b0),
    .test_si      (2'd0),
    .test_so      (lone_test_so)
  );

  // The banks are cleared after a reset or a test, and hit_ready opens
  // once their 256 addresses are.
  task automatic lone_wait_open();
    int waited = 0;

    while (!lone_hit_ready && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // bist_start high 700 cycles, low 1, high 100, low 1, high 3200. The first
  // low cuts the bank tests after the track store's has completed, the
  // second cuts the track store's new test while the banks start over. The
  // track store then waits without a completed test, so bist_done must stay
  // low. A full test follows, which must end in bist_done.
  task automatic lone_bist_restart();
    int     lengths [5] = '{700, 1, 100, 1, 3200};
    longint last_rise   = 0;
    longint done_at     = -1;
    int     waited      = 0;

    // clock and reset
    @(negedge core_clk);
    lone_clock_on = 1'b1;
    lone_reset_n  = 1'b0;
    wait_cycles(4);
    #(DRIVE_DELAY_NS);
    lone_reset_n = 1'b1;
    lone_wait_open();

    // restarts cut by one-cycle lows
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    for (int i = 0; i < 5; i++) begin
      lone_bist_start = (i % 2 == 0);
      if (lone_bist_start)
        last_rise = cycle;
      repeat (lengths[i]) begin
        @(negedge core_clk);
        if (lone_bist_done && done_at < 0)
          done_at = cycle;
        @(posedge core_clk);
        #(DRIVE_DELAY_NS);
      end
    end
    if (done_at >= 0)
      fail($sformatf("lone partition: bist_done high %0d cycles after the last restart, with the track store's test cut",
                     done_at - last_rise));
    else
      note("lone partition: bist_done stayed low through the cut restarts");

    // full test
    lone_bist_start = 1'b0;
    lone_wait_open();
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    lone_bist_start = 1'b1;
    while (!lone_bist_done && waited < LONE_TEST_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (!lone_bist_done)
      fail($sformatf("lone partition: no bist_done within %0d cycles of a full test", LONE_TEST_CYCLES));
    else
      note($sformatf("lone partition: full test done after %0d cycles", waited));

    // back to idle, clock off
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    lone_bist_start = 1'b0;
    lone_wait_open();
    @(negedge core_clk);
    lone_clock_on = 1'b0;
  endtask

  // The bist run holds the same case: the partition's bench list is full.
  task automatic run_bist_restart();
    start_up("basic");
    lone_bist_restart();
    run_completed = 1'b1;
  endtask

  // ==========================================================================
  // Partition symmetry
  // ==========================================================================

  // Track 0 of the basic case's last event is loaded once into every
  // partition, in slot 0, and the event's hits inside its box follow, so
  // each hit goes to all four. The partitions leave reset together and do
  // the same work in the same cycles, so all four hand their one result to
  // the merger at once. Its round robin must then give the same order and
  // spacing of words at every phase of the solver's 48-cycle frame. A
  // partition whose frame were shifted would miss, in some phases, the
  // start slot that the others take.
  localparam int FRAME_CYCLES   = 48;
  localparam int SOURCE_EVENT   = 2;
  localparam int SETTLE_CYCLES  = 16;
  localparam int SYMMETRY_LIMIT = 5000;

  longint      core_release_cycle = 0;
  bit          logging_results    = 1'b0;
  longint      logged_cycles [$];
  logic [31:0] logged_words  [$];

  always @(posedge core_rst_n)
    core_release_cycle = cycle;

  always @(negedge core_clk)
    if (logging_results && result_valid && result_ready) begin
      logged_cycles.push_back(cycle);
      logged_words.push_back(result_data);
    end

  function automatic string word_pattern(input int partitions [PARTITIONS],
                                         input longint offsets [PARTITIONS]);
    string text = "partitions";

    for (int i = 0; i < PARTITIONS; i++)
      text = {text, $sformatf(" %0d", partitions[i])};
    text = {text, " at"};
    for (int i = 0; i < PARTITIONS; i++)
      text = {text, $sformatf(" +%0d", offsets[i])};
    return text;
  endfunction

  task automatic partition_symmetry(input string what);
    logic [63:0] box          = seed_file[seed_begin[SOURCE_EVENT]];
    logic [31:0] reference    = '1;
    logic [63:0] event_seeds [$];
    logic [63:0] event_hits  [$];
    int          partitions  [PARTITIONS];
    longint      offsets     [PARTITIONS];
    bit          phase_seen  [FRAME_CYCLES];
    string       pattern;
    string       phase_pattern  [FRAME_CYCLES];
    string       pattern_phases [string];
    int          saved_stalls = result_stall_percent;
    int          first_hit;
    int          aimed;
    int          phase;
    longint      latency;
    longint      latency_min  = 0;
    longint      latency_max  = 0;
    logic [14:0] x;
    logic [14:0] y;

    // event from track 0 of the source event
    if (box[63:62] != 2'd0)
      fail($sformatf("%s: first seed word %h is not a track", what, box));
    for (int i = result_begin[SOURCE_EVENT]; i < result_end[SOURCE_EVENT]; i++)
      if (result_file[i][29:25] == 5'd0)
        reference = result_file[i];
    if (reference == '1)
      fail($sformatf("%s: no result for track 0 of event %0d", what, SOURCE_EVENT));
    for (int p = 0; p < PARTITIONS; p++) begin
      box[61] = (p == PARTITIONS - 1);
      event_seeds.push_back(box);
      event_seeds.push_back(seed_file[seed_begin[SOURCE_EVENT] + 1]);
      event_seeds.push_back(seed_file[seed_begin[SOURCE_EVENT] + 2]);
    end
    for (int i = hit_begin[SOURCE_EVENT]; i < hit_end[SOURCE_EVENT] - 1; i++) begin
      x = hit_file[i][14:0];
      y = hit_file[i][30:16];
      if (x >= box[14:0] && x <= box[29:15] && y >= box[44:30] && y <= box[59:45])
        event_hits.push_back(hit_file[i]);
    end
    if (event_hits.size() == 0)
      fail($sformatf("%s: no hit of event %0d lies in the box of its track 0", what, SOURCE_EVENT));
    event_hits.push_back(hit_file[hit_end[SOURCE_EVENT] - 1]);
    if (error_count != 0)
      return;

    // result port always ready, hits back to back
    result_stall_percent = 0;
    hit_gap_percent      = 0;
    seed_gap_percent     = 0;
    wait_for_results(SYMMETRY_LIMIT, what);
    wait_cycles(SETTLE_CYCLES);

    for (int step = 0; step < FRAME_CYCLES; step++) begin
      // seeds first, so that the first hit finds its bank ready
      expected_sizes.push_back(PARTITIONS);
      for (int p = 0; p < PARTITIONS; p++) begin
        reference[31]    = (p == PARTITIONS - 1);
        reference[29:25] = 5'(p);
        expected_words.push_back(reference);
      end
      foreach (event_seeds[i])
        seed_queue.push_back(event_seeds[i]);
      wait_for_seeds(SYMMETRY_LIMIT, what);
      wait_cycles(SETTLE_CYCLES);

      // The driver raises hit_valid on the next edge, which transfers the
      // first hit two edges after the push. The phases are taken in the
      // order they come up, which saves most of the waiting.
      align_to_core();
      while (phase_seen[(cycle + 2 - core_release_cycle) % FRAME_CYCLES])
        align_to_core();
      aimed = int'((cycle + 2 - core_release_cycle) % FRAME_CYCLES);
      phase_seen[aimed] = 1'b1;
      first_hit = hits_accepted;
      logged_cycles.delete();
      logged_words.delete();
      logging_results = 1'b1;
      foreach (event_hits[i])
        hit_queue.push_back(event_hits[i]);
      wait_for_results(SYMMETRY_LIMIT, what);
      wait_cycles(SETTLE_CYCLES);
      logging_results = 1'b0;

      phase = int'((hit_accept_cycle[first_hit] - core_release_cycle) % FRAME_CYCLES);
      if (phase != aimed)
        fail($sformatf("%s: first hit aimed at phase %0d, taken in phase %0d", what, aimed, phase));
      if (logged_words.size() != PARTITIONS) begin
        fail($sformatf("%s, phase %0d: %0d result words, expected %0d", what, phase,
                       logged_words.size(), PARTITIONS));
        continue;
      end

      // order and spacing of the words
      for (int i = 0; i < PARTITIONS; i++) begin
        partitions[i] = int'(logged_words[i][26:25]);
        offsets[i]    = logged_cycles[i] - logged_cycles[0];
      end
      pattern = word_pattern(partitions, offsets);
      latency = logged_cycles[0] - hit_accept_cycle[first_hit];
      note($sformatf("%s, phase %0d: %s, first word %0d cycles after the first hit", what, phase,
                     pattern, latency));
      for (int i = 1; i < PARTITIONS; i++)
        if (partitions[i] != (partitions[i-1] + 1) % PARTITIONS)
          fail($sformatf("%s, phase %0d: %s, not in round-robin order", what, phase, pattern));
      phase_pattern[phase] = pattern;
      if (step == 0 || latency < latency_min)
        latency_min = latency;
      if (step == 0 || latency > latency_max)
        latency_max = latency;
    end

    // one pattern over the whole frame
    for (int k = 0; k < FRAME_CYCLES; k++) begin
      if (phase_pattern[k] == "")
        continue;
      if (!pattern_phases.exists(phase_pattern[k]))
        pattern_phases[phase_pattern[k]] = "";
      pattern_phases[phase_pattern[k]] = {pattern_phases[phase_pattern[k]], $sformatf(" %0d", k)};
    end
    if (pattern_phases.size() > 1)
      foreach (pattern_phases[text])
        fail($sformatf("%s: %s in phases%s, one of %0d patterns in the frame", what, text,
                       pattern_phases[text], pattern_phases.size()));

    // A sweep that never moved the start slot would prove nothing.
    if (latency_max == latency_min)
      fail($sformatf("%s: first word always %0d cycles after the first hit, start slot never moved",
                     what, latency_min));
    note($sformatf("%s: %0d phases, first word %0d to %0d cycles after the first hit", what,
                   FRAME_CYCLES, latency_min, latency_max));
    result_stall_percent = saved_stalls;
  endtask

  // The core_reset run holds the same sweep: the bench list is full.
  task automatic run_partition_symmetry();
    start_up("basic");
    partition_symmetry("partition symmetry");
    run_completed = 1'b1;
  endtask

  // ==========================================================================
  // Configuration updates judged at the ports
  // ==========================================================================

  // An event keeps configuration A when its first seed word was taken before
  // the ring edge at which U took B. It uses B when that word was taken after
  // a status read returned configuration loaded 1. In between either is
  // accepted, but every track of the event must use the same one.
  localparam int BLOCK_LIMIT  = 8000;
  localparam int LOAD_POLLS   = 200;
  localparam int RESULT_LIMIT = 60000;
  localparam int BANK_WAIT    = 400;
  localparam int UPDATE_EVENT = 6;
  localparam int UPDATE_DELAY = 3000;

  int      port_seed_words  = 0;
  int      events_begun     = 0;
  int      port_eoes        = 0;
  realtime event_begin_time [0:EVENT_CAPACITY-1];
  realtime eoe_time         [0:EVENT_CAPACITY-1];

  bit      update_sent      = 1'b0;
  bit      loaded_read      = 1'b0;
  bit      load_watch_done  = 1'b0;
  realtime update_time      = 0.0;
  realtime loaded_time      = 0.0;
  realtime frame_end_time   = 0.0;
  int      frame_end_words  = 0;
  logic    in_frame_sampled = 1'b0;

  // port transfers, at the rising edge after the falling edge that books them
  always @(negedge core_clk) begin
    if (seed_valid && seed_ready && !random_activity) begin
      port_seed_words++;
      if (events_begun < event_count && port_seed_words == seed_begin[events_begun]) begin
        event_begin_time[events_begun] = $realtime + core_period_ns / 2.0;
        events_begun++;
      end
    end
    if (hit_valid && hit_ready && hit_data[63] && !random_activity && port_eoes < EVENT_CAPACITY) begin
      eoe_time[port_eoes] = $realtime + core_period_ns / 2.0;
      port_eoes++;
    end
  end

  // U is written at the first rising edge that samples the frame low
  always @(posedge ring_clk) begin
    if (in_frame_sampled && !ring_in_frame) begin
      frame_end_time  = $realtime;
      frame_end_words = port_seed_words;
    end
    in_frame_sampled = ring_in_frame;
  end

  function automatic real cycles_between(input realtime earlier, input realtime later);
    return (later - earlier) / core_period_ns;
  endfunction

  task automatic reset_port_counts();
    port_seed_words = 0;
    events_begun    = 0;
    port_eoes       = 0;
    update_sent     = 1'b0;
    loaded_read     = 1'b0;
    load_watch_done = 1'b0;
  endtask

  task automatic begin_capture(input int events);
    reset_port_counts();
    captured_words.delete();
    captured_events = 0;
    capture_awaited = events;
    capture_results = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Update and load
  // ------------------------------------------------------------------------

  task automatic ring_update(input logic [63:0] word);
    logic [71:0] status;

    ring_config = word;
    ring_valid  = 1'b1;
    ring_frame(status);
    update_time = frame_end_time;
    update_sent = 1'b1;
  endtask

  // The host learns the status when the poll's frame has returned, so that
  // is the time at which configuration loaded reads 1.
  task automatic watch_load(input string what);
    logic [71:0] status;
    int          polls = 0;

    while (!loaded_read && polls < LOAD_POLLS) begin
      ring_poll(status);
      polls++;
      if (status[0]) begin
        loaded_time = $realtime;
        loaded_read = 1'b1;
      end
    end
    if (!loaded_read)
      fail($sformatf("%s: configuration loaded still 0 in %0d polls after U took configuration B",
                     what, polls));
    else
      note($sformatf("%s: configuration loaded read 1 in poll %0d, %0.0f cycles after U took B", what,
                     polls, cycles_between(update_time, loaded_time)));
    load_watch_done = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Result check by event
  // ------------------------------------------------------------------------

  function automatic string config_label(input int index);
    return (index == 1) ? "A" : "B";
  endfunction

  function automatic string word_text(input logic [31:0] word);
    return $sformatf("%h (bin %0d, signal %0d)", word, word[24:20], word[17:0]);
  endfunction

  // captured words first to last - 1 against one configuration's results
  function automatic bit event_matches(input int event_index, input int first, input int last,
                                       input int config_index);
    logic [31:0] expected [$];
    int          base = (config_index - 1) * result_count;
    int          found;

    for (int i = result_begin[event_index]; i < result_end[event_index]; i++)
      expected.push_back(config_result_file[base + i]);
    if (last - first != expected.size())
      return 1'b0;
    for (int i = first; i < last; i++) begin
      found = -1;
      foreach (expected[j])
        if (expected[j][30:0] == captured_words[i][30:0])
          found = j;
      if (found < 0 || captured_words[i][31] != (i == last - 1))
        return 1'b0;
      expected.delete(found);
    end
    return 1'b1;
  endfunction

  function automatic string first_difference(input int event_index, input int first, input int last,
                                             input int config_index);
    int          base = (config_index - 1) * result_count;
    bit          listed;
    logic [31:0] same_track;

    for (int i = first; i < last; i++) begin
      listed     = 1'b0;
      same_track = '1;
      for (int j = result_begin[event_index]; j < result_end[event_index]; j++) begin
        if (config_result_file[base + j][30:0] == captured_words[i][30:0])
          listed = 1'b1;
        if (config_result_file[base + j][29:25] == captured_words[i][29:25])
          same_track = config_result_file[base + j];
      end
      if (!listed)
        return $sformatf("track %0d gives %s where %s gives %s", captured_words[i][29:25],
                         word_text(captured_words[i]), config_label(config_index), word_text(same_track));
    end
    if (last - first != result_end[event_index] - result_begin[event_index])
      return $sformatf("%0d result words where %s gives %0d", last - first, config_label(config_index),
                       result_end[event_index] - result_begin[event_index]);
    return "bit 31 not on the final word alone";
  endfunction

  function automatic string begin_text(input int event_index);
    realtime begun = event_begin_time[event_index];

    if (!update_sent)
      return "began with no update sent";
    if (begun < update_time)
      return $sformatf("first seed word taken %0.0f cycles before U took B",
                       cycles_between(begun, update_time));
    if (loaded_read && begun > loaded_time)
      return $sformatf("first seed word taken %0.0f cycles after configuration loaded read 1",
                       cycles_between(loaded_time, begun));
    return $sformatf("first seed word taken %0.0f cycles after U took B, before configuration loaded read 1",
                     cycles_between(update_time, begun));
  endfunction

  // Checks every event that returned results, and that events_due did.
  task automatic check_captured_events(input string what, input int events_due, output int must_use_new);
    int first       = 0;
    int event_index = 0;
    bit allow_old;
    bit allow_new;
    bit is_old;
    bit is_new;
    string used;

    must_use_new = 0;
    for (int i = 0; i < captured_words.size(); i++) begin
      if (!captured_words[i][31])
        continue;
      if (event_index >= events_begun) begin
        fail($sformatf("%s: results for event %0d, whose seeds were not taken", what, event_index));
        return;
      end
      allow_new = update_sent && !(event_begin_time[event_index] < update_time);
      allow_old = !(update_sent && loaded_read && event_begin_time[event_index] > loaded_time);
      is_old = event_matches(event_index, first, i + 1, 1);
      is_new = event_matches(event_index, first, i + 1, 2);
      if (allow_new && !allow_old)
        must_use_new++;
      used = "neither configuration";
      if (is_old)
        used = "A";
      else if (is_new)
        used = "B";
      note($sformatf("%s, event %0d: %s, results of %s", what, event_index, begin_text(event_index), used));
      if (!((allow_old && is_old) || (allow_new && is_new))) begin
        if (!allow_new)
          fail($sformatf("%s, event %0d: %s, so it must keep configuration A, but it gave the results of %s: %s",
                         what, event_index, begin_text(event_index), used,
                         first_difference(event_index, first, i + 1, 1)));
        else if (!allow_old)
          fail($sformatf("%s, event %0d: %s, so it must use configuration B, but it gave the results of %s: %s",
                         what, event_index, begin_text(event_index), used,
                         first_difference(event_index, first, i + 1, 2)));
        else
          fail($sformatf("%s, event %0d: %s, and it gave the results of neither A nor B for all its tracks: %s, and %s",
                         what, event_index, begin_text(event_index),
                         first_difference(event_index, first, i + 1, 1),
                         first_difference(event_index, first, i + 1, 2)));
      end
      event_index++;
      events_completed++;
      first = i + 1;
    end
    if (first != captured_words.size())
      fail($sformatf("%s: %0d result words after the last word with bit 31", what,
                     captured_words.size() - first));
    if (event_index < events_due)
      fail($sformatf("%s: %0d of %0d events returned their results", what, event_index, events_due));
  endtask

  task automatic wait_captured(input int limit, input string what);
    int waited = 0;

    while (captured_events < capture_awaited && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (captured_events < capture_awaited)
      fail($sformatf("%s: %0d of %0d events returned their results within %0d cycles (%0d seed and %0d hit words unsent)",
                     what, captured_events, capture_awaited, limit, seed_queue.size(), hit_queue.size()));
  endtask

  // Both queues empty and nothing offered: every word sent has been taken.
  task automatic wait_taken(input int limit, output int waited, output int seed_low, output int hit_high);
    waited   = 0;
    seed_low = 0;
    hit_high = 0;
    while ((seed_queue.size() != 0 || seed_valid || hit_queue.size() != 0 || hit_valid)
           && waited < limit) begin
      @(negedge core_clk);
      waited++;
      if (!seed_ready)
        seed_low++;
      if (hit_ready)
        hit_high++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------

  // A block is sent only once every word of the one before it has been taken.
  task automatic send_block(input bit seeds, input int event_index, output bit stuck);
    int words;
    int taken_before = seeds ? port_seed_words : hits_accepted;
    int waited;
    int seed_low;
    int hit_high;

    if (seeds) begin
      push_seeds(event_index, event_index);
      words = seed_end[event_index] - seed_begin[event_index];
    end else begin
      push_hits(event_index, event_index);
      words = hit_end[event_index] - hit_begin[event_index];
    end
    wait_taken(BLOCK_LIMIT, waited, seed_low, hit_high);
    stuck = (seed_queue.size() != 0 || hit_queue.size() != 0);
    if (stuck)
      fail($sformatf("config_ahead: %0d of the %0d %s words of event %0d taken in %0d cycles, seed_ready low in %0d and hit_ready high in %0d of them; with the seeds kept one event ahead of the hits, traffic must go on through a configuration update",
                     (seeds ? port_seed_words : hits_accepted) - taken_before, words,
                     seeds ? "seed" : "hit", event_index, waited, seed_low, hit_high));
  endtask

  // The host sends seeds 0, seeds 1, hits 0, seeds 2, hits 1 and so on, and
  // U takes B once the first word of event 6 has been taken.
  task automatic run_config_ahead();
    bit stuck = 1'b0;
    int must_use_new;

    start_up("config_ahead");
    read_config_results("config_ahead");
    if (config_count != 2 || event_count <= UPDATE_EVENT + 2
        || seed_end[UPDATE_EVENT] - seed_begin[UPDATE_EVENT] != 3 * TRACKS_PER_EVENT)
      fail("config_ahead case needs two configurations and a full event 6 with two events after it");
    result_stall_percent = 10;
    result_stall_max     = 4;
    begin_capture(event_count);

    fork
      begin
        while (events_begun <= UPDATE_EVENT)
          @(posedge core_clk);
        ring_update(config_file[2]);
        note($sformatf("config_ahead: U took B %0.0f cycles after the first seed word of event %0d, with %0d of its %0d words taken",
                       cycles_between(event_begin_time[UPDATE_EVENT], update_time), UPDATE_EVENT,
                       frame_end_words - seed_begin[UPDATE_EVENT] + 1,
                       seed_end[UPDATE_EVENT] - seed_begin[UPDATE_EVENT]));
        watch_load("config_ahead");
      end
    join_none

    // seeds one event ahead of hits
    send_block(1'b1, 0, stuck);
    for (int e = 1; e <= event_count && !stuck; e++) begin
      if (e < event_count)
        send_block(1'b1, e, stuck);
      if (!stuck)
        send_block(1'b0, e - 1, stuck);
    end

    if (stuck) begin
      check_captured_events("config_ahead", 0, must_use_new);
      note($sformatf("config_ahead: %0d events returned their results before the stop", captured_events));
      return;
    end
    wait_captured(RESULT_LIMIT, "config_ahead");
    for (int waited = 0; !load_watch_done && waited < 12 * LOAD_POLLS; waited++)
      @(posedge ring_clk);
    check_captured_events("config_ahead", event_count, must_use_new);
    if (must_use_new == 0)
      fail("config_ahead: no event began after configuration loaded read 1, so B was never required");
    run_completed = 1'b1;
  endtask

  // Case 1: the first words of event 2 are offered while both banks are
  // held, and B arrives 3,000 cycles later. Case 2: event 2 is offered in
  // the cycle after the hit EOE of event 0 is taken into a full queue, with
  // B sent at the same moment.
  task automatic run_config_boundary();
    longint blocked;
    int     waited = 0;
    int     must_use_new;
    int     seed_low;
    int     hit_high;

    start_up("config_boundary");
    read_config_results("config_boundary");
    result_stall_percent = 10;
    result_stall_max     = 4;

    // case 1
    begin_capture(event_count);
    push_seeds(0, event_count - 1);
    while (port_seed_words < seed_end[1] - 1 && waited < BLOCK_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (port_seed_words < seed_end[1] - 1)
      fail($sformatf("config_boundary: %0d of the %0d seed words of events 0 and 1 taken", port_seed_words,
                     seed_end[1] - 1));
    wait_cycles(UPDATE_DELAY);
    note($sformatf("config_boundary: %0d seed words taken before the update", port_seed_words));
    ring_update(config_file[2]);
    watch_load("config_boundary");
    push_hits(0, event_count - 1);
    wait_captured(RESULT_LIMIT, "config_boundary");
    check_captured_events("config_boundary", event_count, must_use_new);

    // case 2
    load_config(config_file[1], "config_boundary, back to A");
    read_case("config_boundary_queued");
    read_config_results("config_boundary_queued");
    begin_capture(event_count);
    push_seeds(0, 1);
    wait_taken(BLOCK_LIMIT, waited, seed_low, hit_high);
    if (seed_queue.size() != 0)
      fail($sformatf("config_boundary_queued: %0d seed words of events 0 and 1 not taken", seed_queue.size()));
    blocked = hit_blocked_cycles;
    push_hits(0, 0);
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!(hit_valid && hit_ready && hit_data[63]) && waited < RESULT_LIMIT);
    if (waited >= RESULT_LIMIT)
      fail($sformatf("config_boundary_queued: hit EOE of event 0 not taken in %0d cycles", waited));
    note($sformatf("config_boundary_queued: hit EOE of event 0 taken after %0d cycles, the hit port blocked in %0d of them",
                   waited, hit_blocked_cycles - blocked));
    @(posedge core_clk);
    push_seeds(2, 2);
    ring_update(config_file[2]);
    push_hits(1, 2);
    watch_load("config_boundary_queued");
    wait_captured(RESULT_LIMIT, "config_boundary_queued");
    check_captured_events("config_boundary_queued", event_count, must_use_new);
    run_completed = 1'b1;
  endtask

  // Two events hold both filter banks, so no word of the third may be taken
  // before the hit EOE of the first.
  task automatic run_seed_bank();
    int held;
    int waited = 0;

    start_up("seed_bank");
    result_stall_percent = 10;
    result_stall_max     = 4;
    if (event_count != 3)
      fail("seed_bank case needs three events");
    held = seed_end[1] - 1;
    reset_port_counts();
    push_expected(0, 2);
    push_seeds(0, 2);
    wait_cycles(BANK_WAIT);
    if (port_seed_words > held)
      fail($sformatf("seed_bank: %0d seed words taken with no hit EOE offered, %0d of them from event 2; both filter banks are held after the %0d words of events 0 and 1, so seed_ready must stay low until the hit EOE of event 0 releases one",
                     port_seed_words, port_seed_words - held, held));
    else if (port_seed_words < held)
      fail($sformatf("seed_bank: %0d of the %0d seed words of events 0 and 1 taken in %0d cycles",
                     port_seed_words, held, BANK_WAIT));

    // the hit EOE of event 0 frees a bank
    push_hits(0, 0);
    while (port_seed_words < seed_count && waited < BLOCK_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (port_seed_words < seed_count)
      fail($sformatf("seed_bank: %0d of the %0d seed words of event 2 taken in %0d cycles after the hits of event 0",
                     port_seed_words - held, seed_count - held, waited));
    else if (error_count == 0 && port_eoes == 0)
      fail("seed_bank: event 2 seeded with no hit EOE taken");
    else if (error_count == 0 && event_begin_time[2] < eoe_time[0])
      fail($sformatf("seed_bank: first seed word of event 2 taken %0.0f cycles before the hit EOE of event 0, which alone frees a bank",
                     cycles_between(event_begin_time[2], eoe_time[0])));
    push_hits(1, 2);
    drain(stream_limit(0, 2), "seed_bank");
    run_completed = 1'b1;
  endtask

  // The read's first edge is the update's last, so ring_in_frame is low at
  // exactly one rising edge between the frames.
  task automatic update_then_read(output logic [71:0] status);
    logic [71:0] update_frame = ring_word(1'b0);
    logic [71:0] read_frame   = ring_word(1'b1);
    int          seen         = ring_frames_seen;
    int          waited       = 0;

    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    for (int i = 8; i >= 0; i--) begin
      ring_in_frame = 1'b1;
      ring_in       = update_frame[8*i +: 8];
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
    end
    ring_in_frame = 1'b0;
    ring_in       = '0;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    for (int i = 8; i >= 0; i--) begin
      ring_in_frame = 1'b1;
      ring_in       = read_frame[8*i +: 8];
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
    end
    ring_in_frame = 1'b0;
    ring_in       = '0;
    while (ring_frames_seen < seen + 2 && waited < 4) begin
      @(negedge ring_clk);
      waited++;
    end
    status = ring_status;
    if (ring_frames_seen != seen + 2 || ring_status_bytes != 9)
      fail($sformatf("status_after_update: %0d frames came back, the last of %0d bytes",
                     ring_frames_seen - seen, ring_status_bytes));
  endtask

  task automatic run_status_after_update();
    logic [71:0] status;

    start_up("config_boundary");
    ring_poll(status);
    if (!status[0])
      fail($sformatf("status_after_update: configuration A not reported loaded (status %h)", status[13:0]));
    ring_config = config_file[2];
    ring_valid  = 1'b1;
    reset_port_counts();
    update_then_read(status);
    update_time = frame_end_time;
    update_sent = 1'b1;
    if (status[0])
      fail($sformatf("status_after_update: the status read right behind the update returned configuration loaded 1 (status %h), captured at the edge at which U took B; every update of U must clear it",
                     status[13:0]));
    watch_load("status_after_update");
    run_completed = 1'b1;
  endtask

  // ==========================================================================
  // BIST start and done timing
  // ==========================================================================

  // Core edges from the update edge that raises the request to the fall of
  // both port readies: two synchronizer stages, the state register, and the
  // ready registers of the ingress and seed skids.
  localparam int BIST_START_EDGES = 4;

  // Core edges from the same update edge to bist_done: five to the west
  // column's start, 2,823 in a 256-word two-port March controller, one for
  // the east column, one for the partition's done register and two in
  // bist_control.
  localparam int BIST_DONE_EDGES = 2832;

  // phase sweep
  localparam int START_PHASES = 16;
  localparam int PHASE_SEARCH = 24;
  localparam int REOPEN_LIMIT = 3000;

  realtime core_rise_time = 0;

  always @(posedge core_clk)
    core_rise_time = $realtime;

  int  start_edges_min = 0;
  int  start_edges_max = 0;
  real start_ns_min    = 0.0;
  real start_ns_max    = 0.0;
  real phase_min       = 0.0;
  real phase_max       = 0.0;
  int  start_trials    = 0;

  // time from a ring edge to the first core edge after it
  function automatic real core_phase(input realtime at);
    real since = at - core_rise_time;

    return core_period_ns - (since - core_period_ns * $floor(since / core_period_ns));
  endfunction

  // Done reaches the status two ring edges after the ring's first
  // synchronizer stage has taken it.
  function automatic int done_ring_edges(input int core_edges);
    return int'($floor(core_edges * core_period_ns / RING_PERIOD_NS)) + 3;
  endfunction

  // One 9-byte update frame from the next ring edge on. Returns at its
  // update edge, without waiting for the frame to come back.
  task automatic bist_ring_update(output realtime update_time);
    logic [71:0] frame = ring_word();

    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    for (int i = 8; i >= 0; i--) begin
      ring_in_frame = 1'b1;
      ring_in = frame[8*i +: 8];
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
    end
    ring_in_frame = 1'b0;
    ring_in = '0;
    @(posedge ring_clk);
    update_time = $realtime;
  endtask

  // Raises the request on the update edge nearest the target phase within
  // PHASE_SEARCH ring edges and counts core edges to the fall of both
  // readies. Returns with the ports being watched as closed.
  task automatic bist_start_trial(input real target, output realtime update_time, output real phase);
    int      wait_edges = 0;
    real     best       = -1.0;
    real     distance;
    int      edges      = 0;
    int      hit_edge   = 0;
    int      seed_edge  = 0;
    realtime edge_ns    = 0.0;
    realtime fall_ns    = 0.0;

    // update edge for the phase, eleven ring edges after the search edge
    @(posedge ring_clk);
    for (int w = 0; w < PHASE_SEARCH; w++) begin
      phase    = core_phase($realtime + (w + 11) * RING_PERIOD_NS);
      distance = (phase > target) ? phase - target : target - phase;
      if (best < 0.0 || distance < best) begin
        best       = distance;
        wait_edges = w;
      end
    end
    repeat (wait_edges) @(posedge ring_clk);

    bist_request = 1'b1;
    result_drop_allowed = 1'b1;
    bist_ring_update(update_time);
    if (!hit_ready || !seed_ready)
      fail($sformatf("BIST start: hit_ready %b seed_ready %b at the update edge", hit_ready, seed_ready));

    while ((hit_edge == 0 || seed_edge == 0) && edges < 4 * BIST_START_EDGES) begin
      @(posedge core_clk);
      edges++;
      edge_ns = $realtime - update_time;
      if (edges == 1)
        phase = edge_ns;
      @(negedge core_clk);
      if (!hit_ready && hit_edge == 0)
        hit_edge = edges;
      if (!seed_ready && seed_edge == 0)
        seed_edge = edges;
      if (hit_edge != 0 && seed_edge != 0 && fall_ns == 0.0)
        fall_ns = edge_ns;
    end
    ports_closed = 1'b1;

    if (hit_edge == 0 || seed_edge == 0)
      fail($sformatf("BIST start: hit_ready %b seed_ready %b still high %0d core edges after the update edge",
                     hit_ready, seed_ready, edges));
    else if (hit_edge > BIST_START_EDGES || seed_edge > BIST_START_EDGES)
      fail($sformatf("BIST start: hit_ready fell on core edge %0d and seed_ready on edge %0d, bound %0d (phase %0.3f ns)",
                     hit_edge, seed_edge, BIST_START_EDGES, phase));

    edges = (hit_edge > seed_edge) ? hit_edge : seed_edge;
    if (start_trials == 0 || edges < start_edges_min)
      start_edges_min = edges;
    if (start_trials == 0 || edges > start_edges_max)
      start_edges_max = edges;
    if (start_trials == 0 || fall_ns < start_ns_min)
      start_ns_min = fall_ns;
    if (start_trials == 0 || fall_ns > start_ns_max)
      start_ns_max = fall_ns;
    if (start_trials == 0 || phase < phase_min)
      phase_min = phase;
    if (start_trials == 0 || phase > phase_max)
      phase_max = phase;
    start_trials++;
  endtask

  // Drops the request and waits for the ports and a reloaded configuration.
  task automatic bist_release(input string what);
    logic [71:0] status;
    realtime     drop_time;
    int          waited = 0;
    int          polls  = 0;

    bist_request = 1'b0;
    bist_ring_update(drop_time);
    ports_closed = 1'b0;
    while (!(hit_ready && seed_ready) && waited < REOPEN_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (!(hit_ready && seed_ready))
      fail($sformatf("%s: ports still closed %0d cycles after the request fell", what, REOPEN_LIMIT));
    result_drop_allowed = 1'b0;

    // the update frames restart the configuration load
    do begin
      ring_poll(status);
      polls++;
    end while (status[2:0] != 3'b001 && polls < 4);
    if (status[2:0] != 3'b001)
      fail($sformatf("%s: status %h after the request fell, expected configuration loaded only", what,
                     status[13:0]));
  endtask

  // A full test polled once, with the poll's edge 0 on the given ring edge
  // after the update edge.
  task automatic bist_done_trial(input real target, input int poll_edge, input bit expect_done);
    logic [71:0] status;
    realtime     update_time;
    real         phase;

    bist_start_trial(target, update_time, phase);
    repeat (poll_edge - 1) @(posedge ring_clk);
    ring_poll(status);
    note($sformatf("BIST done: poll at ring edge %0d after the update edge, first core edge %0.3f ns after it, status %h",
                   poll_edge, phase, status[13:0]));
    if (expect_done && (!status[2] || status[1] || status[3] || status[13:8] != '0))
      fail($sformatf("BIST done: status %h at ring edge %0d, expected done without fail", status[13:0], poll_edge));
    if (!expect_done && (status[2] || !status[1]))
      fail($sformatf("BIST done: status %h at ring edge %0d, expected busy", status[13:0], poll_edge));
    bist_release("BIST done");
  endtask

  // Aborted tests at phases spread over a core period, then a full test at
  // each end of the period. The status cannot show done before the lower
  // edge even at the earliest phase, and must show it at the upper edge
  // even at the latest.
  task automatic run_bist_timing();
    realtime update_time;
    real     phase;
    int      done_edge  = done_ring_edges(BIST_DONE_EDGES);
    int      early_edge = done_ring_edges(BIST_DONE_EDGES - 1) - 1;

    start_up("basic");
    for (int k = 0; k < START_PHASES; k++) begin
      bist_start_trial((k + 0.5) * core_period_ns / START_PHASES, update_time, phase);
      bist_release("BIST start");
    end
    bist_done_trial(0.05 * core_period_ns, early_edge, 1'b0);
    bist_done_trial(0.95 * core_period_ns, done_edge, 1'b1);

    note($sformatf("BIST start over %0d trials: first core edge %0.3f to %0.3f ns after the update edge",
                   start_trials, phase_min, phase_max));
    $display("FIGURE bist_start_edges_min %0d", start_edges_min);
    $display("FIGURE bist_start_edges_max %0d", start_edges_max);
    $display("FIGURE bist_start_ns_min %0.3f", start_ns_min);
    $display("FIGURE bist_start_ns_max %0.3f", start_ns_max);
    $display("FIGURE bist_done_ring_edges %0d", done_edge);

    // traffic after the tests
    event_number = 0;
    result_stall_percent = 10;
    result_stall_max     = 4;
    push_events(0, event_count - 1);
    drain(stream_limit(0, event_count - 1), "traffic after the BIST timing");
    run_completed = 1'b1;
  endtask

  // ==========================================================================
  // Hit port with the result port stalled
  // ==========================================================================

  // Words held behind an end of event that a partition cannot pass on: its
  // hit_fifo less that end of event (47), the spine and dispatcher registers
  // (2), the queue SRAM (256) and output buffer (3), the filter's mask
  // register (1) and the ingress skid (2).
  localparam int STALL_STORAGE  = 311;
  localparam int STALL_QUIET    = 2000;
  localparam int LONG_REPEATS   = 60;
  localparam int NO_BOX_REPEATS = 45;

  // Offers the pushed words with result_ready held low until the hit port
  // has stayed closed for STALL_QUIET cycles, then drains with the port
  // released.
  task automatic stalled_port(input string label, input int bound, input int limit);
    int     base          = hits_accepted;
    int     offered       = hit_queue.size();
    int     seen          = hits_accepted;
    longint last_take     = cycle;
    longint longest_pause = 0;
    int     taken;

    result_stall_percent = 100;
    while (cycle - last_take < STALL_QUIET) begin
      @(negedge core_clk);
      if (hits_accepted != seen) begin
        if (cycle - last_take > longest_pause)
          longest_pause = cycle - last_take;
        seen      = hits_accepted;
        last_take = cycle;
      end
    end
    taken = hits_accepted - base;
    $display("FIGURE stall_words_%0s %0d", label, taken);
    if (hit_queue.size() == 0)
      fail($sformatf("stalled port, %s: all %0d words taken, the port never closed", label, offered));
    else if (hit_ready)
      fail($sformatf("stalled port, %s: hit_ready high after %0d quiet cycles", label, STALL_QUIET));
    if (taken > bound)
      fail($sformatf("stalled port, %s: %0d hit words taken, bound %0d", label, taken, bound));
    else
      note($sformatf("stalled port, %s: %0d of %0d hit words taken, bound %0d, longest pause before %0d cycles",
                     label, taken, offered, bound, longest_pause));

    result_stall_percent = 10;
    result_stall_max     = 4;
    drain(limit, {"stalled port, ", label});
  endtask

  // Track 0 of SOURCE_EVENT as tracks 0 to 3, one in each partition, with
  // its window offset above every cosine. Every pair then falls outside the
  // histogram, and each track reports bin 1 with signal 0. The hits are the
  // event's hits inside the box or those outside it, each sent a number of
  // times, and the end of event.
  task automatic push_copies(input int repeats, input bit in_box, output int words);
    logic [63:0] box    = seed_file[seed_begin[SOURCE_EVENT]];
    logic [63:0] window = seed_file[seed_begin[SOURCE_EVENT] + 2];
    logic [31:0] word;
    logic [14:0] x;
    logic [14:0] y;
    bit          covered;

    window[15:0] = 16'h7fff;
    if (box[63:62] != 2'd0 || window[31:16] == 16'd0)
      fail($sformatf("stalled port: seed words %h and %h unusable", box, window));

    expected_sizes.push_back(PARTITIONS);
    for (int p = 0; p < PARTITIONS; p++) begin
      word = {(p == PARTITIONS - 1), 1'b0, 3'd0, 2'(p), 5'd1, 20'd0};
      expected_words.push_back(word);
      box[61] = (p == PARTITIONS - 1);
      seed_queue.push_back(box);
      seed_queue.push_back(seed_file[seed_begin[SOURCE_EVENT] + 1]);
      seed_queue.push_back(window);
    end

    words = 1;
    for (int i = hit_begin[SOURCE_EVENT]; i < hit_end[SOURCE_EVENT] - 1; i++) begin
      x = hit_file[i][14:0];
      y = hit_file[i][30:16];
      covered = x >= box[14:0] && x <= box[29:15] && y >= box[44:30] && y <= box[59:45];
      if (covered == in_box) begin
        repeat (repeats) hit_queue.push_back(hit_file[i]);
        words += repeats;
      end
    end
    hit_queue.push_back(hit_file[hit_end[SOURCE_EVENT] - 1]);
  endtask

  // In each case the partition that stalls first sends three end-of-event
  // markers. Its fourth end of event stays at the head of its hit_fifo, and
  // its track store then holds the fourth and fifth events, so the seeds of
  // the sixth wait and with them its hits at the filter. The first four
  // events pass whole, the fifth as far as STALL_STORAGE allows, and two
  // words of the sixth wait in the ingress skid.
  task automatic run_stall_count();
    int words [6];
    int first_four;
    int all_six;
    int eoe_words;
    int bound = 2;

    start_up("basic");

    // basic events, hits inside a box only
    for (int n = 0; n < 8; n++) begin
      int e = n % event_count;

      push_expected(e, e);
      push_seeds(e, e);
      for (int i = hit_begin[e]; i < hit_end[e]; i++)
        if (pairs_file[i] != 0 || hit_file[i][63])
          hit_queue.push_back(hit_file[i]);
    end
    for (int n = 0; n < 5; n++)
      for (int i = hit_begin[n % event_count]; i < hit_end[n % event_count]; i++)
        bound += (pairs_file[i] != 0 || hit_file[i][63]);
    stalled_port("basic", bound, 8 * stream_limit(0, event_count - 1));

    // a long fifth event, every hit inside the box
    for (int n = 0; n < 6; n++)
      push_copies(n == 4 ? LONG_REPEATS : 1, 1'b1, words[n]);
    first_four = words[0] + words[1] + words[2] + words[3];
    all_six    = first_four + words[4] + words[5];
    if (words[4] + 2 < STALL_STORAGE)
      fail($sformatf("stalled port: long event of %0d words fits the hit path", words[4]));
    stalled_port("long", first_four + STALL_STORAGE, 20000 + 40 * all_six);

    // the same with every hit outside the box, which the queue drops
    for (int n = 0; n < 6; n++)
      push_copies(n == 4 ? NO_BOX_REPEATS : 1, 1'b0, words[n]);
    first_four = words[0] + words[1] + words[2] + words[3];
    all_six    = first_four + words[4] + words[5];
    stalled_port("no_box", first_four + words[4] + 2, 20000 + 40 * all_six);

    // ends of event only
    for (int n = 0; n < 8; n++)
      push_copies(0, 1'b1, eoe_words);
    stalled_port("eoe", 5 + 2, 20000);
    run_completed = 1'b1;
  endtask

  // ==========================================================================
  // Watchdog and main
  // ==========================================================================

  real watchdog_ns = 2.0e6;

  initial begin : watchdog
    while ($realtime < watchdog_ns) begin
      #1000;
      if (ports_closed || !(results_outstanding() || hit_queue.size() != 0 || seed_queue.size() != 0))
        last_transfer_cycle = cycle;
      if (cycle - last_transfer_cycle > STALL_CYCLES) begin
        fail($sformatf("watchdog: no transfer for %0d cycles with traffic outstanding", STALL_CYCLES));
        finish_run();
      end
    end
    fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
    finish_run();
  end

  task automatic run_test(input string test_name);
    case (test_name)
      "workload":     run_workload();
      "status_poll":  run_status_poll();
      "bist":         run_bist();
      "stale_boxes":  run_plain("stale_boxes");
      "seed_race":    run_seed_race();
      "short_events": run_short_events();
      "merger_order": run_merger_order();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "both_resets":  run_both_resets();
      "config_change": run_config_change();
      "hits_first":   run_hits_first();
      "saturation":   run_plain("saturation");
      "bist_restart": run_bist_restart();
      "partition_symmetry": run_partition_symmetry();
      "config_ahead":  run_config_ahead();
      "config_boundary": run_config_boundary();
      "seed_bank":    run_seed_bank();
      "status_after_update": run_status_after_update();
      "bist_timing":  run_bist_timing();
      "stall_count":  run_stall_count();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // A run may name several tests, separated by commas, which follow each
  // other from a reset of both domains.
  initial begin : main
    string test_list = "workload";
    string test_names [$];
    int    seed      = 0;
    int    start     = 0;
    bit    completed = 1'b1;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_list));
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        test_names.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (test_names[k]) begin
      note($sformatf("test %s, SOLVER_MULTIPLIERS %0d", test_names[k], SOLVER_MULTIPLIERS));
      run_completed = 1'b0;
      run_test(test_names[k]);
      if (!run_completed)
        fail($sformatf("test %s did not complete", test_names[k]));
      completed &= run_completed;
    end
    run_completed = completed;
    note($sformatf("%0d hit words, %0d seed words and %0d results transferred, %0d events checked",
                   hits_accepted, seeds_accepted, results_received, events_completed));
    finish_run();
  end

endmodule
