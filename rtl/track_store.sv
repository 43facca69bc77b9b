// ============================================================================
// track_store.sv : double-buffered track words and configuration
// ============================================================================

module track_store
  import rtp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        block,
  input  logic        test_se,

  // seed bus
  input  logic        seed_valid,
  input  logic [1:0]  seed_kind,
  input  logic [2:0]  seed_slot,
  input  logic [1:0]  seed_word,
  input  logic [63:0] seed_data,
  output logic        seed_ready,

  // pair sequencer reads, ahead of seed writes
  input  logic        read_request,
  input  logic [2:0]  read_slot,
  input  logic [1:0]  read_word,
  output logic [63:0] read_data,
  output logic [3:0]  read_count,
  input  logic        read_flip,
  input  logic        pipeline_idle,

  // configuration
  output logic        config_wait,
  output logic [14:0] mirror_cx,
  output logic [14:0] mirror_cy,
  output logic [14:0] mirror_scale,
  output logic [15:0] peak_threshold,
  output logic [1:0]  sideband_distance,

  // BIST
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail
);

  // ---------------------------------------------------------------------------
  // Holding register
  // ---------------------------------------------------------------------------

  logic        hold_valid;
  logic [1:0]  hold_kind;
  logic [2:0]  hold_slot;
  logic [1:0]  hold_word;
  logic [63:0] hold_data;
  logic        hold_clk;
  logic        accept;
  logic        hold_done;
  logic        track_write;
  logic        config_take;

  assign accept      = seed_valid & seed_ready;
  assign track_write = hold_valid && hold_kind == SEED_TRACK && !read_request;
  assign hold_done   = hold_valid && (hold_kind == SEED_TRACK   ? !read_request :
                                       hold_kind == SEED_CONFIG ? config_take : 1'b1);

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_se),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_kind <= seed_kind;
    hold_slot <= seed_slot;
    hold_word <= seed_word;
    hold_data <= seed_data;
  end

  // ---------------------------------------------------------------------------
  // Halves: write half flips on end of seeds, read half on the hit end of event
  // ---------------------------------------------------------------------------

  logic       write_half;
  logic       read_half;
  logic [1:0] half_full;
  logic [3:0] half_count [2];
  logic       end_of_seeds;
  logic       write_half_next;
  logic [1:0] half_full_next;
  logic       hold_valid_next;

  assign end_of_seeds    = hold_valid && hold_kind == SEED_END;
  assign write_half_next = write_half ^ end_of_seeds;
  assign hold_valid_next = accept | (hold_valid & ~hold_done);

  always_comb begin
    half_full_next = half_full;
    if (read_flip) begin
      half_full_next[read_half] = 1'b0;
    end
    if (end_of_seeds) begin
      half_full_next[write_half] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid    <= 1'b0;
      write_half    <= 1'b0;
      read_half     <= 1'b0;
      half_full     <= 2'b00;
      half_count[0] <= 4'd0;
      half_count[1] <= 4'd0;
      seed_ready    <= 1'b0;
    end else if (clear) begin
      hold_valid    <= 1'b0;
      write_half    <= 1'b0;
      read_half     <= 1'b0;
      half_full     <= 2'b00;
      half_count[0] <= 4'd0;
      half_count[1] <= 4'd0;
      seed_ready    <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      write_half <= write_half_next;
      read_half  <= read_half ^ read_flip;
      half_full  <= half_full_next;
      if (end_of_seeds) begin
        half_count[write_half] <= hold_data[3:0];
      end
      seed_ready <= !block && !hold_valid_next && !half_full_next[write_half_next];
    end
  end

  assign read_count = half_count[read_half];

  // ---------------------------------------------------------------------------
  // Configuration, kept through BIST
  // ---------------------------------------------------------------------------

  // A configuration word is held as the next one, for the event that will be
  // written into the write half of its arrival.  It becomes the active word
  // once that event is the read event and the event before it has left the
  // solver and the peak finder, and until then the pair sequencer waits.  A
  // second word waits in the holding register.  BIST discards the events, so
  // the newest word becomes active at once.
  logic        next_valid;
  logic        next_half;
  logic [62:0] next_word;
  logic        next_clk;
  logic        config_apply;
  logic        config_load;
  logic        config_clk;
  logic [62:0] config_word;

  assign config_wait  = next_valid && read_half == next_half;
  assign config_apply = next_valid && (clear || (config_wait && pipeline_idle));
  assign config_take  = hold_valid && hold_kind == SEED_CONFIG && (!next_valid || config_apply);
  assign config_load  = config_apply || (clear && config_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_half  <= 1'b0;
    end else if (clear) begin
      next_valid <= 1'b0;
      next_half  <= 1'b0;
    end else if (config_take) begin
      next_valid <= 1'b1;
      next_half  <= write_half;
    end else if (config_apply) begin
      next_valid <= 1'b0;
    end
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (config_take),
    .test_enable (test_se),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_word <= hold_data[62:0];
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (test_se),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_word <= (clear && config_take) ? hold_data[62:0] : next_word;
  end

  assign mirror_cx         = config_word[14:0];
  assign mirror_cy         = config_word[29:15];
  assign mirror_scale      = config_word[44:30];
  assign peak_threshold    = config_word[60:45];
  assign sideband_distance = config_word[62:61];

  // ---------------------------------------------------------------------------
  // Track memory, address {half, slot, word}
  // ---------------------------------------------------------------------------

  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic        bist_enable;
  logic        bist_port_enable;
  logic        bist_write;
  logic [5:0]  bist_address;
  logic [63:0] bist_write_data;

  assign memory_enable  = (read_request | track_write) & ~bist_busy;
  assign memory_write   = !read_request;
  assign memory_address = read_request ? {read_half, read_slot, read_word} : {write_half, hold_slot, hold_word};

  sram_1p_64x64 u_memory (
    .clk              (clk),
    .test_se          (test_se),
    .enable           (memory_enable),
    .write            (memory_write),
    .address          (memory_address),
    .write_data       (hold_data),
    .read_data        (read_data),
    .bist_enable      (bist_enable),
    .bist_port_enable (bist_port_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_write_data  (bist_write_data)
  );

  mbist_march #(
    .ADDRESS_WIDTH (6),
    .DATA_WIDTH    (64),
    .TWO_PORT      (1'b0)
  ) u_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .bist_enable  (bist_enable),
    .a_enable     (bist_port_enable),
    .a_write      (bist_write),
    .a_address    (bist_address),
    .a_write_data (bist_write_data),
    .a_read_data  (read_data),
    .b_enable     (),
    .b_write      (),
    .b_address    (),
    .b_write_data (),
    .b_read_data  (64'd0)
  );

endmodule
