// ============================================================================
// solver_lane.sv : one multiplier and its four solver contexts
// ============================================================================

module solver_lane #(
  parameter int OFFSET = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_se,

  // configuration
  input  logic [14:0] mirror_scale,

  // pair at the solver input
  input  logic        pair_valid,
  input  logic        pair_marker,
  input  logic [63:0] pair_track,
  input  logic [15:0] pair_offset_x,
  input  logic [15:0] pair_offset_y,
  input  logic [34:0] pair_carried,
  output logic        start,
  output logic        start_next,

  // inverse square root table shared by the lanes
  output logic        rsqrt_request,
  output logic [5:0]  rsqrt_index,
  input  logic [14:0] rsqrt_seed,
  input  logic [14:0] rsqrt_square_seed,

  // result
  output logic        result_valid,
  output logic        result_marker,
  output logic [15:0] result_cosine,
  output logic [34:0] result_carried
);

  import solver_pkg::*;

  localparam int START_TIME  = (PERIOD - OFFSET) % PERIOD;
  localparam int FIRST_TIME  = (START_TIME + 1) % PERIOD;
  localparam int SECOND_TIME = (START_TIME + 2) % PERIOD;

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // The context in phase p is at step (round + 12 p) mod 48, so the lane's
  // contexts start at cycles 0, 51, 98 and 145 of its frame. Together with
  // the lane offsets this keeps start slots of different lanes at least five
  // cycles apart and never exactly four apart, which would put two lanes on
  // the shared inverse square root table in the same cycle (steps 44 and 45
  // of a context lie four cycles apart).
  function automatic logic [5:0] step_at(input logic [1:0] phase, input logic [5:0] round);
    logic [6:0] total;

    total = {1'b0, round} + {2'b00, phase, 3'b000} + {3'b000, phase, 2'b00};
    return (total >= 7'd48) ? 6'(total - 7'd48) : total[5:0];
  endfunction

  // Counters run one cycle ahead, so the start and the step come from
  // registers.
  logic [1:0]          ahead_phase;
  logic [5:0]          ahead_round;
  logic [5:0]          ahead_step;
  logic [CONTEXTS-1:0] phase;
  logic [5:0]          step;
  logic [CONTEXTS-1:0] o_phase;
  step_control_t       o_control;

  assign ahead_step = step_at(ahead_phase, ahead_round);
  assign start_next = ahead_step == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_phase <= 2'(SECOND_TIME % CONTEXTS);
      ahead_round <= 6'(SECOND_TIME / CONTEXTS);
      phase       <= CONTEXTS'(1) << (FIRST_TIME % CONTEXTS);
      step        <= step_at(2'(FIRST_TIME % CONTEXTS), 6'(FIRST_TIME / CONTEXTS));
      start       <= step_at(2'(FIRST_TIME % CONTEXTS), 6'(FIRST_TIME / CONTEXTS)) == 6'd0;
      o_phase     <= CONTEXTS'(1) << (START_TIME % CONTEXTS);
    end else begin
      phase   <= CONTEXTS'(1) << ahead_phase;
      step    <= ahead_step;
      start   <= start_next;
      o_phase <= phase;
      if (ahead_phase == 2'(CONTEXTS - 1)) begin
        ahead_round <= (ahead_round == 6'(STEPS - 1)) ? 6'd0 : ahead_round + 6'd1;
      end
      ahead_phase <= ahead_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    o_control <= step_control(step);
  end

  // ---------------------------------------------------------------------------
  // Context state
  // ---------------------------------------------------------------------------

  logic [CONTEXTS-1:0] context_valid;
  logic [CONTEXTS-1:0] context_marker;
  logic [CONTEXTS-1:0] load_select;

  assign load_select = start ? phase : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid  <= '0;
      context_marker <= '0;
    end else if (clear) begin
      context_valid  <= '0;
      context_marker <= '0;
    end else begin
      for (int k = 0; k < CONTEXTS; k++) begin
        if (load_select[k]) begin
          context_valid[k]  <= pair_valid;
          context_marker[k] <= pair_marker;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context register files
  // ---------------------------------------------------------------------------

  logic [63:0] ctx_track   [CONTEXTS];
  logic [34:0] ctx_carried [CONTEXTS];
  logic [15:0] ctx_a       [CONTEXTS];
  logic [15:0] ctx_b       [CONTEXTS];
  logic [15:0] ctx_s       [CONTEXTS];
  logic [15:0] ctx_tsum    [CONTEXTS];
  logic [15:0] ctx_a4      [CONTEXTS];
  logic [15:0] ctx_t       [CONTEXTS];
  logic [15:0] ctx_g       [CONTEXTS];
  logic [15:0] ctx_sm      [CONTEXTS];
  logic [15:0] ctx_se      [CONTEXTS];
  logic [3:0]  ctx_shift   [CONTEXTS];
  logic        ctx_negative[CONTEXTS];

  logic [8:0]  field_write;
  logic        shift_write;
  logic [CONTEXTS-1:0] w_phase;
  logic        w_compute;
  logic [15:0] a_in;
  logic [15:0] b_in;
  logic [15:0] s_in;
  logic [15:0] tsum_in;
  logic [15:0] a4_in;
  logic [15:0] t_in;
  logic [15:0] g_in;
  logic [15:0] sm_in;
  logic [15:0] se_in;
  logic [3:0]  shift_in;
  logic        negative_in;

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    logic       write_here;
    logic [8:0] field_enable;
    logic       shift_enable;

    assign write_here   = w_compute & w_phase[k];
    assign shift_enable = write_here & shift_write;
    assign field_enable = (write_here ? field_write : 9'd0)
                        | (load_select[k] ? (9'd1 << FIELD_G) | (9'd1 << FIELD_SM) : 9'd0);

    solver_context u_context (
      .clk          (clk),
      .test_se      (test_se),
      .load_enable  (load_select[k]),
      .field_enable (field_enable),
      .shift_enable (shift_enable),
      .track_in     (pair_track),
      .carried_in   (pair_carried),
      .a_in         (a_in),
      .b_in         (b_in),
      .s_in         (s_in),
      .tsum_in      (tsum_in),
      .a4_in        (a4_in),
      .t_in         (t_in),
      .g_in         (g_in),
      .sm_in        (sm_in),
      .se_in        (se_in),
      .shift_in     (shift_in),
      .negative_in  (negative_in),
      .track        (ctx_track[k]),
      .carried      (ctx_carried[k]),
      .a            (ctx_a[k]),
      .b            (ctx_b[k]),
      .s            (ctx_s[k]),
      .tsum         (ctx_tsum[k]),
      .a4           (ctx_a4[k]),
      .t            (ctx_t[k]),
      .g            (ctx_g[k]),
      .sm           (ctx_sm[k]),
      .se           (ctx_se[k]),
      .shift        (ctx_shift[k]),
      .negative     (ctx_negative[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Operand stage: context view and operand selection
  // ---------------------------------------------------------------------------

  logic        o_valid;
  logic        o_marker;
  logic [15:0] ex;
  logic [15:0] ey;
  logic [15:0] ux;
  logic [15:0] uy;
  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] s;
  logic [15:0] tsum;
  logic [15:0] a4;
  logic [15:0] t;
  logic [15:0] g;
  logic [15:0] sm;
  logic [15:0] se;
  logic [3:0]  norm_shift;
  logic        negative;

  assign o_valid  = |(context_valid & o_phase);
  assign o_marker = |(context_marker & o_phase);

  // context view
  always_comb begin
    ex         = '0;
    ey         = '0;
    ux         = '0;
    uy         = '0;
    a          = '0;
    b          = '0;
    s          = '0;
    tsum       = '0;
    a4         = '0;
    t          = '0;
    g          = '0;
    sm         = '0;
    se         = '0;
    norm_shift = '0;
    negative   = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (o_phase[k]) begin
        ex         = ex | ctx_track[k][15:0];
        ey         = ey | ctx_track[k][31:16];
        ux         = ux | ctx_track[k][47:32];
        uy         = uy | ctx_track[k][63:48];
        a          = a | ctx_a[k];
        b          = b | ctx_b[k];
        s          = s | ctx_s[k];
        tsum       = tsum | ctx_tsum[k];
        a4         = a4 | ctx_a4[k];
        t          = t | ctx_t[k];
        g          = g | ctx_g[k];
        sm         = sm | ctx_sm[k];
        se         = se | ctx_se[k];
        norm_shift = norm_shift | ctx_shift[k];
        negative   = negative | ctx_negative[k];
      end
    end
  end

  // operands
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;

  always_comb begin
    case (o_control.operand_a)
      OPA_G:   operand_a = g;
      OPA_SM:  operand_a = sm;
      OPA_EX:  operand_a = ex;
      OPA_EY:  operand_a = ey;
      OPA_A4:  operand_a = a4;
      OPA_T:   operand_a = t;
      OPA_A:   operand_a = a;
      OPA_B:   operand_a = b;
      OPA_S:   operand_a = s;
      default: operand_a = se;
    endcase
  end

  always_comb begin
    case (o_control.operand_b)
      OPB_SCALE: operand_b = {1'b0, mirror_scale};
      OPB_A:     operand_b = a;
      OPB_SE:    operand_b = se;
      OPB_T:     operand_b = t;
      OPB_SM:    operand_b = sm;
      OPB_UX:    operand_b = ux;
      OPB_UY:    operand_b = uy;
      OPB_B:     operand_b = b;
      default:   operand_b = s;
    endcase
  end

  // result shift
  logic [4:0] shift_amount;

  always_comb begin
    case (o_control.shift)
      SHIFT_13:      shift_amount = 5'd13;
      SHIFT_14:      shift_amount = 5'd14;
      SHIFT_15:      shift_amount = 5'd15;
      SHIFT_16_NORM: shift_amount = 5'd16 - {1'b0, norm_shift};
      SHIFT_18_NORM: shift_amount = 5'd18 - {1'b0, norm_shift};
      default:       shift_amount = 5'd15 - {2'b00, norm_shift[3:1]};
    endcase
  end

  // addend of the write-back adder
  logic [16:0] addend;

  always_comb begin
    case (o_control.addend)
      ADDEND_G:     addend = {g[15], g};
      ADDEND_SM:    addend = {sm[15], sm};
      ADDEND_T:     addend = {t[15], t};
      ADDEND_EX:    addend = ~{ex[15], ex};
      ADDEND_EY:    addend = ~{ey[15], ey};
      ADDEND_A4:    addend = {a4[15], a4};
      ADDEND_TSUM:  addend = {tsum[15], tsum};
      ADDEND_32768: addend = 17'd32768;
      ADDEND_8192:  addend = 17'd8192;
      ADDEND_24576: addend = 17'd24576;
      default:      addend = 17'd0;
    endcase
  end

  // coefficient adder inputs: sat((u + v) >> half), u and v optionally
  // negated, added in the multiply stage
  logic signed [18:0] coef_u;
  logic signed [18:0] coef_v;
  logic [1:0]         coef_carry;

  always_comb begin
    case (o_control.coef_u)
      U_2A:     coef_u = 19'(signed'({a, 1'b0}));
      U_2B:     coef_u = 19'(signed'({b, 1'b0}));
      U_TSUM:   coef_u = 19'(signed'(tsum));
      U_EX:     coef_u = 19'(signed'(ex));
      U_EY:     coef_u = 19'(signed'(ey));
      U_TSUM_8: coef_u = 19'(signed'(tsum) >>> 3);
      default:  coef_u = 19'(signed'(t));
    endcase
  end

  always_comb begin
    case (o_control.coef_v)
      V_S:       coef_v = 19'(signed'(s));
      V_B:       coef_v = 19'(signed'(b));
      V_SE:      coef_v = 19'(signed'(se));
      V_A:       coef_v = 19'(signed'(a));
      V_TSUM_32: coef_v = 19'(signed'(tsum) >>> 5);
      default:   coef_v = 19'(signed'(t));
    endcase
  end

  assign coef_carry = {o_control.coef_u_negate & o_control.coef_v_negate,
                       o_control.coef_u_negate ^ o_control.coef_v_negate};

  // normalizer source: length squared, else slope or mantissa
  logic [15:0] norm_source;

  assign norm_source = (o_control.norm == NORM_LENGTH) ? g : sm;

  // ---------------------------------------------------------------------------
  // Pipeline registers after the operand stage
  // ---------------------------------------------------------------------------

  logic                lane_clk;
  logic                r1_valid;
  logic                r1_output;
  logic [CONTEXTS-1:0] r1_phase;
  step_control_t       r1_control;
  logic signed [15:0]  r1_operand_a;
  logic [15:0]         r1_operand_b;
  logic [4:0]          r1_shift_amount;
  logic [16:0]         r1_addend;
  logic                r1_negative;
  logic signed [18:0]  r1_coef_u;
  logic signed [18:0]  r1_coef_v;
  logic [1:0]          r1_coef_carry;
  logic [15:0]         r1_norm_source;
  logic                r1_slope_negative;

  // Pipeline data registers only run while a context of the lane is busy.
  logic lane_busy;

  assign lane_busy = |context_valid;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_busy),
    .test_enable (test_se),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid  <= 1'b0;
      r1_output <= 1'b0;
    end else if (clear) begin
      r1_valid  <= 1'b0;
      r1_output <= 1'b0;
    end else begin
      r1_valid  <= o_valid & ~o_marker;
      r1_output <= o_valid & o_control.result;
    end
  end

  always_ff @(posedge lane_clk) begin
    r1_phase          <= o_phase;
    r1_control        <= o_control;
    r1_operand_a      <= operand_a;
    r1_operand_b      <= operand_b;
    r1_shift_amount   <= shift_amount;
    r1_addend         <= addend;
    r1_negative       <= negative;
    r1_coef_u         <= o_control.coef_u_negate ? ~coef_u : coef_u;
    r1_coef_v         <= o_control.coef_v_negate ? ~coef_v : coef_v;
    r1_coef_carry     <= coef_carry;
    r1_norm_source    <= norm_source;
    r1_slope_negative <= sm[15];
  end

  // ---------------------------------------------------------------------------
  // Multiply stage: partial products reduced to carry-save form
  // ---------------------------------------------------------------------------

  // One row a b[i] 2^i for each bit of operand b, the top row negated as
  // ~row + 1. That 1 joins the rounding constant, whose lowest bit is free
  // because every shift is at least two.
  logic [31:0] product_row [17];

  for (genvar i = 0; i < 15; i++) begin : g_row
    assign product_row[i] = r1_operand_b[i] ? 32'(r1_operand_a) << i : 32'd0;
  end

  assign product_row[15] = ~(r1_operand_b[15] ? 32'(r1_operand_a) << 15 : 32'd0);
  assign product_row[16] = 32'(18'd1 << (r1_shift_amount - 5'd1)) | 32'd1;

  // Carry-save tree: each level adds groups of three rows into two, from
  // 17 rows to 12, 8, 6, 4, 3 and 2, all modulo 2^32. The carry-propagate
  // add is left to the product stage.
  function automatic logic [63:0] carry_save(input logic [31:0] x, input logic [31:0] y,
                                             input logic [31:0] z);
    logic [31:0] carry;

    carry = (x & y) | (x & z) | (y & z);
    return {x ^ y ^ z, carry[30:0], 1'b0};
  endfunction

  logic [31:0] level_1 [12];
  logic [31:0] level_2 [8];
  logic [31:0] level_3 [6];
  logic [31:0] level_4 [4];
  logic [31:0] level_5 [3];
  logic [63:0] level_6;

  for (genvar g = 0; g < 5; g++) begin : g_level_1
    assign {level_1[2*g], level_1[2*g+1]} = carry_save(product_row[3*g], product_row[3*g+1], product_row[3*g+2]);
  end

  assign level_1[10] = product_row[15];
  assign level_1[11] = product_row[16];

  for (genvar g = 0; g < 4; g++) begin : g_level_2
    assign {level_2[2*g], level_2[2*g+1]} = carry_save(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level_3
    assign {level_3[2*g], level_3[2*g+1]} = carry_save(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
  end

  assign level_3[4] = level_2[6];
  assign level_3[5] = level_2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level_4
    assign {level_4[2*g], level_4[2*g+1]} = carry_save(level_3[3*g], level_3[3*g+1], level_3[3*g+2]);
  end

  assign {level_5[0], level_5[1]} = carry_save(level_4[0], level_4[1], level_4[2]);
  assign level_5[2]               = level_4[3];
  assign level_6                  = carry_save(level_5[0], level_5[1], level_5[2]);

  // coefficient sum and saturation
  logic signed [18:0] coef_sum;
  logic signed [18:0] coef_halved;
  logic signed [15:0] coef_base;

  assign coef_sum    = r1_coef_u + r1_coef_v + 19'(r1_coef_carry);
  assign coef_halved = r1_control.coef_half ? (coef_sum >>> 1) : coef_sum;

  always_comb begin
    if (coef_halved > 19'sd32767) begin
      coef_base = 16'sd32767;
    end else if (coef_halved < -19'sd32768) begin
      coef_base = -16'sd32768;
    end else begin
      coef_base = coef_halved[15:0];
    end
  end

  // normalization: shift left until bit 14 is set, or in steps of two
  // until bit 13 or 14 is set for the inverse square root
  logic [3:0]  leading_zeros;
  logic [3:0]  norm_amount;
  logic [14:0] mantissa;

  logic [15:0] slope_magnitude;
  logic [14:0] norm_input;

  assign slope_magnitude = r1_norm_source[15] ? 16'(-r1_norm_source) : r1_norm_source;

  always_comb begin
    if (r1_control.norm == NORM_SLOPE) begin
      norm_input = slope_magnitude[15] ? 15'h7fff : slope_magnitude[14:0];
    end else begin
      norm_input = r1_norm_source[14:0];
    end
    if (norm_input == 15'd0) begin
      norm_input = 15'd1;
    end
  end

  always_comb begin
    leading_zeros = 4'd14;
    for (int i = 0; i < 15; i++) begin
      if (norm_input[i]) begin
        leading_zeros = 4'(14 - i);
      end
    end
  end

  assign norm_amount = (r1_control.norm == NORM_SLOPE) ? leading_zeros : {leading_zeros[3:1], 1'b0};
  assign mantissa    = norm_input << norm_amount;

  // ---------------------------------------------------------------------------
  // Pipeline registers after the multiply stage
  // ---------------------------------------------------------------------------

  logic                r2_valid;
  logic                r2_output;
  logic [CONTEXTS-1:0] r2_phase;
  step_control_t       r2_control;
  logic [31:0]         r2_save_sum;
  logic [31:0]         r2_save_carry;
  logic [4:0]          r2_shift_amount;
  logic [16:0]         r2_addend;
  logic                r2_negative;
  logic signed [15:0]  r2_coef_base;
  logic [14:0]         r2_mantissa;
  logic [3:0]          r2_norm_amount;
  logic                r2_slope_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid  <= 1'b0;
      r2_output <= 1'b0;
    end else if (clear) begin
      r2_valid  <= 1'b0;
      r2_output <= 1'b0;
    end else begin
      r2_valid  <= r1_valid;
      r2_output <= r1_output;
    end
  end

  always_ff @(posedge lane_clk) begin
    r2_phase          <= r1_phase;
    r2_control        <= r1_control;
    r2_save_sum       <= level_6[63:32];
    r2_save_carry     <= level_6[31:0];
    r2_shift_amount   <= r1_shift_amount;
    r2_addend         <= r1_addend;
    r2_negative       <= r1_negative;
    r2_coef_base      <= coef_base;
    r2_mantissa       <= mantissa;
    r2_norm_amount    <= norm_amount;
    r2_slope_negative <= r1_slope_negative;
  end

  // ---------------------------------------------------------------------------
  // Product stage: carry-propagate add, result shift and saturation
  // ---------------------------------------------------------------------------

  // Carry-select adder: each block adds with carry 0 and 1, and the carry
  // out of the block below picks one. A block ends at every set bit of
  // block_end, and the blocks grow upwards so that each one is ready when
  // its carry arrives.
  function automatic logic [31:0] select_sum(input logic [31:0] x, input logic [31:0] y,
                                             input logic carry_in, input logic [31:0] block_end);
    logic        carry;
    logic        plain_carry;
    logic        set_carry;
    logic [31:0] total;

    carry       = carry_in;
    plain_carry = 1'b0;
    set_carry   = 1'b1;
    for (int i = 0; i < 32; i++) begin
      total[i]    = x[i] ^ y[i] ^ (carry ? set_carry : plain_carry);
      plain_carry = (x[i] & y[i]) | (x[i] & plain_carry) | (y[i] & plain_carry);
      set_carry   = (x[i] & y[i]) | (x[i] & set_carry) | (y[i] & set_carry);
      if (block_end[i]) begin
        carry       = carry ? set_carry : plain_carry;
        plain_carry = 1'b0;
        set_carry   = 1'b1;
      end
    end
    return total;
  endfunction

  // blocks of 5, 6, 6, 7 and 8 bits, and of 4, 4, 5 and 5 bits
  localparam logic [31:0] PRODUCT_BLOCKS = 32'h8081_0410;
  localparam logic [31:0] MAIN_BLOCKS    = 32'h0002_1088;

  logic signed [31:0] product;
  logic signed [31:0] shifted;
  logic               product_overflow;
  logic signed [15:0] product_value;
  logic               product_minimum;

  assign product          = select_sum(r2_save_sum, r2_save_carry, 1'b0, PRODUCT_BLOCKS);
  assign shifted          = product >>> r2_shift_amount;
  assign product_overflow = shifted[27:15] != {13{shifted[15]}};

  always_comb begin
    if (product_overflow) begin
      product_value   = shifted[27] ? -16'sd32768 : 16'sd32767;
      product_minimum = shifted[27];
    end else begin
      product_value   = shifted[15:0];
      product_minimum = shifted[15:0] == 16'h8000;
    end
  end

  // Newton update: t - step, or t - sat(-step) when the slope is negative,
  // which differs from t + step only at step = -32768.
  logic subtract;
  logic carry_in;

  assign subtract = r2_control.newton_step ? ~r2_negative : r2_control.product_negate;
  assign carry_in = subtract | r2_control.addend_invert | (r2_control.newton_step & r2_negative & product_minimum);

  // The main adder's operand is inverted here for a subtraction, on both
  // inputs of the saturation multiplexer, so the inversion is off the late
  // overflow select.
  logic [15:0] operand_inside;
  logic [15:0] operand_saturated;
  logic [15:0] main_operand_next;

  assign operand_inside    = shifted[15:0] ^ {16{subtract}};
  assign operand_saturated = (shifted[27] ? 16'h8000 : 16'h7fff) ^ {16{subtract}};
  assign main_operand_next = product_overflow ? operand_saturated : operand_inside;

  // derived coefficient
  logic signed [17:0] coef_triple;
  logic signed [15:0] coef_value;

  assign coef_triple = 18'(r2_coef_base) + 18'(signed'({r2_coef_base, 1'b0}));

  always_comb begin
    case (r2_control.derive)
      DERIVE_HALF:           coef_value = r2_coef_base >>> 1;
      DERIVE_QUARTER:        coef_value = r2_coef_base >>> 2;
      DERIVE_THREE_QUARTERS: coef_value = 16'(coef_triple >>> 2);
      default:               coef_value = r2_coef_base;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers after the product stage
  // ---------------------------------------------------------------------------

  logic                r3_valid;
  logic                r3_output;
  logic [CONTEXTS-1:0] r3_phase;
  step_control_t       r3_control;
  logic signed [15:0]  r3_product;
  logic [15:0]         r3_operand;
  logic                r3_carry_in;
  logic [16:0]         r3_addend;
  logic [15:0]         r3_coef_value;
  logic [14:0]         r3_mantissa;
  logic [3:0]          r3_norm_amount;
  logic                r3_slope_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid  <= 1'b0;
      r3_output <= 1'b0;
    end else if (clear) begin
      r3_valid  <= 1'b0;
      r3_output <= 1'b0;
    end else begin
      r3_valid  <= r2_valid;
      r3_output <= r2_output;
    end
  end

  always_ff @(posedge lane_clk) begin
    r3_phase          <= r2_phase;
    r3_control        <= r2_control;
    r3_product        <= product_value;
    r3_operand        <= main_operand_next;
    r3_carry_in       <= carry_in;
    r3_addend         <= (r2_control.addend == ADDEND_COEF) ? {coef_value[15], coef_value} : r2_addend;
    r3_coef_value     <= coef_value;
    r3_mantissa       <= r2_mantissa;
    r3_norm_amount    <= r2_norm_amount;
    r3_slope_negative <= r2_slope_negative;
  end

  // ---------------------------------------------------------------------------
  // Write-back stage
  // ---------------------------------------------------------------------------

  logic signed [15:0] x;

  assign x = r3_product;

  // main adder
  logic [31:0]        main_addend;
  logic [31:0]        main_operand;
  logic [31:0]        main_total;
  logic signed [17:0] sum;
  logic signed [15:0] main_value;

  assign main_addend  = 32'(signed'(r3_addend));
  assign main_operand = 32'(signed'(r3_operand));
  assign main_total   = select_sum(main_addend, main_operand, r3_carry_in, MAIN_BLOCKS);
  assign sum          = main_total[17:0];

  always_comb begin
    if (sum > 18'sd32767) begin
      main_value = 16'sd32767;
    end else if (sum < -18'sd32768) begin
      main_value = -16'sd32768;
    end else begin
      main_value = sum[15:0];
    end
  end

  // denominator 1 + t^2, normalized to bit 14
  logic [16:0] denominator_sum;
  logic [14:0] denominator;
  logic [14:0] denominator_mantissa;

  assign denominator_sum      = {x[15], x} + 17'd8192;
  assign denominator          = denominator_sum[15] ? 15'h7fff : denominator_sum[14:0];
  assign denominator_mantissa = denominator[14] ? denominator : {denominator[13:0], 1'b0};

  // seed tables
  logic [5:0]  reciprocal_index;
  logic [14:0] reciprocal_seed;
  logic [14:0] seed;

  assign reciprocal_index = r3_control.denominator ? denominator_mantissa[13:8] : r3_mantissa[13:8];

  solver_reciprocal_table u_reciprocal_table (
    .index (reciprocal_index),
    .seed  (reciprocal_seed)
  );

  // The lanes use the shared table at steps 44 and 45 only, and the schedule
  // keeps any two lanes from asking in the same cycle.
  assign rsqrt_request = r3_valid && (r3_control.seed_table == TABLE_RSQRT_SQUARE || r3_control.seed_table == TABLE_RSQRT);
  assign rsqrt_index   = r3_mantissa[14:9];

  always_comb begin
    case (r3_control.seed_table)
      TABLE_RECIPROCAL:   seed = reciprocal_seed;
      TABLE_RSQRT_SQUARE: seed = rsqrt_square_seed;
      default:            seed = rsqrt_seed;
    endcase
  end

  // field write data
  logic [14:0] new_mantissa;

  assign new_mantissa = r3_control.denominator ? denominator_mantissa : r3_mantissa;

  assign a_in        = main_value;
  assign b_in        = main_value;
  assign s_in        = r3_control.side_write[FIELD_S] ? r3_coef_value : main_value;
  assign tsum_in     = r3_control.side_write[FIELD_TSUM] ? r3_coef_value : main_value;
  assign a4_in       = r3_control.side_write[FIELD_A4] ? r3_coef_value : main_value;
  assign t_in        = r3_control.side_write[FIELD_T] ? r3_coef_value : main_value;
  assign g_in        = start ? pair_offset_x : main_value;
  assign se_in       = (r3_control.seed_table != TABLE_NONE) ? {1'b0, seed} : main_value;
  assign shift_in    = r3_control.denominator ? {3'd0, ~denominator[14]} : r3_norm_amount;
  assign negative_in = r3_slope_negative;

  always_comb begin
    if (start) begin
      sm_in = pair_offset_y;
    end else if (r3_control.norm_write | r3_control.denominator) begin
      sm_in = {1'b0, new_mantissa};
    end else begin
      sm_in = main_value;
    end
  end

  assign w_phase     = r3_phase;
  assign w_compute   = r3_valid;
  assign field_write = r3_control.main_write
                     | r3_control.side_write
                     | ((r3_control.norm_write | r3_control.denominator) ? WRITE_SM : WRITE_NONE)
                     | ((r3_control.seed_table != TABLE_NONE) ? WRITE_SE : WRITE_NONE);
  assign shift_write = r3_control.norm_write | r3_control.denominator;

  // ---------------------------------------------------------------------------
  // Result, leaving with the parameters carried by the context
  // ---------------------------------------------------------------------------

  logic [34:0] w_carried;
  logic        w_marker;

  always_comb begin
    w_carried = '0;
    w_marker  = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (r3_phase[k]) begin
        w_carried = w_carried | ctx_carried[k];
        w_marker  = w_marker | context_marker[k];
      end
    end
  end

  assign result_valid   = r3_output;
  assign result_marker  = w_marker;
  assign result_cosine  = x;
  assign result_carried = w_carried;

endmodule
