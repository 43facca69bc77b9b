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
  localparam int BANKS = 4;
  localparam int ROWS  = DEPTH / BANKS;

  // A bank head is refilled in the cycle after its pop, and the head register
  // reads that bank again BANKS - 1 takes later, so three banks are the least.
  if (BANKS < 3 || DEPTH % BANKS != 0) begin : g_bank_check
    $error("hit_fifo: HIT_FIFO_DEPTH must split into three or more equal banks");
  end

  logic [DEPTH-1:0] write_select;
  logic [BANKS-1:0] read_bank;
  logic [BANKS-1:0] next_bank;
  logic [BANKS-1:0] bank_empty;
  logic [INDEX:0]   count;
  logic [INDEX:0]   count_next;
  logic [INDEX:0]   count_up;
  logic [INDEX:0]   count_down;
  logic [BANKS-1:0] empty_next;
  logic             push;
  logic             take;
  logic [38:0]      in_word;

  // in_valid arrives late from the partition pin, so every next state is
  // formed for both values of push from registers and push selects last
  assign push         = in_valid & in_ready;
  assign take         = pop & head_valid;
  assign count_up     = count + 1'b1;
  assign count_down   = count - 1'b1;
  assign count_next   = push ? (take ? count : count_up) : (take ? count_down : count);
  assign in_word      = {in_eoe, in_mask, in_y, in_x};
  assign next_bank    = {read_bank[BANKS-2:0], read_bank[BANKS-1]};

  // bank b lies j banks after the head bank and holds no hit if count <= j
  function automatic logic [BANKS-1:0] empty_banks(input logic [BANKS-1:0] head_bank,
                                                  input logic [INDEX:0]   queued);
    empty_banks = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANKS; j++) begin
        if (head_bank[(b - j + BANKS) % BANKS] && queued <= (INDEX + 1)'(j)) begin
          empty_banks[b] = 1'b1;
        end
      end
    end
  endfunction

  always_comb begin
    if (take) begin
      empty_next = push ? empty_banks(next_bank, count) : empty_banks(next_bank, count_down);
    end else begin
      empty_next = push ? empty_banks(read_bank, count_up) : empty_banks(read_bank, count);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and ready
  // ---------------------------------------------------------------------------

  // Ready is registered and high only if one more hit fits after this cycle.
  // It leaves out this cycle's pop, which comes late from the pair sequencer,
  // so a full queue reopens one cycle after the pop.  The write pointer is
  // one-hot as well, because in_valid arrives late from the partition pin
  // and must reach every entry's clock gate enable through a single gate.
  // The empty flags of the banks are registered, because each one selects
  // the input of a whole bank head register.  Head valid has a register of
  // its own too, so that synthesis cannot derive it from the push adder and
  // put in_valid into the pair sequencer's issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_bank    <= BANKS'(1);
      bank_empty   <= '1;
      count        <= '0;
      head_valid   <= 1'b0;
      in_ready     <= 1'b0;
    end else if (clear) begin
      write_select <= DEPTH'(1);
      read_bank    <= BANKS'(1);
      bank_empty   <= '1;
      count        <= '0;
      head_valid   <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (take) begin
        read_bank <= next_bank;
      end
      bank_empty   <= empty_next;
      count        <= count_next;
      head_valid   <= push ? (take ? count != '0 : 1'b1) : (take ? count_down != '0 : count != '0);
      in_ready     <= !block && (push ? count_up < (INDEX + 1)'(DEPTH) : count < (INDEX + 1)'(DEPTH));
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
      value <= in_word;
    end

    assign entry[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Bank heads
  // ---------------------------------------------------------------------------

  // Entry i belongs to bank i mod BANKS, so consecutive hits lie in
  // consecutive banks and the head hit is always in read_bank.  Every bank
  // keeps a copy of its oldest hit in a register of its own.  The copy is
  // refilled through the bank's row multiplexer in the cycle after the bank
  // was popped, from registered state only, so the late take never reaches
  // that multiplexer.  An empty bank loads the incoming hit in every cycle.
  logic [38:0] bank_head [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ROWS-1:0] row_select;
    logic [ROWS-1:0] row_next;
    logic [38:0]     next_row;
    logic            refill;
    logic            bank_enable;
    logic            bank_clk;
    logic [38:0]     value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_select <= ROWS'(1);
        refill     <= 1'b0;
      end else if (clear) begin
        row_select <= ROWS'(1);
        refill     <= 1'b0;
      end else begin
        if (refill) begin
          row_select <= row_next;
        end
        refill <= take && read_bank[b];
      end
    end

    assign row_next = {row_select[ROWS-2:0], row_select[ROWS-1]};

    always_comb begin
      next_row = '0;
      for (int r = 0; r < ROWS; r++) begin
        next_row = next_row | (row_next[r] ? entry[b + BANKS * r] : 39'd0);
      end
    end

    assign bank_enable = bank_empty[b] | refill;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (test_se),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      value <= bank_empty[b] ? in_word : next_row;
    end

    assign bank_head[b] = value;
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  // The head is a copy of the head bank's register, so the pair sequencer's
  // pop decision starts at a flip-flop.  On a take it loads the next bank's
  // register, selected by the one-hot bank pointer, or with a single hit
  // queued the hit pushed in the same cycle.  Into an empty queue the pushed hit goes
  // straight to the head, so the latency is that of the entries.  The head
  // register takes no clock gate, because take arrives late in the cycle.
  logic [38:0] next_head;
  logic [38:0] head;

  always_comb begin
    next_head = '0;
    for (int b = 0; b < BANKS; b++) begin
      next_head = next_head | (next_bank[b] ? bank_head[b] : 39'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head <= (count > (INDEX + 1)'(1)) ? next_head : in_word;
    end else if (!head_valid) begin
      head <= in_word;
    end
  end

  assign {head_eoe, head_mask, head_y, head_x} = head;

endmodule
