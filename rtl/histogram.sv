// ============================================================================
// histogram.sv : cosine binning into two alternating count banks
// ============================================================================

module histogram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_se,

  // solver results
  input  logic        result_valid,
  input  logic        result_marker,
  input  logic [15:0] result_cosine,
  input  logic [2:0]  result_slot,
  input  logic [15:0] result_window_offset,
  input  logic [15:0] result_window_scale,

  // event end: the filled bank is handed to the peak finder
  output logic        marker_seen,
  output logic        scan_bank,
  output logic [3:0]  scan_count,

  // peak finder access to the scanned bank
  input  logic        scan_read,
  input  logic [7:0]  scan_read_address,
  input  logic        scan_write,
  input  logic [7:0]  scan_write_address,
  input  logic        scan_write_both,
  input  logic        scan_select,
  output logic [15:0] scan_read_data,

  // BIST
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail
);

  // ---------------------------------------------------------------------------
  // Bin: (cos - offset) * scale >>> 13, counted for bins 0 to 31
  // ---------------------------------------------------------------------------

  logic               h1_valid;
  logic               h1_marker;
  logic signed [16:0] h1_difference;
  logic [15:0]        h1_scale;
  logic [2:0]         h1_slot;
  logic [3:0]         h1_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
    end else if (clear) begin
      h1_valid <= 1'b0;
    end else begin
      h1_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    h1_marker     <= result_marker;
    h1_difference <= 17'(signed'(result_cosine)) - 17'(signed'(result_window_offset));
    h1_scale      <= result_window_scale;
    h1_slot       <= result_slot;
    h1_count      <= result_window_offset[3:0];
  end

  // two partial products on the bytes of the unsigned scale
  logic               h2_valid;
  logic               h2_marker;
  logic signed [25:0] h2_low;
  logic signed [25:0] h2_high;
  logic [2:0]         h2_slot;
  logic [3:0]         h2_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h2_valid <= 1'b0;
    end else if (clear) begin
      h2_valid <= 1'b0;
    end else begin
      h2_valid <= h1_valid;
    end
  end

  always_ff @(posedge clk) begin
    h2_marker <= h1_marker;
    h2_low    <= h1_difference * $signed({1'b0, h1_scale[7:0]});
    h2_high   <= h1_difference * $signed({1'b0, h1_scale[15:8]});
    h2_slot   <= h1_slot;
    h2_count  <= h1_count;
  end

  logic signed [33:0] window_product;
  logic               in_window;

  assign window_product = 34'(h2_low) + (34'(h2_high) <<< 8);
  assign in_window      = window_product[33:18] == 16'd0;

  // ---------------------------------------------------------------------------
  // Read-modify-write over three cycles: read, macro access, increment
  // ---------------------------------------------------------------------------

  logic       fill_bank;
  logic       r_increment;
  logic       r_marker;
  logic [7:0] r_address;
  logic [3:0] r_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_increment <= 1'b0;
      r_marker    <= 1'b0;
    end else if (clear) begin
      r_increment <= 1'b0;
      r_marker    <= 1'b0;
    end else begin
      r_increment <= h2_valid & ~h2_marker & in_window;
      r_marker    <= h2_valid & h2_marker;
    end
  end

  always_ff @(posedge clk) begin
    r_address <= {h2_slot, window_product[17:13]};
    r_count   <= h2_count;
  end

  // Later reads go to the other bank as soon as the marker is at the read
  // stage. The marker starts the scan only from the increment stage, after
  // every earlier write has been issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
    end else if (clear) begin
      fill_bank <= 1'b0;
    end else if (r_marker) begin
      fill_bank <= ~fill_bank;
    end
  end

  logic       a_increment;
  logic       a_marker;
  logic       a_bank;
  logic [7:0] a_address;
  logic [3:0] a_count;
  logic       m_increment;
  logic       m_marker;
  logic       m_bank;
  logic [7:0] m_address;
  logic [3:0] m_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_increment <= 1'b0;
      a_marker    <= 1'b0;
      m_increment <= 1'b0;
      m_marker    <= 1'b0;
    end else if (clear) begin
      a_increment <= 1'b0;
      a_marker    <= 1'b0;
      m_increment <= 1'b0;
      m_marker    <= 1'b0;
    end else begin
      a_increment <= r_increment;
      a_marker    <= r_marker;
      m_increment <= a_increment;
      m_marker    <= a_marker;
    end
  end

  always_ff @(posedge clk) begin
    a_bank    <= fill_bank;
    a_address <= r_address;
    a_count   <= r_count;
    m_bank    <= a_bank;
    m_address <= a_address;
    m_count   <= a_count;
  end

  // Forward from the writes of the two previous cycles, which the read of
  // this increment did not see.
  logic [15:0] bank_read_data [2];
  logic        w1_valid;
  logic        w1_bank;
  logic [7:0]  w1_address;
  logic [15:0] w1_value;
  logic        w2_valid;
  logic        w2_bank;
  logic [7:0]  w2_address;
  logic [15:0] w2_value;
  logic [15:0] new_value;

  // Every source is incremented before the selection, so the late macro
  // data passes the incrementer and one multiplexer only.
  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    return (value == 16'hffff) ? value : value + 16'd1;
  endfunction

  always_comb begin
    if (w1_valid && w1_bank == m_bank && w1_address == m_address) begin
      new_value = saturating_increment(w1_value);
    end else if (w2_valid && w2_bank == m_bank && w2_address == m_address) begin
      new_value = saturating_increment(w2_value);
    end else if (m_bank) begin
      new_value = saturating_increment(bank_read_data[1]);
    end else begin
      new_value = saturating_increment(bank_read_data[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else if (clear) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= m_increment;
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    w1_bank    <= m_bank;
    w1_address <= m_address;
    w1_value   <= new_value;
    w2_bank    <= w1_bank;
    w2_address <= w1_address;
    w2_value   <= w1_value;
  end

  assign marker_seen = m_marker;
  assign scan_bank   = m_bank;
  assign scan_count  = m_count;

  // ---------------------------------------------------------------------------
  // Banks: the fill bank is read on port A and written on port B; the
  // scanned bank gives both ports to the peak finder
  // ---------------------------------------------------------------------------

  logic [1:0] march_busy;
  logic [1:0] march_done;
  logic [1:0] march_fail;

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic        scan_here;
    logic        scan_write_here;
    logic        a_enable;
    logic [7:0]  a_address_mux;
    logic        b_enable;
    logic [7:0]  b_address_mux;
    logic [15:0] b_data;
    logic        bist_enable;
    logic        bist_a_enable;
    logic        bist_a_write;
    logic [7:0]  bist_a_address;
    logic [15:0] bist_a_write_data;
    logic        bist_b_enable;
    logic        bist_b_write;
    logic [7:0]  bist_b_address;
    logic [15:0] bist_b_write_data;
    logic [15:0] b_read_data;

    assign scan_here       = scan_select == 1'(k);
    assign scan_write_here = scan_write & (scan_here | scan_write_both);
    assign a_enable      = ((scan_read & scan_here) | (r_increment & fill_bank == 1'(k))) & ~march_busy[k];
    assign a_address_mux = (scan_read & scan_here) ? scan_read_address : r_address;
    assign b_enable      = (scan_write_here | (m_increment & m_bank == 1'(k))) & ~march_busy[k];
    assign b_address_mux = scan_write_here ? scan_write_address : m_address;
    assign b_data        = scan_write_here ? 16'd0 : new_value;

    sram_2p_256x16 u_bank (
      .clk               (clk),
      .test_se           (test_se),
      .a_enable          (a_enable),
      .a_write           (1'b0),
      .a_address         (a_address_mux),
      .a_write_data      (16'd0),
      .a_read_data       (bank_read_data[k]),
      .b_enable          (b_enable),
      .b_write           (1'b1),
      .b_address         (b_address_mux),
      .b_write_data      (b_data),
      .b_read_data       (b_read_data),
      .bist_enable       (bist_enable),
      .bist_a_enable     (bist_a_enable),
      .bist_a_write      (bist_a_write),
      .bist_a_address    (bist_a_address),
      .bist_a_write_data (bist_a_write_data),
      .bist_b_enable     (bist_b_enable),
      .bist_b_write      (bist_b_write),
      .bist_b_address    (bist_b_address),
      .bist_b_write_data (bist_b_write_data)
    );

    mbist_march #(
      .ADDRESS_WIDTH (8),
      .DATA_WIDTH    (16),
      .TWO_PORT      (1'b1)
    ) u_march (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (bist_start),
      .busy         (march_busy[k]),
      .done         (march_done[k]),
      .fail         (march_fail[k]),
      .bist_enable  (bist_enable),
      .a_enable     (bist_a_enable),
      .a_write      (bist_a_write),
      .a_address    (bist_a_address),
      .a_write_data (bist_a_write_data),
      .a_read_data  (bank_read_data[k]),
      .b_enable     (bist_b_enable),
      .b_write      (bist_b_write),
      .b_address    (bist_b_address),
      .b_write_data (bist_b_write_data),
      .b_read_data  (b_read_data)
    );
  end

  assign scan_read_data = bank_read_data[scan_select];
  assign bist_busy      = |march_busy;
  assign bist_done      = &march_done;
  assign bist_fail      = |march_fail;

endmodule
