// ============================================================================
// rtp_pkg.sv : shared parameters of Himlung-RTP
// ============================================================================

package rtp_pkg;

  // size parameter
  parameter int SOLVER_MULTIPLIERS = 4;

  // datapath widths
  parameter int COORD_WIDTH     = 15;
  parameter int VALUE_WIDTH     = 16;
  parameter int TRACKS_PER_PART = 8;
  parameter int PARTITIONS      = 4;
  parameter int TRACKS_PER_EVENT = PARTITIONS * TRACKS_PER_PART;
  parameter int BINS            = 32;
  parameter int HIT_FIFO_DEPTH  = 48;
  parameter int QUEUE_DEPTH     = 256;

  // partition seed bus kinds
  parameter logic [1:0] SEED_TRACK  = 2'd0;
  parameter logic [1:0] SEED_END    = 2'd1;
  parameter logic [1:0] SEED_CONFIG = 2'd2;

endpackage
