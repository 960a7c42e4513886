// ============================================================================
// srf_run.sv    Run state, end of run and cycle count
// ============================================================================

module srf_run (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run_start,
  input  logic        walk_done,
  input  logic        pass_idle,
  input  logic [1:0]  pair_free,
  input  logic        output_empty,
  input  logic        protocol_error,

  output logic        run_busy,
  output logic        run_done,
  output logic [31:0] run_cycles,
  output logic        proto_err
);

  logic finished;
  logic start_now;

  assign start_now = run_start && !run_busy;

  // Every unit idle, which holds until the next start. The planner is done
  // only after the last answer, and a readout keeps its pair out of FREE, so
  // the intake and the readout need no terms of their own.
  always_ff @(posedge clk) begin
    if (!rst_n)
      finished <= 1'b0;
    else
      finished <= !start_now && walk_done && pass_idle && (pair_free == 2'b11) && output_empty;
  end

  assign run_done = run_busy && finished;

  always_ff @(posedge clk) begin
    if (!rst_n)
      run_busy <= 1'b0;
    else if (start_now)
      run_busy <= 1'b1;
    else if (run_done)
      run_busy <= 1'b0;
  end

  // Cycles of the run, held after its end
  srf_gated_reg #(
    .WIDTH (32)
  ) u_cycles (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start_now || run_busy),
    .test_enable (scan_en),
    .d           (start_now ? 32'd0 : run_cycles + 32'd1),
    .q           (run_cycles)
  );

  // Protocol error, sticky through the run
  always_ff @(posedge clk) begin
    if (!rst_n)
      proto_err <= 1'b0;
    else if (start_now)
      proto_err <= 1'b0;
    else if (protocol_error)
      proto_err <= 1'b1;
  end

endmodule
