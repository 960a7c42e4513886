// ============================================================================
// srf_readout.sv    Reaction records behind the last pass of a list
// ============================================================================

module srf_readout
  import srf_pkg::*;
  import srf_core_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        run_start,

  // Bank pairs
  input  logic [1:0][2:0]             pair_state,
  input  logic [1:0][LENGTH_BITS-1:0] pair_length,
  input  logic [1:0][LENGTH_BITS-1:0] pair_own,
  input  logic [1:0][LENGTH_BITS-1:0] pair_written,
  input  logic [1:0]                  pair_settled,
  output logic                        readout_end,
  output logic                        readout_pair,

  // Other users of the banks in this cycle
  input  logic                        jread,
  input  logic                        jread_pair,
  input  logic                        rmw_read,
  input  logic                        rmw_read_pair,
  input  logic                        rmw_write,
  input  logic                        rmw_write_pair,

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

  logic                    pointer;
  logic                    active;
  logic [LENGTH_BITS-1:0]  entry;
  logic [LENGTH_BITS-1:0]  length;
  logic [LENGTH_BITS-1:0]  final_entries;
  logic [READ_LATENCY-1:0] returning;
  logic                    listed;
  logic                    start_now;
  logic                    entry_final;
  logic                    ports_free;
  logic                    finish_now;

  // A pair is taken in allocation order as soon as its list is complete
  assign listed    = (pair_state[pointer] == PAIR_READY) || (pair_state[pointer] == PAIR_PASSING) || (pair_state[pointer] == PAIR_SETTLING);
  assign start_now = !active && listed;

  // An entry is read once the last pass over the list has written it. The
  // last pass updates the entries after the own ones in order, so the count
  // of its writes tells how far the readout may go.
  assign final_entries = pair_own[pointer] + pair_written[pointer];
  assign entry_final   = (entry < final_entries);

  // The pass and the read-modify-write keep their bank cycles
  assign ports_free = !(jread && jread_pair == pointer)
                   && !(rmw_read && rmw_read_pair == pointer)
                   && !(rmw_write && rmw_write_pair == pointer);

  // A drain result reaches the output queue three cycles after it passes
  // the read tap, so a read is held back in that cycle and the two records
  // never arrive together.
  assign read         = active && (entry != length) && entry_final && ports_free && readout_allowed && !drain_ahead;
  assign read_address = entry[ENTRY_BITS-1:0];

  assign finish_now = active && (entry == length) && (returning == '0) && (pair_state[pointer] == PAIR_SETTLING) && pair_settled[pointer];

  // Entry and end of the list being read
  logic position_clock;

  srf_icg u_position_gate (
    .clk         (clk),
    .enable      (start_now || read),
    .test_enable (scan_en),
    .gclk        (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (start_now) begin
      entry  <= pair_own[pointer];
      length <= pair_length[pointer];
    end
    else begin
      entry <= entry + LENGTH_BITS'(1);
    end
  end

  // Readout state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer   <= 1'b0;
      active    <= 1'b0;
      returning <= '0;
    end
    else begin
      returning <= {returning[READ_LATENCY-2:0], read};
      if (run_start)
        pointer <= 1'b0;
      if (start_now)
        active <= 1'b1;
      if (finish_now) begin
        active  <= 1'b0;
        pointer <= ~pointer;
      end
    end
  end

  assign readout_end  = finish_now;
  assign readout_pair = pointer;

  // Record from the j entry's index and the reaction sum
  assign record_valid = returning[READ_LATENCY-1];
  assign record_index = jdata[pointer][127:96];
  assign record_force = react_rdata[pointer][119:0];

endmodule
