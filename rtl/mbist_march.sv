// ============================================================================
// mbist_march.sv : March C- controller for one SRAM macro
// ============================================================================

module mbist_march #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int DATA_WIDTH    = 16,
  parameter bit TWO_PORT      = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // control and status
  input  logic                     start,
  output logic                     busy,
  output logic                     done,
  output logic                     fail,

  // macro BIST ports
  output logic                     bist_enable,
  output logic                     a_enable,
  output logic                     a_write,
  output logic [ADDRESS_WIDTH-1:0] a_address,
  output logic [DATA_WIDTH-1:0]    a_write_data,
  input  logic [DATA_WIDTH-1:0]    a_read_data,
  output logic                     b_enable,
  output logic                     b_write,
  output logic [ADDRESS_WIDTH-1:0] b_address,
  output logic [DATA_WIDTH-1:0]    b_write_data,
  input  logic [DATA_WIDTH-1:0]    b_read_data
);

  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = '1;
  localparam logic [2:0] LAST_ELEMENT = TWO_PORT ? 3'd6 : 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    GUARD_IN,
    ENABLE,
    RUN,
    DRAIN,
    GUARD_OUT,
    FINISH
  } state_t;

  state_t                   state;
  logic [2:0]               element;
  logic [ADDRESS_WIDTH-1:0] address;
  logic                     second_op;
  logic [1:0]               drain_count;
  logic                     completed;

  // ---------------------------------------------------------------------------
  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0),
  // then on a two-port macro up(r0) through port B
  // ---------------------------------------------------------------------------

  logic two_ops;
  logic descending;
  logic read_now;
  logic write_now;
  logic data_now;
  logic port_b_now;
  logic last_address;
  logic last_op;

  assign two_ops      = element >= 3'd1 && element <= 3'd4;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign port_b_now   = TWO_PORT && element == 3'd6;
  assign write_now    = element == 3'd0 || (two_ops && second_op);
  assign read_now     = !write_now;
  assign last_address = descending ? address == '0 : address == LAST_ADDRESS;
  assign last_op      = !two_ops || second_op;

  // data read in elements 2 and 4, written in elements 1 and 3
  always_comb begin
    case (element)
      3'd1:    data_now = second_op;
      3'd2:    data_now = !second_op;
      3'd3:    data_now = second_op;
      3'd4:    data_now = !second_op;
      default: data_now = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= 3'd0;
      address     <= '0;
      second_op   <= 1'b0;
      drain_count <= 2'd0;
      completed   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= GUARD_IN;
          end
        end
        GUARD_IN: begin
          state <= ENABLE;
        end
        ENABLE: begin
          state     <= RUN;
          element   <= 3'd0;
          address   <= '0;
          second_op <= 1'b0;
          completed <= 1'b0;
        end
        RUN: begin
          if (!start) begin
            state       <= DRAIN;
            drain_count <= 2'd0;
          end else if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state       <= DRAIN;
              drain_count <= 2'd0;
              completed   <= 1'b1;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= GUARD_OUT;
          end
        end
        GUARD_OUT: begin
          state <= FINISH;
        end
        default: begin
          if (!start) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy        = state != IDLE;
  assign done        = state == FINISH && completed;
  assign bist_enable = state == ENABLE || state == RUN || state == DRAIN;

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  logic running;

  assign running      = state == RUN;
  assign a_enable     = running && !port_b_now;
  assign a_write      = write_now;
  assign a_address    = address;
  assign a_write_data = {DATA_WIDTH{data_now}};
  assign b_enable     = running && port_b_now;
  assign b_write      = 1'b0;
  assign b_address    = address;
  assign b_write_data = '0;

  // ---------------------------------------------------------------------------
  // Read check, two cycles after the read (registered macro output)
  // ---------------------------------------------------------------------------

  logic [1:0] check_a;
  logic [1:0] check_b;
  logic [1:0] expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a  <= 2'b00;
      check_b  <= 2'b00;
      expected <= 2'b00;
      fail     <= 1'b0;
    end else begin
      check_a  <= {check_a[0], running && read_now && !port_b_now};
      check_b  <= {check_b[0], running && port_b_now};
      expected <= {expected[0], data_now};
      if (state == ENABLE) begin
        fail <= 1'b0;
      end else if (check_a[1] && a_read_data != {DATA_WIDTH{expected[1]}}) begin
        fail <= 1'b1;
      end else if (check_b[1] && b_read_data != {DATA_WIDTH{expected[1]}}) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
