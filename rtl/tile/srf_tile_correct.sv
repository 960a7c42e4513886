// ============================================================================
// srf_tile_correct.sv    Programmed correction polynomial in r-squared
// ============================================================================

module srf_tile_correct (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [12:5]        valid,

  input  logic signed [23:0] coef0,
  input  logic signed [23:0] coef1,
  input  logic signed [23:0] coef2,
  input  logic signed [23:0] coef3,
  input  logic signed [23:0] coef4,
  input  logic signed [23:0] coef5,

  input  logic [15:0]        fraction_r2,

  output logic signed [31:0] correction
);

  // The polynomial has eight stages (5 to 12) for five steps, so the first
  // three steps take two stages each, the low byte of u in the first and the
  // high byte in the second. The value meets the softened term at stage 13.
  localparam int DEGREE = 5;
  localparam int SPLIT  = 3;
  localparam int FIRST  = 5;

  logic signed [23:0] coefficient [DEGREE+1];
  logic signed [31:0] term [DEGREE+1];
  logic [15:0]        argument [DEGREE+1];

  assign coefficient[0] = coef0;
  assign coefficient[1] = coef1;
  assign coefficient[2] = coef2;
  assign coefficient[3] = coef3;
  assign coefficient[4] = coef4;
  assign coefficient[5] = coef5;

  assign term[0] = {{4{coef5[23]}}, coef5, 4'b0};
  assign argument[0] = fraction_r2;

  // Horner steps
  // Bits 47:16 of b * u + COEF * 2^20 are the wrapped step value.
  for (genvar step = 0; step < DEGREE; step++) begin : gen_step
    localparam int ORDER = DEGREE - 1 - step;

    logic signed [47:0] offset;

    assign offset = 48'(coefficient[ORDER]) <<< 20;

    if (step < SPLIT) begin : gen_split
      localparam int STAGE = FIRST + 2 * step;

      logic               low_clock;
      logic               high_clock;
      logic signed [8:0]  low_byte;
      logic signed [47:0] low_product;
      logic signed [47:0] low_sum;
      logic signed [47:0] low_register;
      logic signed [31:0] previous_register;
      logic [15:0]        argument_low;
      logic signed [8:0]  high_byte;
      logic signed [47:0] high_product;
      logic signed [47:0] sum;
      logic signed [31:0] term_register;
      logic [15:0]        argument_high;

      // Low byte
      assign low_byte = {1'b0, argument[step][7:0]};
      assign low_product = term[step] * low_byte;
      assign low_sum = low_product + offset;

      srf_icg u_low_gate (
        .clk         (clk),
        .enable      (valid[STAGE]),
        .test_enable (scan_en),
        .gclk        (low_clock)
      );

      always_ff @(posedge low_clock) begin
        low_register <= low_sum;
        previous_register <= term[step];
        argument_low <= argument[step];
      end

      // High byte
      assign high_byte = {1'b0, argument_low[15:8]};
      assign high_product = previous_register * high_byte;
      assign sum = (high_product <<< 8) + low_register;

      srf_icg u_high_gate (
        .clk         (clk),
        .enable      (valid[STAGE+1]),
        .test_enable (scan_en),
        .gclk        (high_clock)
      );

      always_ff @(posedge high_clock) begin
        term_register <= 32'(sum >>> 16);
        argument_high <= argument_low;
      end

      assign term[step+1] = term_register;
      assign argument[step+1] = argument_high;
    end
    else begin : gen_whole
      localparam int STAGE = FIRST + SPLIT + step;

      logic               stage_clock;
      logic signed [16:0] multiplier;
      logic signed [47:0] product;
      logic signed [47:0] sum;
      logic signed [31:0] term_register;
      logic [15:0]        argument_register;

      assign multiplier = {1'b0, argument[step]};
      assign product = term[step] * multiplier;
      assign sum = product + offset;

      srf_icg u_gate (
        .clk         (clk),
        .enable      (valid[STAGE]),
        .test_enable (scan_en),
        .gclk        (stage_clock)
      );

      always_ff @(posedge stage_clock) begin
        term_register <= 32'(sum >>> 16);
        argument_register <= argument[step];
      end

      assign term[step+1] = term_register;
      assign argument[step+1] = argument_register;
    end
  end

  assign correction = term[DEGREE];

endmodule
