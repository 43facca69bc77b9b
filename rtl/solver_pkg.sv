// ============================================================================
// solver_pkg.sv : angle solver microprogram and its encoding
// ============================================================================

package solver_pkg;

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  parameter int CONTEXTS = 4;
  parameter int STEPS    = 48;
  parameter int PERIOD   = CONTEXTS * STEPS;

  // ---------------------------------------------------------------------------
  // Working fields of a context
  // ---------------------------------------------------------------------------

  parameter int FIELDS     = 9;
  parameter int FIELD_A    = 0;
  parameter int FIELD_B    = 1;
  parameter int FIELD_S    = 2;
  parameter int FIELD_TSUM = 3;
  parameter int FIELD_A4   = 4;
  parameter int FIELD_T    = 5;
  parameter int FIELD_G    = 6;
  parameter int FIELD_SM   = 7;
  parameter int FIELD_SE   = 8;

  parameter logic [8:0] WRITE_NONE = 9'b0_0000_0000;
  parameter logic [8:0] WRITE_A    = 9'b0_0000_0001;
  parameter logic [8:0] WRITE_B    = 9'b0_0000_0010;
  parameter logic [8:0] WRITE_S    = 9'b0_0000_0100;
  parameter logic [8:0] WRITE_TSUM = 9'b0_0000_1000;
  parameter logic [8:0] WRITE_A4   = 9'b0_0001_0000;
  parameter logic [8:0] WRITE_T    = 9'b0_0010_0000;
  parameter logic [8:0] WRITE_G    = 9'b0_0100_0000;
  parameter logic [8:0] WRITE_SM   = 9'b0_1000_0000;
  parameter logic [8:0] WRITE_SE   = 9'b1_0000_0000;

  // ---------------------------------------------------------------------------
  // Control word fields
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    OPA_G,
    OPA_SM,
    OPA_EX,
    OPA_EY,
    OPA_A4,
    OPA_T,
    OPA_A,
    OPA_B,
    OPA_S,
    OPA_SE
  } operand_a_t;

  typedef enum logic [3:0] {
    OPB_SCALE,
    OPB_A,
    OPB_SE,
    OPB_T,
    OPB_SM,
    OPB_UX,
    OPB_UY,
    OPB_B,
    OPB_S
  } operand_b_t;

  typedef enum logic [2:0] {
    SHIFT_13,
    SHIFT_14,
    SHIFT_15,
    SHIFT_16_NORM,
    SHIFT_18_NORM,
    SHIFT_15_HALF
  } shift_t;

  typedef enum logic [3:0] {
    ADDEND_ZERO,
    ADDEND_G,
    ADDEND_SM,
    ADDEND_T,
    ADDEND_EX,
    ADDEND_EY,
    ADDEND_A4,
    ADDEND_TSUM,
    ADDEND_32768,
    ADDEND_8192,
    ADDEND_24576,
    ADDEND_COEF
  } addend_t;

  typedef enum logic [2:0] {
    U_2A,
    U_2B,
    U_TSUM,
    U_EX,
    U_EY,
    U_TSUM_8,
    U_T
  } coef_u_t;

  typedef enum logic [2:0] {
    V_S,
    V_B,
    V_SE,
    V_A,
    V_TSUM_32,
    V_T
  } coef_v_t;

  typedef enum logic [1:0] {
    DERIVE_BASE,
    DERIVE_HALF,
    DERIVE_QUARTER,
    DERIVE_THREE_QUARTERS
  } derive_t;

  typedef enum logic [1:0] {
    NORM_NONE,
    NORM_SLOPE,
    NORM_LENGTH,
    NORM_INDEX
  } norm_t;

  typedef enum logic [1:0] {
    TABLE_NONE,
    TABLE_RECIPROCAL,
    TABLE_RSQRT_SQUARE,
    TABLE_RSQRT
  } table_t;

  typedef struct packed {
    operand_a_t operand_a;
    operand_b_t operand_b;
    shift_t     shift;
    addend_t    addend;
    logic       addend_invert;
    logic       product_negate;
    logic       newton_step;
    coef_u_t    coef_u;
    logic       coef_u_negate;
    coef_v_t    coef_v;
    logic       coef_v_negate;
    logic       coef_half;
    derive_t    derive;
    logic [8:0] main_write;
    logic [8:0] side_write;
    norm_t      norm;
    logic       norm_write;
    logic       denominator;
    table_t     seed_table;
    logic       result;
  } step_control_t;

  // ---------------------------------------------------------------------------
  // Microprogram
  // ---------------------------------------------------------------------------

  // Field use: G and SM hold the hit offsets at the start, SE = dx, A = dy,
  // G = p3, SM = p1 during setup. In the Newton loop SM holds the slope and
  // then the reciprocal mantissa, SE the seed and the inverse. At the end
  // A = numerator then dot, B = wx, S = wy, TSUM and A4 hold partial sums.
  function automatic step_control_t step_control(input logic [5:0] step);
    step_control_t c;
    logic [3:0]    newton;

    c           = '0;
    c.operand_b = OPB_T;

    // three Newton iterations of ten steps each
    newton = 4'd0;
    if (step >= 6'd6 && step < 6'd16) begin
      newton = 4'(step - 6'd6);
    end
    if (step >= 6'd16 && step < 6'd26) begin
      newton = 4'(step - 6'd16);
    end
    if (step >= 6'd26 && step < 6'd36) begin
      newton = 4'(step - 6'd26);
    end

    if (step >= 6'd6 && step < 6'd36) begin
      case (newton)
        // slope = a4 t + d3
        4'd0: begin
          c.operand_a     = OPA_A4;
          c.addend        = ADDEND_COEF;
          c.coef_u        = U_2A;
          c.coef_u_negate = 1'b1;
          c.coef_v        = V_S;
          c.coef_v_negate = 1'b1;
          c.derive        = DERIVE_THREE_QUARTERS;
          c.main_write    = WRITE_SM;
        end
        // g = a4 t + a3
        4'd1: begin
          c.operand_a     = OPA_A4;
          c.addend        = ADDEND_COEF;
          c.coef_u        = U_2A;
          c.coef_u_negate = 1'b1;
          c.coef_v        = V_S;
          c.coef_v_negate = 1'b1;
          c.main_write    = WRITE_G;
        end
        // slope = slope t + d2
        4'd2: begin
          c.operand_a  = OPA_SM;
          c.addend     = ADDEND_COEF;
          c.coef_u     = U_2B;
          c.coef_v     = V_B;
          c.derive     = DERIVE_HALF;
          c.main_write = WRITE_SM;
        end
        // g = g t + a2
        4'd3: begin
          c.operand_a  = OPA_G;
          c.addend     = ADDEND_COEF;
          c.coef_u     = U_2B;
          c.coef_v     = V_B;
          c.main_write = WRITE_G;
        end
        // slope = slope t + d1
        4'd4: begin
          c.operand_a     = OPA_SM;
          c.addend        = ADDEND_COEF;
          c.coef_u        = U_2A;
          c.coef_v        = V_S;
          c.coef_v_negate = 1'b1;
          c.derive        = DERIVE_QUARTER;
          c.main_write    = WRITE_SM;
        end
        // g = g t + a1, slope normalized beside it
        4'd5: begin
          c.operand_a     = OPA_G;
          c.addend        = ADDEND_COEF;
          c.coef_u        = U_2A;
          c.coef_v        = V_S;
          c.coef_v_negate = 1'b1;
          c.main_write    = WRITE_G;
          c.norm          = NORM_SLOPE;
          c.norm_write    = 1'b1;
          c.seed_table    = TABLE_RECIPROCAL;
        end
        // g = g t + a0
        4'd6: begin
          c.operand_a     = OPA_G;
          c.addend        = ADDEND_COEF;
          c.coef_u        = U_TSUM;
          c.coef_v        = V_B;
          c.coef_v_negate = 1'b1;
          c.coef_half     = 1'b1;
          c.main_write    = WRITE_G;
        end
        // reciprocal, first product
        4'd7: begin
          c.operand_a      = OPA_SM;
          c.operand_b      = OPB_SE;
          c.shift          = SHIFT_15;
          c.addend         = ADDEND_32768;
          c.product_negate = 1'b1;
          c.main_write     = WRITE_SM;
        end
        // reciprocal, second product
        4'd8: begin
          c.operand_a  = OPA_SE;
          c.operand_b  = OPB_SM;
          c.shift      = SHIFT_14;
          c.main_write = WRITE_SE;
        end
        // t = t - step
        default: begin
          c.operand_a   = OPA_G;
          c.operand_b   = OPB_SE;
          c.shift       = SHIFT_18_NORM;
          c.addend      = ADDEND_T;
          c.newton_step = 1'b1;
          c.main_write  = WRITE_T;
        end
      endcase
    end else begin
      case (step)
        // dx, hit offset in G
        6'd0: begin
          c.operand_a  = OPA_G;
          c.operand_b  = OPB_SCALE;
          c.shift      = SHIFT_15;
          c.main_write = WRITE_SE;
        end
        // dy, hit offset in SM; s = ex + dx
        6'd1: begin
          c.operand_a  = OPA_SM;
          c.operand_b  = OPB_SCALE;
          c.shift      = SHIFT_15;
          c.main_write = WRITE_A;
          c.coef_u     = U_EX;
          c.coef_v     = V_SE;
          c.side_write = WRITE_S;
        end
        // p3 = ex dy; t_sum = ey + dy
        6'd2: begin
          c.operand_a  = OPA_EX;
          c.operand_b  = OPB_A;
          c.main_write = WRITE_G;
          c.coef_u     = U_EY;
          c.coef_v     = V_A;
          c.side_write = WRITE_TSUM;
        end
        // b = p3 + ey dx; first t from t_sum
        6'd3: begin
          c.operand_a  = OPA_EY;
          c.operand_b  = OPB_SE;
          c.addend     = ADDEND_G;
          c.main_write = WRITE_B;
          c.coef_u     = U_TSUM_8;
          c.coef_v     = V_TSUM_32;
          c.side_write = WRITE_T;
        end
        // p1 = ex dx; a4
        6'd4: begin
          c.operand_a     = OPA_EX;
          c.operand_b     = OPB_SE;
          c.main_write    = WRITE_SM;
          c.coef_u        = U_TSUM;
          c.coef_u_negate = 1'b1;
          c.coef_v        = V_B;
          c.coef_v_negate = 1'b1;
          c.coef_half     = 1'b1;
          c.side_write    = WRITE_A4;
        end
        // a = p1 - ey dy
        6'd5: begin
          c.operand_a      = OPA_EY;
          c.operand_b      = OPB_A;
          c.addend         = ADDEND_SM;
          c.product_negate = 1'b1;
          c.main_write     = WRITE_A;
        end
        // t squared, numerator and normalized denominator
        6'd36: begin
          c.operand_a      = OPA_T;
          c.operand_b      = OPB_T;
          c.addend         = ADDEND_8192;
          c.product_negate = 1'b1;
          c.main_write     = WRITE_A;
          c.denominator    = 1'b1;
          c.seed_table     = TABLE_RECIPROCAL;
        end
        // reciprocal, first product; t doubled for the sine
        6'd37: begin
          c.operand_a      = OPA_SM;
          c.operand_b      = OPB_SE;
          c.shift          = SHIFT_15;
          c.addend         = ADDEND_32768;
          c.product_negate = 1'b1;
          c.main_write     = WRITE_SM;
          c.coef_u         = U_T;
          c.coef_v         = V_T;
          c.side_write     = WRITE_T;
        end
        // reciprocal, second product
        6'd38: begin
          c.operand_a  = OPA_SE;
          c.operand_b  = OPB_SM;
          c.shift      = SHIFT_14;
          c.main_write = WRITE_SE;
        end
        // wx = cos_point - ex
        6'd39: begin
          c.operand_a     = OPA_A;
          c.operand_b     = OPB_SE;
          c.shift         = SHIFT_16_NORM;
          c.addend        = ADDEND_EX;
          c.addend_invert = 1'b1;
          c.main_write    = WRITE_B;
        end
        // wy = sin_point - ey
        6'd40: begin
          c.operand_a     = OPA_T;
          c.operand_b     = OPB_SE;
          c.shift         = SHIFT_16_NORM;
          c.addend        = ADDEND_EY;
          c.addend_invert = 1'b1;
          c.main_write    = WRITE_S;
        end
        // wx ux
        6'd41: begin
          c.operand_a  = OPA_B;
          c.operand_b  = OPB_UX;
          c.main_write = WRITE_TSUM;
        end
        // wx wx
        6'd42: begin
          c.operand_a  = OPA_B;
          c.operand_b  = OPB_B;
          c.main_write = WRITE_A4;
        end
        // length squared
        6'd43: begin
          c.operand_a  = OPA_S;
          c.operand_b  = OPB_S;
          c.addend     = ADDEND_A4;
          c.main_write = WRITE_G;
        end
        // dot product; length normalized beside it
        6'd44: begin
          c.operand_a  = OPA_S;
          c.operand_b  = OPB_UY;
          c.addend     = ADDEND_TSUM;
          c.main_write = WRITE_A;
          c.norm       = NORM_LENGTH;
          c.norm_write = 1'b1;
          c.seed_table = TABLE_RSQRT_SQUARE;
        end
        // inverse square root, first product
        6'd45: begin
          c.operand_a      = OPA_SM;
          c.operand_b      = OPB_SE;
          c.shift          = SHIFT_15;
          c.addend         = ADDEND_24576;
          c.product_negate = 1'b1;
          c.main_write     = WRITE_SM;
          c.norm           = NORM_INDEX;
          c.seed_table     = TABLE_RSQRT;
        end
        // inverse square root, second product
        6'd46: begin
          c.operand_a  = OPA_SE;
          c.operand_b  = OPB_SM;
          c.shift      = SHIFT_14;
          c.main_write = WRITE_SE;
        end
        // emission angle cosine
        default: begin
          c.operand_a = OPA_A;
          c.operand_b = OPB_SE;
          c.shift     = SHIFT_15_HALF;
          c.result    = 1'b1;
        end
      endcase
    end

    return c;
  endfunction

endpackage
