// ============================================================================
// srf_tile_align.sv    Force scaling to 40-bit fixed point
// ============================================================================

module srf_tile_align (
  input  logic [34:0] product,
  input  logic        left,
  input  logic [5:0]  left_amount,
  input  logic [5:0]  right_amount,
  output logic [38:0] value
);

  logic [73:0] widened;
  logic        saturate;
  logic [38:0] left_value;

  logic [35:0] extended;
  logic [35:0] quotient;
  logic [35:0] half;
  logic        round;
  logic        sticky;
  logic        increment;
  logic [38:0] right_value;

  // Left shift with saturation
  assign widened = 74'(product) << left_amount;
  assign saturate = |widened[73:39];
  assign left_value = saturate ? {39{1'b1}} : widened[38:0];

  // Right shift, round half to even
  assign extended = 36'(product);
  assign quotient = extended >> right_amount;
  assign half = (36'd1 << right_amount) >> 1;
  assign round = |(extended & half);
  assign sticky = |(extended & (half - 36'd1));
  assign increment = round & (sticky | quotient[0]);
  assign right_value = 39'(quotient) + 39'(increment);

  assign value = left ? left_value : right_value;

endmodule
