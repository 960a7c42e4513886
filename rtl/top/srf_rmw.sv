// ============================================================================
// srf_rmw.sv    Read-modify-write of the reaction banks
// ============================================================================

module srf_rmw
  import srf_pkg::*;
  import srf_core_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Write-back entries, three cycles ahead and at the result
  input  logic                       ahead_valid,
  input  writeback_t                 ahead,
  input  logic                       done_valid,
  input  writeback_t                 done,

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
  output logic                       retire_pair
);

  logic [119:0] previous;

  // Read for a later pass over the list
  assign read         = ahead_valid && !ahead.drain && !ahead.first_pass;
  assign read_pair    = ahead.select;
  assign read_address = ahead.address;

  // Add and write; the first pass writes without reading
  assign previous = react_rdata[done.select][119:0];

  for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
    assign write_data[axis*40 +: 40] = done.first_pass ? sum[axis*40 +: 40] : sum[axis*40 +: 40] + previous[axis*40 +: 40];
  end

  assign write         = done_valid && !done.drain;
  assign write_pair    = done.select;
  assign write_address = done.address;

  assign retire      = write;
  assign retire_pair = write_pair;

  // No forwarding path is built. Results of one pass reach this unit at least
  // SLOTS (at least 4) cycles apart, and an entry comes back only after its
  // whole list, so a read of the same entry is presented no earlier than the
  // cycle after its write, which the wrapper then orders ahead of it.
`ifndef SYNTHESIS
  property no_stale_read;
    @(posedge clk) disable iff (!rst_n)
      write |-> !($past(read, 1) && $past(read_pair, 1) == write_pair && $past(read_address, 1) == write_address)
             && !($past(read, 2) && $past(read_pair, 2) == write_pair && $past(read_address, 2) == write_address);
  endproperty

  property one_access;
    @(posedge clk) disable iff (!rst_n)
      !(read && write && read_pair == write_pair);
  endproperty

  assert property (no_stale_read)
    else $error("reaction entry read inside the read-modify-write window");

  assert property (one_access)
    else $error("reaction bank read and written in one cycle");
`endif

endmodule
