// ============================================================================
// srf_gated_reg.sv    Clock-gated register with synchronous reset
// ============================================================================

module srf_gated_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gate_enable;
  logic gated_clk;

  // The clock must also run during reset for the synchronous clear to act
  assign gate_enable = enable | ~rst_n;

  srf_icg u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      q <= '0;
    else
      q <= d;
  end

endmodule
