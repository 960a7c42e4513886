// ============================================================================
// srf_rmw.sv    Read-modify-write of the reaction banks
// ============================================================================

module srf_rmw
  import srf_pkg::*;
  import srf_core_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Reaction updates, three cycles ahead and at the result
  input  logic                       ahead_valid,
  input  logic                       ahead_pair,
  input  logic [ENTRY_BITS-1:0]      ahead_address,
  input  logic                       ahead_first_pass,
  input  logic                       done_valid,
  input  logic                       done_pair,
  input  logic [ENTRY_BITS-1:0]      done_address,
  input  logic                       done_first_pass,
  input  logic                       done_last_pass,

  // Reduced reaction
  input  logic [119:0]               sum,

  // Reaction banks
  input  logic [1:0][127:0]          react_rdata,
  output logic                       read,
  output logic                       read_pair,
  output logic [ENTRY_BITS-1:0]      read_address,
  output logic                       write,
  output logic                       write_pair,
  output logic [ENTRY_BITS-1:0]      write_address,
  output logic [119:0]               write_data,

  // Update retired
  output logic                       retire,
  output logic                       retire_last,
  output logic                       retire_pair
);

  logic [119:0] previous;

  // Read for a later pass over the list
  assign read         = ahead_valid && !ahead_first_pass;
  assign read_pair    = ahead_pair;
  assign read_address = ahead_address;

  // Add and write; the first pass writes without reading
  assign previous = react_rdata[done_pair][119:0];

  for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
    assign write_data[axis*40 +: 40] = done_first_pass ? sum[axis*40 +: 40] : sum[axis*40 +: 40] + previous[axis*40 +: 40];
  end

  assign write         = done_valid;
  assign write_pair    = done_pair;
  assign write_address = done_address;

  assign retire      = write;
  assign retire_last = write && done_last_pass;
  assign retire_pair = write_pair;

  // No forwarding path is built. Results reach this unit at least SLOTS
  // cycles apart (at least 4) and an entry returns only after its whole list,
  // so the next read of an entry comes at least one cycle after its write is
  // presented, and the wrapper's input register orders the write first.
  property no_stale_read;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      write |-> !($past(read, 1) && $past(read_pair, 1) == write_pair && $past(read_address, 1) == write_address)
             && !($past(read, 2) && $past(read_pair, 2) == write_pair && $past(read_address, 2) == write_address);
  endproperty

  property one_access;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      !(read && write && read_pair == write_pair);
  endproperty

  assert property (no_stale_read)
    else $error("reaction entry read inside the read-modify-write window");

  assert property (one_access)
    else $error("reaction bank read and written in one cycle");

endmodule
