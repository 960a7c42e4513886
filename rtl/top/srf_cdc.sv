// ============================================================================
// srf_cdc.sv    START and DONE crossings between aclk and clk
// ============================================================================

module srf_cdc #(
  parameter int CONFIG_BITS = 338
) (
  // Fabric end
  input  logic                   aclk,
  input  logic                   aclk_core_rst_n,
  input  logic                   aclk_fabric_rst_n,
  input  logic                   start,
  input  logic [CONFIG_BITS-1:0] fabric_config,
  output logic                   busy,
  output logic                   done,
  output logic                   done_proto_err,
  output logic [31:0]            done_cycles,
  output logic [31:0]            done_records,

  // Core end
  input  logic                   clk,
  input  logic                   clk_core_rst_n,
  input  logic                   clk_fabric_rst_n,
  input  logic                   scan_en,
  output logic [CONFIG_BITS-1:0] core_config,
  output logic                   run_start,
  input  logic                   run_busy,
  input  logic                   run_done,
  input  logic [31:0]            run_cycles,
  input  logic [31:0]            run_records,
  input  logic                   run_proto_err
);

  localparam int CONFIG_CHUNK  = 64;
  localparam int CONFIG_CHUNKS = (CONFIG_BITS + CONFIG_CHUNK - 1) / CONFIG_CHUNK;

  logic fabric_end_rst_n;
  logic core_end_rst_n;
  logic start_request;
  logic start_request_seen;
  logic start_acknowledge;
  logic start_acknowledge_seen;
  logic done_request;
  logic done_request_seen;
  logic done_acknowledge;
  logic done_acknowledge_seen;
  logic core_busy;
  logic core_busy_seen;
  logic config_capture;
  logic start_pulse;
  logic result_capture;

  // Either reset holds both ends of every handshake idle
  assign fabric_end_rst_n = aclk_core_rst_n & aclk_fabric_rst_n;
  assign core_end_rst_n   = clk_core_rst_n & clk_fabric_rst_n;

  // ==========================================================================
  // Fabric end
  // ==========================================================================

  srf_sync2 u_start_acknowledge_sync (
    .clk (aclk),
    .d   (start_acknowledge),
    .q   (start_acknowledge_seen)
  );

  srf_sync2 u_done_request_sync (
    .clk (aclk),
    .d   (done_request),
    .q   (done_request_seen)
  );

  srf_sync2 u_busy_sync (
    .clk (aclk),
    .d   (core_busy),
    .q   (core_busy_seen)
  );

  // START request
  always_ff @(posedge aclk) begin
    if (!fabric_end_rst_n)
      start_request <= 1'b0;
    else if (start)
      start_request <= 1'b1;
    else if (start_acknowledge_seen)
      start_request <= 1'b0;
  end

  // A START stays pending until its acknowledge has fallen again. The core's
  // own busy level alone would leave a gap when aclk is the faster clock.
  assign busy = core_busy_seen | start_request | start_acknowledge_seen;

  // DONE acknowledge
  assign result_capture = fabric_end_rst_n & done_request_seen & ~done_acknowledge;

  always_ff @(posedge aclk) begin
    if (!fabric_end_rst_n)
      done_acknowledge <= 1'b0;
    else
      done_acknowledge <= done_request_seen;
  end

  always_ff @(posedge aclk) begin
    if (!fabric_end_rst_n)
      done <= 1'b0;
    else
      done <= result_capture;
  end

  // Run results, held by the core from its DONE request on
  srf_gated_reg #(.WIDTH(65)) u_results (
    .clk         (aclk),
    .rst_n       (fabric_end_rst_n),
    .enable      (result_capture),
    .test_enable (scan_en),
    .d           ({run_proto_err, run_records, run_cycles}),
    .q           ({done_proto_err, done_records, done_cycles})
  );

  // ==========================================================================
  // Core end
  // ==========================================================================

  srf_sync2 u_start_request_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_request_seen)
  );

  srf_sync2 u_done_acknowledge_sync (
    .clk (clk),
    .d   (done_acknowledge),
    .q   (done_acknowledge_seen)
  );

  // START acknowledge
  assign config_capture = core_end_rst_n & start_request_seen & ~start_acknowledge & ~run_busy;

  always_ff @(posedge clk) begin
    if (!core_end_rst_n)
      start_acknowledge <= 1'b0;
    else if (config_capture)
      start_acknowledge <= 1'b1;
    else if (!start_request_seen)
      start_acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!core_end_rst_n)
      start_pulse <= 1'b0;
    else
      start_pulse <= config_capture;
  end

  // The pulse is taken off in the first cycle of a core reset
  assign run_start = start_pulse & clk_core_rst_n;

  // Configuration, kept through a fabric reset for the run that uses it
  for (genvar chunk = 0; chunk < CONFIG_CHUNKS; chunk++) begin : g_config
    localparam int LOW   = chunk * CONFIG_CHUNK;
    localparam int WIDTH = (CONFIG_BITS - LOW < CONFIG_CHUNK) ? CONFIG_BITS - LOW : CONFIG_CHUNK;

    srf_gated_reg #(.WIDTH(WIDTH)) u_config (
      .clk         (clk),
      .rst_n       (clk_core_rst_n),
      .enable      (config_capture),
      .test_enable (scan_en),
      .d           (fabric_config[LOW +: WIDTH]),
      .q           (core_config[LOW +: WIDTH])
    );
  end

  // DONE request
  always_ff @(posedge clk) begin
    if (!core_end_rst_n)
      done_request <= 1'b0;
    else if (run_done)
      done_request <= 1'b1;
    else if (done_acknowledge_seen)
      done_request <= 1'b0;
  end

  // Run state for BUSY. It lasts until the DONE request falls, so BUSY falls
  // only after DONE is set. A fabric reset alone does not clear it, because
  // the run goes on.
  always_ff @(posedge clk) begin
    if (!clk_core_rst_n)
      core_busy <= 1'b0;
    else
      core_busy <= run_busy | run_done | start_acknowledge | done_request;
  end

endmodule
