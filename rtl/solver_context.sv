// ============================================================================
// solver_context.sv : register file of one solver context
// ============================================================================

module solver_context
  import solver_pkg::*;
(
  input  logic        clk,
  input  logic        test_se,

  // write enables
  input  logic        load_enable,
  input  logic [FIELDS-1:0] field_enable,
  input  logic        shift_enable,

  // shared write data
  input  logic [63:0] track_in,
  input  logic [34:0] carried_in,
  input  logic [15:0] a_in,
  input  logic [15:0] b_in,
  input  logic [15:0] s_in,
  input  logic [15:0] tsum_in,
  input  logic [15:0] a4_in,
  input  logic [15:0] t_in,
  input  logic [15:0] g_in,
  input  logic [15:0] sm_in,
  input  logic [15:0] se_in,
  input  logic [3:0]  shift_in,
  input  logic        negative_in,

  // contents
  output logic [63:0] track,
  output logic [34:0] carried,
  output logic [15:0] a,
  output logic [15:0] b,
  output logic [15:0] s,
  output logic [15:0] tsum,
  output logic [15:0] a4,
  output logic [15:0] t,
  output logic [15:0] g,
  output logic [15:0] sm,
  output logic [15:0] se,
  output logic [3:0]  shift,
  output logic        negative
);

  logic              load_clk;
  logic [FIELDS-1:0] field_clk;
  logic       shift_clk;

  // ---------------------------------------------------------------------------
  // Pair parameters, written once at the start slot
  // ---------------------------------------------------------------------------

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (test_se),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    track   <= track_in;
    carried <= carried_in;
  end

  // ---------------------------------------------------------------------------
  // Working fields
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < FIELDS; i++) begin : g_field_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (field_enable[i]),
      .test_enable (test_se),
      .gated_clk   (field_clk[i])
    );
  end

  always_ff @(posedge field_clk[FIELD_A]) begin
    a <= a_in;
  end

  always_ff @(posedge field_clk[FIELD_B]) begin
    b <= b_in;
  end

  always_ff @(posedge field_clk[FIELD_S]) begin
    s <= s_in;
  end

  always_ff @(posedge field_clk[FIELD_TSUM]) begin
    tsum <= tsum_in;
  end

  always_ff @(posedge field_clk[FIELD_A4]) begin
    a4 <= a4_in;
  end

  always_ff @(posedge field_clk[FIELD_T]) begin
    t <= t_in;
  end

  always_ff @(posedge field_clk[FIELD_G]) begin
    g <= g_in;
  end

  always_ff @(posedge field_clk[FIELD_SM]) begin
    sm <= sm_in;
  end

  always_ff @(posedge field_clk[FIELD_SE]) begin
    se <= se_in;
  end

  // normalization shift and slope sign
  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (test_se),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift    <= shift_in;
    negative <= negative_in;
  end

endmodule
