// ============================================================================
// reset_irq_unset.sv    Register interface whose irq register has no reset
// ============================================================================

module reset_irq_unset (
  input  logic clk,
  input  logic rst_n,
  input  logic aclk,
  input  logic aresetn,
  input  logic s_axi_bready,
  output logic s_axi_bvalid,
  output logic irq
);

  logic pending;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      s_axi_bvalid <= 1'b0;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // No reset term
  always_ff @(posedge aclk) begin
    pending <= pending | s_axi_bvalid;
    irq     <= pending;
  end

endmodule
