// ============================================================================
// srf_pairs.sv    Bank pair states, lists and updates in flight
// ============================================================================

module srf_pairs
  import srf_pkg::*;
  import srf_core_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Lists from the planner
  input  logic                        list_open,
  input  logic                        list_close,
  input  logic                        list_pair,
  input  logic [LENGTH_BITS-1:0]      list_length,
  input  logic [LENGTH_BITS-1:0]      list_own,
  input  logic                        list_first,
  input  logic                        list_last,
  input  logic                        list_resident,

  // Passes
  input  logic                        pass_start,
  input  logic                        pass_end,
  input  logic                        pass_release,
  input  logic                        pass_pair,
  input  logic                        react_issue,

  // Read-modify-write
  input  logic                        react_retire,
  input  logic                        retire_last,
  input  logic                        retire_pair,

  // Readout
  input  logic                        readout_end,
  input  logic                        readout_pair,

  // Pair view
  output logic [1:0][2:0]             pair_state,
  output logic [1:0][LENGTH_BITS-1:0] pair_length,
  output logic [1:0][LENGTH_BITS-1:0] pair_own,
  output logic [1:0]                  pair_first,
  output logic [1:0]                  pair_last,
  output logic [1:0]                  pair_resident,
  output logic [1:0]                  pair_first_pass,
  output logic [1:0]                  pair_settled,
  output logic [1:0][LENGTH_BITS-1:0] pair_written,
  output logic [1:0]                  pair_free
);

  for (genvar index = 0; index < 2; index++) begin : gen_pair
    logic                   opened;
    logic                   closed;
    logic                   started;
    logic                   ended;
    logic                   read_end;
    logic                   issued;
    logic                   retired;
    logic                   final_write;
    logic [FLIGHT_BITS-1:0] in_flight;
    logic [LENGTH_BITS-1:0] written;
    logic [LENGTH_BITS-1:0] length;
    logic [LENGTH_BITS-1:0] own;
    logic                   first;
    logic                   last;
    logic                   resident;

    assign opened      = list_open && (list_pair == 1'(index));
    assign closed      = list_close && (list_pair == 1'(index));
    assign started     = pass_start && (pass_pair == 1'(index));
    assign ended       = pass_end && (pass_pair == 1'(index));
    assign read_end    = readout_end && (readout_pair == 1'(index));
    assign issued      = react_issue && (pass_pair == 1'(index));
    assign retired     = react_retire && (retire_pair == 1'(index));
    assign final_write = retired && retire_last;

    // State
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_state[index] <= PAIR_FREE;
      end
      else begin
        if (opened)
          pair_state[index] <= PAIR_FILLING;
        if (closed)
          pair_state[index] <= PAIR_READY;
        if (started)
          pair_state[index] <= PAIR_PASSING;
        if (ended)
          pair_state[index] <= pass_release ? PAIR_SETTLING : PAIR_READY;
        if (read_end)
          pair_state[index] <= PAIR_FREE;
      end
    end

    // List description
    logic list_clock;

    srf_icg u_gate (
      .clk         (clk),
      .enable      (closed),
      .test_enable (scan_en),
      .gclk        (list_clock)
    );

    always_ff @(posedge list_clock) begin
      length   <= list_length;
      own      <= list_own;
      first    <= list_first;
      last     <= list_last;
      resident <= list_resident;
    end

    assign pair_length[index]   = length;
    assign pair_own[index]      = own;
    assign pair_first[index]    = first;
    assign pair_last[index]     = last;
    assign pair_resident[index] = resident;

    // First pass over the list
    always_ff @(posedge clk) begin
      if (!rst_n)
        pair_first_pass[index] <= 1'b0;
      else if (closed)
        pair_first_pass[index] <= 1'b1;
      else if (ended)
        pair_first_pass[index] <= 1'b0;
    end

    // Reaction updates in flight
    always_ff @(posedge clk) begin
      if (!rst_n)
        in_flight <= '0;
      else
        in_flight <= in_flight + FLIGHT_BITS'(issued) - FLIGHT_BITS'(retired);
    end

    // Entries of the last pass whose update is written, in entry order, so the
    // readout can follow the pass.
    always_ff @(posedge clk) begin
      if (!rst_n)
        written <= '0;
      else if (closed)
        written <= '0;
      else if (final_write)
        written <= written + LENGTH_BITS'(1);
    end

    assign pair_written[index] = written;
    assign pair_settled[index] = (in_flight == '0);
    assign pair_free[index]    = (pair_state[index] == PAIR_FREE);
  end

endmodule
