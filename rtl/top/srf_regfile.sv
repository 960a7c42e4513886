// ============================================================================
// srf_regfile.sv    AXI4-Lite register file in the fabric clock
// ============================================================================

module srf_regfile
  import srf_pkg::*;
(
  input  logic         aclk,
  input  logic         fabric_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // Run control
  output logic         start,
  input  logic         busy,
  input  logic         done,
  input  logic         done_proto_err,
  input  logic [31:0]  done_cycles,
  input  logic [31:0]  done_records,

  // Configuration
  output logic [29:0]  mesh,
  output logic [29:0]  istart,
  output logic [29:0]  icount,
  output logic [3:0]   shift,
  output logic [5:0]   ushift,
  output logic [5:0]   pexp,
  output logic [7:0]   fscale,
  output logic [39:0]  rc2,
  output logic [39:0]  eps2,
  output logic [143:0] coef
);

  // Register offsets
  localparam logic [7:0] ADDR_CTRL    = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h04;
  localparam logic [7:0] ADDR_CONFIG  = 8'h08;
  localparam logic [7:0] ADDR_CYCLES  = 8'h40;
  localparam logic [7:0] ADDR_RECORDS = 8'h44;
  localparam logic [7:0] ADDR_ID      = 8'h48;

  localparam int         CONFIG_REGS  = 14;

  // Revision in ID bits 15:8
  localparam logic [7:0] REVISION     = 8'd1;

  // Stored bits of each byte lane of a configuration register, from bit 0
  // of the lane (MESH, ISTART, ICOUNT, KCFG, RC2_LO, RC2_HI, EPS2_LO,
  // EPS2_HI, COEF0 to COEF5)
  function automatic int lane_width(input int index, input int lane);
    int width;
    case (index)
      0, 1, 2:  width = (lane == 3) ? 6 : 8;
      3:        width = (lane == 0) ? 4 : (lane == 3) ? 8 : 6;
      4, 6:     width = 8;
      5, 7:     width = (lane == 0) ? 8 : 0;
      default:  width = (lane == 3) ? 0 : 8;
    endcase
    return width;
  endfunction

  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        aw_full;
  logic        w_full;
  logic [7:0]  aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        write_go;
  logic        write_start;
  logic        start_refused;
  logic        status_rst_n;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_config;
  logic        write_error;
  logic [3:0]  config_index;
  logic [CONFIG_REGS-1:0] config_write;
  logic [31:0] config_value [CONFIG_REGS];
  logic        irq_enable;
  logic        done_flag;
  logic        proto_err_flag;
  logic        ctrl_write;
  logic        status_write;
  logic [31:0] read_value;
  logic        read_error;
  logic [3:0]  read_index;

  // Write channel
  assign s_axi_awready = fabric_rst_n & ~aw_full & ~s_axi_bvalid;
  assign s_axi_wready  = fabric_rst_n & ~w_full & ~s_axi_bvalid;
  assign aw_accept     = s_axi_awvalid & s_axi_awready;
  assign w_accept      = s_axi_wvalid & s_axi_wready;

  assign write_address = aw_full ? aw_address : s_axi_awaddr;
  assign write_data    = w_full ? w_data : s_axi_wdata;
  assign write_strobe  = w_full ? w_strobe : s_axi_wstrb;
  assign write_start   = write_address == ADDR_CTRL && write_strobe[0] && write_data[0] && !busy;

  // A START while BUSY is refused with SLVERR and leaves CTRL as it was
  assign start_refused = write_address == ADDR_CTRL && write_strobe[0] && write_data[0] && busy;

  // A write acts in the cycle in which its address and data are both present.
  // A START waits in the holding registers while the synchronized core reset
  // is still low, so a START written just after rst_n rises is not lost.
  assign write_go = (aw_full | aw_accept) & (w_full | w_accept) & ~(write_start & ~core_rst_n);

  always_ff @(posedge aclk) begin
    if (!fabric_rst_n)
      aw_full <= 1'b0;
    else if (write_go)
      aw_full <= 1'b0;
    else if (aw_accept)
      aw_full <= 1'b1;
  end

  always_ff @(posedge aclk) begin
    if (!fabric_rst_n)
      w_full <= 1'b0;
    else if (write_go)
      w_full <= 1'b0;
    else if (w_accept)
      w_full <= 1'b1;
  end

  srf_gated_reg #(.WIDTH(8)) u_aw_address (
    .clk         (aclk),
    .rst_n       (1'b1),
    .enable      (aw_accept),
    .test_enable (scan_en),
    .d           (s_axi_awaddr),
    .q           (aw_address)
  );

  srf_gated_reg #(.WIDTH(36)) u_w_hold (
    .clk         (aclk),
    .rst_n       (1'b1),
    .enable      (w_accept),
    .test_enable (scan_en),
    .d           ({s_axi_wstrb, s_axi_wdata}),
    .q           ({w_strobe, w_data})
  );

  // Write decode
  assign config_index = 4'(write_address[7:2] - 6'd2);
  assign write_config = write_address[1:0] == 2'b00 && write_address >= ADDR_CONFIG && write_address < ADDR_CYCLES;
  assign ctrl_write   = write_go && write_address == ADDR_CTRL;
  assign status_write = write_go && write_address == ADDR_STATUS;

  always_comb begin
    write_error = 1'b1;
    if (write_config)
      write_error = busy;
    else if (write_address == ADDR_CTRL)
      write_error = start_refused;
    else if (write_address == ADDR_STATUS)
      write_error = 1'b0;
    else if (write_address == ADDR_CYCLES || write_address == ADDR_RECORDS || write_address == ADDR_ID)
      write_error = 1'b0;
  end

  for (genvar index = 0; index < CONFIG_REGS; index++) begin : g_config_write
    assign config_write[index] = write_go & write_config & ~busy & (config_index == 4'(index));
  end

  // Write response, SLVERR as 2'b10
  always_ff @(posedge aclk) begin
    if (!fabric_rst_n)
      s_axi_bvalid <= 1'b0;
    else if (write_go)
      s_axi_bvalid <= 1'b1;
    else if (s_axi_bready)
      s_axi_bvalid <= 1'b0;
  end

  always_ff @(posedge aclk) begin
    if (!fabric_rst_n)
      s_axi_bresp[1] <= 1'b0;
    else if (write_go)
      s_axi_bresp[1] <= write_error;
  end

  assign s_axi_bresp[0] = 1'b0;

  // Configuration registers, one gated lane per written byte
  for (genvar index = 0; index < CONFIG_REGS; index++) begin : g_config
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      localparam int WIDTH = lane_width(index, lane);

      if (WIDTH > 0) begin : g_stored
        srf_gated_reg #(.WIDTH(WIDTH)) u_lane (
          .clk         (aclk),
          .rst_n       (fabric_rst_n),
          .enable      (config_write[index] & write_strobe[lane]),
          .test_enable (scan_en),
          .d           (write_data[8*lane +: WIDTH]),
          .q           (config_value[index][8*lane +: WIDTH])
        );
      end

      if (WIDTH < 8) begin : g_empty
        assign config_value[index][8*lane+WIDTH +: 8-WIDTH] = '0;
      end
    end
  end

  assign mesh   = config_value[0][29:0];
  assign istart = config_value[1][29:0];
  assign icount = config_value[2][29:0];
  assign shift  = config_value[3][3:0];
  assign ushift = config_value[3][13:8];
  assign pexp   = config_value[3][21:16];
  assign fscale = config_value[3][31:24];
  assign rc2    = {config_value[5][7:0], config_value[4]};
  assign eps2   = {config_value[7][7:0], config_value[6]};

  for (genvar index = 0; index < 6; index++) begin : g_coef
    assign coef[24*index +: 24] = config_value[8+index][23:0];
  end

  // Control and status
  assign start = write_go & write_start;

  always_ff @(posedge aclk) begin
    if (!fabric_rst_n)
      irq_enable <= 1'b0;
    else if (ctrl_write && write_strobe[0] && !start_refused)
      irq_enable <= write_data[1];
  end

  // Run status is cleared by either reset
  assign status_rst_n = fabric_rst_n & core_rst_n;

  // A DONE event in the same cycle as a write that clears DONE leaves it set
  always_ff @(posedge aclk) begin
    if (!status_rst_n)
      done_flag <= 1'b0;
    else if (done)
      done_flag <= 1'b1;
    else if (status_write && write_strobe[0] && write_data[1])
      done_flag <= 1'b0;
  end

  always_ff @(posedge aclk) begin
    if (!status_rst_n)
      proto_err_flag <= 1'b0;
    else if (done && done_proto_err)
      proto_err_flag <= 1'b1;
    else if (status_write && write_strobe[0] && write_data[2])
      proto_err_flag <= 1'b0;
  end

  always_ff @(posedge aclk) begin
    if (!status_rst_n)
      irq <= 1'b0;
    else
      irq <= done_flag & irq_enable;
  end

  // Read channel
  assign s_axi_arready = fabric_rst_n & ~s_axi_rvalid;
  assign ar_accept     = s_axi_arvalid & s_axi_arready;
  assign read_index    = 4'(s_axi_araddr[7:2] - 6'd2);

  // A read takes the registers as they stand in the cycle in which its
  // address is accepted, so a write that acts in that same cycle is not
  // yet seen and the read returns the old value.
  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (s_axi_araddr[1:0] != 2'b00)
      read_error = 1'b1;
    else if (s_axi_araddr == ADDR_CTRL)
      read_value = {30'd0, irq_enable, 1'b0};
    else if (s_axi_araddr == ADDR_STATUS)
      read_value = {29'd0, proto_err_flag, done_flag, busy};
    else if (s_axi_araddr >= ADDR_CONFIG && s_axi_araddr < ADDR_CYCLES)
      read_value = config_value[read_index];
    else if (s_axi_araddr == ADDR_CYCLES)
      read_value = done_cycles;
    else if (s_axi_araddr == ADDR_RECORDS)
      read_value = done_records;
    else if (s_axi_araddr == ADDR_ID)
      read_value = {16'h5352, REVISION, 8'(SLOTS)};
    else
      read_error = 1'b1;
  end

  always_ff @(posedge aclk) begin
    if (!fabric_rst_n)
      s_axi_rvalid <= 1'b0;
    else if (ar_accept)
      s_axi_rvalid <= 1'b1;
    else if (s_axi_rready)
      s_axi_rvalid <= 1'b0;
  end

  srf_gated_reg #(.WIDTH(33)) u_read_data (
    .clk         (aclk),
    .rst_n       (fabric_rst_n),
    .enable      (ar_accept),
    .test_enable (scan_en),
    .d           ({read_error, read_value}),
    .q           ({s_axi_rresp[1], s_axi_rdata})
  );

  assign s_axi_rresp[0] = 1'b0;

endmodule
