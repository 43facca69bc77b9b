// ============================================================================
// hit_fifo.sv : flip-flop queue of broadcast hits
// ============================================================================

module hit_fifo
  import rtp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        block,
  input  logic        test_se,

  // from the spine
  input  logic        in_valid,
  input  logic [14:0] in_x,
  input  logic [14:0] in_y,
  input  logic [7:0]  in_mask,
  input  logic        in_eoe,
  output logic        in_ready,

  // head
  output logic        head_valid,
  output logic [14:0] head_x,
  output logic [14:0] head_y,
  output logic [7:0]  head_mask,
  output logic        head_eoe,
  input  logic        pop
);

  localparam int DEPTH = HIT_FIFO_DEPTH;
  localparam int INDEX = $clog2(DEPTH);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [INDEX:0]   count;
  logic [INDEX:0]   count_next;
  logic [INDEX:0]   count_pushed;
  logic [INDEX:0]   count_popped;
  logic             push;
  logic             take;

  assign push         = in_valid & in_ready;
  assign take         = pop & head_valid;
  assign count_pushed = count + (INDEX + 1)'(push);
  assign count_popped = count_pushed - 1'b1;
  assign count_next   = take ? count_popped : count_pushed;
  assign head_valid   = count != '0;

  // ---------------------------------------------------------------------------
  // Pointers and ready
  // ---------------------------------------------------------------------------

  // Ready is registered and high only if one more hit fits after this cycle.
  // It leaves out this cycle's pop, which comes late from the pair sequencer,
  // so a full queue reopens one cycle after the pop.  The write pointer is
  // one-hot as well, because in_valid arrives late from the partition pin
  // and must reach every entry's clock gate enable through a single gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
      in_ready     <= 1'b0;
    end else if (clear) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
      in_ready     <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (take) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count        <= count_next;
      in_ready     <= !block && count_pushed < (INDEX + 1)'(DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [38:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [38:0] value;

    assign entry_enable = push && write_select[i];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_se),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {in_eoe, in_mask, in_y, in_x};
    end

    assign entry[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  // The head is held in its own register, so the pair sequencer's pop
  // decision starts at a flip-flop and not behind the entry multiplexer.  On
  // a take it loads the entry after the head (an AND-OR over the one-hot
  // pointer rotated by one) or, with a single hit queued, the hit pushed in
  // the same cycle.  Into an empty queue the pushed hit goes straight to the
  // head, so the latency is that of the entries.  The head register takes no
  // clock gate, because take arrives late in the cycle.
  logic [DEPTH-1:0] next_select;
  logic [38:0]      next_entry;
  logic [38:0]      head;

  assign next_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    next_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_entry = next_entry | (next_select[i] ? entry[i] : 39'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head <= (count > (INDEX + 1)'(1)) ? next_entry : {in_eoe, in_mask, in_y, in_x};
    end else if (!head_valid) begin
      head <= {in_eoe, in_mask, in_y, in_x};
    end
  end

  assign {head_eoe, head_mask, head_y, head_x} = head;

endmodule
