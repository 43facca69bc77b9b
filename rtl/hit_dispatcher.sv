// ============================================================================
// hit_dispatcher.sv : hit delivery to partitions over the spine
// ============================================================================

module hit_dispatcher (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_se,
  input  logic             clear,

  // queue head (mask 0 marks an end of event)
  input  logic             head_valid,
  input  logic [14:0]      head_x,
  input  logic [14:0]      head_y,
  input  logic [31:0]      head_mask,
  output logic             head_pop,

  // partition hit ports
  output logic [3:0]       part_valid,
  output logic [3:0][14:0] part_x,
  output logic [3:0][14:0] part_y,
  output logic [3:0][7:0]  part_mask,
  output logic [3:0]       part_eoe,
  input  logic [3:0]       part_ready
);

  logic        current_valid;
  logic [14:0] current_x;
  logic [14:0] current_y;
  logic [3:0][7:0] current_mask;
  logic        current_eoe;
  logic [3:0]  current_need;
  logic [3:0]  current_sent;
  logic [3:0]  spine_free;
  logic [3:0]  deliver;
  logic        current_done;
  logic        current_load;
  logic        head_eoe;
  wire  [3:0]  head_need;
  wire  [3:0][7:0] head_split;
  logic        current_clk;

  // ------------------------------------------------------------------------
  // Dispatcher register
  // ------------------------------------------------------------------------

  assign head_eoe = head_mask == 32'd0;

  // track i sits in partition i mod 4, slot i div 4
  for (genvar p = 0; p < 4; p++) begin : gen_split
    for (genvar s = 0; s < 8; s++) begin : gen_slot
      assign head_split[p][s] = head_mask[4*s + p];
    end
    assign head_need[p] = head_eoe | (|head_split[p]);
  end

  // each partition takes the hit as soon as its own spine stage is free
  assign spine_free   = ~part_valid | part_ready;
  assign deliver      = {4{current_valid}} & current_need & ~current_sent & spine_free;
  assign current_done = current_valid & (&(~current_need | current_sent | deliver));
  assign current_load = ~current_valid | current_done;
  assign head_pop     = head_valid & current_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_sent  <= 4'd0;
    end else if (clear) begin
      current_valid <= 1'b0;
      current_sent  <= 4'd0;
    end else if (current_load) begin
      current_valid <= head_valid;
      current_sent  <= 4'd0;
    end else begin
      current_sent  <= current_sent | deliver;
    end
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (test_se),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_x    <= head_x;
    current_y    <= head_y;
    current_mask <= head_split;
    current_eoe  <= head_eoe;
    current_need <= head_need;
  end

  // ------------------------------------------------------------------------
  // Spine registers, one per partition
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 4'd0;
    end else if (clear) begin
      part_valid <= 4'd0;
    end else begin
      part_valid <= deliver | (part_valid & ~part_ready);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_spine
    logic spine_clk;

    clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (deliver[p]),
      .test_enable (test_se),
      .gated_clk   (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      part_x[p]    <= current_x;
      part_y[p]    <= current_y;
      part_mask[p] <= current_mask[p];
      part_eoe[p]  <= current_eoe;
    end
  end

endmodule
