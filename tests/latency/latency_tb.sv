// ============================================================================
// latency_tb.sv : uncontended hit latency to each partition's solver
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  import rtp_pkg::SOLVER_MULTIPLIERS;
  import solver_pkg::PERIOD;

  localparam int  LIMIT_CYCLES = 8;
  localparam int  PARTS        = 4;
  localparam int  ROWS         = 48;
  localparam int  IDLE_EDGES   = 1000;
  localparam int  STRIDE       = 35;
  localparam int  NEVER        = PERIOD + 1;
  localparam real CORE_HALF_NS = 3.635;
  localparam real RING_HALF_NS = 25.0;

  // configuration of the basic case
  localparam logic [63:0] CONFIG_WORD = 64'h2001100020004000;
  localparam logic [14:0] HIT_X       = 15'd17300;
  localparam logic [14:0] HIT_Y       = 15'd16900;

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

  // ---------------------------------------------------------------------------
  // Probes
  // ---------------------------------------------------------------------------

  logic [PARTS-1:0] pair_valid;
  logic [PARTS-1:0] pair_ready;
  logic [PARTS-1:0] pair_marker;
  logic [14:0]      pair_x [PARTS];
  logic [PARTS-1:0] part_running;
  logic [PARTS-1:0] part_busy;
  logic             top_busy;

  // A partition is idle with its FIFO empty, its sequencer between hits, no
  // pair held and its banks cleared.
