// ============================================================================
// srf_tile_soft.sv    Normalization and softened term by Horner's rule
// ============================================================================

module srf_tile_soft
  import srf_kernel_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic [12:5]        valid,

  input  logic [40:0]        softened_sum,
  input  logic               pair_in,

  output logic [4:0]         half_exponent,
  output logic signed [27:0] softened,
  output logic               softened_in
);

  localparam int DEGREE = 7;
  localparam int FIRST  = 6;
  localparam int LAST   = FIRST + DEGREE;

  logic [5:0]         leading_zeros;
  logic [40:0]        normalized;
  logic [5:0]         exponent;

  logic               normalize_clock;
  logic [19:0]        normalized_fraction;
  logic               normalized_parity;
  logic [4:0]         normalized_half;
  logic               normalized_in;

  // Stage registers, indexed by stage number
  logic [19:0]        fraction [FIRST:LAST-1];
  logic               parity [FIRST:LAST-1];
  logic [4:0]         half [FIRST:LAST-1];
  logic               in_stage [FIRST:LAST];
  logic signed [27:0] term [FIRST+1:LAST];

  // Leading one of s, stage 5
  always_comb begin
    leading_zeros = 6'd40;
    for (int position = 0; position <= 40; position++) begin
      if (softened_sum[position]) begin
        leading_zeros = 6'(40 - position);
      end
    end
  end

  assign normalized = softened_sum << leading_zeros;
  assign exponent = 6'd40 - leading_zeros;

  // Normalized fraction, parity and half exponent
  srf_icg u_normalize_gate (
    .clk         (clk),
    .enable      (valid[FIRST-1]),
    .test_enable (scan_en),
    .gclk        (normalize_clock)
  );

  always_ff @(posedge normalize_clock) begin
    normalized_fraction <= 20'(normalized >> 20);
    normalized_parity <= exponent[0];
    normalized_half <= exponent[5:1];
    normalized_in <= pair_in;
  end

  assign fraction[FIRST] = normalized_fraction;
  assign parity[FIRST] = normalized_parity;
  assign half[FIRST] = normalized_half;
  assign in_stage[FIRST] = normalized_in;

  // Horner steps, stages 6 to 12
  for (genvar stage = FIRST; stage < LAST; stage++) begin : gen_horner
    localparam int ORDER = LAST - 1 - stage;

    logic               stage_clock;
    logic signed [27:0] previous;
    logic signed [27:0] coefficient;
    logic signed [20:0] argument;
    logic signed [48:0] product;
    logic signed [48:0] offset;
    logic signed [48:0] sum;
    logic signed [27:0] term_register;
    logic               in_register;

    if (stage == FIRST) begin : gen_leading
      assign previous = SOFT_COEF[parity[stage]][DEGREE];
    end
    else begin : gen_term
      assign previous = term[stage];
    end

    // The coefficient goes in above the cut, so the sum
    // equals c + floor(a * t / 2^20) and the add joins the product tree.
    assign coefficient = SOFT_COEF[parity[stage]][ORDER];
    assign argument = {1'b0, fraction[stage]};
    assign product = previous * argument;
    assign offset = 49'(coefficient) <<< 20;
    assign sum = product + offset;

    srf_icg u_gate (
      .clk         (clk),
      .enable      (valid[stage]),
      .test_enable (scan_en),
      .gclk        (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      term_register <= 28'(sum >>> 20);
      in_register <= in_stage[stage];
    end

    assign term[stage+1] = term_register;
    assign in_stage[stage+1] = in_register;

    if (stage + 1 < LAST) begin : gen_carry
      logic [19:0] fraction_register;
      logic        parity_register;
      logic [4:0]  half_register;

      always_ff @(posedge stage_clock) begin
        fraction_register <= fraction[stage];
        parity_register <= parity[stage];
        half_register <= half[stage];
      end

      assign fraction[stage+1] = fraction_register;
      assign parity[stage+1] = parity_register;
      assign half[stage+1] = half_register;
    end
  end

  assign half_exponent = half[LAST-1];
  assign softened = term[LAST];
  assign softened_in = in_stage[LAST];

endmodule
