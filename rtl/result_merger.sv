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
  input  logic             result_ready,

  output logic             event_retired
);

  logic [3:0]       input_valid;
  logic [3:0][27:0] input_word;
  logic [3:0]       input_take;
  logic [3:0]       input_valid_next;
  logic [3:0]       partition_done;
  logic             event_complete;
  logic [1:0]       turn;
  logic [3:0]       eligible;
  logic [3:0]       rotated;
  logic [1:0]       offset;
  logic             found;
  logic [1:0]       pick;
  logic [27:0]      picked;
  logic             picked_last;
  logic             picked_empty;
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
  // east port timing reaches the partitions. One word every other cycle per
  // partition is far above the result rate.
  assign input_valid_next = (input_valid & ~input_take) | (part_valid & part_ready);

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
  end

  // ------------------------------------------------------------------------
  // Round robin within the current event
  // ------------------------------------------------------------------------

  assign event_complete = &partition_done;
  assign eligible       = input_valid & ~partition_done & {4{~event_complete}};
  assign rotated        = 4'((({eligible, eligible}) >> turn));

  always_comb begin
    found  = 1'b0;
    offset = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (rotated[k]) begin
        found  = 1'b1;
        offset = k[1:0];
      end
    end
  end

  assign pick         = turn + offset;
  assign picked       = input_word[pick];
  assign picked_last  = picked[27];
  assign picked_empty = picked[26];

  // A word is held back until the next word of its event or the event's
  // end shows whether it carries the last flag. Empty-partition words only
  // close their partition.
  assign hold_load = found & ~picked_empty & (~held_valid | out_room);

  always_comb begin
    input_take = 4'd0;
    if (found && (picked_empty || hold_load)) begin
      input_take[pick] = 1'b1;
    end
  end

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_done <= 4'd0;
      turn           <= 2'd0;
      held_valid     <= 1'b0;
    end else if (clear) begin
      partition_done <= 4'd0;
      turn           <= 2'd0;
      held_valid     <= 1'b0;
    end else if (event_complete) begin
      if (out_room) begin
        partition_done <= 4'd0;
        held_valid     <= 1'b0;
      end
    end else if (|input_take) begin
      partition_done[pick] <= picked_last;
      turn                 <= pick + 2'd1;
      if (hold_load) begin
        held_valid <= 1'b1;
      end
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

  assign result_data   = {port_word[29:18], 2'b00, port_word[17:0]};
  assign event_retired = result_valid & result_ready & port_word[29];

endmodule
