// ============================================================================
// srf_core_pkg.sv    Core delays, queue sizes and shared types
// ============================================================================

package srf_core_pkg;

  import srf_pkg::*;

  // Delays
  localparam int READ_LATENCY = 3;
  localparam int RESULT_DELAY = TILE_LATENCY + COLUMNS + 2;
  localparam int READ_TAP     = RESULT_DELAY - READ_LATENCY;

  // Sizes
  localparam int NEIGHBOURS    = 14;
  localparam int ENTRY_BITS    = $clog2(LIST);
  localparam int LENGTH_BITS   = $clog2(LIST + 1);
  localparam int POSITION_BITS = $clog2(GROUP);
  localparam int SIZE_BITS     = $clog2(GROUP + 1);
  localparam int GAP_BITS      = $clog2(SLOTS + 1);
  localparam int LOAD_DEPTH    = 4;
  localparam int QUEUE_PLACES  = 8;
  localparam int PLACE_BITS    = $clog2(QUEUE_PLACES + 1);
  localparam int FLIGHT_BITS   = 6;

  // Request kinds
  localparam logic [1:0] REQUEST_PROBE = 2'd0;
  localparam logic [1:0] REQUEST_GROUP = 2'd1;
  localparam logic [1:0] REQUEST_LIST  = 2'd2;

  // Bank pair states
  localparam logic [2:0] PAIR_FREE     = 3'd0;
  localparam logic [2:0] PAIR_FILLING  = 3'd1;
  localparam logic [2:0] PAIR_READY    = 3'd2;
  localparam logic [2:0] PAIR_PASSING  = 3'd3;
  localparam logic [2:0] PAIR_SETTLING = 3'd4;

  // Write-back entry
  typedef struct packed {
    logic                  drain;
    logic                  select;
    logic [ENTRY_BITS-1:0] address;
    logic                  first_pass;
    logic                  last_pass;
    logic                  last;
  } writeback_t;

endpackage
