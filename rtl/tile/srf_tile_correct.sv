// ============================================================================
// srf_tile_correct.sv    Programmed correction polynomial in r-squared
// ============================================================================

module srf_tile_correct (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [13:6]        valid,

  input  logic signed [23:0] coef0,
  input  logic signed [23:0] coef1,
  input  logic signed [23:0] coef2,
  input  logic signed [23:0] coef3,
  input  logic signed [23:0] coef4,
  input  logic signed [23:0] coef5,

  input  logic [15:0]        fraction_r2,

  output logic signed [31:0] correction
);

  // The five steps run in stages 9 to 13, so the value meets the softened term
  // at stage 14 with only the 16-bit argument carried ahead of it.
  localparam int DEGREE = 5;
  localparam int FIRST  = 9;
  localparam int LAST   = FIRST + DEGREE;

  logic signed [23:0] coefficient [DEGREE+1];
  logic [15:0]        argument [6:LAST-1];
  logic signed [31:0] term [FIRST+1:LAST];

  assign coefficient[0] = coef0;
  assign coefficient[1] = coef1;
  assign coefficient[2] = coef2;
  assign coefficient[3] = coef3;
  assign coefficient[4] = coef4;
  assign coefficient[5] = coef5;

  assign argument[6] = fraction_r2;

  // Argument held until the first step
  for (genvar stage = 6; stage < FIRST; stage++) begin : gen_wait
    logic        stage_clock;
    logic [15:0] argument_register;

    srf_icg u_gate (
      .clk         (clk),
      .enable      (valid[stage]),
      .test_enable (scan_en),
      .gclk        (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      argument_register <= argument[stage];
    end

    assign argument[stage+1] = argument_register;
  end

  // Horner steps, stages 9 to 13
  for (genvar stage = FIRST; stage < LAST; stage++) begin : gen_horner
    localparam int ORDER = LAST - 1 - stage;

    logic               stage_clock;
    logic signed [31:0] previous;
    logic signed [16:0] multiplier;
    logic signed [47:0] product;
    logic signed [47:0] offset;
    logic signed [47:0] sum;
    logic signed [31:0] term_register;

    if (stage == FIRST) begin : gen_leading
      assign previous = {{4{coefficient[DEGREE][23]}}, coefficient[DEGREE], 4'b0};
    end
    else begin : gen_term
      assign previous = term[stage];
    end

    // Bits 47:16 of b * u + COEF * 2^20 are the wrapped step value.
    assign multiplier = {1'b0, argument[stage]};
    assign product = previous * multiplier;
    assign offset = 48'(coefficient[ORDER]) <<< 20;
    assign sum = product + offset;

    srf_icg u_gate (
      .clk         (clk),
      .enable      (valid[stage]),
      .test_enable (scan_en),
      .gclk        (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      term_register <= 32'(sum >>> 16);
    end

    assign term[stage+1] = term_register;

    if (stage + 1 < LAST) begin : gen_carry
      logic [15:0] argument_register;

      always_ff @(posedge stage_clock) begin
        argument_register <= argument[stage];
      end

      assign argument[stage+1] = argument_register;
    end
  end

  assign correction = term[LAST];

endmodule
