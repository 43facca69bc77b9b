// ============================================================================
// pair_sequencer.sv : hit-track pairs and end-of-event markers
// ============================================================================

module pair_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        hold,
  input  logic        test_se,

  // hit FIFO head
  input  logic        head_valid,
  input  logic [14:0] head_x,
  input  logic [14:0] head_y,
  input  logic [7:0]  head_mask,
  input  logic        head_eoe,
  output logic        pop,

  // track store
  output logic        read_request,
  output logic [2:0]  read_slot,
  output logic [1:0]  read_word,
  input  logic [63:0] read_data,
  input  logic [3:0]  read_count,
  output logic        read_flip,

  // histogram bank state
  input  logic        scan_idle,
  input  logic        marker_seen,
  output logic        pipeline_idle,

  // solver input
  output logic        pair_valid,
  output logic        pair_marker,
  output logic [14:0] pair_x,
  output logic [14:0] pair_y,
  output logic [2:0]  pair_slot,
  output logic [63:0] pair_track,
  output logic [31:0] pair_window,
  output logic [3:0]  pair_count,
  input  logic        pair_ready
);

  // ---------------------------------------------------------------------------
  // Slots of the head hit
  // ---------------------------------------------------------------------------

  logic       active;
  logic [7:0] pending;
  logic [7:0] loaded_mask;
  logic [7:0] slot_mask;
  logic [7:0] first_bit;
  logic [7:0] remaining;
  logic [2:0] first_slot;

  assign loaded_mask = 8'((9'd1 << read_count) - 9'd1);
  assign slot_mask   = active ? pending : (head_mask & loaded_mask);
  assign first_bit   = slot_mask & (~slot_mask + 8'd1);
  assign remaining   = slot_mask & ~first_bit;

  always_comb begin
    first_slot = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (slot_mask[i]) begin
        first_slot = 3'(i);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch of track words 1 and 2: word 1 is read at issue, word 2 one cycle
  // later, and word 2 is left in the track store output register, which no
  // other read touches until the pair has been taken.
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_WORD2,
    FETCH_CAPTURE
  } fetch_t;

  fetch_t fetch;
  logic   taken;
  logic   pair_free;
  logic   hit_head;
  logic   eoe_head;
  logic   issue;
  logic   skip;
  logic   marker_outstanding;
  logic   send_marker;

  assign taken       = pair_valid & pair_ready;
  assign pair_free   = fetch == FETCH_IDLE && (!pair_valid || taken);
  assign hit_head    = !hold && head_valid && !head_eoe;
  assign eoe_head    = !hold && head_valid && head_eoe;
  assign issue       = hit_head && slot_mask != 8'd0 && pair_free;
  assign skip        = hit_head && slot_mask == 8'd0;
  assign send_marker = eoe_head && pair_free && scan_idle && !marker_outstanding;

  assign pop          = (issue && remaining == 8'd0) || skip || send_marker;
  assign read_flip    = send_marker;

  // the last marker has been seen and its scan is over
  assign pipeline_idle = !marker_outstanding && scan_idle;
  assign read_request = issue || fetch == FETCH_WORD2;
  assign read_word    = issue ? 2'd1 : 2'd2;
  assign read_slot    = issue ? first_slot : pair_slot;
  assign pair_window  = read_data[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active             <= 1'b0;
      fetch              <= FETCH_IDLE;
      pair_valid         <= 1'b0;
      marker_outstanding <= 1'b0;
    end else if (clear) begin
      active             <= 1'b0;
      fetch              <= FETCH_IDLE;
      pair_valid         <= 1'b0;
      marker_outstanding <= 1'b0;
    end else begin
      if (issue) begin
        active <= remaining != 8'd0;
      end

      if (issue) begin
        fetch <= FETCH_WORD2;
      end else if (fetch == FETCH_WORD2) begin
        fetch <= FETCH_CAPTURE;
      end else begin
        fetch <= FETCH_IDLE;
      end

      if (fetch == FETCH_CAPTURE || send_marker) begin
        pair_valid <= 1'b1;
      end else if (taken) begin
        pair_valid <= 1'b0;
      end

      if (send_marker) begin
        marker_outstanding <= 1'b1;
      end else if (marker_seen) begin
        marker_outstanding <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair register
  // ---------------------------------------------------------------------------

  logic pending_clk;
  logic head_load;
  logic head_clk;
  logic track_load;
  logic track_clk;

  assign head_load  = issue | send_marker;
  assign track_load = fetch == FETCH_CAPTURE;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_se),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= remaining;
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_se),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    pair_marker <= send_marker;
    pair_x      <= head_x;
    pair_y      <= head_y;
    pair_slot   <= first_slot;
    pair_count  <= read_count;
  end

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_load),
    .test_enable (test_se),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    pair_track <= read_data;
  end

endmodule
