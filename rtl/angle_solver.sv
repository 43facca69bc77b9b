// ============================================================================
// angle_solver.sv : emission angle cosine of hit-track pairs
// ============================================================================

module angle_solver
  import rtp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_se,

  // configuration
  input  logic [14:0] mirror_cx,
  input  logic [14:0] mirror_cy,
  input  logic [14:0] mirror_scale,

  // pair or end-of-event marker
  input  logic        pair_valid,
  input  logic        pair_marker,
  input  logic [14:0] pair_x,
  input  logic [14:0] pair_y,
  input  logic [2:0]  pair_slot,
  input  logic [63:0] pair_track,
  input  logic [31:0] pair_window,
  input  logic [3:0]  pair_count,
  output logic        pair_ready,

  // cosine with the pair's slot and window
  output logic        result_valid,
  output logic        result_marker,
  output logic [15:0] result_cosine,
  output logic [2:0]  result_slot,
  output logic [15:0] result_window_offset,
  output logic [15:0] result_window_scale
);

  localparam int LANES = SOLVER_MULTIPLIERS;

  // ---------------------------------------------------------------------------
  // Pair parameters shared by all lanes
  // ---------------------------------------------------------------------------

  logic [15:0] offset_x;
  logic [15:0] offset_y;
  logic [34:0] carried;

  assign offset_x = {1'b0, pair_x} - {1'b0, mirror_cx};
  assign offset_y = {1'b0, pair_y} - {1'b0, mirror_cy};

  // A marker carries the event's loaded track count in the window offset.
  assign carried = pair_marker ? {19'd0, 12'd0, pair_count} : {pair_slot, pair_window};

  // ---------------------------------------------------------------------------
  // Lanes, start slots spread over the 48-cycle frame
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_start_next;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_marker;
  logic [15:0]      lane_cosine [LANES];
  logic [34:0]      lane_carried[LANES];
  logic [LANES-1:0] lane_rsqrt_request;
  logic [5:0]       lane_rsqrt_index [LANES];
  logic [5:0]       rsqrt_index;
  logic [14:0]      rsqrt_seed;
  logic [14:0]      rsqrt_square_seed;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    solver_lane #(
      .OFFSET (48 * l / LANES)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .clear             (clear),
      .test_se           (test_se),
      .mirror_scale      (mirror_scale),
      .pair_valid        (pair_valid),
      .pair_marker       (pair_marker),
      .pair_track        (pair_track),
      .pair_offset_x     (offset_x),
      .pair_offset_y     (offset_y),
      .pair_carried      (carried),
      .start             (lane_start[l]),
      .start_next        (lane_start_next[l]),
      .rsqrt_request     (lane_rsqrt_request[l]),
      .rsqrt_index       (lane_rsqrt_index[l]),
      .rsqrt_seed        (rsqrt_seed),
      .rsqrt_square_seed (rsqrt_square_seed),
      .result_valid      (lane_valid[l]),
      .result_marker     (lane_marker[l]),
      .result_cosine     (lane_cosine[l]),
      .result_carried    (lane_carried[l])
    );
  end

  // Ready is registered from the lanes' own schedule one cycle ahead, and it
  // equals the OR of their start slots.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
    end else begin
      pair_ready <= |lane_start_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Inverse square root table, one request at a time
  // ---------------------------------------------------------------------------

  always_comb begin
    rsqrt_index = 6'd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_rsqrt_request[l]) begin
        rsqrt_index = rsqrt_index | lane_rsqrt_index[l];
      end
    end
  end

  solver_rsqrt_table u_rsqrt_table (
    .index       (rsqrt_index),
    .seed        (rsqrt_seed),
    .square_seed (rsqrt_square_seed)
  );

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------

  // Lane l is offset by 48 l / M cycles. The start slots of all lanes are
  // then distinct, so at most one lane finishes in a cycle.
  logic        any_valid;
  logic        any_marker;
  logic [15:0] any_cosine;
  logic [34:0] any_carried;
  logic        result_clk;

  always_comb begin
    any_valid   = 1'b0;
    any_marker  = 1'b0;
    any_cosine  = '0;
    any_carried = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l]) begin
        any_valid   = 1'b1;
        any_marker  = any_marker | lane_marker[l];
        any_cosine  = any_cosine | lane_cosine[l];
        any_carried = any_carried | lane_carried[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (clear) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= any_valid;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (any_valid),
    .test_enable (test_se),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_marker        <= any_marker;
    result_cosine        <= any_cosine;
    result_slot          <= any_carried[34:32];
    result_window_scale  <= any_carried[31:16];
    result_window_offset <= any_carried[15:0];
  end

endmodule
