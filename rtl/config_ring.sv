// ============================================================================
// config_ring.sv : configuration ring node on ring_clk
// ============================================================================

module config_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_se,

  // ring
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,

  // configuration handshake towards the core
  output logic        config_request,
  output logic [62:0] config_offer,
  input  logic        config_ack,
  input  logic        needs_config,

  // BIST request and status
  output logic        bist_request,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [5:0]  bist_fail_map
);

  localparam logic [1:0] HANDSHAKE_IDLE    = 2'd0;
  localparam logic [1:0] HANDSHAKE_REQUEST = 2'd1;
  localparam logic [1:0] HANDSHAKE_RELEASE = 2'd2;
  localparam logic [1:0] HANDSHAKE_SETTLE  = 2'd3;

  logic [71:0] shift;
  logic [62:0] update_config;
  logic        update_valid;
  logic        update;
  logic        update_seen;
  logic        loaded;
  logic [1:0]  handshake;
  logic        raise;
  logic [13:0] capture;
  logic        ack_sync;
  logic        needs_sync;
  logic [7:0]  status_sync;
  logic        update_clk;
  logic        offer_clk;

  // ------------------------------------------------------------------------
  // Core status into ring_clk
  // ------------------------------------------------------------------------

  sync_2ff u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (config_ack),
    .data_out (ack_sync)
  );

  sync_2ff u_needs_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (needs_config),
    .data_out (needs_sync)
  );

  for (genvar i = 0; i < 8; i++) begin : gen_status_sync
    logic status_in;

    if (i == 0) begin : gen_busy
      assign status_in = bist_busy;
    end else if (i == 1) begin : gen_done
      assign status_in = bist_done;
    end else begin : gen_fail
      assign status_in = bist_fail_map[i-2];
    end

    sync_2ff u_status_sync (
      .clk      (ring_clk),
      .rst_n    (ring_rst_n),
      .data_in  (status_in),
      .data_out (status_sync[i])
    );
  end

  // ------------------------------------------------------------------------
  // Shift register and update register
  // ------------------------------------------------------------------------

  // A frame with bit 66 set only reads the status.  It gives no update, so
  // U keeps its word and no configuration handshake is started.
  // An update clears configuration loaded on the edge that loads S, so the
  // capture shows it cleared already.
  assign capture = {status_sync[7:2], 4'd0, |status_sync[7:2], status_sync[1], status_sync[0], loaded & ~update};
  assign update  = ~ring_in_frame & ring_out_frame & ~shift[66];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift          <= 72'd0;
      ring_out       <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out       <= shift[71:64];
      ring_out_frame <= ring_in_frame;
      if (ring_in_frame) begin
        shift <= {shift[63:0], ring_in};
      end else begin
        shift <= {58'd0, capture};
      end
    end
  end

  // bit 63 of the configuration word is unused
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      update_valid <= 1'b0;
      bist_request <= 1'b0;
    end else if (update) begin
      update_valid <= shift[64];
      bist_request <= shift[65];
    end
  end

  clock_gate u_update_gate (
    .clk         (ring_clk),
    .enable      (update),
    .test_enable (test_se),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_config <= shift[62:0];
  end

  // ------------------------------------------------------------------------
  // Configuration handshake, ring side
  // ------------------------------------------------------------------------

  // The offer is a copy of the update register taken when the request
  // rises, so a frame arriving during the handshake cannot disturb it.
  assign raise = (handshake == HANDSHAKE_IDLE) & update_valid & (update_seen | needs_sync) & ~ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      handshake      <= HANDSHAKE_IDLE;
      config_request <= 1'b0;
      update_seen    <= 1'b0;
      loaded         <= 1'b0;
    end else begin
      if (update) begin
        update_seen <= 1'b1;
      end else if (raise) begin
        update_seen <= 1'b0;
      end

      case (handshake)
        HANDSHAKE_IDLE: begin
          if (raise) begin
            config_request <= 1'b1;
            handshake      <= HANDSHAKE_REQUEST;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (ack_sync) begin
            config_request <= 1'b0;
            handshake      <= HANDSHAKE_RELEASE;
          end
        end
        HANDSHAKE_RELEASE: begin
          if (!ack_sync) begin
            handshake <= HANDSHAKE_SETTLE;
          end
        end
        default: begin
          handshake <= HANDSHAKE_IDLE;
        end
      endcase

      // The core drops ack and needs_config on the same edge, so the status
      // is sampled one cycle after the ack is seen low.
      if (update || raise || needs_sync) begin
        loaded <= 1'b0;
      end else if (handshake == HANDSHAKE_SETTLE) begin
        loaded <= ~update_seen;
      end
    end
  end

  clock_gate u_offer_gate (
    .clk         (ring_clk),
    .enable      (raise),
    .test_enable (test_se),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    config_offer <= update_config;
  end

endmodule
