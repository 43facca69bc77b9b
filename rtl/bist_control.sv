// ============================================================================
// bist_control.sv : BIST sequencing and datapath reinitialization
// ============================================================================

module bist_control (
  input  logic       clk,
  input  logic       rst_n,

  // request level from the ring node
  input  logic       bist_request,

  // March controllers of the queue SRAMs and the partitions
  output logic       queue_start,
  output logic [3:0] partition_start,
  input  logic [1:0] queue_done,
  input  logic [1:0] queue_fail,
  input  logic       queue_busy,
  input  logic [3:0] partition_done,
  input  logic [3:0] partition_fail,

  // datapath held in its reset state
  output logic       flush,

  // status towards the ring node
  output logic       bist_busy,
  output logic       bist_done,
  output logic [5:0] bist_fail_map
);

  localparam logic [1:0] BIST_IDLE    = 2'd0;
  localparam logic [1:0] BIST_RUN     = 2'd1;
  localparam logic [1:0] BIST_FINISH  = 2'd2;
  localparam logic [1:0] BIST_RELEASE = 2'd3;

  // cycles after the March controllers let go before traffic resumes
  localparam int RELEASE_CYCLES = 4;

  logic       request_sync;
  logic       armed;
  logic [1:0] state;
  logic [2:0] release_count;
  logic       all_done;
  logic       bist_start;
  logic       start_spine;
  logic       start_west;
  logic       start_east;

  // The synchronizer comes out of reset showing a request, so a request that
  // is still high from before the reset never looks like a fresh low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bist_request),
    .data_out (request_sync)
  );

  assign all_done = (&queue_done) & (&partition_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      state         <= BIST_IDLE;
      bist_start    <= 1'b0;
      bist_busy     <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail_map <= 6'd0;
      release_count <= 3'd0;
    end else begin
      // a request still high from before the reset is not a start
      if (!request_sync) begin
        armed <= 1'b1;
      end

      case (state)
        BIST_IDLE: begin
          if (armed && request_sync) begin
            state         <= BIST_RUN;
            bist_start    <= 1'b1;
            bist_busy     <= 1'b1;
            bist_fail_map <= 6'd0;
          end
        end
        BIST_RUN: begin
          if (!request_sync) begin
            state      <= BIST_RELEASE;
            bist_start <= 1'b0;
            bist_busy  <= 1'b0;
          end else if (all_done) begin
            state         <= BIST_FINISH;
            bist_fail_map <= {partition_fail, queue_fail};
          end
        end
        BIST_FINISH: begin
          // done follows the fail map by a cycle so the ring never sees
          // done with a stale map
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          if (!request_sync) begin
            state      <= BIST_RELEASE;
            bist_start <= 1'b0;
            bist_done  <= 1'b0;
          end
        end
        default: begin
          if (queue_busy) begin
            release_count <= 3'd0;
          end else if (release_count == 3'(RELEASE_CYCLES)) begin
            state         <= BIST_IDLE;
            release_count <= 3'd0;
          end else begin
            release_count <= release_count + 3'd1;
          end
        end
      endcase
    end
  end

  assign flush = state != BIST_IDLE;

  // ------------------------------------------------------------------------
  // Start distribution
  // ------------------------------------------------------------------------

  // The start crosses the die in three added register stages: one on the
  // way to the spine and one at each partition column. Equal column stages
  // would be merged in synthesis, so the east column is fed from the west
  // one and starts a cycle later. The queue controllers start with the west
  // column, and the release count covers the east column's extra cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_spine <= 1'b0;
      start_west  <= 1'b0;
      start_east  <= 1'b0;
    end else begin
      start_spine <= bist_start;
      start_west  <= start_spine;
      start_east  <= start_west;
    end
  end

  assign queue_start     = start_west;
  assign partition_start = {start_east, start_west, start_east, start_west};

endmodule
