// ============================================================================
// srf_tile_geometry.sv    Narrowing, r-squared, cutoff and softened sum
// ============================================================================

module srf_tile_geometry (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [4:2]  valid,

  input  logic [3:0]  shift,
  input  logic [5:0]  ushift,
  input  logic [39:0] rc2,
  input  logic [39:0] eps2,

  input  logic [31:0] difference_x,
  input  logic [31:0] difference_y,
  input  logic [31:0] difference_z,
  input  logic        difference_occupied,

  output logic [19:0] narrowed_difference_x,
  output logic [19:0] narrowed_difference_y,
  output logic [19:0] narrowed_difference_z,

  output logic [40:0] softened_sum,
  output logic        pair_in,
  output logic [15:0] fraction_r2
);

  logic               narrow_clock;
  logic               square_clock;
  logic               sum_clock;

  logic [19:0]        narrowed_x;
  logic [19:0]        narrowed_y;
  logic [19:0]        narrowed_z;
  logic               overflow_x;
  logic               overflow_y;
  logic               overflow_z;

  logic signed [19:0] pair_x;
  logic signed [19:0] pair_y;
  logic signed [19:0] pair_z;
  logic               pair_ok;

  logic [38:0]        square_x;
  logic [38:0]        square_y;
  logic [38:0]        square_z;
  logic               square_ok;
  logic               square_zero;

  logic [39:0]        r2;
  logic [39:0]        r2_held;
  logic               r2_ok;
  logic [15:0]        r2_shifted;
  logic [39:0]        saturation_mask;
  logic               saturated;

  // Narrowing, stage 2
  srf_tile_narrow u_narrow_x (
    .difference (difference_x),
    .shift      (shift),
    .narrowed   (narrowed_x),
    .overflow   (overflow_x)
  );

  srf_tile_narrow u_narrow_y (
    .difference (difference_y),
    .shift      (shift),
    .narrowed   (narrowed_y),
    .overflow   (overflow_y)
  );

  srf_tile_narrow u_narrow_z (
    .difference (difference_z),
    .shift      (shift),
    .narrowed   (narrowed_z),
    .overflow   (overflow_z)
  );

  srf_icg u_narrow_gate (
    .clk         (clk),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gclk        (narrow_clock)
  );

  always_ff @(posedge narrow_clock) begin
    pair_x <= narrowed_x;
    pair_y <= narrowed_y;
    pair_z <= narrowed_z;
    pair_ok <= difference_occupied & ~(overflow_x | overflow_y | overflow_z);
  end

  assign narrowed_difference_x = pair_x;
  assign narrowed_difference_y = pair_y;
  assign narrowed_difference_z = pair_z;

  // Squares, stage 3
  srf_icg u_square_gate (
    .clk         (clk),
    .enable      (valid[3]),
    .test_enable (scan_en),
    .gclk        (square_clock)
  );

  always_ff @(posedge square_clock) begin
    square_x <= 39'(pair_x * pair_x);
    square_y <= 39'(pair_y * pair_y);
    square_z <= 39'(pair_z * pair_z);
    square_ok <= pair_ok;
    square_zero <= (pair_x == 20'sd0) & (pair_y == 20'sd0) & (pair_z == 20'sd0);
  end

  // Softened sum and correction argument, stage 4
  // The argument saturates when r2 has a bit at 16 + USHIFT or above, and
  // that mask depends on the configuration alone.
  assign r2 = 40'(square_x) + 40'(square_y) + 40'(square_z);
  assign r2_shifted = 16'(r2 >> ushift);
  assign saturation_mask = {40{1'b1}} << (7'd16 + 7'(ushift));
  assign saturated = |(r2 & saturation_mask);

  srf_icg u_sum_gate (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gclk        (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    softened_sum <= 41'(square_x) + 41'(square_y) + 41'(square_z) + 41'(eps2);
    fraction_r2 <= saturated ? 16'hFFFF : r2_shifted;
    r2_held <= r2;
    r2_ok <= square_ok & (~square_zero | (eps2 != 40'd0));
  end

  // Cutoff, stage 5
  // The compare waits a stage beside the normalization, so it does not
  // follow the sum of squares in one cycle.
  assign pair_in = r2_ok & (r2_held < rc2);

endmodule
