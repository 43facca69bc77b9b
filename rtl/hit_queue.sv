// ============================================================================
// hit_queue.sv : 256-entry hit queue with bypass
// ============================================================================

module hit_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        clear,

  // from the window filter
  input  logic        in_valid,
  input  logic [14:0] in_x,
  input  logic [14:0] in_y,
  input  logic        in_eoe,
  input  logic [31:0] in_mask,
  output logic        in_ready,

  // head towards the dispatcher (mask 0 marks an end of event)
  output logic        head_valid,
  output logic [14:0] head_x,
  output logic [14:0] head_y,
  output logic [31:0] head_mask,
  input  logic        head_pop,

  // memory test
  input  logic        bist_start,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_fail,
  output logic        bist_busy
);

  localparam int BUFFER_DEPTH = 3;

  logic                         take;
  logic                         keep;
  logic [31:0]                  stored_mask;
  logic                         bypass;
  logic                         sram_write;
  logic                         sram_read;
  logic [8:0]                   sram_count;
  logic [8:0]                   sram_count_next;
  logic [7:0]                   write_pointer;
  logic [7:0]                   read_pointer;
  logic                         read_issued;
  logic                         read_landed;
  logic [1:0]                   buffer_count;
  logic [1:0]                   buffer_after_pop;
  logic [2:0]                   buffer_claimed;
  logic                         arrive;
  logic [61:0]                  arrive_word;
  logic [BUFFER_DEPTH-1:0][61:0] buffer;
  logic [31:0]                  coordinate_read;
  logic [31:0]                  mask_read;
  logic                         coordinate_busy;
  logic                         mask_busy;

  // ------------------------------------------------------------------------
  // Input side
  // ------------------------------------------------------------------------

  // hits that match no box are dropped here, ends of event are kept
  assign take        = in_valid & in_ready;
  assign keep        = take & (in_eoe | (|in_mask));
  assign stored_mask = in_eoe ? 32'd0 : in_mask;

  // The bypass is taken only while nothing older sits in the SRAM or in its
  // read pipeline; the registered buffer count keeps the decision early.
  assign bypass     = keep & (sram_count == 9'd0) & ~read_issued & ~read_landed & (buffer_count != 2'd3);
  assign sram_write = keep & ~bypass & ~bist_busy;

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  // A read is issued only if the buffer can still hold it, counting the
  // reads already in the two-cycle SRAM pipeline.
  assign buffer_after_pop = buffer_count - {1'b0, head_pop};
  assign buffer_claimed   = {1'b0, buffer_after_pop} + {2'b00, read_issued} + {2'b00, read_landed};
  assign sram_read        = (sram_count != 9'd0) & (buffer_claimed < 3'd3) & ~bist_busy;

  assign sram_count_next = sram_count + {8'd0, sram_write} - {8'd0, sram_read};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_count    <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      read_issued   <= 1'b0;
      read_landed   <= 1'b0;
      in_ready      <= 1'b0;
    end else if (clear) begin
      sram_count    <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      read_issued   <= 1'b0;
      read_landed   <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      sram_count  <= sram_count_next;
      read_issued <= sram_read;
      read_landed <= read_issued;
      in_ready    <= sram_count_next != 9'd256;
      if (sram_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (sram_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Queue SRAMs
  // ------------------------------------------------------------------------

  logic        coordinate_bist_enable;
  logic        coordinate_bist_a_enable;
  logic        coordinate_bist_a_write;
  logic [7:0]  coordinate_bist_a_address;
  logic [31:0] coordinate_bist_a_data;
  logic        coordinate_bist_b_enable;
  logic        coordinate_bist_b_write;
  logic [7:0]  coordinate_bist_b_address;
  logic [31:0] coordinate_bist_b_data;
  logic [31:0] coordinate_a_read;

  sram_2p_256x32 u_coordinate_sram (
    .clk               (clk),
    .test_se           (test_se),
    .a_enable          (sram_write),
    .a_write           (1'b1),
    .a_address         (write_pointer),
    .a_write_data      ({2'b00, in_y, in_x}),
    .a_read_data       (coordinate_a_read),
    .b_enable          (sram_read),
    .b_write           (1'b0),
    .b_address         (read_pointer),
    .b_write_data      (32'd0),
    .b_read_data       (coordinate_read),
    .bist_enable       (coordinate_bist_enable),
    .bist_a_enable     (coordinate_bist_a_enable),
    .bist_a_write      (coordinate_bist_a_write),
    .bist_a_address    (coordinate_bist_a_address),
    .bist_a_write_data (coordinate_bist_a_data),
    .bist_b_enable     (coordinate_bist_b_enable),
    .bist_b_write      (coordinate_bist_b_write),
    .bist_b_address    (coordinate_bist_b_address),
    .bist_b_write_data (coordinate_bist_b_data)
  );

  mbist_march #(
    .ADDRESS_WIDTH (8),
    .DATA_WIDTH    (32),
    .TWO_PORT      (1'b1)
  ) u_coordinate_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .busy         (coordinate_busy),
    .done         (bist_done[0]),
    .fail         (bist_fail[0]),
    .bist_enable  (coordinate_bist_enable),
    .a_enable     (coordinate_bist_a_enable),
    .a_write      (coordinate_bist_a_write),
    .a_address    (coordinate_bist_a_address),
    .a_write_data (coordinate_bist_a_data),
    .a_read_data  (coordinate_a_read),
    .b_enable     (coordinate_bist_b_enable),
    .b_write      (coordinate_bist_b_write),
    .b_address    (coordinate_bist_b_address),
    .b_write_data (coordinate_bist_b_data),
    .b_read_data  (coordinate_read)
  );

  logic        mask_bist_enable;
  logic        mask_bist_a_enable;
  logic        mask_bist_a_write;
  logic [7:0]  mask_bist_a_address;
  logic [31:0] mask_bist_a_data;
  logic        mask_bist_b_enable;
  logic        mask_bist_b_write;
  logic [7:0]  mask_bist_b_address;
  logic [31:0] mask_bist_b_data;
  logic [31:0] mask_a_read;

  sram_2p_256x32 u_mask_sram (
    .clk               (clk),
    .test_se           (test_se),
    .a_enable          (sram_write),
    .a_write           (1'b1),
    .a_address         (write_pointer),
    .a_write_data      (stored_mask),
    .a_read_data       (mask_a_read),
    .b_enable          (sram_read),
    .b_write           (1'b0),
    .b_address         (read_pointer),
    .b_write_data      (32'd0),
    .b_read_data       (mask_read),
    .bist_enable       (mask_bist_enable),
    .bist_a_enable     (mask_bist_a_enable),
    .bist_a_write      (mask_bist_a_write),
    .bist_a_address    (mask_bist_a_address),
    .bist_a_write_data (mask_bist_a_data),
    .bist_b_enable     (mask_bist_b_enable),
    .bist_b_write      (mask_bist_b_write),
    .bist_b_address    (mask_bist_b_address),
    .bist_b_write_data (mask_bist_b_data)
  );

  mbist_march #(
    .ADDRESS_WIDTH (8),
    .DATA_WIDTH    (32),
    .TWO_PORT      (1'b1)
  ) u_mask_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .busy         (mask_busy),
    .done         (bist_done[1]),
    .fail         (bist_fail[1]),
    .bist_enable  (mask_bist_enable),
    .a_enable     (mask_bist_a_enable),
    .a_write      (mask_bist_a_write),
    .a_address    (mask_bist_a_address),
    .a_write_data (mask_bist_a_data),
    .a_read_data  (mask_a_read),
    .b_enable     (mask_bist_b_enable),
    .b_write      (mask_bist_b_write),
    .b_address    (mask_bist_b_address),
    .b_write_data (mask_bist_b_data),
    .b_read_data  (mask_read)
  );

  assign bist_busy = coordinate_busy | mask_busy;

  // ------------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------------

  // Entry 0 is the head. It doubles as the bypass register, so a hit that
  // finds the queue empty reaches the dispatcher one cycle after its mask.
  assign arrive      = read_landed | bypass;
  assign arrive_word = read_landed ? {mask_read, coordinate_read[29:0]} : {stored_mask, in_y, in_x};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else if (clear) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_after_pop + {1'b0, arrive};
    end
  end

  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : gen_entry
    logic entry_shift;
    logic entry_fill;
    logic entry_clk;

    assign entry_fill = arrive & (buffer_after_pop == k);

    if (k < BUFFER_DEPTH - 1) begin : gen_shift
      assign entry_shift = head_pop & (buffer_count > k + 1);
    end else begin : gen_last
      assign entry_shift = 1'b0;
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_shift | entry_fill),
      .test_enable (test_se),
      .gated_clk   (entry_clk)
    );

    if (k < BUFFER_DEPTH - 1) begin : gen_shift_data
      always_ff @(posedge entry_clk) begin
        buffer[k] <= entry_fill ? arrive_word : buffer[k+1];
      end
    end else begin : gen_last_data
      always_ff @(posedge entry_clk) begin
        buffer[k] <= arrive_word;
      end
    end
  end

  assign head_valid = buffer_count != 2'd0;
  assign head_x     = buffer[0][14:0];
  assign head_y     = buffer[0][29:15];
  assign head_mask  = buffer[0][61:30];

endmodule
