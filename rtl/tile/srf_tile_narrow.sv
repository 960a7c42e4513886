// ============================================================================
// srf_tile_narrow.sv    Narrowing of one difference with rounding
// ============================================================================

module srf_tile_narrow (
  input  logic [31:0] difference,
  input  logic [3:0]  shift,
  output logic [19:0] narrowed,
  output logic        overflow
);

  logic signed [31:0] quotient;
  logic [31:0]        half;
  logic               round;
  logic               sticky;
  logic               increment;
  logic [31:0]        rounded;
  logic               half_box;

  // Floor shift
  assign quotient = $signed(difference) >>> shift;

  // Round half to even
  assign half = (32'd1 << shift) >> 1;
  assign round = |(difference & half);
  assign sticky = |(difference & (half - 32'd1));
  assign increment = round & (sticky | quotient[0]);
  assign rounded = quotient + 32'(increment);

  // Symmetric range of 20 bits
  // -2^19 and a difference of half the box are out, so the reversed pair
  // is out as well and every force stays exactly antisymmetric.
  assign half_box = (difference == 32'h8000_0000);
  assign overflow = (rounded[31:19] != {13{rounded[19]}}) | (rounded[19:0] == 20'h8_0000) | half_box;
  assign narrowed = rounded[19:0];

endmodule
