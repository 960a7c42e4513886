// ============================================================================
// srf_tile_correct.sv    Programmed correction polynomial in r-squared
// ============================================================================

module srf_tile_correct (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [19:10]       live,

  input  logic signed [23:0] coef0,
  input  logic signed [23:0] coef1,
  input  logic signed [23:0] coef2,
  input  logic signed [23:0] coef3,
  input  logic signed [23:0] coef4,
  input  logic signed [23:0] coef5,

  input  logic [15:0]        fraction_r2,

  output logic signed [31:0] correction
);

  // Every step takes two stages, the low byte of u in the first and the high
  // byte in the second. The value meets the softened term at stage 20.
  localparam int DEGREE = 5;
  localparam int FIRST  = 10;

  logic signed [23:0] coefficient [DEGREE+1];
  logic signed [31:0] term [DEGREE+1];
  logic [15:0]        argument [DEGREE];

  assign coefficient[0] = coef0;
  assign coefficient[1] = coef1;
  assign coefficient[2] = coef2;
  assign coefficient[3] = coef3;
  assign coefficient[4] = coef4;
  assign coefficient[5] = coef5;

  assign term[0] = {{4{coef5[23]}}, coef5, 4'b0};
  assign argument[0] = fraction_r2;

  // Horner steps, stages 10 to 19
  // Bits 47:16 of b * u + COEF * 2^20 are the wrapped step value.
  for (genvar step = 0; step < DEGREE; step++) begin : gen_step
    localparam int ORDER      = DEGREE - 1 - step;
    localparam int STAGE_LOW  = FIRST + 2 * step;
    localparam int STAGE_HIGH = STAGE_LOW + 1;

    logic               low_clock;
    logic               high_clock;
    logic signed [47:0] offset;
    logic signed [8:0]  low_byte;
    logic signed [47:0] low_product;
    logic signed [47:0] low_sum;
    logic signed [39:0] low_register;
    logic signed [31:0] previous_register;
    logic [7:0]         argument_high;
    logic signed [8:0]  high_byte;
    logic signed [39:0] high_product;
    logic signed [39:0] sum;
    logic signed [31:0] term_register;

    // Low byte
    assign offset = 48'(coefficient[ORDER]) <<< 20;
    assign low_byte = {1'b0, argument[step][7:0]};
    assign low_product = term[step] * low_byte;
    assign low_sum = low_product + offset;

    srf_icg u_low_gate (
      .clk         (clk),
      .enable      (live[STAGE_LOW]),
      .test_enable (scan_en),
      .gclk        (low_clock)
    );

    // The low eight bits of the low sum cannot carry into bit 16, so they
    // are dropped here.
    always_ff @(posedge low_clock) begin
      low_register <= 40'(low_sum >>> 8);
      previous_register <= term[step];
    end

    // High byte
    assign high_byte = {1'b0, argument_high};
    assign high_product = previous_register * high_byte;
    assign sum = high_product + low_register;

    srf_icg u_high_gate (
      .clk         (clk),
      .enable      (live[STAGE_HIGH]),
      .test_enable (scan_en),
      .gclk        (high_clock)
    );

    always_ff @(posedge high_clock) begin
      term_register <= 32'(sum >>> 8);
    end

    assign term[step+1] = term_register;

    // Argument, whole while a later step needs it
    if (step + 1 < DEGREE) begin : gen_carry
      logic [15:0] argument_low_register;
      logic [15:0] argument_high_register;

      always_ff @(posedge low_clock) begin
        argument_low_register <= argument[step];
      end

      always_ff @(posedge high_clock) begin
        argument_high_register <= argument_low_register;
      end

      assign argument_high = argument_low_register[15:8];
      assign argument[step+1] = argument_high_register;
    end
    else begin : gen_final
      logic [7:0] argument_byte_register;

      always_ff @(posedge low_clock) begin
        argument_byte_register <= argument[step][15:8];
      end

      assign argument_high = argument_byte_register;
    end
  end

  assign correction = term[DEGREE];

endmodule
