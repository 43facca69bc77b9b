// ============================================================================
// seed_loader.sv : seed port framing and partition loading
// ============================================================================

module seed_loader
  import rtp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_se,
  input  logic             clear,
  input  logic             enable,

  // north port
  input  logic             seed_valid,
  input  logic [63:0]      seed_data,
  output logic             seed_ready,

  // configuration from the ring handshake
  input  logic             config_pending,
  input  logic [62:0]      config_word,
  output logic             config_sent,

  // window filter banks
  input  logic             load_bank_free,
  input  logic [1:0]       idle_banks,
  output logic             load_start,
  output logic             box_write,
  output logic [4:0]       box_index,
  output logic [59:0]      box_data,
  output logic             load_close,
  output logic             close_delivered,

  // partition seed ports (shared data, one valid each)
  output logic [3:0]       part_valid,
  output logic [1:0]       part_kind,
  output logic [2:0]       part_slot,
  output logic [1:0]       part_word,
  output logic [63:0]      part_data,
  input  logic [3:0]       part_ready
);

  localparam logic [1:0] WORD_KIND_TRACK = 2'd0;
  localparam logic [1:0] WORD_KIND_EMPTY = 2'd1;

  logic        head_valid;
  logic [63:0] head;
  logic        head_take;
  logic        accept;
  logic [1:0]  word_kind;
  logic        last_flag;

  logic [1:0]  record_word;
  logic        skip_record;
  logic        record_last;
  logic        record_flagged;
  logic        discard_event;
  logic        in_event;
  logic [5:0]  track_count;
  logic        closing;
  logic [1:0]  close_index;
  logic        config_sending;
  logic        configured;

  logic        seed_push;
  logic        push_track;
  logic        push_empty;
  logic        push_begins;
  logic [1:0]  port_word;
  logic        port_in_event;
  logic        port_discard;
  logic        port_skip;
  logic        port_last;
  logic        port_flagged;
  logic [5:0]  port_count;
  logic        port_boundary;
  logic [1:0]  port_word_next;
  logic        port_in_event_next;
  logic        port_discard_next;
  logic        port_boundary_next;
  logic [1:0]  begun_waiting;
  logic [1:0]  free_banks;
  logic        bank_for_next;
  logic        config_waits;

  logic        at_boundary;
  logic        config_go;
  logic        emit_track;
  logic        emit_end;
  logic        fill_track;
  logic        start_close;
  logic [6:0]  close_count;

  logic        loader_valid;
  logic [3:0]  loader_target;
  logic [1:0]  loader_kind;
  logic [2:0]  loader_slot;
  logic [1:0]  loader_word;
  logic [63:0] loader_data;
  logic        loader_closes;
  logic        loader_room;
  logic        loader_fill;
  logic        loader_move;
  logic [3:0]  fill_target;
  logic [1:0]  fill_kind;
  logic [2:0]  fill_slot;
  logic [1:0]  fill_word;
  logic [63:0] fill_data;
  logic        loader_clk;

  logic        spine_busy;
  logic        spine_done;
  logic        spine_closes;
  logic        spine_clk;

  // ------------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------------

  // The port stops at its own event boundary, ahead of the two words that
  // the register may hold, while no filter bank is left for another event or
  // while a committed configuration waits to be sent.
  assign accept = enable & configured & ~(port_boundary_next & (config_waits | ~bank_for_next));

  skid_buffer #(
    .WIDTH (64)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_se   (test_se),
    .clear     (clear),
    .accept    (accept),
    .in_valid  (seed_valid),
    .in_data   (seed_data),
    .in_ready  (seed_ready),
    .out_valid (head_valid),
    .out_data  (head),
    .out_ready (head_take)
  );

  assign word_kind = head[63:62];
  assign last_flag = head[61];

  // ------------------------------------------------------------------------
  // Framing at the port
  // ------------------------------------------------------------------------

  // Words are framed as they are taken, with the rules of the framing
  // below, so that an event counts as begun once its first word is taken.
  assign seed_push   = seed_valid & seed_ready;
  assign push_track  = seed_push & (port_word == 2'd0) & (seed_data[63:62] == WORD_KIND_TRACK);
  assign push_empty  = seed_push & (port_word == 2'd0) & (seed_data[63:62] == WORD_KIND_EMPTY);
  assign push_begins = (push_track | push_empty) & port_boundary;

  assign port_boundary = (port_word == 2'd0) & ~port_in_event & ~port_discard;

  always_comb begin
    port_word_next     = port_word;
    port_in_event_next = port_in_event;
    port_discard_next  = port_discard;
    if (push_track) begin
      port_word_next = 2'd1;
      if (port_discard) begin
        port_discard_next = ~seed_data[61];
      end else begin
        port_in_event_next = 1'b1;
      end
    end
    if (seed_push && port_word == 2'd1) begin
      port_word_next = 2'd2;
    end
    if (seed_push && port_word == 2'd2) begin
      port_word_next = 2'd0;
      if (!port_skip && port_last) begin
        port_in_event_next = 1'b0;
        port_discard_next  = ~port_flagged;
      end
    end
  end

  assign port_boundary_next = (port_word_next == 2'd0) & ~port_in_event_next & ~port_discard_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_word     <= 2'd0;
      port_in_event <= 1'b0;
      port_discard  <= 1'b0;
      port_skip     <= 1'b0;
      port_last     <= 1'b0;
      port_flagged  <= 1'b0;
      port_count    <= 6'd0;
      begun_waiting <= 2'd0;
    end else if (clear) begin
      port_word     <= 2'd0;
      port_in_event <= 1'b0;
      port_discard  <= 1'b0;
      port_skip     <= 1'b0;
      port_last     <= 1'b0;
      port_flagged  <= 1'b0;
      port_count    <= 6'd0;
      begun_waiting <= 2'd0;
    end else begin
      port_word     <= port_word_next;
      port_in_event <= port_in_event_next;
      port_discard  <= port_discard_next;
      if (push_track) begin
        port_skip <= port_discard;
        if (!port_discard) begin
          port_last    <= seed_data[61] | (port_count == 6'd31);
          port_flagged <= seed_data[61];
        end
      end
      if (seed_push && port_word == 2'd2 && !port_skip) begin
        port_count <= port_last ? 6'd0 : port_count + 6'd1;
      end
      begun_waiting <= begun_waiting + {1'b0, push_begins} - {1'b0, load_start};
    end
  end

  // Each event begun at the port takes a filter bank when the framing
  // starts it, so a further event is taken only while a bank is left over.
  assign free_banks    = {1'b0, idle_banks[0]} + {1'b0, idle_banks[1]};
  assign bank_for_next = free_banks > (begun_waiting + {1'b0, push_begins});

  // ------------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------------

  // A committed configuration goes to the partitions behind every event
  // begun at the port, once the framing has taken the last of their words.
  assign at_boundary  = (record_word == 2'd0) & ~in_event & ~discard_event & ~closing;
  assign config_go    = config_pending & ~config_sending & at_boundary & ~head_valid & loader_room;
  assign config_waits = config_pending & ~config_sending & ~config_go;

  always_comb begin
    head_take   = 1'b0;
    load_start  = 1'b0;
    box_write   = 1'b0;
    start_close = 1'b0;
    emit_track  = 1'b0;
    if (head_valid && !closing) begin
      if (record_word == 2'd0) begin
        if (word_kind == WORD_KIND_TRACK) begin
          if (discard_event) begin
            head_take = 1'b1;
          end else if (in_event || load_bank_free) begin
            head_take  = 1'b1;
            load_start = ~in_event;
            box_write  = 1'b1;
          end
        end else if (word_kind == WORD_KIND_EMPTY) begin
          if (in_event || discard_event) begin
            head_take = 1'b1;
          end else if (load_bank_free) begin
            head_take   = 1'b1;
            load_start  = 1'b1;
            start_close = 1'b1;
          end
        end else begin
          head_take = 1'b1;
        end
      end else if (skip_record) begin
        head_take = 1'b1;
      end else if (loader_room) begin
        head_take  = 1'b1;
        emit_track = 1'b1;
      end
    end
  end

  assign emit_end   = closing & loader_room;
  assign load_close = emit_end & (close_index == 2'd3);
  assign box_index  = track_count[4:0];
  assign box_data   = head[59:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_word    <= 2'd0;
      skip_record    <= 1'b0;
      record_last    <= 1'b0;
      record_flagged <= 1'b0;
      discard_event  <= 1'b0;
      in_event       <= 1'b0;
      track_count    <= 6'd0;
      closing        <= 1'b0;
      close_index    <= 2'd0;
    end else if (clear) begin
      record_word    <= 2'd0;
      skip_record    <= 1'b0;
      record_last    <= 1'b0;
      record_flagged <= 1'b0;
      discard_event  <= 1'b0;
      in_event       <= 1'b0;
      track_count    <= 6'd0;
      closing        <= 1'b0;
      close_index    <= 2'd0;
    end else begin
      // word 0 of a track record
      if (head_take && record_word == 2'd0 && word_kind == WORD_KIND_TRACK) begin
        record_word <= 2'd1;
        skip_record <= discard_event;
        if (discard_event) begin
          discard_event <= ~last_flag;
        end else begin
          in_event       <= 1'b1;
          record_last    <= last_flag | (track_count == 6'd31);
          record_flagged <= last_flag;
        end
      end

      // words 1 and 2
      if (head_take && record_word == 2'd1) begin
        record_word <= 2'd2;
      end
      if (head_take && record_word == 2'd2) begin
        record_word <= 2'd0;
        if (!skip_record) begin
          track_count <= track_count + 6'd1;
          if (record_last) begin
            closing       <= 1'b1;
            close_index   <= 2'd0;
            discard_event <= ~record_flagged;
          end
        end
      end

      // empty-event marker
      if (start_close) begin
        in_event    <= 1'b1;
        closing     <= 1'b1;
        close_index <= 2'd0;
      end

      // end-of-seeds words, one partition at a time
      if (emit_end) begin
        close_index <= close_index + 2'd1;
        if (close_index == 2'd3) begin
          closing     <= 1'b0;
          in_event    <= 1'b0;
          track_count <= 6'd0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (config_sent) begin
      configured <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_sending <= 1'b0;
    end else if (clear) begin
      config_sending <= 1'b0;
    end else if (config_go) begin
      config_sending <= 1'b1;
    end else if (config_sent) begin
      config_sending <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Loader register
  // ------------------------------------------------------------------------

  // tracks of an event go round the partitions, track i to partition i mod 4
  assign close_count = {1'b0, track_count} + 7'd3 - {5'd0, close_index};
  assign loader_fill = emit_track | emit_end | config_go;

  // The fill data are chosen without the loader's room, which depends on the
  // partitions' ready at the far end of the spine. The room only enables the
  // load.
  assign fill_track = head_valid & ~closing & (record_word != 2'd0) & ~skip_record;

  always_comb begin
    fill_target = 4'b1111;
    fill_kind   = SEED_CONFIG;
    fill_slot   = 3'd0;
    fill_word   = 2'd0;
    fill_data   = {1'b0, config_word};
    if (fill_track) begin
      fill_target = 4'b0001 << track_count[1:0];
      fill_kind   = SEED_TRACK;
      fill_slot   = track_count[4:2];
      fill_word   = record_word;
      fill_data   = head;
    end else if (closing) begin
      fill_target = 4'b0001 << close_index;
      fill_kind   = SEED_END;
      fill_data   = {59'd0, close_count[6:2]};
    end
  end

  assign loader_move = loader_valid & (~spine_busy | spine_done);
  assign loader_room = ~loader_valid | loader_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loader_valid  <= 1'b0;
      loader_target <= 4'd0;
    end else if (clear) begin
      loader_valid  <= 1'b0;
      loader_target <= 4'd0;
    end else if (loader_fill) begin
      loader_valid  <= 1'b1;
      loader_target <= fill_target;
    end else if (loader_move) begin
      loader_valid  <= 1'b0;
    end
  end

  clock_gate u_loader_gate (
    .clk         (clk),
    .enable      (loader_fill),
    .test_enable (test_se),
    .gated_clk   (loader_clk)
  );

  always_ff @(posedge loader_clk) begin
    loader_kind   <= fill_kind;
    loader_slot   <= fill_slot;
    loader_word   <= fill_word;
    loader_data   <= fill_data;
    loader_closes <= closing & (close_index == 2'd3);
  end

  // ------------------------------------------------------------------------
  // Spine register
  // ------------------------------------------------------------------------

  assign spine_busy      = |part_valid;
  assign spine_done      = spine_busy & ((part_valid & ~part_ready) == 4'd0);
  assign close_delivered = spine_done & spine_closes;
  assign config_sent     = spine_done & (part_kind == SEED_CONFIG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 4'd0;
    end else if (clear) begin
      part_valid <= 4'd0;
    end else if (loader_move) begin
      part_valid <= loader_target;
    end else begin
      part_valid <= part_valid & ~part_ready;
    end
  end

  clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (loader_move),
    .test_enable (test_se),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    part_kind    <= loader_kind;
    part_slot    <= loader_slot;
    part_word    <= loader_word;
    part_data    <= loader_data;
    spine_closes <= loader_closes;
  end

endmodule
