// ============================================================================
// peak_finder.sv : three-bin peak and sideband background per track
// ============================================================================

module peak_finder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_se,

  // configuration
  input  logic [15:0] peak_threshold,
  input  logic [1:0]  sideband_distance,

  // filled bank from the histogram
  input  logic        start,
  input  logic        start_bank,
  input  logic [3:0]  start_count,
  output logic        idle,
  output logic        initializing,

  // bank access
  output logic        scan_read,
  output logic [7:0]  scan_read_address,
  output logic        scan_write,
  output logic [7:0]  scan_write_address,
  output logic        scan_write_both,
  output logic        scan_select,
  input  logic [15:0] scan_read_data,

  // partition result port
  output logic        result_valid,
  output logic [31:0] result_data,
  input  logic        result_ready
);

  typedef enum logic [2:0] {
    CLEAR_BANKS,
    IDLE,
    SCAN,
    SIGNAL,
    EMIT,
    EMPTY
  } state_t;

  state_t     state;
  logic [7:0] clear_address;
  logic [3:0] count;
  logic [2:0] slot;
  logic [5:0] step;
  logic       output_free;

  assign output_free  = !result_valid || result_ready;
  assign idle         = state == IDLE;
  assign initializing = state == CLEAR_BANKS;

  // ---------------------------------------------------------------------------
  // Sequence: clear both banks after reset or BIST, then one scan of 32
  // bins per loaded slot
  // ---------------------------------------------------------------------------

  logic last_slot;

  assign last_slot = 4'(slot) + 4'd1 == count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= CLEAR_BANKS;
      clear_address <= 8'd0;
      count         <= 4'd0;
      slot          <= 3'd0;
      step          <= 6'd0;
      scan_select   <= 1'b0;
    end else if (clear) begin
      state         <= CLEAR_BANKS;
      clear_address <= 8'd0;
      count         <= 4'd0;
      slot          <= 3'd0;
      step          <= 6'd0;
      scan_select   <= 1'b0;
    end else begin
      case (state)
        CLEAR_BANKS: begin
          clear_address <= clear_address + 8'd1;
          if (clear_address == 8'hff) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            scan_select <= start_bank;
            count       <= start_count;
            slot        <= 3'd0;
            step        <= 6'd0;
            if (start_count == 4'd0) begin
              state <= EMPTY;
            end else begin
              state <= SCAN;
            end
          end
        end
        SCAN: begin
          step <= step + 6'd1;
          if (step == 6'd39) begin
            state <= SIGNAL;
          end
        end
        SIGNAL: begin
          state <= EMIT;
        end
        EMIT: begin
          if (output_free) begin
            step <= 6'd0;
            slot <= slot + 3'd1;
            if (last_slot) begin
              state <= IDLE;
            end else begin
              state <= SCAN;
            end
          end
        end
        default: begin
          if (output_free) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Bins are read at steps 0 to 31 and cleared one step behind the read.
  assign scan_read          = state == SCAN && step < 6'd32;
  assign scan_read_address  = {slot, step[4:0]};
  assign scan_write         = (state == SCAN && step >= 6'd1 && step <= 6'd32) || state == CLEAR_BANKS;
  assign scan_write_address = (state == CLEAR_BANKS) ? clear_address : {slot, 5'(step - 6'd1)};
  assign scan_write_both    = state == CLEAR_BANKS;

  // ---------------------------------------------------------------------------
  // Sliding window: bin j arrives at step j + 2, bins past 31 read as zero.
  // At step n the window holds bin n - 3 in entry 0, and the centre under
  // test is c = n - 5 - d with both sidebands in the window.
  // ---------------------------------------------------------------------------

  logic [15:0] window [11];
  logic        window_enable;
  logic        window_clk;
  logic        push;

  assign push          = state == SCAN && step >= 6'd2;
  assign window_enable = push || (state == IDLE && start) || state == EMIT;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (test_se),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int k = 10; k > 0; k--) begin
      window[k] <= push ? window[k-1] : 16'd0;
    end
    window[0] <= (push && step <= 6'd33) ? scan_read_data : 16'd0;
  end

  logic [3:0]  distance;
  logic [5:0]  centre;
  logic        centre_valid;
  logic [15:0] bin_above;
  logic [15:0] bin_centre;
  logic [15:0] bin_below;
  logic [15:0] band_above;
  logic [15:0] band_below;
  logic [17:0] window_sum;
  logic [16:0] band_sum;

  assign distance     = {2'b00, sideband_distance};
  assign centre       = step - 6'd5 - {4'd0, sideband_distance};
  assign centre_valid = state == SCAN && step >= 6'd3 && centre >= 6'd1 && centre <= 6'd30;

  always_comb begin
    band_above = window[0];
    bin_above  = window[4'd1 + distance];
    bin_centre = window[4'd2 + distance];
    bin_below  = window[4'd3 + distance];
    band_below = window[4'd4 + {distance[2:0], 1'b0}];
  end

  assign window_sum = 18'(bin_below) + 18'(bin_centre) + 18'(bin_above);
  assign band_sum   = 17'(band_below) + 17'(band_above);

  // Sums are registered and compared with the best one cycle later, so the
  // scan runs to step 39 for the last centre at step 38.
  logic        candidate_valid;
  logic        candidate_first;
  logic [17:0] candidate_sum;
  logic [16:0] candidate_band;
  logic [4:0]  candidate_centre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (clear) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= centre_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_first  <= centre == 6'd1;
    candidate_sum    <= window_sum;
    candidate_band   <= band_sum;
    candidate_centre <= centre[4:0];
  end

  // best centre: the first with the largest window sum, with its
  // background of 1.5 times the sideband sum
  logic [17:0] best_sum;
  logic [18:0] best_background;
  logic [4:0]  best_centre;
  logic        best_update;
  logic        best_clk;

  assign best_update = candidate_valid && (candidate_first || candidate_sum > best_sum);

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_update),
    .test_enable (test_se),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_sum        <= candidate_sum;
    best_background <= 19'((20'(candidate_band) * 20'd3) >> 1);
    best_centre     <= candidate_centre;
  end

  // ---------------------------------------------------------------------------
  // Signal: window sum less 1.5 times the sideband sum, at least zero
  // ---------------------------------------------------------------------------

  logic [17:0] signal;
  logic [31:0] word;
  logic        signal_load;
  logic        signal_clk;
  logic [31:0] pending_word;

  assign signal_load = state == SIGNAL;

  assign signal = (19'(best_sum) > best_background) ? 18'(19'(best_sum) - best_background) : 18'd0;
  assign word       = {last_slot, 1'b0, slot, 2'b00, best_centre, 2'b00, signal};

  clock_gate u_signal_gate (
    .clk         (clk),
    .enable      (signal_load),
    .test_enable (test_se),
    .gated_clk   (signal_clk)
  );

  always_ff @(posedge signal_clk) begin
    pending_word <= word;
  end

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------

  logic        load_result;
  logic        result_clk;
  logic [17:0] reported;

  // The threshold is applied here rather than in the signal state, which
  // keeps the subtraction and the comparison in separate cycles.
  assign reported = (pending_word[17:0] < 18'(peak_threshold)) ? 18'd0 : pending_word[17:0];

  assign load_result = output_free && (state == EMIT || state == EMPTY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (clear) begin
      result_valid <= 1'b0;
    end else if (load_result) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load_result),
    .test_enable (test_se),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= (state == EMPTY) ? 32'hc000_0000 : {pending_word[31:18], reported};
  end

endmodule
