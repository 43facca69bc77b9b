// ============================================================================
// skid_buffer.sv : two-entry port register, registered ready
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_se,
  input  logic             clear,
  input  logic             accept,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             tail_load;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic             head_clk;
  logic             tail_clk;

  assign push = in_valid & in_ready;
  assign pop  = head_valid & out_ready;

  assign head_load = (push & ~head_valid) | (pop & (tail_valid | push));
  assign tail_load = push & head_valid & (tail_valid | ~pop);

  assign head_valid_next = head_valid ? (~pop | tail_valid | push) : push;
  assign tail_valid_next = tail_valid ? (~pop | push) : (push & head_valid & ~pop);

  // occupancy and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (clear) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      in_ready   <= accept & ~(head_valid_next & tail_valid_next);
    end
  end

  // entry registers
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_se),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_se),
    .gated_clk   (tail_clk)
  );

  // the head is filled from the tail whenever the tail holds a word
  always_ff @(posedge head_clk) begin
    out_data <= tail_valid ? tail_data : in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= in_data;
  end

  assign out_valid = head_valid;

endmodule
