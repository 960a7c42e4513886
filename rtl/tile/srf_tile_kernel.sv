// ============================================================================
// srf_tile_kernel.sv    Kernel difference and rounding to the kernel float
// ============================================================================

module srf_tile_kernel (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [22:19]       live,

  input  logic [5:0]         pexp,

  input  logic [4:0]         half_exponent,
  input  logic signed [27:0] softened,
  input  logic signed [31:0] correction,

  output logic               kernel_zero,
  output logic               kernel_sign,
  output logic signed [7:0]  kernel_exponent,
  output logic [14:0]        kernel_significand
);

  logic               align_clock;
  logic               difference_clock;
  logic               magnitude_clock;
  logic               round_clock;

  logic [6:0]         exponent_soft;
  logic [6:0]         exponent_correction;
  logic               soft_smaller;
  logic [6:0]         exponent_gap;
  logic [4:0]         gap_clamped;

  logic [4:0]         shift_soft;
  logic [4:0]         shift_correction;
  logic [5:0]         reference_20;

  logic signed [33:0] aligned_soft;
  logic signed [33:0] aligned_correction;

  logic signed [33:0] difference;
  logic [5:0]         reference_21;

  logic               negative;
  logic [33:0]        magnitude_in;
  logic [5:0]         leading_zeros_in;

  logic [33:0]        magnitude;
  logic [5:0]         leading_zeros;
  logic               sign_22;
  logic               zero_22;
  logic [7:0]         exponent_base;

  logic [33:0]        normalized;
  logic               round;
  logic               sticky;
  logic               increment;
  logic [15:0]        rounded;
  logic               carry;
  logic [7:0]         exponent_low;
  logic [7:0]         exponent_high;

  // Exponent alignment, stage 19
  // A shift of 31 or more leaves only the sign of either value, so a larger
  // gap is clamped to 31.
  assign exponent_soft = {1'b0, half_exponent, 1'b0} + {2'b0, half_exponent};
  assign exponent_correction = {1'b0, pexp};
  assign soft_smaller = (exponent_soft <= exponent_correction);
  assign exponent_gap = soft_smaller ? exponent_correction - exponent_soft : exponent_soft - exponent_correction;
  assign gap_clamped = (exponent_gap > 7'd31) ? 5'd31 : exponent_gap[4:0];

  srf_icg u_align_gate (
    .clk         (clk),
    .enable      (live[19]),
    .test_enable (scan_en),
    .gclk        (align_clock)
  );

  always_ff @(posedge align_clock) begin
    shift_soft <= soft_smaller ? 5'd0 : gap_clamped;
    shift_correction <= soft_smaller ? gap_clamped : 5'd0;
    reference_20 <= soft_smaller ? exponent_soft[5:0] : pexp;
  end

  // Difference, stage 20
  assign aligned_soft = 34'(softened) >>> shift_soft;
  assign aligned_correction = 34'(correction) >>> shift_correction;

  srf_icg u_difference_gate (
    .clk         (clk),
    .enable      (live[20]),
    .test_enable (scan_en),
    .gclk        (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    difference <= aligned_soft - aligned_correction;
    reference_21 <= reference_20;
  end

  // Sign, magnitude and leading one, stage 21
  assign negative = difference[33];
  assign magnitude_in = negative ? 34'(-difference) : 34'(difference);

  always_comb begin
    leading_zeros_in = 6'd33;
    for (int position = 0; position < 34; position++) begin
      if (magnitude_in[position]) begin
        leading_zeros_in = 6'(33 - position);
      end
    end
  end

  srf_icg u_magnitude_gate (
    .clk         (clk),
    .enable      (live[21]),
    .test_enable (scan_en),
    .gclk        (magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    magnitude <= magnitude_in;
    leading_zeros <= leading_zeros_in;
    sign_22 <= negative;
    zero_22 <= (difference == 34'd0);
    exponent_base <= 8'd33 - 8'(reference_21);
  end

  // Round to 15 significant bits, stage 22
  assign normalized = magnitude << leading_zeros;
  assign round = normalized[18];
  assign sticky = |normalized[17:0];
  assign increment = round & (sticky | normalized[19]);
  assign rounded = {1'b0, normalized[33:19]} + 16'(increment);
  assign carry = rounded[15];

  // Both exponents are formed beside the rounding, which picks one.
  assign exponent_low = exponent_base - 8'(leading_zeros);
  assign exponent_high = exponent_low + 8'd1;

  srf_icg u_round_gate (
    .clk         (clk),
    .enable      (live[22]),
    .test_enable (scan_en),
    .gclk        (round_clock)
  );

  always_ff @(posedge round_clock) begin
    kernel_zero <= zero_22;
    kernel_sign <= sign_22;
    kernel_exponent <= carry ? exponent_high : exponent_low;
    kernel_significand <= carry ? 15'h4000 : rounded[14:0];
  end

endmodule
