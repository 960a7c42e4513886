// ============================================================================
// srf_rmw.sv    Read-modify-write of the reaction banks
// ============================================================================

module srf_rmw
  import srf_pkg::*;
  import srf_core_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Write-back fields one cycle before the read and before the result
  input  logic                       ahead_valid,
  input  logic                       ahead_drain,
  input  logic                       ahead_first_pass,
  input  logic                       ahead_pair,
  input  logic [ENTRY_BITS-1:0]      ahead_address,
  input  logic                       done_valid,
  input  logic                       done_drain,
  input  logic                       done_first_pass,
  input  logic                       done_last_pass,
  input  logic                       done_pair,
  input  logic [ENTRY_BITS-1:0]      done_address,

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
  output logic [1:0][119:0]          write_data,

  // Update retired
  output logic                       retire,
  output logic                       retire_last,
  output logic                       retire_pair
);

  logic last_pass;

  // The write-back line may stand anywhere between the scheduler and this
  // unit, so this unit loads its own copy of the fields from the stage
  // before and no logic sits in front of that long hop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read  <= 1'b0;
      write <= 1'b0;
    end
    else begin
      read  <= ahead_valid && !ahead_drain && !ahead_first_pass;
      write <= done_valid && !done_drain;
    end
  end

  always_ff @(posedge clk) begin
    read_pair     <= ahead_pair;
    read_address  <= ahead_address;
    write_pair    <= done_pair;
    write_address <= done_address;
    last_pass     <= done_last_pass;
  end

  // Add and write; the first pass writes without reading. Each bank has its
  // own adders on its own read data, so no bank select drives a multiplexer
  // in front of them, and each adder has its own copy of the first-pass flag,
  // which then drives 40 bits.
  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
      logic        keep;
      logic [39:0] previous;

      always_ff @(posedge clk) begin
        keep <= !done_first_pass;
      end

      assign previous = react_rdata[pair][axis*40 +: 40] & {40{keep}};

      assign write_data[pair][axis*40 +: 40] = sum[axis*40 +: 40] + previous;
    end
  end

  assign retire      = write;
  assign retire_last = write && last_pass;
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
