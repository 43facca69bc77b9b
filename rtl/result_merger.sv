// ============================================================================
// result_merger.sv : event-ordered merge of partition results
// ============================================================================

module result_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_se,
  input  logic             clear,

  // partition result ports
  input  logic [3:0]       part_valid,
  input  logic [3:0][31:0] part_data,
  output logic [3:0]       part_ready,

  // east port
  output logic             result_valid,
  output logic [31:0]      result_data,
  input  logic             result_ready
);

  logic [3:0]       input_valid;
  logic [3:0][27:0] input_word;
  logic [3:0]       input_last;
  logic [3:0]       input_empty;
  logic [3:0]       input_valid_next;
  logic [3:0]       grant;
  logic [3:0]       grant_next;
  logic             granted_empty;
  logic             take_go;
  logic [3:0]       take;
  logic [1:0]       pick;
  logic [27:0]      picked;
  logic [3:0]       partition_done;
  logic [3:0]       done_next;
  logic             event_complete;
  logic             event_close;
  logic [1:0]       turn;
  logic [1:0]       turn_next;
  logic [3:0]       eligible;
  logic             held_valid;
  logic [27:0]      held_word;
  logic             hold_load;
  logic             out_push;
  logic [29:0]      out_word;
  logic             out_room;
  logic [29:0]      port_word;
  logic             held_clk;

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------

  // Each partition gets a one-word register with a registered ready, so no
  // east port timing reaches the partitions. One word every third cycle per
  // partition is far above the result rate.
  assign input_valid_next = (input_valid & ~take) | (part_valid & part_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 4'd0;
      part_ready  <= 4'd0;
    end else if (clear) begin
      input_valid <= 4'd0;
      part_ready  <= 4'd0;
    end else begin
      input_valid <= input_valid_next;
      part_ready  <= ~input_valid_next;
    end
  end

  // kept bits: 31 last, 30 empty, 29:27 slot, 24:20 bin, 17:0 signal
  for (genvar p = 0; p < 4; p++) begin : gen_input
    logic input_load;
    logic input_clk;

    assign input_load = part_valid[p] & part_ready[p];

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (input_load),
      .test_enable (test_se),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_word[p] <= {part_data[p][31:27], part_data[p][24:20], part_data[p][17:0]};
    end

    assign input_last[p]  = input_word[p][27];
    assign input_empty[p] = input_word[p][26];
  end

  // ------------------------------------------------------------------------
  // Grant, one cycle ahead
  // ------------------------------------------------------------------------

  // The grant register names the partition served in this cycle. Only an
  // ordinary word can stall, when the held word has nowhere to go.
  assign granted_empty = |(grant & input_empty);
  assign take_go       = granted_empty | ~held_valid | out_room;
  assign take          = grant & {4{take_go}};
  assign hold_load     = (|grant) & ~granted_empty & take_go;
  assign pick          = {grant[3] | grant[2], grant[3] | grant[1]};

  // A completed event shows all four done flags and takes no grant.
  assign event_complete = &partition_done;
  assign event_close    = event_complete & out_room;
  assign done_next      = event_close ? 4'd0 : partition_done | (take & input_last);
  assign turn_next      = (|take) ? pick + 2'd1 : turn;

  // The next grant is worked out from the state after this cycle's take, so
  // only registered flags reach it. A word loaded in this cycle waits one
  // more cycle for its grant.
  assign eligible = input_valid & ~take & ~done_next & {4{~&done_next}};

  always_comb begin
    grant_next = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(turn_next + 2'(k))]) begin
        grant_next = 4'd1 << 2'(turn_next + 2'(k));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant          <= 4'd0;
      partition_done <= 4'd0;
      turn           <= 2'd0;
      held_valid     <= 1'b0;
    end else if (clear) begin
      grant          <= 4'd0;
      partition_done <= 4'd0;
      turn           <= 2'd0;
      held_valid     <= 1'b0;
    end else begin
      grant          <= grant_next;
      partition_done <= done_next;
      turn           <= turn_next;
      if (event_close) begin
        held_valid <= 1'b0;
      end else if (hold_load) begin
        held_valid <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Held word
  // ------------------------------------------------------------------------

  always_comb begin
    picked = 28'd0;
    for (int p = 0; p < 4; p++) begin
      picked = picked | (input_word[p] & {28{grant[p]}});
    end
  end

  // A word is held back until the next word of its event or the event's
  // end shows whether it carries the last flag. Empty-partition words only
  // close their partition.
  always_comb begin
    out_push = 1'b0;
    out_word = {2'b10, 28'd0};
    if (event_complete) begin
      out_push = out_room;
      out_word = held_valid ? {2'b10, held_word} : {2'b11, 28'd0};
    end else if (hold_load && held_valid) begin
      out_push = 1'b1;
      out_word = {2'b00, held_word};
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_se),
    .gated_clk   (held_clk)
  );

  // partition index goes into the track number
  always_ff @(posedge held_clk) begin
    held_word <= {picked[25:23], pick, picked[22:0]};
  end

  // ------------------------------------------------------------------------
  // East port register
  // ------------------------------------------------------------------------

  skid_buffer #(
    .WIDTH (30)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_se   (test_se),
    .clear     (clear),
    .accept    (1'b1),
    .in_valid  (out_push),
    .in_data   (out_word),
    .in_ready  (out_room),
    .out_valid (result_valid),
    .out_data  (port_word),
    .out_ready (result_ready)
  );

  assign result_data = {port_word[29:18], 2'b00, port_word[17:0]};

endmodule
