// ============================================================================
// srf_top.sv    Short-range force engine top
// ============================================================================

module srf_top
  import srf_pkg::*;
(
  // Core clock and particle memory, west
  input  logic         clk,
  input  logic         rst_n,
  output logic         creq_valid,
  input  logic         creq_ready,
  output logic [63:0]  creq_data,
  input  logic         part_valid,
  output logic         part_ready,
  input  logic [127:0] part_data,
  input  logic         part_last,

  // Integrator, east
  output logic         force_valid,
  input  logic         force_ready,
  output logic [127:0] force_data,
  output logic         force_last,

  // Fabric clock and registers, north
  input  logic         aclk,
  input  logic         aresetn,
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

  // Scan, south
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int CONFIG_BITS = 338;

  // Resets
  logic clk_core_rst_n;
  logic clk_fabric_rst_n;
  logic aclk_core_rst_n;
  logic aclk_fabric_rst_n;
  logic core_rst_n;
  logic [TILES-1:0] tile_rst_n;

  // Registers and crossings
  logic         start;
  logic         busy;
  logic         done;
  logic         done_proto_err;
  logic [31:0]  done_cycles;
  logic [31:0]  done_records;
  logic [29:0]  mesh;
  logic [29:0]  istart;
  logic [29:0]  icount;
  logic [3:0]   shift;
  logic [5:0]   ushift;
  logic [5:0]   pexp;
  logic [7:0]   fscale;
  logic [39:0]  rc2;
  logic [39:0]  eps2;
  logic [143:0] coef;
  logic [CONFIG_BITS-1:0] fabric_config;
  logic [CONFIG_BITS-1:0] core_config;

  // Run control
  logic         run_start;
  logic         run_busy;
  logic         run_done;
  logic [31:0]  run_cycles;
  logic [31:0]  run_records;
  logic         run_proto_err;

  // Broadcast and results
  logic [TILES-1:0][2:0]   tile_bc_kind;
  logic [TILES-1:0]        tile_bc_sel;
  logic [TILES-1:0][3:0]   tile_bc_slot;
  logic [TILES-1:0]        tile_bc_first;
  logic [TILES-1:0]        tile_bc_last;
  logic [TILES-1:0]        tile_bc_noreact;
  logic [TILES-1:0][127:0] tile_bc_data;
  logic [TILES-1:0][1:0]   tile_res_kind;
  logic [TILES-1:0][119:0] tile_res_data;
  logic [TILES-1:0]        tile_scan_out;

  // ==========================================================================
  // Resets
  // ==========================================================================

  srf_reset_sync u_reset_sync (
    .clk               (clk),
    .aclk              (aclk),
    .rst_n             (rst_n),
    .aresetn           (aresetn),
    .clk_core_rst_n    (clk_core_rst_n),
    .clk_fabric_rst_n  (clk_fabric_rst_n),
    .aclk_core_rst_n   (aclk_core_rst_n),
    .aclk_fabric_rst_n (aclk_fabric_rst_n)
  );

  // Distribution registers, one for the core and one for each tile. Synthesis
  // must keep them apart, because each drives its own partition's tree. The
  // core end of the crossings is released with the core, so a run_start never
  // meets a core still in reset.
  always_ff @(posedge clk) begin
    core_rst_n <= clk_core_rst_n;
    tile_rst_n <= {TILES{clk_core_rst_n}};
  end

  // ==========================================================================
  // Registers and crossings
  // ==========================================================================

  srf_regfile u_regfile (
    .aclk           (aclk),
    .fabric_rst_n   (aclk_fabric_rst_n),
    .core_rst_n     (aclk_core_rst_n),
    .scan_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .start          (start),
    .busy           (busy),
    .done           (done),
    .done_proto_err (done_proto_err),
    .done_cycles    (done_cycles),
    .done_records   (done_records),
    .mesh           (mesh),
    .istart         (istart),
    .icount         (icount),
    .shift          (shift),
    .ushift         (ushift),
    .pexp           (pexp),
    .fscale         (fscale),
    .rc2            (rc2),
    .eps2           (eps2),
    .coef           (coef)
  );

  assign fabric_config = {coef, eps2, rc2, fscale, pexp, ushift, shift, icount, istart, mesh};

  srf_cdc #(.CONFIG_BITS(CONFIG_BITS)) u_cdc (
    .aclk              (aclk),
    .aclk_core_rst_n   (aclk_core_rst_n),
    .aclk_fabric_rst_n (aclk_fabric_rst_n),
    .start             (start),
    .fabric_config     (fabric_config),
    .busy              (busy),
    .done              (done),
    .done_proto_err    (done_proto_err),
    .done_cycles       (done_cycles),
    .done_records      (done_records),
    .clk               (clk),
    .clk_core_rst_n    (core_rst_n),
    .clk_fabric_rst_n  (clk_fabric_rst_n),
    .scan_en           (scan_en),
    .core_config       (core_config),
    .run_start         (run_start),
    .run_busy          (run_busy),
    .run_done          (run_done),
    .run_cycles        (run_cycles),
    .run_records       (run_records),
    .run_proto_err     (run_proto_err)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  srf_core u_core (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_nx_m1       (core_config[9:0]),
    .cfg_ny_m1       (core_config[19:10]),
    .cfg_nz_m1       (core_config[29:20]),
    .cfg_x0          (core_config[39:30]),
    .cfg_y0          (core_config[49:40]),
    .cfg_z0          (core_config[59:50]),
    .cfg_icount      (core_config[89:60]),
    .cfg_shift       (core_config[93:90]),
    .cfg_ushift      (core_config[99:94]),
    .cfg_pexp        (core_config[105:100]),
    .cfg_fscale      (core_config[113:106]),
    .cfg_rc2         (core_config[153:114]),
    .cfg_eps2        (core_config[193:154]),
    .cfg_coef        (core_config[337:194]),
    .run_start       (run_start),
    .run_busy        (run_busy),
    .run_done        (run_done),
    .run_cycles      (run_cycles),
    .run_records     (run_records),
    .proto_err       (run_proto_err),
    .creq_valid      (creq_valid),
    .creq_ready      (creq_ready),
    .creq_data       (creq_data),
    .part_valid      (part_valid),
    .part_ready      (part_ready),
    .part_data       (part_data),
    .part_last       (part_last),
    .force_valid     (force_valid),
    .force_ready     (force_ready),
    .force_data      (force_data),
    .force_last      (force_last),
    .tile_bc_kind    (tile_bc_kind),
    .tile_bc_sel     (tile_bc_sel),
    .tile_bc_slot    (tile_bc_slot),
    .tile_bc_first   (tile_bc_first),
    .tile_bc_last    (tile_bc_last),
    .tile_bc_noreact (tile_bc_noreact),
    .tile_bc_data    (tile_bc_data),
    .tile_res_kind   (tile_res_kind),
    .tile_res_data   (tile_res_data)
  );

  // ==========================================================================
  // Tiles, north row 0 to 3 and south row 4 to 7, west to east
  // ==========================================================================

  srf_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .bc_kind    (tile_bc_kind[0]),
    .bc_sel     (tile_bc_sel[0]),
    .bc_slot    (tile_bc_slot[0]),
    .bc_first   (tile_bc_first[0]),
    .bc_last    (tile_bc_last[0]),
    .bc_noreact (tile_bc_noreact[0]),
    .bc_data    (tile_bc_data[0]),
    .res_kind   (tile_res_kind[0]),
    .res_data   (tile_res_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2]),
    .scan_out   (tile_scan_out[0])
  );

  srf_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .bc_kind    (tile_bc_kind[1]),
    .bc_sel     (tile_bc_sel[1]),
    .bc_slot    (tile_bc_slot[1]),
    .bc_first   (tile_bc_first[1]),
    .bc_last    (tile_bc_last[1]),
    .bc_noreact (tile_bc_noreact[1]),
    .bc_data    (tile_bc_data[1]),
    .res_kind   (tile_res_kind[1]),
    .res_data   (tile_res_data[1]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[0]),
    .scan_out   (tile_scan_out[1])
  );

  srf_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .bc_kind    (tile_bc_kind[2]),
    .bc_sel     (tile_bc_sel[2]),
    .bc_slot    (tile_bc_slot[2]),
    .bc_first   (tile_bc_first[2]),
    .bc_last    (tile_bc_last[2]),
    .bc_noreact (tile_bc_noreact[2]),
    .bc_data    (tile_bc_data[2]),
    .res_kind   (tile_res_kind[2]),
    .res_data   (tile_res_data[2]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[1]),
    .scan_out   (tile_scan_out[2])
  );

  srf_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .bc_kind    (tile_bc_kind[3]),
    .bc_sel     (tile_bc_sel[3]),
    .bc_slot    (tile_bc_slot[3]),
    .bc_first   (tile_bc_first[3]),
    .bc_last    (tile_bc_last[3]),
    .bc_noreact (tile_bc_noreact[3]),
    .bc_data    (tile_bc_data[3]),
    .res_kind   (tile_res_kind[3]),
    .res_data   (tile_res_data[3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[2]),
    .scan_out   (tile_scan_out[3])
  );

  srf_tile u_tile4 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .bc_kind    (tile_bc_kind[4]),
    .bc_sel     (tile_bc_sel[4]),
    .bc_slot    (tile_bc_slot[4]),
    .bc_first   (tile_bc_first[4]),
    .bc_last    (tile_bc_last[4]),
    .bc_noreact (tile_bc_noreact[4]),
    .bc_data    (tile_bc_data[4]),
    .res_kind   (tile_res_kind[4]),
    .res_data   (tile_res_data[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3]),
    .scan_out   (tile_scan_out[4])
  );

  srf_tile u_tile5 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .bc_kind    (tile_bc_kind[5]),
    .bc_sel     (tile_bc_sel[5]),
    .bc_slot    (tile_bc_slot[5]),
    .bc_first   (tile_bc_first[5]),
    .bc_last    (tile_bc_last[5]),
    .bc_noreact (tile_bc_noreact[5]),
    .bc_data    (tile_bc_data[5]),
    .res_kind   (tile_res_kind[5]),
    .res_data   (tile_res_data[5]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[4]),
    .scan_out   (tile_scan_out[5])
  );

  srf_tile u_tile6 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .bc_kind    (tile_bc_kind[6]),
    .bc_sel     (tile_bc_sel[6]),
    .bc_slot    (tile_bc_slot[6]),
    .bc_first   (tile_bc_first[6]),
    .bc_last    (tile_bc_last[6]),
    .bc_noreact (tile_bc_noreact[6]),
    .bc_data    (tile_bc_data[6]),
    .res_kind   (tile_res_kind[6]),
    .res_data   (tile_res_data[6]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[5]),
    .scan_out   (tile_scan_out[6])
  );

  srf_tile u_tile7 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .bc_kind    (tile_bc_kind[7]),
    .bc_sel     (tile_bc_sel[7]),
    .bc_slot    (tile_bc_slot[7]),
    .bc_first   (tile_bc_first[7]),
    .bc_last    (tile_bc_last[7]),
    .bc_noreact (tile_bc_noreact[7]),
    .bc_data    (tile_bc_data[7]),
    .res_kind   (tile_res_kind[7]),
    .res_data   (tile_res_data[7]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[6]),
    .scan_out   (tile_scan_out[7])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains 0 and 1 run through the top's own registers and are stitched after
  // placement. Chains 2 and 3 pass through the north and south tiles.
  assign scan_out[0] = 1'b0;
  assign scan_out[1] = 1'b0;
  assign scan_out[2] = tile_scan_out[3];
  assign scan_out[3] = tile_scan_out[7];

endmodule
