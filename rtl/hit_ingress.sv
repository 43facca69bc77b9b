// ============================================================================
// hit_ingress.sv : west hit port register
// ============================================================================

module hit_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        clear,
  input  logic        accept,

  // west port
  input  logic        hit_valid,
  input  logic [63:0] hit_data,
  output logic        hit_ready,

  // to the window filter
  output logic        out_valid,
  output logic [14:0] out_x,
  output logic [14:0] out_y,
  output logic        out_eoe,
  input  logic        out_ready
);

  logic [30:0] port_word;
  logic [30:0] head_word;

  // only x, y and the end-of-event flag are kept
  assign port_word = {hit_data[63], hit_data[30:16], hit_data[14:0]};

  skid_buffer #(
    .WIDTH (31)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_se   (test_se),
    .clear     (clear),
    .accept    (accept),
    .in_valid  (hit_valid),
    .in_data   (port_word),
    .in_ready  (hit_ready),
    .out_valid (out_valid),
    .out_data  (head_word),
    .out_ready (out_ready)
  );

  assign out_x   = head_word[14:0];
  assign out_y   = head_word[29:15];
  assign out_eoe = head_word[30];

endmodule
