// ============================================================================
// sram_1p_64x64.sv : wrapper of the single-port 64x64 SRAM macro
// ============================================================================

module sram_1p_64x64 (
  input  logic        clk,
  input  logic        test_se,

  // functional port
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // BIST port
  input  logic        bist_enable,
  input  logic        bist_port_enable,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  logic [63:0] dout;
  logic        read_pending;
  logic        capture_clk;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_port_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_port_enable & ~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data register next to the macro
  always_ff @(posedge clk) begin
    read_pending <= bist_enable ? (bist_port_enable & ~bist_write) : (enable & ~write);
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_se),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= dout;
  end

endmodule
