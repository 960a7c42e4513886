// ============================================================================
// srf_sram_256x128.sv    Registered wrapper of the 256x128 SRAM macro
// ============================================================================

module srf_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic         read_returned;

  // Macro input registers
  always_ff @(posedge clk) begin
    macro_ce    <= ce;
    macro_we    <= we;
    macro_addr  <= addr;
    macro_wdata <= wdata;
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_returned <= macro_ce & ~macro_we;
  end

  // The macro's view drives unknown data after a cycle without an access, so
  // the data is taken only after a read. The wrapper has no scan enable, so
  // this hold is a plain enable rather than a clock gate.
  always_ff @(posedge clk) begin
    if (read_returned)
      rdata <= macro_rdata;
  end

endmodule
