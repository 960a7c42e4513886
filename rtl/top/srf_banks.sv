// ============================================================================
// srf_banks.sv    j banks and reaction banks with their ports
// ============================================================================

module srf_banks
  import srf_pkg::*;
  import srf_core_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Fill writes from the intake
  input  logic                  fill_write,
  input  logic                  fill_pair,
  input  logic [ENTRY_BITS-1:0] fill_address,
  input  logic [127:0]          fill_data,

  // Pass reads
  input  logic                  jread,
  input  logic                  jread_pair,
  input  logic [ENTRY_BITS-1:0] jread_address,

  // Read-modify-write
  input  logic                  rmw_read,
  input  logic                  rmw_read_pair,
  input  logic [ENTRY_BITS-1:0] rmw_read_address,
  input  logic                  rmw_write,
  input  logic                  rmw_write_pair,
  input  logic [ENTRY_BITS-1:0] rmw_write_address,
  input  logic [1:0][119:0]     rmw_write_data,

  // Readout reads both banks of a pair
  input  logic                  readout_read,
  input  logic                  readout_pair,
  input  logic [ENTRY_BITS-1:0] readout_address,

  output logic [1:0][127:0]     jdata,
  output logic [1:0][127:0]     react_rdata
);

  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    logic                  fill_select;
    logic                  pass_select;
    logic                  readout_select;
    logic                  read_select;
    logic                  write_select;
    logic                  j_enable;
    logic [ENTRY_BITS-1:0] j_address;
    logic                  react_enable;
    logic [ENTRY_BITS-1:0] react_address;

    // Each bank is owned by one user at a time through its pair's state
    assign fill_select    = fill_write && (fill_pair == 1'(pair));
    assign pass_select    = jread && (jread_pair == 1'(pair));
    assign readout_select = readout_read && (readout_pair == 1'(pair));
    assign read_select    = rmw_read && (rmw_read_pair == 1'(pair));
    assign write_select   = rmw_write && (rmw_write_pair == 1'(pair));

    // j bank port
    assign j_enable  = fill_select || pass_select || readout_select;
    assign j_address = ({ENTRY_BITS{fill_select}} & fill_address)
                     | ({ENTRY_BITS{pass_select}} & jread_address)
                     | ({ENTRY_BITS{readout_select}} & readout_address);

    srf_sram_256x128 u_jbank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (j_enable),
      .we      (fill_select),
      .addr    (j_address),
      .wdata   (fill_data),
      .rdata   (jdata[pair])
    );

    // Reaction bank port
    assign react_enable  = read_select || write_select || readout_select;
    assign react_address = ({ENTRY_BITS{read_select}} & rmw_read_address)
                         | ({ENTRY_BITS{write_select}} & rmw_write_address)
                         | ({ENTRY_BITS{readout_select}} & readout_address);

    srf_sram_256x128 u_react (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (react_enable),
      .we      (write_select),
      .addr    (react_address),
      .wdata   ({8'd0, rmw_write_data[pair]}),
      .rdata   (react_rdata[pair])
    );

    property one_j_user;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        $onehot0({fill_select, pass_select, readout_select});
    endproperty

    property one_react_user;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        $onehot0({read_select, write_select, readout_select});
    endproperty

    assert property (one_j_user)
      else $error("j bank %0d has two users in one cycle", pair);

    assert property (one_react_user)
      else $error("reaction bank %0d has two users in one cycle", pair);
  end

endmodule
