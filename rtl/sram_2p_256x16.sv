// ============================================================================
// sram_2p_256x16.sv : wrapper of the two-port 256x16 SRAM macro
// ============================================================================

module sram_2p_256x16 (
  input  logic                clk,
  input  logic                test_se,

  // port A
  input  logic                a_enable,
  input  logic                a_write,
  input  logic [7:0]          a_address,
  input  logic [15:0]         a_write_data,
  output logic [15:0]         a_read_data,

  // port B
  input  logic                b_enable,
  input  logic                b_write,
  input  logic [7:0]          b_address,
  input  logic [15:0]         b_write_data,
  output logic [15:0]         b_read_data,

  // BIST ports
  input  logic                bist_enable,
  input  logic                bist_a_enable,
  input  logic                bist_a_write,
  input  logic [7:0]          bist_a_address,
  input  logic [15:0]         bist_a_write_data,
  input  logic                bist_b_enable,
  input  logic                bist_b_write,
  input  logic [7:0]          bist_b_address,
  input  logic [15:0]         bist_b_write_data
);

  logic [15:0] a_dout;
  logic [15:0] b_dout;
  logic        a_read_pending;
  logic        b_read_pending;
  logic        a_capture_clk;
  logic        b_capture_clk;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_enable & ~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_enable),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (bist_a_enable & ~bist_a_write),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  (bist_a_write_data),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_enable & ~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_enable),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (bist_b_enable & ~bist_b_write),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  (bist_b_write_data),
    .B_BIST_BM   ({16{1'b1}})
  );

  // read data registers next to the macro
  always_ff @(posedge clk) begin
    a_read_pending <= bist_enable ? (bist_a_enable & ~bist_a_write) : (a_enable & ~a_write);
    b_read_pending <= bist_enable ? (bist_b_enable & ~bist_b_write) : (b_enable & ~b_write);
  end

  clock_gate u_a_capture_gate (
    .clk         (clk),
    .enable      (a_read_pending),
    .test_enable (test_se),
    .gated_clk   (a_capture_clk)
  );

  clock_gate u_b_capture_gate (
    .clk         (clk),
    .enable      (b_read_pending),
    .test_enable (test_se),
    .gated_clk   (b_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_read_data <= a_dout;
  end

  always_ff @(posedge b_capture_clk) begin
    b_read_data <= b_dout;
  end

endmodule
