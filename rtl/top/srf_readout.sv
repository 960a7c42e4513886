// ============================================================================
// srf_readout.sv    Reaction records from a settled bank pair
// ============================================================================

module srf_readout
  import srf_pkg::*;
  import srf_core_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        run_start,

  // Bank pairs
  input  logic [1:0][2:0]             pair_state,
  input  logic [1:0][LENGTH_BITS-1:0] pair_length,
  input  logic [1:0][LENGTH_BITS-1:0] pair_own,
  input  logic [1:0]                  pair_settled,
  output logic                        readout_start,
  output logic                        readout_end,
  output logic                        readout_pair,

  // Bank reads
  output logic                        read,
  output logic [ENTRY_BITS-1:0]       read_address,
  input  logic [1:0][127:0]           jdata,
  input  logic [1:0][127:0]           react_rdata,

  // Output queue
  input  logic                        readout_allowed,
  input  logic                        drain_ahead,
  output logic                        record_valid,
  output logic [31:0]                 record_index,
  output logic [119:0]                record_force
);

  logic                   pointer;
  logic                   active;
  logic [LENGTH_BITS-1:0] entry;
  logic [LENGTH_BITS-1:0] length;
  logic [READ_LATENCY-1:0] returning;
  logic                   start_now;
  logic                   finish_now;

  assign start_now  = !active && (pair_state[pointer] == PAIR_SETTLING) && pair_settled[pointer];
  assign finish_now = active && (entry == length) && (returning == '0);

  // A drain result reaches the output queue three cycles after it passes
  // the read tap, so a read is held back in that cycle and the two records
  // never arrive together.
  assign read         = active && (entry != length) && readout_allowed && !drain_ahead;
  assign read_address = entry[ENTRY_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer   <= 1'b0;
      active    <= 1'b0;
      entry     <= '0;
      length    <= '0;
      returning <= '0;
    end
    else begin
      returning <= {returning[READ_LATENCY-2:0], read};
      if (run_start)
        pointer <= 1'b0;
      if (start_now) begin
        active <= 1'b1;
        entry  <= pair_own[pointer];
        length <= pair_length[pointer];
      end
      if (read)
        entry <= entry + LENGTH_BITS'(1);
      if (finish_now) begin
        active  <= 1'b0;
        pointer <= ~pointer;
      end
    end
  end

  assign readout_start = start_now;
  assign readout_end   = finish_now;
  assign readout_pair  = pointer;

  // Record from the j entry's index and the reaction sum
  assign record_valid = returning[READ_LATENCY-1];
  assign record_index = jdata[pointer][127:96];
  assign record_force = react_rdata[pointer][119:0];

endmodule
