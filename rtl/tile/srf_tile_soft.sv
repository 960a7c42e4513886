// ============================================================================
// srf_tile_soft.sv    Normalization and softened term by Horner's rule
// ============================================================================

module srf_tile_soft
  import srf_kernel_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic [19:5]        live,

  input  logic [40:0]        softened_sum,

  output logic [4:0]         half_exponent,
  output logic signed [27:0] softened
);

  // Each Horner step takes two stages, so step n runs in stages
  // FIRST + 2n and FIRST + 2n + 1.
  localparam int DEGREE = 7;
  localparam int FIRST  = 6;

  logic [5:0]         leading_zeros;
  logic [40:0]        normalized;
  logic [5:0]         exponent;

  logic               normalize_clock;
  logic [19:0]        normalized_fraction;
  logic               normalized_parity;
  logic [4:0]         normalized_half;

  // Step inputs, indexed by step
  logic [19:0]        fraction [DEGREE];
  logic               parity [DEGREE];
  logic [4:0]         half [DEGREE];
  logic [4:0]         half_product [DEGREE];
  logic signed [27:0] term [1:DEGREE];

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
    .enable      (live[FIRST-1]),
    .test_enable (scan_en),
    .gclk        (normalize_clock)
  );

  always_ff @(posedge normalize_clock) begin
    normalized_fraction <= 20'(normalized >> 20);
    normalized_parity <= exponent[0];
    normalized_half <= exponent[5:1];
  end

  assign fraction[0] = normalized_fraction;
  assign parity[0] = normalized_parity;
  assign half[0] = normalized_half;

  // Horner steps, stages 6 to 19
  for (genvar step = 0; step < DEGREE; step++) begin : gen_horner
    localparam int ORDER         = DEGREE - 1 - step;
    localparam int STAGE_PRODUCT = FIRST + 2 * step;
    localparam int STAGE_SUM     = STAGE_PRODUCT + 1;

    logic               product_clock;
    logic               sum_clock;
    logic signed [27:0] previous;
    logic signed [10:0] argument_high;
    logic signed [10:0] argument_low;
    logic signed [37:0] product_high;
    logic signed [37:0] product_low;
    logic signed [27:0] low_shifted;
    logic [10:0]        low_bits;
    logic signed [27:0] high_register;
    logic signed [17:0] low_register;
    logic               carry_register;
    logic               parity_register;
    logic [4:0]         half_register;
    logic signed [27:0] coefficient;
    logic signed [27:0] sum;
    logic signed [27:0] term_register;

    if (step == 0) begin : gen_leading
      assign previous = SOFT_COEF[parity[step]][DEGREE];
    end
    else begin : gen_term
      assign previous = term[step];
    end

    // Partial products
    assign argument_high = {1'b0, fraction[step][19:10]};
    assign argument_low = {1'b0, fraction[step][9:0]};
    assign product_high = previous * argument_high;
    assign product_low = previous * argument_low;

    // Low ten bits of a * t / 2^10
    // Only their carry reaches bit 20 of the whole product, so the stage
    // keeps that carry and the upper parts of the two products.
    assign low_shifted = 28'(product_low >>> 10);
    assign low_bits = {1'b0, product_high[9:0]} + {1'b0, low_shifted[9:0]};

    srf_icg u_product_gate (
      .clk         (clk),
      .enable      (live[STAGE_PRODUCT]),
      .test_enable (scan_en),
      .gclk        (product_clock)
    );

    always_ff @(posedge product_clock) begin
      high_register <= 28'(product_high >>> 10);
      low_register <= 18'(low_shifted >>> 10);
      carry_register <= low_bits[10];
      parity_register <= parity[step];
      half_register <= half[step];
    end

    // Sum with the coefficient, c + floor(a * t / 2^20) modulo 2^28
    assign coefficient = SOFT_COEF[parity_register][ORDER];
    assign sum = high_register + 28'(low_register) + 28'(carry_register) + coefficient;

    srf_icg u_sum_gate (
      .clk         (clk),
      .enable      (live[STAGE_SUM]),
      .test_enable (scan_en),
      .gclk        (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      term_register <= sum;
    end

    assign term[step+1] = term_register;
    assign half_product[step] = half_register;

    // Fraction, parity and half exponent for the next step
    if (step + 1 < DEGREE) begin : gen_carry
      logic [19:0] fraction_product_register;
      logic [19:0] fraction_sum_register;
      logic        parity_sum_register;
      logic [4:0]  half_sum_register;

      always_ff @(posedge product_clock) begin
        fraction_product_register <= fraction[step];
      end

      always_ff @(posedge sum_clock) begin
        fraction_sum_register <= fraction_product_register;
        parity_sum_register <= parity_register;
        half_sum_register <= half_register;
      end

      assign fraction[step+1] = fraction_sum_register;
      assign parity[step+1] = parity_sum_register;
      assign half[step+1] = half_sum_register;
    end
  end

  // The kernel aligns the exponents beside the last sum stage.
  assign half_exponent = half_product[DEGREE-1];
  assign softened = term[DEGREE];

endmodule
