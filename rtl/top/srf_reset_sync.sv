// ============================================================================
// srf_reset_sync.sv    Both resets synchronized into both clocks
// ============================================================================

module srf_reset_sync (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  output logic clk_core_rst_n,
  output logic clk_fabric_rst_n,
  output logic aclk_core_rst_n,
  output logic aclk_fabric_rst_n
);

  // Core clock
  srf_sync2 u_core_in_clk (
    .clk (clk),
    .d   (rst_n),
    .q   (clk_core_rst_n)
  );

  srf_sync2 u_fabric_in_clk (
    .clk (clk),
    .d   (aresetn),
    .q   (clk_fabric_rst_n)
  );

  // Fabric clock
  srf_sync2 u_core_in_aclk (
    .clk (aclk),
    .d   (rst_n),
    .q   (aclk_core_rst_n)
  );

  srf_sync2 u_fabric_in_aclk (
    .clk (aclk),
    .d   (aresetn),
    .q   (aclk_fabric_rst_n)
  );

endmodule
