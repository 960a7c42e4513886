// ============================================================================
// srf_core_pkg.sv    Core delays, queue sizes and shared types
// ============================================================================

package srf_core_pkg;

  import srf_pkg::*;

  // Delays from the beat register. Column c's trunk stage loads 1 + c cycles
  // after it, its chain stage TILE_LATENCY + 1 cycles later, and the final
  // adder adds the low halves of the row sums in its first stage and the
  // high halves in its second.
  localparam int TRUNK_DELAY   = 1;
  localparam int CHAIN_DELAY   = COLUMNS;
  localparam int JOIN_DELAY    = 2;
  localparam int RESULT_DELAY  = TRUNK_DELAY + TILE_LATENCY + CHAIN_DELAY + JOIN_DELAY;
  localparam int READ_LATENCY  = 3;
  localparam int READ_TAP      = RESULT_DELAY - READ_LATENCY;

  // Registers on the way back from the east end to the scheduler
  localparam int RETURN_DELAY  = 2;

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
  localparam int FLIGHT_BITS   = $clog2((RESULT_DELAY + RETURN_DELAY) / SLOTS + 2);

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