`define PROBE(q) \
  assign pair_valid[q]   = dut.u_partition_``q.pair_valid; \
  assign pair_ready[q]   = dut.u_partition_``q.pair_ready; \
  assign pair_marker[q]  = dut.u_partition_``q.pair_marker; \
  assign pair_x[q]       = dut.u_partition_``q.pair_x; \
  assign part_running[q] = dut.u_partition_``q.rst_n; \
  assign part_busy[q]    = dut.u_partition_``q.head_valid | dut.u_partition_``q.pair_valid | \
                           dut.u_partition_``q.initializing | dut.u_partition_``q.clear | \
                           dut.u_partition_``q.u_pair_sequencer.active | \
                           (dut.u_partition_``q.u_pair_sequencer.fetch != 2'd0);

  `PROBE(0)
  `PROBE(1)
  `PROBE(2)
  `PROBE(3)

`undef PROBE

  // queue, filter and spine empty
  assign top_busy = dut.ingress_valid | dut.filter_valid | dut.head_valid |
                    (dut.u_hit_queue.sram_count != 9'd0) | dut.u_hit_dispatcher.current_valid |
                    (|dut.part_hit_valid);

  // ---------------------------------------------------------------------------
  // Edge count and solver schedule
  // ---------------------------------------------------------------------------

  // Phases count from the first edge at which partition 0 leaves reset. The
  // start slots repeat every PERIOD cycles (four 48-cycle frames), not every
  // frame, so each partition's pair_ready is recorded over one period and
  // checked against it at every later edge. The first period is skipped
  // because pair_ready starts from its reset value.
  int              edge_count     = 0;
  int              origin         = -1;
  bit [PERIOD-1:0] ready_pattern [PARTS];
  int              pattern_errors = 0;

  always @(posedge core_clk) edge_count <= edge_count + 1;

  always @(negedge core_clk) begin
    if (origin < 0 && part_running[0])
      origin = edge_count + 1;
    if (origin >= 0) begin
      for (int part = 0; part < PARTS; part++) begin
        int offset;
        offset = edge_count + 1 - origin;
        if (offset < PERIOD)
          continue;
        else if (offset < 2 * PERIOD)
          ready_pattern[part][offset % PERIOD] = pair_ready[part];
        else if (ready_pattern[part][offset % PERIOD] != pair_ready[part])
          pattern_errors++;
      end
    end
  end

  function automatic int phase_of(input int edge_index);
    return (edge_index - origin) % PERIOD;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  // Edges count from the transfer at the west port (edge 0). The pair register
  // is loaded at the edge after which pair_valid is first high, and the solver
  // takes the pair at the edge that samples pair_valid and pair_ready high.
  // NEVER marks a load or take that was not seen within PERIOD cycles.
  int errors = 0;
  int load_edge [PERIOD][PARTS];
  int take_edge [PERIOD][PARTS];
  bit measured  [PERIOD];

  task automatic error(input string message);
    $display("LATENCY ERROR %s", message);
    errors++;
  endtask

  task automatic run_case(input int phase);
    int  transfer;
    int  waited;
    int  loads [PARTS];
    bit  held [PARTS];
    bit  done;

    for (int part = 0; part < PARTS; part++) begin
      load_edge[phase][part] = -1;
      take_edge[phase][part] = -1;
      loads[part]            = 0;
      held[part]             = 1'b0;
    end

    // clean start
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while ((top_busy || part_busy != '0 || !hit_ready) && waited < IDLE_EDGES);
    if (top_busy || part_busy != '0 || !hit_ready) begin
      error($sformatf("phase %0d: not idle after %0d cycles", phase, IDLE_EDGES));
      return;
    end

    // The hit is driven on the falling edge before the transfer edge, and
    // hit_ready is registered, so the transfer edge is known in advance.
    while (phase_of(edge_count + 1) != phase)
      @(negedge core_clk);
    hit_valid = 1'b1;
    hit_data  = {33'd0, HIT_Y, 1'b0, HIT_X};
    #1;
    if (!hit_ready) begin
      error($sformatf("phase %0d: west port not ready", phase));
      hit_valid = 1'b0;
      return;
    end
    transfer = edge_count + 1;
    measured[phase] = 1'b1;
    @(posedge core_clk);
    #1;
    hit_valid = 1'b0;

    // loads and takes, sampled between edges
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      for (int part = 0; part < PARTS; part++) begin
        if (pair_valid[part] && !held[part]) begin
          loads[part]++;
          if (load_edge[phase][part] < 0)
            load_edge[phase][part] = edge_count - transfer;
          if (pair_marker[part] || pair_x[part] != HIT_X)
            error($sformatf("phase %0d: partition %0d holds a pair of another hit", phase, part));
        end
        held[part] = pair_valid[part] && !pair_ready[part];
        if (pair_valid[part] && pair_ready[part] && take_edge[phase][part] < 0)
          take_edge[phase][part] = edge_count + 1 - transfer;
      end
      done = !top_busy && part_busy == '0;
      for (int part = 0; part < PARTS; part++)
        done &= take_edge[phase][part] >= 0;
    end while (!done && waited < PERIOD);

    for (int part = 0; part < PARTS; part++) begin
      if (load_edge[phase][part] < 0)
        load_edge[phase][part] = NEVER;
      if (take_edge[phase][part] < 0) begin
        take_edge[phase][part] = NEVER;
        error($sformatf("phase %0d: partition %0d solver never took the pair within %0d cycles",
                        phase, part, PERIOD));
      end else if (loads[part] != 1) begin
        error($sformatf("phase %0d: partition %0d loaded %0d pairs", phase, part, loads[part]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  bit summary_only;
  bit reported = 1'b0;

  function automatic string cycles(input int edge_index);
    if (edge_index >= NEVER)
      return $sformatf("over %0d", PERIOD);
    return $sformatf("%0d", edge_index);
  endfunction

  // dashes for a phase not measured, x for a load or take not seen
  function automatic string table_cell(input int edge_index, input int width);
    string text;
    if (edge_index < 0)
      text = "--";
    else if (edge_index >= NEVER)
      text = "x";
    else
      text = $sformatf("%0d", edge_index);
    while (text.len() < width)
      text = {" ", text};
    return text;
  endfunction

  function automatic void print_table();
    string line;

    $display("LATENCY edges of the pair register load and of each solver's take after the west port transfer (edge 0), M = %0d, period %0d cycles",
             SOLVER_MULTIPLIERS, PERIOD);
    line = "phase  load  p0 p1 p2 p3";
    for (int group = 1; group < PERIOD / ROWS; group++)
      line = {line, "     phase  load  p0 p1 p2 p3"};
    $display("%s", line);
    for (int row = 0; row < ROWS; row++) begin
      line = "";
      for (int group = 0; group < PERIOD / ROWS; group++) begin
        int phase;
        int load;
        phase = group * ROWS + row;
        load  = -1;
        for (int part = 0; part < PARTS; part++)
          if (load_edge[phase][part] > load)
            load = load_edge[phase][part];
        if (group > 0)
          line = {line, "    "};
        line = {line, $sformatf("%5d ", phase), table_cell(load, 5), " "};
        for (int part = 0; part < PARTS; part++)
          line = {line, " ", table_cell(take_edge[phase][part], 2)};
      end
      $display("%s", line);
    end
  endfunction

  // start slots and the longest wait between them
  function automatic void pattern_figures(input int part, output int slots, output int gap);
    int first;
    int last;
    slots = 0;
    gap   = 0;
    first = -1;
    last  = -1;
    for (int offset = 0; offset < PERIOD; offset++) begin
      if (ready_pattern[part][offset]) begin
        slots++;
        if (first < 0)
          first = offset;
        else if (offset - last > gap)
          gap = offset - last;
        last = offset;
      end
    end
    if (first >= 0 && first + PERIOD - last > gap)
      gap = first + PERIOD - last;
  endfunction

  task automatic report();
    int    worst;
    int    worst_phase;
    int    worst_part;
    int    load_worst;
    int    load_phase;
    int    load_part;
    int    slots;
    int    gap;
    int    part_worst;
    int    part_phase;
    int    part_load;
    int    missing;
    int    handle;
    string sizes_log;
    string line;

    if (reported)
      return;
    reported = 1'b1;

    if (pattern_errors != 0)
      error($sformatf("pair_ready differs from its first %0d-cycle period at %0d edges",
                      PERIOD, pattern_errors));
    missing = 0;
    for (int phase = 0; phase < PERIOD; phase++)
      if (!measured[phase])
        missing++;
    if (missing != 0)
      error($sformatf("%0d of %0d phases not measured", missing, PERIOD));

    // worst cases
    worst      = -1;
    load_worst = -1;
    for (int phase = 0; phase < PERIOD; phase++) begin
      for (int part = 0; part < PARTS; part++) begin
        if (take_edge[phase][part] > worst) begin
          worst       = take_edge[phase][part];
          worst_phase = phase;
          worst_part  = part;
        end
        if (load_edge[phase][part] > load_worst) begin
          load_worst = load_edge[phase][part];
          load_phase = phase;
          load_part  = part;
        end
      end
    end

    if (summary_only) begin
      if (errors == 0)
        $display("LATENCY M %0d worst %0d cycles at phase %0d, partition %0d, pair register worst %0d",
                 SOLVER_MULTIPLIERS, worst, worst_phase, worst_part, load_worst);
      else
        $display("LATENCY M %0d incomplete, check errors %0d", SOLVER_MULTIPLIERS, errors);
      return;
    end

    print_table();

    // per partition
    for (int part = 0; part < PARTS; part++) begin
      part_worst = -1;
      part_load  = -1;
      for (int phase = 0; phase < PERIOD; phase++) begin
        if (take_edge[phase][part] > part_worst) begin
          part_worst = take_edge[phase][part];
          part_phase = phase;
        end
        if (load_edge[phase][part] > part_load)
          part_load = load_edge[phase][part];
      end
      pattern_figures(part, slots, gap);
      $display("LATENCY partition %0d pair register worst %s, solver worst %s at phase %0d, %0d start slots per %0d cycles, longest gap %0d",
               part, cycles(part_load), cycles(part_worst), part_phase, slots, PERIOD, gap);
    end

    // pair register
    if (load_worst >= 0 && load_worst <= LIMIT_CYCLES && missing == 0)
      $display("LATENCY pair register worst %0d cycles over every phase and partition (limit %0d)",
               load_worst, LIMIT_CYCLES);
    else if (load_worst >= 0 && load_worst <= LIMIT_CYCLES)
      $display("LATENCY pair register worst %0d cycles over %0d measured phases (limit %0d)",
               load_worst, PERIOD - missing, LIMIT_CYCLES);
    else
      $display("LATENCY pair register over limit, worst %s cycles at phase %0d, partition %0d (limit %0d)",
               cycles(load_worst), load_phase, load_part, LIMIT_CYCLES);

    // other sizes, built by run.sh
    $display("LATENCY M %0d worst %s cycles at phase %0d, partition %0d, pair register worst %s (built)",
             SOLVER_MULTIPLIERS, cycles(worst), worst_phase, worst_part, cycles(load_worst));
    if ($value$plusargs("sizes_log=%s", sizes_log)) begin
      handle = $fopen(sizes_log, "r");
      if (handle == 0) begin
        $display("LATENCY no results of other M in %s", sizes_log);
      end else begin
        while ($fgets(line, handle) != 0)
          $write("%s", line);
        $fclose(handle);
      end
    end

    // verdict at the built M
    if (worst >= 0 && worst <= LIMIT_CYCLES && errors == 0)
      $display("LATENCY PASS worst %0d cycles", worst);
    else if (errors == 0)
      $display("LATENCY FAIL worst %0d cycles at phase %0d, partition %0d (limit %0d)",
               worst, worst_phase, worst_part, LIMIT_CYCLES);
    else
      $display("LATENCY FAIL worst %s cycles at phase %0d, partition %0d (limit %0d), check errors %0d",
               cycles(worst), worst_phase, worst_part, LIMIT_CYCLES, errors);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    summary_only = $test$plusargs("summary");
    for (int phase = 0; phase < PERIOD; phase++)
      for (int part = 0; part < PARTS; part++) begin
        load_edge[phase][part] = -1;
        take_edge[phase][part] = -1;
      end

    #400;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_frame({8'h01, CONFIG_WORD});

    // four tracks, one in each partition
    for (int track = 0; track < 4; track++) begin
      send_seed(box_word(track == 3));
      send_seed({16'h0000, 16'h2000, 16'h0000, 16'h1000});
      send_seed({32'd0, 16'd1600, 16'h1f00});
    end

    // One hit at every phase of the schedule. Phases are visited STRIDE
    // apart, which is prime to the period and longer than a case, so the
    // next phase comes round soon after the design is idle again.
    wait (hit_ready);
    repeat (400) @(posedge core_clk);
    for (int index = 0; index < PERIOD; index++)
      run_case(index * STRIDE % PERIOD);

    report();
    $finish;
  end

  initial begin
    #200000;
    error("watchdog, run did not finish in 200 us");
    report();
    $finish;
  end

endmodule
