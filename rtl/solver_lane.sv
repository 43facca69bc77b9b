// ============================================================================
// solver_lane.sv : one multiplier and its three solver contexts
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

  localparam int START_TIME = (PERIOD - OFFSET) % PERIOD;
  localparam int NEXT_TIME  = (START_TIME + 1) % PERIOD;

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Context k starts 49 k cycles after context 0, so its step is the round
  // number less 16 k, and the lane's start slots fall 49, 49 and 46 cycles
  // apart. The lane offsets keep the slots of all lanes on distinct cycles.
  logic [1:0]    next_phase;
  logic [5:0]    next_round;
  logic [6:0]    next_difference;
  logic [5:0]    next_step;
  logic [2:0]    o_phase;
  step_control_t o_control;

  assign next_difference = {1'b0, next_round} - {1'b0, next_phase, 4'd0};
  assign next_step       = next_difference[6] ? 6'(next_difference + 7'd48) : next_difference[5:0];
  assign start           = next_step == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_phase <= 2'(NEXT_TIME % CONTEXTS);
      next_round <= 6'(NEXT_TIME / CONTEXTS);
      o_phase    <= 3'b001 << (START_TIME % CONTEXTS);
    end else begin
      o_phase <= 3'b001 << next_phase;
      if (next_phase == 2'd2) begin
        next_phase <= 2'd0;
        next_round <= (next_round == 6'd47) ? 6'd0 : next_round + 6'd1;
      end else begin
        next_phase <= next_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    o_control <= step_control(next_step);
  end

  // ---------------------------------------------------------------------------
  // Context state
  // ---------------------------------------------------------------------------

  logic [2:0] context_valid;
  logic [2:0] context_marker;
  logic [2:0] load_select;

  assign load_select = start ? (3'b001 << next_phase) : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid  <= 3'b000;
      context_marker <= 3'b000;
    end else if (clear) begin
      context_valid  <= 3'b000;
      context_marker <= 3'b000;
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
  logic [2:0]  w_phase;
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
  // Operand stage: read the context, partial products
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

  // Partial products on the nibbles of operand b, the low three unsigned.
  // They are summed with the rounding constant in the product stage, which
  // keeps the operand stage short.
  logic signed [20:0] nibble_product [4];

  for (genvar n = 0; n < 3; n++) begin : g_nibble
    assign nibble_product[n] = operand_a * $signed({1'b0, operand_b[4*n+3:4*n]});
  end

  assign nibble_product[3] = operand_a * $signed(operand_b[15:12]);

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

  // coefficient adder: sat((u + v) >> half), u and v optionally negated
  logic signed [18:0] coef_u;
  logic signed [18:0] coef_v;
  logic signed [18:0] coef_sum;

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

  assign coef_sum = (o_control.coef_u_negate ? ~coef_u : coef_u)
                  + (o_control.coef_v_negate ? ~coef_v : coef_v)
                  + 19'({o_control.coef_u_negate & o_control.coef_v_negate,
                         o_control.coef_u_negate ^ o_control.coef_v_negate});

  // normalizer input: slope magnitude, length squared or mantissa
  logic [15:0] slope_magnitude;
  logic [14:0] norm_input;

  assign slope_magnitude = sm[15] ? 16'(-sm) : sm;

  always_comb begin
    case (o_control.norm)
      NORM_SLOPE:  norm_input = slope_magnitude[15] ? 15'h7fff : slope_magnitude[14:0];
      NORM_LENGTH: norm_input = g[14:0];
      default:     norm_input = sm[14:0];
    endcase
    if (norm_input == 15'd0) begin
      norm_input = 15'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers after the operand stage
  // ---------------------------------------------------------------------------

  logic               lane_clk;
  logic               r1_valid;
  logic               r1_output;
  logic [2:0]         r1_phase;
  step_control_t      r1_control;
  logic signed [20:0] r1_nibble [4];
  logic [4:0]         r1_shift_amount;
  logic [16:0]        r1_addend;
  logic               r1_negative;
  logic signed [18:0] r1_coef_sum;
  logic [14:0]        r1_norm_input;
  logic               r1_slope_negative;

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
    for (int n = 0; n < 4; n++) begin
      r1_nibble[n] <= nibble_product[n];
    end
    r1_shift_amount   <= shift_amount;
    r1_addend         <= addend;
    r1_negative       <= negative;
    r1_coef_sum       <= coef_sum;
    r1_norm_input     <= norm_input;
    r1_slope_negative <= sm[15];
  end

  // ---------------------------------------------------------------------------
  // Product stage: carry-propagate add and result shift
  // ---------------------------------------------------------------------------

  logic [17:0]        rounding;
  logic signed [31:0] product;
  logic signed [31:0] shifted;

  assign rounding = 18'd1 << (r1_shift_amount - 5'd1);

  assign product = 32'(r1_nibble[0])
                 + (32'(r1_nibble[1]) <<< 4)
                 + (32'(r1_nibble[2]) <<< 8)
                 + (32'(r1_nibble[3]) <<< 12)
                 + 32'(rounding);
  assign shifted = product >>> r1_shift_amount;

  // coefficient saturation and derived coefficient
  logic signed [18:0] coef_halved;
  logic signed [15:0] coef_base;
  logic signed [17:0] coef_triple;
  logic signed [15:0] coef_value;

  assign coef_halved = r1_control.coef_half ? (r1_coef_sum >>> 1) : r1_coef_sum;

  always_comb begin
    if (coef_halved > 19'sd32767) begin
      coef_base = 16'sd32767;
    end else if (coef_halved < -19'sd32768) begin
      coef_base = -16'sd32768;
    end else begin
      coef_base = coef_halved[15:0];
    end
  end

  assign coef_triple = 18'(coef_base) + 18'(signed'({coef_base, 1'b0}));

  always_comb begin
    case (r1_control.derive)
      DERIVE_HALF:           coef_value = coef_base >>> 1;
      DERIVE_QUARTER:        coef_value = coef_base >>> 2;
      DERIVE_THREE_QUARTERS: coef_value = 16'(coef_triple >>> 2);
      default:               coef_value = coef_base;
    endcase
  end

  // normalization: shift left until bit 14 is set, or in steps of two
  // until bit 13 or 14 is set for the inverse square root
  logic [3:0]  leading_zeros;
  logic [3:0]  norm_amount;
  logic [14:0] mantissa;

  always_comb begin
    leading_zeros = 4'd14;
    for (int i = 0; i < 15; i++) begin
      if (r1_norm_input[i]) begin
        leading_zeros = 4'(14 - i);
      end
    end
  end

  assign norm_amount = (r1_control.norm == NORM_SLOPE) ? leading_zeros : {leading_zeros[3:1], 1'b0};
  assign mantissa    = r1_norm_input << norm_amount;

  // ---------------------------------------------------------------------------
  // Pipeline registers after the product stage
  // ---------------------------------------------------------------------------

  logic          r2_valid;
  logic          r2_output;
  logic [2:0]    r2_phase;
  step_control_t r2_control;
  logic [27:0]   r2_shifted;
  logic [16:0]   r2_addend;
  logic          r2_negative;
  logic [15:0]   r2_coef_value;
  logic [14:0]   r2_mantissa;
  logic [3:0]    r2_norm_amount;
  logic          r2_slope_negative;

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
    r2_shifted        <= shifted[27:0];
    r2_addend         <= (r1_control.addend == ADDEND_COEF) ? {coef_value[15], coef_value} : r1_addend;
    r2_negative       <= r1_negative;
    r2_coef_value     <= coef_value;
    r2_mantissa       <= mantissa;
    r2_norm_amount    <= norm_amount;
    r2_slope_negative <= r1_slope_negative;
  end

  // ---------------------------------------------------------------------------
  // Write-back stage
  // ---------------------------------------------------------------------------

  logic signed [15:0] x;
  logic               x_minimum;

  always_comb begin
    if (r2_shifted[27:15] != {13{r2_shifted[15]}}) begin
      x = r2_shifted[27] ? -16'sd32768 : 16'sd32767;
    end else begin
      x = r2_shifted[15:0];
    end
  end

  assign x_minimum = x == -16'sd32768;

  // Newton update: t - step, or t - sat(-step) when the slope is negative,
  // which differs from t + step only at step = -32768.
  logic               subtract;
  logic               carry_in;
  logic signed [17:0] sum;
  logic signed [15:0] main_value;

  assign subtract = r2_control.newton_step ? ~r2_negative : r2_control.product_negate;
  assign carry_in = subtract | r2_control.addend_invert | (r2_control.newton_step & r2_negative & x_minimum);
  assign sum      = 18'(signed'(r2_addend)) + 18'(signed'(subtract ? ~x : x)) + 18'(carry_in);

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

  assign reciprocal_index = r2_control.denominator ? denominator_mantissa[13:8] : r2_mantissa[13:8];

  solver_reciprocal_table u_reciprocal_table (
    .index (reciprocal_index),
    .seed  (reciprocal_seed)
  );

  // The lanes use the shared table at steps 44 and 45 only. Start slots are
  // at least four cycles apart, so two lanes never ask in the same cycle.
  assign rsqrt_request = r2_valid && (r2_control.seed_table == TABLE_RSQRT_SQUARE || r2_control.seed_table == TABLE_RSQRT);
  assign rsqrt_index   = r2_mantissa[14:9];

  always_comb begin
    case (r2_control.seed_table)
      TABLE_RECIPROCAL:   seed = reciprocal_seed;
      TABLE_RSQRT_SQUARE: seed = rsqrt_square_seed;
      default:            seed = rsqrt_seed;
    endcase
  end

  // field write data
  logic [14:0] new_mantissa;

  assign new_mantissa = r2_control.denominator ? denominator_mantissa : r2_mantissa;

  assign a_in        = main_value;
  assign b_in        = main_value;
  assign s_in        = r2_control.side_write[FIELD_S] ? r2_coef_value : main_value;
  assign tsum_in     = r2_control.side_write[FIELD_TSUM] ? r2_coef_value : main_value;
  assign a4_in       = r2_control.side_write[FIELD_A4] ? r2_coef_value : main_value;
  assign t_in        = r2_control.side_write[FIELD_T] ? r2_coef_value : main_value;
  assign g_in        = start ? pair_offset_x : main_value;
  assign se_in       = (r2_control.seed_table != TABLE_NONE) ? {1'b0, seed} : main_value;
  assign shift_in    = r2_control.denominator ? {3'd0, ~denominator[14]} : r2_norm_amount;
  assign negative_in = r2_slope_negative;

  always_comb begin
    if (start) begin
      sm_in = pair_offset_y;
    end else if (r2_control.norm_write | r2_control.denominator) begin
      sm_in = {1'b0, new_mantissa};
    end else begin
      sm_in = main_value;
    end
  end

  assign w_phase     = r2_phase;
  assign w_compute   = r2_valid;
  assign field_write = r2_control.main_write
                     | r2_control.side_write
                     | ((r2_control.norm_write | r2_control.denominator) ? WRITE_SM : WRITE_NONE)
                     | ((r2_control.seed_table != TABLE_NONE) ? WRITE_SE : WRITE_NONE);
  assign shift_write = r2_control.norm_write | r2_control.denominator;

  // ---------------------------------------------------------------------------
  // Result, leaving with the parameters carried by the context
  // ---------------------------------------------------------------------------

  logic [34:0] w_carried;
  logic        w_marker;

  always_comb begin
    w_carried = '0;
    w_marker  = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (r2_phase[k]) begin
        w_carried = w_carried | ctx_carried[k];
        w_marker  = w_marker | context_marker[k];
      end
    end
  end

  assign result_valid   = r2_output;
  assign result_marker  = w_marker;
  assign result_cosine  = x;
  assign result_carried = w_carried;

endmodule
