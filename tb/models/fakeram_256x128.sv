// ============================================================================
// fakeram_256x128.sv    Behavioural 256x128 SRAM macro with plain writes
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Write replaces the entry
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // Read returns the old entry, and the output is unknown after a cycle
  // without an access, as in the macro's own view.
  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
