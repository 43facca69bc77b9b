// ============================================================================
// window_filter.sv : ring box banks and hit compare
// ============================================================================

module window_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        clear,

  // hit from the ingress
  input  logic        hit_valid,
  input  logic [14:0] hit_x,
  input  logic [14:0] hit_y,
  input  logic        hit_eoe,
  output logic        hit_take,

  // mask register towards the queue
  output logic        out_valid,
  output logic [14:0] out_x,
  output logic [14:0] out_y,
  output logic        out_eoe,
  output logic [31:0] out_mask,
  input  logic        out_ready,

  // bank loading by the seed loader
  output logic        load_bank_free,
  output logic [1:0]  idle_banks,
  input  logic        load_start,
  input  logic        box_write,
  input  logic [4:0]  box_index,
  input  logic [59:0] box_data,
  input  logic        load_close,
  input  logic        close_delivered
);

  logic [31:0]            box_valid_0;
  logic [31:0]            box_valid_1;
  logic [31:0]            box_select;
  logic [1:0]             bank_free;
  logic [1:0]             bank_ready;
  logic                   load_bank;
  logic                   ready_bank;
  logic                   hit_bank;
  wire  [31:0]            box_match;
  logic                   out_clk;
  logic                   bank_release;

  // ------------------------------------------------------------------------
  // Bank bookkeeping
  // ------------------------------------------------------------------------

  // Banks are used in strict alternation, so the loader, the end-of-seeds
  // delivery and the hit side each keep their own toggling bank pointer.
  assign load_bank_free = bank_free[load_bank];
  assign idle_banks     = bank_free;
  assign bank_release   = hit_take & hit_eoe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_bank  <= 1'b0;
      ready_bank <= 1'b0;
      hit_bank   <= 1'b0;
      bank_free  <= 2'b11;
      bank_ready <= 2'b00;
    end else if (clear) begin
      load_bank  <= 1'b0;
      ready_bank <= 1'b0;
      hit_bank   <= 1'b0;
      bank_free  <= 2'b11;
      bank_ready <= 2'b00;
    end else begin
      if (load_close) begin
        load_bank <= ~load_bank;
      end
      if (close_delivered) begin
        ready_bank <= ~ready_bank;
      end
      if (bank_release) begin
        hit_bank <= ~hit_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (load_start && load_bank == b[0]) begin
          bank_free[b] <= 1'b0;
        end else if (bank_release && hit_bank == b[0]) begin
          bank_free[b] <= 1'b1;
        end
        if (close_delivered && ready_bank == b[0]) begin
          bank_ready[b] <= 1'b1;
        end else if (bank_release && hit_bank == b[0]) begin
          bank_ready[b] <= 1'b0;
        end
      end
    end
  end

  // box valid bits, cleared when a bank starts loading
  assign box_select = box_write ? (32'd1 << box_index) : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_valid_0 <= 32'd0;
      box_valid_1 <= 32'd0;
    end else if (clear) begin
      box_valid_0 <= 32'd0;
      box_valid_1 <= 32'd0;
    end else if (load_bank) begin
      box_valid_1 <= (load_start ? 32'd0 : box_valid_1) | box_select;
    end else begin
      box_valid_0 <= (load_start ? 32'd0 : box_valid_0) | box_select;
    end
  end

  // ------------------------------------------------------------------------
  // Box registers and compare
  // ------------------------------------------------------------------------

  for (genvar n = 0; n < 32; n++) begin : gen_box
    logic [59:0] bank_0_edges;
    logic [59:0] bank_1_edges;
    logic        bank_0_clk;
    logic        bank_1_clk;
    logic [59:0] edges;
    logic        inside_x;
    logic        inside_y;
    logic        valid;
    logic        bank_0_write;
    logic        bank_1_write;

    assign bank_0_write = box_write & ~load_bank & (box_index == n);
    assign bank_1_write = box_write & load_bank & (box_index == n);

    clock_gate u_bank_0_gate (
      .clk         (clk),
      .enable      (bank_0_write),
      .test_enable (test_se),
      .gated_clk   (bank_0_clk)
    );

    clock_gate u_bank_1_gate (
      .clk         (clk),
      .enable      (bank_1_write),
      .test_enable (test_se),
      .gated_clk   (bank_1_clk)
    );

    always_ff @(posedge bank_0_clk) begin
      bank_0_edges <= box_data;
    end

    always_ff @(posedge bank_1_clk) begin
      bank_1_edges <= box_data;
    end

    assign edges    = hit_bank ? bank_1_edges : bank_0_edges;
    assign inside_x = (hit_x >= edges[14:0]) & (hit_x <= edges[29:15]);
    assign inside_y = (hit_y >= edges[44:30]) & (hit_y <= edges[59:45]);
    assign valid        = hit_bank ? box_valid_1[n] : box_valid_0[n];
    assign box_match[n] = valid & inside_x & inside_y;
  end

  // hits wait until the boxes of their own event are complete
  assign hit_take = hit_valid & bank_ready[hit_bank] & (~out_valid | out_ready);

  // ------------------------------------------------------------------------
  // Mask register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else if (hit_take) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (hit_take),
    .test_enable (test_se),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_x    <= hit_x;
    out_y    <= hit_y;
    out_eoe  <= hit_eoe;
    out_mask <= box_match;
  end

endmodule
