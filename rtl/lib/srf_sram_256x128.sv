// ============================================================================
// srf_sram_256x128.sv    Registered wrapper of the 256x128 SRAM macro
// ============================================================================

module srf_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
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
  logic         request_clk;
  logic         data_clk;

  // Macro input registers
  always_ff @(posedge clk) begin
    macro_ce <= ce;
  end

  srf_icg u_request_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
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
  // the data is taken only after a read.
  srf_icg u_data_gate (
    .clk         (clk),
    .enable      (read_returned),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rdata <= macro_rdata;
  end

endmodule
