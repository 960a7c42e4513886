// ============================================================================
// srf_pkg.sv    Shared sizes, beat kinds and latencies
// ============================================================================

package srf_pkg;

  // Sizes
  localparam int SLOTS        = 4;
  localparam int TILES        = 8;
  localparam int COLUMNS      = 4;
  localparam int GROUP        = TILES * SLOTS;
  localparam int LIST         = 256;
  localparam int SLOT_BITS    = 4;

  // Pair pipeline
  localparam int PIPE_DEPTH   = 27;
  localparam int TILE_LATENCY = PIPE_DEPTH + SLOTS + 1;

  // Broadcast kinds
  localparam logic [2:0] BC_IDLE   = 3'd0;
  localparam logic [2:0] BC_JPART  = 3'd1;
  localparam logic [2:0] BC_ILOAD  = 3'd2;
  localparam logic [2:0] BC_IDRAIN = 3'd3;
  localparam logic [2:0] BC_CONFIG = 3'd4;

  // Result kinds
  localparam logic [1:0] RES_NONE   = 2'd0;
  localparam logic [1:0] RES_REACT  = 2'd1;
  localparam logic [1:0] RES_IFORCE = 2'd2;

  // Force record kinds
  localparam logic [7:0] REC_IFORCE = 8'd1;
  localparam logic [7:0] REC_REACT  = 8'd2;

endpackage
