// ============================================================================
// solver_bench.sv : angle solver against model vectors
// ============================================================================

module solver_bench;

  localparam int MAX_PAIRS = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors: marker, slot, count, x, y, window, track
  // ---------------------------------------------------------------------------

  logic [63:0] config_word [1];
  logic [135:0] pairs [MAX_PAIRS];
  int pair_count;
  int fd;
  string vector_file;
  string result_file;

  logic [14:0] mirror_cx;
  logic [14:0] mirror_cy;
  logic [14:0] mirror_scale;

  logic        pair_valid;
  logic        pair_marker;
  logic [14:0] pair_x;
  logic [14:0] pair_y;
  logic [2:0]  pair_slot;
  logic [63:0] pair_track;
  logic [31:0] pair_window;
  logic [3:0]  pair_count_field;
  logic        pair_ready;

  logic        result_valid;
  logic        result_marker;
  logic [15:0] result_cosine;
  logic [2:0]  result_slot;
  logic [15:0] result_window_offset;
  logic [15:0] result_window_scale;

  angle_solver u_solver (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clear                (1'b0),
    .test_se              (1'b0),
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
    .pair_count           (pair_count_field),
    .pair_ready           (pair_ready),
    .result_valid         (result_valid),
    .result_marker        (result_marker),
    .result_cosine        (result_cosine),
    .result_slot          (result_slot),
    .result_window_offset (result_window_offset),
    .result_window_scale  (result_window_scale)
  );

  // ---------------------------------------------------------------------------
  // Stimulus: offer the next pair at every start slot, with idle gaps
  // ---------------------------------------------------------------------------

  int next_pair;
  int received;
  int cycle;
  int first_start;
  int last_start;
  int starts;
  int gap_seed;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "pairs.hex";
    if (!$value$plusargs("results=%s", result_file)) result_file = "results.txt";
    $readmemh({vector_file, ".config"}, config_word);
    fd = $fopen({vector_file, ".count"}, "r");
    void'($fscanf(fd, "%d", pair_count));
    $fclose(fd);
    $readmemh(vector_file, pairs);
    mirror_cx    = config_word[0][14:0];
    mirror_cy    = config_word[0][29:15];
    mirror_scale = config_word[0][44:30];
    pair_valid   = 1'b0;
    next_pair = 0;
    received  = 0;
    starts    = 0;
    gap_seed  = 1;
    fd = $fopen(result_file, "w");
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (pair_valid && pair_ready) begin
        if (starts == 0) first_start = cycle;
        last_start = cycle;
        starts = starts + 1;
        next_pair = next_pair + 1;
      end
      if (result_valid) begin
        $fwrite(fd, "%0d %0d %0d %0d %0d\n", result_marker, $signed(result_cosine), result_slot,
                result_window_offset, result_window_scale);
        received = received + 1;
        if (received == pair_count) begin
          $fwrite(fd, "# cycles %0d starts %0d\n", last_start - first_start, starts);
          $fclose(fd);
          $finish;
        end
      end
      // a few empty slots in the first part of the stream
      gap_seed = (gap_seed * 1103515245 + 12345) & 32'h7fffffff;
      if (next_pair < pair_count) begin
        pair_marker      <= pairs[next_pair][133];
        pair_slot        <= pairs[next_pair][132:130];
        pair_count_field <= pairs[next_pair][129:126];
        pair_x           <= pairs[next_pair][125:111];
        pair_y           <= pairs[next_pair][110:96];
        pair_window      <= pairs[next_pair][95:64];
        pair_track       <= pairs[next_pair][63:0];
        pair_valid <= (next_pair > pair_count / 4) || (gap_seed[7:5] != 3'd0);
      end else begin
        pair_valid <= 1'b0;
      end
    end
  end

  initial begin
    cycle = 0;
    #50000000;
    $display("FAIL timeout after %0d results", received);
    $finish;
  end

endmodule
