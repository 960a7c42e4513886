// ============================================================================
// srf_top_tb.sv    Self-checking testbench of the engine top
// ============================================================================

`timescale 1ns/1ps

module srf_top_tb;

  import srf_pkg::*;

  // Register map
  localparam logic [7:0] CTRL     = 8'h00;
  localparam logic [7:0] STATUS   = 8'h04;
  localparam logic [7:0] MESH     = 8'h08;
  localparam logic [7:0] ISTART   = 8'h0C;
  localparam logic [7:0] ICOUNT   = 8'h10;
  localparam logic [7:0] KCFG     = 8'h14;
  localparam logic [7:0] RC2_LO   = 8'h18;
  localparam logic [7:0] RC2_HI   = 8'h1C;
  localparam logic [7:0] EPS2_LO  = 8'h20;
  localparam logic [7:0] EPS2_HI  = 8'h24;
  localparam logic [7:0] COEF0    = 8'h28;
  localparam logic [7:0] COEF5    = 8'h3C;
  localparam logic [7:0] CYCLES   = 8'h40;
  localparam logic [7:0] RECORDS  = 8'h44;
  localparam logic [7:0] ID       = 8'h48;

  localparam logic [31:0] START_BIT  = 32'h1;
  localparam logic [31:0] IRQ_EN_BIT = 32'h2;
  localparam logic [31:0] BUSY_BIT   = 32'h1;
  localparam logic [31:0] DONE_BIT   = 32'h2;
  localparam logic [31:0] PROTO_BIT  = 32'h4;

  localparam int OKAY    = 0;
  localparam int SLVERR  = 2;

  // ID: 0x5352, revision 1, SLOTS
  localparam logic [31:0] ID_VALUE = {16'h5352, 8'h01, 8'(SLOTS)};

  // Core ports are checked from this many clk edges after rst_n falls: two
  // synchronizer stages, the core's reset register and the output register.
  localparam int RESET_GRACE = 4;

  // --------------------------------------------------------------------------
  // Clocks, resets and settings
  // --------------------------------------------------------------------------

  real   clk_period_ns  = 0.943;
  real   aclk_period_ns = 1.886;
  real   min_reset_ns;
  string test           = "workload";
  int unsigned seed     = 1;
  int unsigned watchdog_us = 400;

  logic clk     = 1'b0;
  logic aclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic aresetn = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("aclk_ns=%f", aclk_period_ns));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    u_axi.period_ns = aclk_period_ns;
    min_reset_ns = 16.0 * clk_period_ns;
    if (8.0 * aclk_period_ns > min_reset_ns)
      min_reset_ns = 8.0 * aclk_period_ns;
  end

  // Half periods in whole picoseconds
  initial begin
    int unsigned period_ps;
    int unsigned high_ps;
    #0;
    period_ps = int'(clk_period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // aclk starts at an offset, so the two clocks hold no fixed phase at edges
  initial begin
    int unsigned period_ps;
    int unsigned high_ps;
    #0;
    period_ps = int'(aclk_period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    #0.317;
    forever begin
      aclk = 1'b1;
      #(high_ps / 1000.0);
      aclk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  longint unsigned clk_cycle  = 0;
  longint unsigned aclk_cycle = 0;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge aclk)
    aclk_cycle <= aclk_cycle + 1;

  // --------------------------------------------------------------------------
  // Design and models
  // --------------------------------------------------------------------------

  logic         creq_valid;
  logic         creq_ready;
  logic [63:0]  creq_data;
  logic         part_valid;
  logic         part_ready;
  logic [127:0] part_data;
  logic         part_last;
  logic         force_valid;
  logic         force_ready;
  logic [127:0] force_data;
  logic         force_last;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 4'd0;
  logic [3:0]   scan_out;

  srf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .creq_valid    (creq_valid),
    .creq_ready    (creq_ready),
    .creq_data     (creq_data),
    .part_valid    (part_valid),
    .part_ready    (part_ready),
    .part_data     (part_data),
    .part_last     (part_last),
    .force_valid   (force_valid),
    .force_ready   (force_ready),
    .force_data    (force_data),
    .force_last    (force_last),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  srf_top_memory u_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .creq_valid (creq_valid),
    .creq_ready (creq_ready),
    .creq_data  (creq_data),
    .part_valid (part_valid),
    .part_ready (part_ready),
    .part_data  (part_data),
    .part_last  (part_last)
  );

  srf_top_integrator u_integrator (
    .clk         (clk),
    .rst_n       (rst_n),
    .force_valid (force_valid),
    .force_ready (force_ready),
    .force_data  (force_data),
    .force_last  (force_last)
  );

  srf_top_axi u_axi (
    .aclk    (aclk),
    .aresetn (aresetn),
    .rst_n   (rst_n),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  // --------------------------------------------------------------------------
  // Errors and watchdog
  // --------------------------------------------------------------------------

  int unsigned errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0t: %s", $realtime, text);
  endtask

  function automatic int unsigned all_errors();
    return errors + u_memory.errors + u_integrator.errors + u_axi.errors;
  endfunction

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("BENCH ERROR watchdog: %0d us passed in test %s", watchdog_us, test);
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Port checks
  // --------------------------------------------------------------------------

  bit  requests_allowed = 1'b0;
  bit  irq_allowed      = 1'b1;
  bit  reset_seen       = 1'b0;
  real core_reset_fall  = 0.0;
  int unsigned spurious_requests = 0;

  always @(negedge rst_n)
    core_reset_fall = $realtime;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      if ($realtime - core_reset_fall > (RESET_GRACE + 0.5) * clk_period_ns) begin
        if (creq_valid !== 1'b0 || force_valid !== 1'b0 || force_last !== 1'b0)
          fail("creq_valid, force_valid or force_last not low while rst_n is held");
        if (part_ready !== 1'b0)
          fail("part_ready not low while rst_n is held");
      end
    end
    else begin
      if (reset_seen && $isunknown({creq_valid, part_ready, force_valid}))
        fail("a valid or ready of the core is unknown after reset");
      if (creq_valid === 1'b1 && !requests_allowed) begin
        spurious_requests++;
        if (spurious_requests <= 3)
          fail($sformatf("request 0x%016h while no run may request", creq_data));
      end
    end
  end

  // irq falls within four aclk cycles of either reset
  localparam int IRQ_GRACE = 4;
  real fabric_reset_fall = 0.0;

  always @(negedge aresetn)
    fabric_reset_fall = $realtime;

  always @(posedge aclk) begin
    if (aresetn && reset_seen && $isunknown(irq))
      fail("irq is unknown after reset");
    if (irq === 1'b1 && !irq_allowed)
      fail("irq while no DONE may be raised");
    if (irq !== 1'b0
        && ((!rst_n && $realtime - core_reset_fall > (IRQ_GRACE + 0.5) * aclk_period_ns)
            || (!aresetn && $realtime - fabric_reset_fall > (IRQ_GRACE + 0.5) * aclk_period_ns)))
      fail("irq not low while a reset is held");
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [39:0]  regs_image [256];
  int unsigned  regs_count = 0;
  string        case_name  = "";
  logic [31:0]  case_mesh   = '0;
  logic [31:0]  case_istart = '0;
  logic [31:0]  case_icount = '0;
  logic [31:0]  case_ctrl   = '0;

  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < 256; i++)
      regs_image[i] = '0;
    $readmemh({"tests/cases/top_", name, ".regs"}, regs_image);
    regs_count = regs_image[0][31:0];
    if (regs_count == 0 || regs_count > 255)
      fail($sformatf("top_%s.regs holds %0d writes", name, regs_count));
    case_mesh   = '0;
    case_istart = '0;
    case_icount = '0;
    case_ctrl   = '0;
    for (int i = 1; i <= int'(regs_count); i++) begin
      if (regs_image[i][39:32] == MESH)
        case_mesh = regs_image[i][31:0];
      if (regs_image[i][39:32] == ISTART)
        case_istart = regs_image[i][31:0];
      if (regs_image[i][39:32] == ICOUNT)
        case_icount = regs_image[i][31:0];
      if (regs_image[i][39:32] == CTRL)
        case_ctrl = regs_image[i][31:0];
    end
    u_memory.load({"tests/cases/top_", name, ".cells"});
    u_memory.mesh_x = case_mesh[9:0] + 1;
    u_memory.mesh_y = case_mesh[19:10] + 1;
    u_memory.mesh_z = case_mesh[29:20] + 1;
    u_integrator.load({"tests/cases/top_", name, ".expect"});
    $display("case %s: %0d cells, %0d particles, %0d records expected, mesh %0dx%0dx%0d, %0d i-cells",
             name, u_memory.cells, u_memory.particles, u_integrator.expected_records,
             u_memory.mesh_x, u_memory.mesh_y, u_memory.mesh_z, case_icount);
  endtask

  // Bits of each register that read back what was written
  logic [31:0] field_masks [64];

  initial begin
    for (int i = 0; i < 64; i++)
      field_masks[i] = 32'h0;
    field_masks[CTRL[7:2]]    = 32'h0000_0002;
    field_masks[STATUS[7:2]]  = 32'h0000_0007;
    field_masks[MESH[7:2]]    = 32'h3FFF_FFFF;
    field_masks[ISTART[7:2]]  = 32'h3FFF_FFFF;
    field_masks[ICOUNT[7:2]]  = 32'h3FFF_FFFF;
    field_masks[KCFG[7:2]]    = 32'hFF3F_3F0F;
    field_masks[RC2_LO[7:2]]  = 32'hFFFF_FFFF;
    field_masks[RC2_HI[7:2]]  = 32'h0000_00FF;
    field_masks[EPS2_LO[7:2]] = 32'hFFFF_FFFF;
    field_masks[EPS2_HI[7:2]] = 32'h0000_00FF;
    for (int i = COEF0[7:2]; i <= COEF5[7:2]; i++)
      field_masks[i] = 32'h00FF_FFFF;
    field_masks[CYCLES[7:2]]  = 32'hFFFF_FFFF;
    field_masks[RECORDS[7:2]] = 32'hFFFF_FFFF;
    field_masks[ID[7:2]]      = 32'hFFFF_FFFF;
  end

  function automatic logic [31:0] field_masks_of(input logic [7:0] address);
    return field_masks[address[7:2]];
  endfunction

  // Writes the case's registers and reads each back
  task automatic write_config();
    for (int i = 1; i <= int'(regs_count); i++)
      u_axi.write_expect(regs_image[i][39:32], regs_image[i][31:0], OKAY);
    for (int i = 1; i <= int'(regs_count); i++)
      u_axi.read_expect(regs_image[i][39:32], field_masks_of(regs_image[i][39:32]),
                        regs_image[i][31:0], OKAY);
  endtask

  // Reads back the case's configuration registers
  task automatic check_config();
    for (int i = 1; i <= int'(regs_count); i++)
      if (regs_image[i][39:32] != CTRL)
        u_axi.read_expect(regs_image[i][39:32], field_masks_of(regs_image[i][39:32]),
                          regs_image[i][31:0], OKAY);
  endtask

  // Checks that every register of the case reads its reset value
  task automatic check_config_reset();
    for (int i = 1; i <= int'(regs_count); i++)
      u_axi.read_expect(regs_image[i][39:32], 32'hFFFF_FFFF, 32'h0, OKAY);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  longint unsigned start_cycle      = 0;
  longint unsigned done_cycle       = 0;
  real             irq_rise_time    = 0.0;
  logic            irq_last         = 1'b0;

  always @(posedge aclk) begin
    if (irq === 1'b1 && irq_last !== 1'b1)
      irq_rise_time <= $realtime;
    irq_last <= irq;
  end

  // Clears the models' records of a run and allows its traffic
  task automatic expect_run();
    u_integrator.clear();
    u_memory.clear();
    u_integrator.records_allowed = 1'b1;
    requests_allowed = 1'b1;
    start_cycle = clk_cycle;
  endtask

  // Starts a run of the loaded case
  task automatic start_run(input bit irq_enable);
    int          response;
    logic [31:0] status;
    expect_run();
    u_axi.write(CTRL, START_BIT | (irq_enable ? IRQ_EN_BIT : 32'h0), 4'hF, response);
    if (response != OKAY)
      fail($sformatf("START answered %0d", response));
    u_axi.read(STATUS, status, response);
    if (response != OKAY || status[1:0] == 2'b00)
      fail($sformatf("STATUS reads 0x%08h after START", status));
  endtask

  // Polls STATUS until DONE
  task automatic wait_done(input int unsigned max_cycles, output bit done);
    logic [31:0] status;
    int          response;
    longint unsigned limit;
    limit = clk_cycle + max_cycles;
    done  = 1'b0;
    while (clk_cycle < limit) begin
      u_axi.read(STATUS, status, response);
      if (response == OKAY && status[1]) begin
        done = 1'b1;
        break;
      end
      if (response != OKAY || !status[0]) begin
        fail($sformatf("%s: STATUS reads 0x%08h before DONE", case_name, status));
        break;
      end
      u_axi.idle(24);
    end
    done_cycle = clk_cycle;
    if (!done)
      fail($sformatf("%s: no DONE within %0d cycles (%0d of %0d records, %0d requests)",
                     case_name, max_cycles, u_integrator.records,
                     u_integrator.expected_records, u_memory.requests));
  endtask

  // Checks a finished run: records, sums, counters, no traffic after it
  task automatic finish_run(input bit check_cycles);
    logic [31:0] value;
    int          response;
    longint unsigned lower;
    longint unsigned upper;

    // DONE comes only after the last record has left
    if (u_integrator.records != u_integrator.expected_records)
      fail($sformatf("%s: DONE read with %0d of %0d records received",
                     case_name, u_integrator.records, u_integrator.expected_records));
    requests_allowed = 1'b0;
    u_axi.idle(16);
    u_axi.read_expect(STATUS, BUSY_BIT | DONE_BIT, DONE_BIT, OKAY);
    u_integrator.records_allowed = 1'b0;
    u_integrator.compare(case_name);

    // Counters
    u_axi.read_expect(RECORDS, 32'hFFFF_FFFF, u_integrator.expected_records, OKAY);
    if (check_cycles) begin
      u_axi.read(CYCLES, value, response);
      lower = u_integrator.last_record - u_memory.first_request;
      upper = done_cycle - start_cycle;
      if (response != OKAY || value < lower || value > upper)
        fail($sformatf("%s: CYCLES reads %0d, expected %0d to %0d", case_name, value, lower, upper));
    end
  endtask

  // Clears DONE and PROTO_ERR; irq then falls
  task automatic clear_status();
    u_axi.write_expect(STATUS, DONE_BIT | PROTO_BIT, OKAY);
    u_axi.read_expect(STATUS, DONE_BIT | PROTO_BIT, 32'h0, OKAY);
    u_axi.idle(3);
    if (irq !== 1'b0)
      fail("irq after DONE was cleared");
  endtask

  // One case from configuration to checked sums, with the case's IRQ_EN
  task automatic run_case(input string name);
    bit done;
    load_case(name);
    write_config();
    start_run(case_ctrl[1]);
    wait_done(400000, done);
    if (done) begin
      u_axi.idle(3);
      if (irq !== case_ctrl[1])
        fail($sformatf("irq is %b with DONE and IRQ_EN %b", irq, case_ctrl[1]));
      finish_run(1'b1);
    end
    else
      u_integrator.compare(name);
    clear_status();
    $display("case %s: %0d records (%0d i force, %0d reaction), %0d requests (%0d probes), %0d cycles",
             name, u_integrator.records, u_integrator.iforce_records, u_integrator.react_records,
             u_memory.requests, u_memory.probes, done_cycle - start_cycle);
  endtask

  // Asserts the chosen resets at once for a length, then releases them
  task automatic pulse_reset(input bit core, input bit fabric, input real length_ns);
    if (core)
      rst_n = 1'b0;
    if (fabric)
      aresetn = 1'b0;
    #(length_ns);
    rst_n   = 1'b1;
    aresetn = 1'b1;
  endtask

  // Traffic settings
  task automatic traffic(input int unsigned latency, input int unsigned gaps,
                         input int unsigned request_ready, input int unsigned force_ready_percent);
    u_memory.latency          = latency;
    u_memory.gap_percent      = gaps;
    u_memory.ready_percent    = request_ready;
    u_integrator.ready_percent = force_ready_percent;
  endtask

  // --------------------------------------------------------------------------
  // Throughput
  // --------------------------------------------------------------------------

  function automatic int unsigned wrap(input int value, input int unsigned size);
    int result;
    result = value % int'(size);
    if (result < 0)
      result = result + int'(size);
    return result;
  endfunction

  // Half-shell neighbourhood, the cell itself first
  int shell_dx [14] = '{0, 1, -1, 0, 1, -1, 0, 1, -1, 0, 1, -1, 0, 1};
  int shell_dy [14] = '{0, 0, 1, 1, 1, -1, -1, -1, 0, 0, 0, 1, 1, 1};
  int shell_dz [14] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1};

  // The first i-force record of an i-cell marks the end of its last pass.
  // The window runs from the first measured i-cell's record to the last
  // one's, so it holds exactly the passes of every later measured i-cell and
  // none of the start-up (probes, first group and list fetch) or the final
  // drain and readout. Pairs per pass are GROUP slots times the list length.
  task automatic measure_throughput();
    real     times [$];
    longint  pairs [$];
    int unsigned x;
    int unsigned y;
    int unsigned z;
    longint  window_pairs;
    real     window_cycles;
    real     figure;
    int      order [$];

    x = case_istart[9:0];
    y = case_istart[19:10];
    z = case_istart[29:20];
    for (int walked = 0; walked < int'(case_icount); walked++) begin
      int unsigned own;
      int unsigned total;
      longint      first;
      own = u_memory.count_at(x, y, z);
      total = 0;
      for (int n = 0; n < 14; n++)
        total += u_memory.count_at(wrap(int'(x) + shell_dx[n], u_memory.mesh_x),
                                   wrap(int'(y) + shell_dy[n], u_memory.mesh_y),
                                   wrap(int'(z) + shell_dz[n], u_memory.mesh_z));
      first = -1;
      if (own != 0) begin
        int c;
        c = u_memory.cell_of_key[u_memory.key_of(x, y, z)];
        for (int p = 0; p < int'(own); p++) begin
          logic [31:0] index;
          int          slot;
          index = u_memory.image[u_memory.cell_base[c] + p][127:96];
          slot  = u_integrator.slot_of.exists(index) ? u_integrator.slot_of[index] : -1;
          if (slot >= 0 && u_integrator.first_iforce[slot] >= 0
              && (first < 0 || u_integrator.first_iforce[slot] < first))
            first = u_integrator.first_iforce[slot];
        end
      end
      if (first >= 0) begin
        times.push_back(real'(first));
        pairs.push_back(longint'(GROUP) * ((own + GROUP - 1) / GROUP) * total);
      end
      x = x + 1;
      if (x == u_memory.mesh_x) begin
        x = 0;
        y = y + 1;
        if (y == u_memory.mesh_y) begin
          y = 0;
          z = (z + 1) % u_memory.mesh_z;
        end
      end
    end

    if (times.size() < 2) begin
      fail("throughput: fewer than two i-cells measured");
      return;
    end
    for (int i = 0; i < times.size(); i++)
      order.push_back(i);
    order.sort() with (times[item]);
    window_pairs = 0;
    for (int i = 1; i < order.size(); i++)
      window_pairs += pairs[order[i]];
    window_cycles = times[order[order.size() - 1]] - times[order[0]];
    figure = real'(window_pairs) / window_cycles;
    $display("throughput: %0d i-cells measured, %0d pairs in %0.0f cycles", times.size(),
             window_pairs, window_cycles);
    $display("FIGURE pairs_per_cycle %0.2f", figure);

    // Steady window for the power figure, in ns
    $display("FIGURE steady_from_ns %0.1f", (times[order[0]] - 1.0) * clk_period_ns);
    $display("FIGURE steady_to_ns %0.1f", (times[order[order.size() - 1]] - 1.0) * clk_period_ns);
  endtask

  // --------------------------------------------------------------------------
  // Register test
  // --------------------------------------------------------------------------

  task automatic check_reset_values();
    u_axi.read_expect(CTRL,    32'hFFFF_FFFF, 32'h0, OKAY);
    u_axi.read_expect(STATUS,  32'hFFFF_FFFF, 32'h0, OKAY);
    for (logic [7:0] address = MESH; address <= COEF5; address += 4)
      u_axi.read_expect(address, 32'hFFFF_FFFF, 32'h0, OKAY);
    u_axi.read_expect(CYCLES,  32'hFFFF_FFFF, 32'h0, OKAY);
    u_axi.read_expect(RECORDS, 32'hFFFF_FFFF, 32'h0, OKAY);
    u_axi.read_expect(ID,      32'hFFFF_FFFF, ID_VALUE, OKAY);
  endtask

  // A coefficient reads back its 24 bits and zeros above them
  task automatic check_coefficient(input logic [7:0] address, input logic [23:0] value);
    u_axi.read_expect(address, 32'hFFFF_FFFF, {8'h00, value}, OKAY);
  endtask

  // Waits a few aclk cycles for the registered irq, then checks it
  task automatic check_irq(input logic expected, input string where);
    u_axi.idle(3);
    if (irq !== expected)
      fail($sformatf("irq is %b %s", irq, where));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int          response;
    int          read_response;
    bit          done;
    string       order;

    // Reset values
    check_reset_values();

    // Configuration registers take every field and nothing else
    for (logic [7:0] address = MESH; address <= EPS2_HI; address += 4) begin
      u_axi.write_expect(address, 32'hFFFF_FFFF, OKAY);
      u_axi.read_expect(address, 32'hFFFF_FFFF, field_masks_of(address), OKAY);
      u_axi.write_expect(address, 32'h5A5A_A5A5, OKAY);
      u_axi.read_expect(address, 32'hFFFF_FFFF, 32'h5A5A_A5A5 & field_masks_of(address), OKAY);
      u_axi.write_expect(address, 32'h0, OKAY);
      u_axi.read_expect(address, 32'hFFFF_FFFF, 32'h0, OKAY);
    end
    for (logic [7:0] address = COEF0; address <= COEF5; address += 4) begin
      u_axi.write_expect(address, 32'hFFFF_FFFF, OKAY);
      check_coefficient(address, 24'hFF_FFFF);
      u_axi.write_expect(address, 32'h0012_3456 + address, OKAY);
      check_coefficient(address, 24'h12_3456 + address);
      u_axi.write_expect(address, 32'h0080_0001, OKAY);
      check_coefficient(address, 24'h80_0001);
    end

    // CTRL: IRQ_EN is kept, START reads zero
    u_axi.write_expect(CTRL, 32'hFFFF_FFFE, OKAY);
    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, IRQ_EN_BIT, OKAY);
    u_axi.write_expect(CTRL, 32'h0, OKAY);
    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);

    // STATUS and the counters take no write
    u_axi.write_expect(STATUS, 32'hFFFF_FFFF, OKAY);
    u_axi.read_expect(STATUS, 32'hFFFF_FFFF, 32'h0, OKAY);
    u_axi.write_expect(CYCLES, 32'hFFFF_FFFF, OKAY);
    u_axi.write_expect(RECORDS, 32'hFFFF_FFFF, OKAY);
    u_axi.write_expect(ID, 32'hFFFF_FFFF, OKAY);
    u_axi.read_expect(CYCLES,  32'hFFFF_FFFF, 32'h0, OKAY);
    u_axi.read_expect(RECORDS, 32'hFFFF_FFFF, 32'h0, OKAY);
    u_axi.read_expect(ID,      32'hFFFF_FFFF, ID_VALUE, OKAY);

    // Byte strobes
    u_axi.write_expect(RC2_LO, 32'hFFFF_FFFF, OKAY);
    u_axi.write(RC2_LO, 32'h1234_5678, 4'b0101, response);
    if (response != OKAY)
      fail($sformatf("strobed write answered %0d", response));
    u_axi.read_expect(RC2_LO, 32'hFFFF_FFFF, 32'hFF34_FF78, OKAY);
    u_axi.write(KCFG, 32'h7F2A_150C, 4'b1000, response);
    u_axi.read_expect(KCFG, 32'hFFFF_FFFF, 32'h7F00_0000, OKAY);
    u_axi.write(KCFG, 32'h0000_0000, 4'b0000, response);
    u_axi.read_expect(KCFG, 32'hFFFF_FFFF, 32'h7F00_0000, OKAY);

    // Unmapped addresses
    for (int i = 0; i < 6; i++) begin
      logic [7:0] address;
      address = (i == 0) ? 8'h4C : (i == 1) ? 8'h50 : (i == 2) ? 8'h7C : (i == 3) ? 8'h80
              : (i == 4) ? 8'hC4 : 8'hFC;
      u_axi.write_expect(address, 32'hFFFF_FFFF, SLVERR);
      u_axi.read_expect(address, 32'hFFFF_FFFF, 32'h0, SLVERR);
    end
    u_axi.read_expect(RC2_LO, 32'hFFFF_FFFF, 32'hFF34_FF78, OKAY);
    u_axi.read_expect(ID, 32'hFFFF_FFFF, ID_VALUE, OKAY);

    // Addresses that are not word-aligned
    for (int i = 0; i < 4; i++) begin
      logic [7:0] address;
      address = (i == 0) ? 8'h01 : (i == 1) ? 8'h1A : (i == 2) ? 8'h1B : 8'h4A;
      u_axi.write_expect(address, 32'h0000_0000, SLVERR);
      u_axi.read_expect(address, 32'hFFFF_FFFF, 32'h0, SLVERR);
    end
    u_axi.read_expect(RC2_HI, 32'hFFFF_FFFF, 32'h0, OKAY);
    u_axi.read_expect(RC2_LO, 32'hFFFF_FFFF, 32'hFF34_FF78, OKAY);
    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);

    // CTRL and STATUS act only with byte lane 0
    u_axi.write(CTRL, START_BIT | IRQ_EN_BIT, 4'b1110, response);
    if (response != OKAY)
      fail($sformatf("CTRL write without lane 0 answered %0d", response));
    u_axi.idle(40);
    u_axi.read_expect(STATUS, 32'hFFFF_FFFF, 32'h0, OKAY);
    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);

    // Read and write presented in the same cycle, to one register and to two
    u_axi.max_delay = 0;
    u_axi.write_expect(EPS2_LO, 32'h1111_1111, OKAY);
    fork
      u_axi.write(EPS2_LO, 32'h2222_2222, 4'hF, response);
      u_axi.read(EPS2_LO, data, read_response);
    join
    if (response != OKAY || read_response != OKAY)
      fail($sformatf("write and read together answered %0d and %0d", response, read_response));
    begin
      longint unsigned acts;
      acts = (u_axi.last_aw_cycle > u_axi.last_w_cycle) ? u_axi.last_aw_cycle : u_axi.last_w_cycle;
      order = (u_axi.last_ar_cycle <= acts) ? "old" : "new";
      if (data !== ((u_axi.last_ar_cycle <= acts) ? 32'h1111_1111 : 32'h2222_2222))
        fail($sformatf("read beside a write of one register gave 0x%08h, expected the %s value",
                       data, order));
      $display("regs: read and write of one register, address of the read taken %0d cycles after the write acted: %s value",
               longint'(u_axi.last_ar_cycle) - longint'(acts), order);
    end
    u_axi.read_expect(EPS2_LO, 32'hFFFF_FFFF, 32'h2222_2222, OKAY);
    fork
      u_axi.write(RC2_HI, 32'h0000_00A5, 4'hF, response);
      u_axi.read(EPS2_LO, data, read_response);
    join
    if (response != OKAY || read_response != OKAY || data !== 32'h2222_2222)
      fail($sformatf("write of RC2_HI beside a read of EPS2_LO: %0d, %0d, 0x%08h",
                     response, read_response, data));
    u_axi.read_expect(RC2_HI, 32'hFFFF_FFFF, 32'hA5, OKAY);
    fork
      u_axi.write_expect(8'h60, 32'h1, SLVERR);
      u_axi.read_expect(ID, 32'hFFFF_FFFF, ID_VALUE, OKAY);
    join
    u_axi.max_delay = 3;

    // A run without IRQ_EN, with writes while BUSY; a long memory latency
    // keeps the run going through them
    load_case(reset_case);
    write_config();
    u_axi.write_expect(CTRL, 32'h0, OKAY);
    traffic(40, 0, 100, 100);
    start_run(1'b0);
    u_axi.read_expect(STATUS, BUSY_BIT | DONE_BIT, BUSY_BIT, OKAY);
    for (int i = 1; i <= int'(regs_count); i++)
      if (regs_image[i][39:32] != CTRL)
        u_axi.write_expect(regs_image[i][39:32], ~regs_image[i][31:0], SLVERR);
    check_config();

    // START is refused while BUSY and keeps IRQ_EN, which a write without
    // START still takes
    u_axi.write_expect(CTRL, START_BIT, SLVERR);
    u_axi.write_expect(CTRL, START_BIT | IRQ_EN_BIT, SLVERR);
    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);
    u_axi.write_expect(CTRL, IRQ_EN_BIT, OKAY);
    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, IRQ_EN_BIT, OKAY);
    u_axi.write_expect(CTRL, START_BIT, SLVERR);
    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, IRQ_EN_BIT, OKAY);
    u_axi.write_expect(CTRL, 32'h0, OKAY);
    u_axi.write_expect(STATUS, DONE_BIT | PROTO_BIT, OKAY);
    u_axi.read_expect(STATUS, BUSY_BIT | DONE_BIT, BUSY_BIT, OKAY);
    traffic(2, 0, 100, 100);
    wait_done(400000, done);
    if (done)
      finish_run(1'b1);
    u_axi.idle(60);
    check_irq(1'b0, "with DONE but without IRQ_EN");

    // irq follows DONE and IRQ_EN
    u_axi.write_expect(CTRL, IRQ_EN_BIT, OKAY);
    check_irq(1'b1, "with DONE and IRQ_EN set after it");
    u_axi.write_expect(CTRL, 32'h0, OKAY);
    check_irq(1'b0, "after IRQ_EN was cleared");
    u_axi.write_expect(CTRL, IRQ_EN_BIT, OKAY);
    u_axi.write_expect(STATUS, 32'h0, OKAY);
    check_irq(1'b1, "after a write of zero to STATUS");
    u_axi.read_expect(STATUS, DONE_BIT, DONE_BIT, OKAY);
    u_axi.write(STATUS, DONE_BIT, 4'b1110, response);
    u_axi.read_expect(STATUS, DONE_BIT, DONE_BIT, OKAY);
    u_axi.write_expect(STATUS, DONE_BIT, OKAY);
    check_irq(1'b0, "after DONE was cleared");
    u_axi.read_expect(STATUS, 32'hFFFF_FFFF, 32'h0, OKAY);
    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, IRQ_EN_BIT, OKAY);

    // A run with IRQ_EN and a header that differs from its probe
    u_memory.bad_header_cell = first_icell_key();
    start_run(1'b1);
    begin
      longint unsigned limit;
      limit = clk_cycle + 400000;
      while (irq !== 1'b1 && clk_cycle < limit)
        @(posedge aclk);
      if (irq !== 1'b1)
        fail("no irq at the end of a run with IRQ_EN");
    end
    wait_done(1000, done);
    if (done)
      finish_run(1'b1);
    if (u_memory.proto_injected)
      u_axi.read_expect(STATUS, PROTO_BIT, PROTO_BIT, OKAY);
    else
      fail("no answer carried the wrong header");
    u_axi.write_expect(STATUS, PROTO_BIT, OKAY);
    u_axi.read_expect(STATUS, PROTO_BIT | DONE_BIT, DONE_BIT, OKAY);
    check_irq(1'b1, "after PROTO_ERR alone was cleared");
    u_axi.write_expect(STATUS, DONE_BIT, OKAY);
    check_irq(1'b0, "after DONE was cleared");
    u_memory.bad_header_cell = -1;

    // The next run clears PROTO_ERR's cause: a clean run leaves it clear
    start_run(1'b1);
    wait_done(400000, done);
    if (done)
      finish_run(1'b1);
    u_axi.read_expect(STATUS, PROTO_BIT, 32'h0, OKAY);
    clear_status();

    // A run of no i-cells ends at once with no request and no record
    u_axi.write_expect(ICOUNT, 32'h0, OKAY);
    start_run(1'b1);
    u_integrator.expected_records = 0;
    wait_done(20000, done);
    requests_allowed = 1'b0;
    u_integrator.records_allowed = 1'b0;
    if (u_memory.requests != 0 || u_integrator.records != 0)
      fail($sformatf("a run of no i-cells made %0d requests and %0d records",
                     u_memory.requests, u_integrator.records));
    u_axi.read_expect(RECORDS, 32'hFFFF_FFFF, 32'h0, OKAY);
    clear_status();
    u_axi.write_expect(ICOUNT, case_icount, OKAY);

    // Configuration is kept after runs
    check_config();
    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, IRQ_EN_BIT, OKAY);
  endtask

  // Key of the first walked i-cell that holds particles
  function automatic int first_icell_key();
    int unsigned x;
    int unsigned y;
    int unsigned z;
    x = case_istart[9:0];
    y = case_istart[19:10];
    z = case_istart[29:20];
    for (int walked = 0; walked < int'(case_icount); walked++) begin
      if (u_memory.count_at(x, y, z) != 0)
        return int'(u_memory.key_of(x, y, z));
      x = x + 1;
      if (x == u_memory.mesh_x) begin
        x = 0;
        y = y + 1;
        if (y == u_memory.mesh_y) begin
          y = 0;
          z = (z + 1) % u_memory.mesh_z;
        end
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Reset tests
  // --------------------------------------------------------------------------

  string reset_case   = "mesh1024";
  string traffic_case = "drain";

  // Releases the resets and presents an AXI access in the same aclk cycle:
  // a START and a read of STATUS, or a write of the case's first register
  // and the read. The START carries the case's IRQ_EN only after a core
  // reset alone, which keeps the configuration. A START that meets a run
  // going on through a fabric reset is refused, and the read taken in the
  // cycle in which it acts gives the BUSY that it saw.
  task automatic release_with_access(input bit send_start, output logic [31:0] status,
                                     output int start_response);
    int              status_response;
    int              expected;
    bit              aresetn_seen_low;
    longint unsigned acts;
    aresetn_seen_low = !aresetn;
    u_axi.max_delay = 0;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    fork
      if (send_start)
        u_axi.write(CTRL, START_BIT | (aresetn_seen_low ? 32'h0 : (case_ctrl & IRQ_EN_BIT)),
                    4'hF, start_response);
      else
        u_axi.write(regs_image[1][39:32], regs_image[1][31:0], 4'hF, start_response);
      u_axi.read(STATUS, status, status_response);
    join
    u_axi.max_delay = 3;
    acts = (u_axi.last_aw_cycle > u_axi.last_w_cycle) ? u_axi.last_aw_cycle : u_axi.last_w_cycle;
    expected = (send_start && status_response == OKAY && status[0]) ? SLVERR : OKAY;
    if (expected == SLVERR && u_axi.last_ar_cycle != acts)
      fail($sformatf("START and the read of STATUS after reset taken in cycles %0d and %0d",
                     acts, u_axi.last_ar_cycle));
    if (start_response != expected || status_response != OKAY)
      fail($sformatf("access in the first cycle after reset answered %0d and %0d, expected %0d and 0",
                     start_response, status_response, expected));
  endtask

  // Waits until beats of an answer are outstanding on part_ and a record is
  // half sent, and holds both streams there. The integrator holds the first
  // half record it takes; the passes that go on then fetch lists, and the
  // memory holds the first answer that has begun. Where the two do not meet
  // within a while, both are let go and the next pair is tried.
  task automatic reach_mid_traffic(output bit both);
    longint unsigned limit;
    both = 1'b0;
    while (!both && u_integrator.records + 4 < u_integrator.expected_records) begin
      u_integrator.freeze_half = 1'b1;
      limit = clk_cycle + 3000;
      while (!u_integrator.hold && clk_cycle < limit)
        @(posedge clk);
      u_memory.freeze_mid_answer = 1'b1;
      limit = clk_cycle + 3000;
      while (!(u_memory.mid_answer() && !part_valid) && clk_cycle < limit)
        @(posedge clk);
      both = u_integrator.hold && u_integrator.have_first && u_memory.mid_answer();
      if (!both) begin
        release_streams();
        repeat (200)
          @(posedge clk);
      end
    end
    repeat (8)
      @(posedge clk);
    #0.29;
    $display("reset at %0t: %s, %0d records in", $realtime,
             both ? "beats outstanding on part_ and a record half sent" : "no traffic held",
             u_integrator.records);
    if (!both)
      fail("reset test reached no point with an answer outstanding and a record half sent");
  endtask

  task automatic release_streams();
    u_memory.freeze_mid_answer = 1'b0;
    u_integrator.freeze_half   = 1'b0;
    u_integrator.hold          = 1'b0;
  endtask

  // Checks that nothing moves after a reset: no request, no irq, and STATUS
  // reads neither BUSY nor DONE.
  task automatic check_quiet(input string where);
    requests_allowed = 1'b0;
    u_integrator.records_allowed = 1'b0;
    irq_allowed      = 1'b0;
    u_memory.clear();
    u_axi.idle(40);
    u_axi.read_expect(STATUS, BUSY_BIT | DONE_BIT | PROTO_BIT, 32'h0, OKAY);
    u_axi.read_expect(CYCLES, 32'hFFFF_FFFF, 32'h0, OKAY);
    u_axi.read_expect(RECORDS, 32'hFFFF_FFFF, 32'h0, OKAY);
    if (u_memory.requests != 0)
      fail($sformatf("%s: %0d requests after the reset", where, u_memory.requests));
    irq_allowed      = 1'b1;
  endtask

  // A full run of the reset case, which must be bit-exact
  task automatic full_run(input bit configure);
    bit done;
    if (configure)
      write_config();
    start_run(case_ctrl[1]);
    wait_done(200000, done);
    if (done)
      finish_run(1'b0);
    clear_status();
  endtask

  // Waits for the end of a run that went on through a fabric reset, and
  // checks its records; DONE may or may not be set, depending on whether
  // the run ended before the reset's end.
  task automatic finish_run_through_reset(input string where, output logic [31:0] status);
    int              response;
    longint unsigned limit;
    limit = clk_cycle + 200000;
    status = BUSY_BIT;
    while (status[0] && clk_cycle < limit) begin
      u_axi.read(STATUS, status, response);
      u_axi.idle(24);
    end
    if (status[0])
      fail($sformatf("%s: still BUSY", where));
    requests_allowed = 1'b0;
    u_axi.idle(16);
    u_integrator.records_allowed = 1'b0;
    u_integrator.compare(where);
    u_axi.read(STATUS, status, response);
    u_axi.write_expect(STATUS, DONE_BIT | PROTO_BIT, OKAY);
  endtask

  // Mid-traffic reset with an access in the first cycle after it
  task automatic reset_mid_traffic(input bit core, input bit fabric);
    bit          both;
    logic [31:0] status;
    int          response;
    bit          done;

    load_case(traffic_case);
    write_config();
    traffic(3, 30, 70, 60);
    start_run(case_ctrl[1]);
    reach_mid_traffic(both);

    if (core)
      rst_n = 1'b0;
    if (fabric)
      aresetn = 1'b0;
    #(min_reset_ns);
    release_streams();
    traffic(2, 0, 100, 100);
    if (core && !fabric) begin
      // The configuration is kept, so a START at once runs the case again
      expect_run();
      release_with_access(1'b1, status, response);
      if (status[1])
        fail("DONE reads 1 after a core reset");
      wait_done(200000, done);
      if (done)
        finish_run(1'b0);
      clear_status();
      check_config();
      u_axi.read_expect(CTRL, 32'hFFFF_FFFF, case_ctrl & IRQ_EN_BIT, OKAY);
    end
    else if (fabric && !core) begin
      // The run goes on, START is refused while BUSY and the registers are
      // back at reset values
      irq_allowed = 1'b0;
      release_with_access(1'b1, status, response);
      if (status[1:0] != 2'b01)
        fail($sformatf("STATUS reads 0x%08h after a fabric reset in a run", status));
      u_axi.read_expect(CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);
      u_axi.write_expect(MESH, 32'h0000_1234, SLVERR);
      u_axi.read_expect(MESH, 32'hFFFF_FFFF, 32'h0, OKAY);
      wait_done(200000, done);
      if (done) begin
        if (u_integrator.records != u_integrator.expected_records)
          fail($sformatf("DONE with %0d of %0d records", u_integrator.records,
                         u_integrator.expected_records));
        requests_allowed = 1'b0;
        u_axi.idle(40);
        u_integrator.records_allowed = 1'b0;
        u_integrator.compare({case_name, " through a fabric reset"});
        u_axi.read_expect(RECORDS, 32'hFFFF_FFFF, u_integrator.expected_records, OKAY);
      end
      u_axi.write_expect(STATUS, DONE_BIT | PROTO_BIT, OKAY);
      irq_allowed = 1'b1;
      check_config_reset();
      full_run(1'b1);
    end
    else begin
      // Both: the run is gone and the registers are back at reset values
      release_with_access(1'b0, status, response);
      if (status[1:0] != 2'b00)
        fail($sformatf("STATUS reads 0x%08h after both resets", status));
      check_quiet("after both resets in a run");
      full_run(1'b1);
    end
  endtask

  // A reset in each clk cycle of a START handshake and of a DONE handshake.
  // Offsets count from the cycle in which the START write was accepted. The
  // START window ends ten cycles after the first request. irq rises about
  // 8.5 ns after a run ends, so the DONE window runs from 14 ns before to
  // 12 ns after irq's rise in a run without reset: the run's end inside the
  // reset, the DONE request, its acknowledge and both falls.
  task automatic reset_sweeps(input bit core, input bit fabric);
    real         start_to_request;
    real         start_to_irq;
    real         step;
    int unsigned start_steps;
    int unsigned done_steps;
    int unsigned runs_on = 0;
    int unsigned done_kept = 0;
    bit          done;

    // Reference run
    step = clk_period_ns;
    load_case(reset_case);
    write_config();
    start_run(1'b1);
    wait_done(200000, done);
    if (done)
      finish_run(1'b0);
    start_to_request = u_memory.first_request_time - u_axi.last_write_time;
    start_to_irq     = irq_rise_time - u_axi.last_write_time;
    clear_status();
    start_steps = int'((start_to_request + 10.0 * clk_period_ns) / step) + 1;
    done_steps  = int'(26.0 / step) + 1;
    $display("handshakes: first request %0.3f ns and irq %0.3f ns after START; %0d and %0d offsets",
             start_to_request, start_to_irq, start_steps, done_steps);

    for (int offset = 0; offset < int'(start_steps) || offset < int'(done_steps); offset++) begin
      int response;

      // Reset in the START handshake
      if (offset < int'(start_steps)) begin
        expect_run();
        fork
          u_axi.write(CTRL, START_BIT | IRQ_EN_BIT, 4'hF, response);
          begin
            @(u_axi.write_accepted);
            #(offset * step + 0.05);
            requests_allowed = fabric && !core;
            pulse_reset(core, fabric, min_reset_ns);
          end
        join
        if (response == SLVERR)
          fail($sformatf("START offset %0d: START written while BUSY reads 0 answered SLVERR", offset));
        irq_allowed = 1'b0;
        if (core)
          check_quiet($sformatf("START offset %0d", offset));
        else begin
          logic [31:0] status;
          int          status_response;
          u_axi.idle(40);
          u_axi.read(STATUS, status, status_response);
          if (u_memory.requests != 0 || status[0]) begin
            runs_on++;
            finish_run_through_reset($sformatf("%s, START offset %0d", case_name, offset), status);
            if (!status[1])
              fail($sformatf("START offset %0d: a run went on through the reset but set no DONE", offset));
          end
          else if (status[1])
            fail($sformatf("START offset %0d: DONE without a run", offset));
          requests_allowed = 1'b0;
          u_integrator.records_allowed = 1'b0;
        end
        irq_allowed = 1'b1;
        if (fabric)
          write_config();
      end

      // Reset in the DONE handshake
      if (offset < int'(done_steps)) begin
        expect_run();
        fork
          u_axi.write(CTRL, START_BIT | IRQ_EN_BIT, 4'hF, response);
          begin
            @(u_axi.write_accepted);
            #(start_to_irq - 14.0 + offset * step + 0.05);
            pulse_reset(core, fabric, min_reset_ns);
          end
        join
        if (response == SLVERR)
          fail($sformatf("DONE offset %0d: START written while BUSY reads 0 answered SLVERR", offset));
        irq_allowed = 1'b0;
        if (core) begin
          if (u_integrator.records == u_integrator.expected_records)
            u_integrator.compare($sformatf("%s, DONE offset %0d", case_name, offset));
          check_quiet($sformatf("DONE offset %0d", offset));
        end
        else begin
          logic [31:0] status;
          finish_run_through_reset($sformatf("%s, DONE offset %0d", case_name, offset), status);

          // The window opens before the run's end and each reset outlasts
          // it, so the run ends in the reset or its DONE event meets it
          if (status[1]) begin
            done_kept++;
            fail($sformatf("DONE offset %0d: DONE set after a fabric reset", offset));
          end
          check_config_reset();
          write_config();
        end
        irq_allowed = 1'b1;
      end
    end
    $display("sweeps: %0d START offsets (%0d runs went on), %0d DONE offsets (%0d kept DONE)",
             start_steps, runs_on, done_steps, done_kept);
    full_run(fabric);
  endtask

  // Staggered ends of both resets, each followed by a run
  task automatic reset_staggered();
    logic [31:0] status;
    int          response;
    load_case(reset_case);

    // rst_n ends before aresetn
    rst_n   = 1'b0;
    aresetn = 1'b0;
    #(min_reset_ns);
    rst_n = 1'b1;
    #(3.0 * aclk_period_ns);
    release_with_access(1'b0, status, response);
    check_quiet("rst_n released first");
    full_run(1'b1);

    // aresetn ends before rst_n
    rst_n   = 1'b0;
    aresetn = 1'b0;
    #(min_reset_ns);
    aresetn = 1'b1;
    #(5.0 * clk_period_ns);
    release_with_access(1'b0, status, response);
    check_quiet("aresetn released first");
    full_run(1'b1);
  endtask

  // A minimum-length reset from idle with an access in the first cycle
  task automatic reset_idle(input bit core, input bit fabric);
    logic [31:0] status;
    int          response;
    bit          done;
    load_case(reset_case);
    write_config();
    u_axi.idle(5);
    #0.29;
    if (core)
      rst_n = 1'b0;
    if (fabric)
      aresetn = 1'b0;
    #(min_reset_ns);
    if (core && !fabric) begin
      expect_run();
      release_with_access(1'b1, status, response);
      if (status[1])
        fail("DONE reads 1 after a core reset");
      wait_done(200000, done);
      if (done)
        finish_run(1'b0);
      clear_status();
    end
    else begin
      release_with_access(1'b0, status, response);
      if (status[1:0] != 2'b00)
        fail($sformatf("STATUS reads 0x%08h after a reset from idle", status));
      check_quiet("reset from idle");
      full_run(1'b1);
    end
  endtask

  // A START written while rst_n is held waits for the reset's end, then
  // starts a run with the kept configuration
  task automatic start_in_core_reset();
    int  response;
    real released;
    bit  done;
    load_case(reset_case);
    write_config();
    u_axi.idle(5);
    #0.29;
    rst_n = 1'b0;
    u_axi.idle(4);
    expect_run();
    fork
      u_axi.write(CTRL, START_BIT | IRQ_EN_BIT, 4'hF, response);
      begin
        #(min_reset_ns);
        rst_n = 1'b1;
        released = $realtime;
      end
    join
    if (response != OKAY)
      fail($sformatf("START written in a core reset answered %0d", response));
    if (u_axi.last_response_time < released)
      fail($sformatf("START written in a core reset answered at %0t, before the reset ended at %0t",
                     u_axi.last_response_time, released));
    wait_done(200000, done);
    if (done)
      finish_run(1'b0);
    clear_status();
  endtask

  task automatic test_reset(input bit core, input bit fabric);
    traffic(2, 0, 100, 100);
    if (core && !fabric)
      start_in_core_reset();
    reset_idle(core, fabric);
    reset_mid_traffic(core, fabric);
    reset_sweeps(core, fabric);
    if (core && fabric)
      reset_staggered();
  endtask

  // --------------------------------------------------------------------------
  // START while BUSY
  // --------------------------------------------------------------------------

  // Edges of aclk are numbered as the AXI master numbers its handshakes. An
  // access presented after edge N - 1 is taken at edge N, and a read taken
  // at edge N gives the registers as they stand in the cycle that ends
  // there. DONE set at edge D is read from edge D + 1 on, and irq, which
  // rises one cycle later, is sampled high from edge D + 2.
  bit              irq_watch     = 1'b0;
  longint unsigned irq_seen_edge = 0;

  always @(posedge aclk)
    if (irq_watch && irq === 1'b1) begin
      irq_watch     = 1'b0;
      irq_seen_edge = u_axi.cycle;
    end

  // Figures of one run of the case, from the reference run
  int unsigned reference_requests = 0;
  logic [31:0] reference_cycles   = '0;
  longint      done_offset        = 0;

  // Cases reached, by name
  int unsigned reached [string];

  task automatic note_case(input string name);
    if (reached.exists(name))
      reached[name] = reached[name] + 1;
    else
      reached[name] = 1;
  endtask

  function automatic string irq_word(input logic [31:0] data);
    return data[1] ? "IRQ_EN set" : "IRQ_EN clear";
  endfunction

  // Waits until an access presented now is taken at the given edge
  task automatic wait_edge(input longint unsigned target, input string where);
    if (u_axi.cycle > target)
      fail($sformatf("%s: edge %0d has passed", where, target));
    while (u_axi.cycle < target)
      u_axi.sync();
  endtask

  // A write of CTRL and a read of STATUS, both taken at the given edge, so
  // that the read gives the BUSY that the write saw
  task automatic ctrl_at(input longint unsigned target, input logic [31:0] data,
                         input logic [3:0] strobe, input string where,
                         output int response, output logic [31:0] status);
    int status_response;
    wait_edge(target, where);
    fork
      u_axi.write(CTRL, data, strobe, response);
      u_axi.read(STATUS, status, status_response);
    join
    if (u_axi.last_aw_cycle != target || u_axi.last_w_cycle != target || u_axi.last_ar_cycle != target)
      fail($sformatf("%s: write taken at edges %0d and %0d and the read at %0d, not at %0d",
                     where, u_axi.last_aw_cycle, u_axi.last_w_cycle, u_axi.last_ar_cycle, target));
    if (status_response != OKAY)
      fail($sformatf("%s: read of STATUS answered %0d", where, status_response));
  endtask

  // Checks a write of CTRL against the BUSY that it saw, and IRQ_EN after it
  task automatic check_ctrl(input string where, input logic [31:0] data, input logic [3:0] strobe,
                            input int response, input logic [31:0] status, inout bit enable);
    int expected;
    expected = (strobe[0] && data[0] && status[0]) ? SLVERR : OKAY;
    if (response != expected)
      fail($sformatf("%s: CTRL write 0x%08h, strobe %b, with BUSY %b answered %0d, expected %0d",
                     where, data, strobe, status[0], response, expected));
    if (strobe[0] && expected == OKAY)
      enable = data[1];
    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, enable ? IRQ_EN_BIT : 32'h0, OKAY);
  endtask

  // START at the next edge, which must find BUSY at 0
  task automatic start_now(input bit enable, output longint unsigned acted);
    int          response;
    logic [31:0] status;
    expect_run();
    ctrl_at(u_axi.cycle, START_BIT | (enable ? IRQ_EN_BIT : 32'h0), 4'hF, "START", response, status);
    acted = u_axi.last_aw_cycle;
    if (response != OKAY || status[0])
      fail($sformatf("START with STATUS 0x%08h answered %0d", status, response));
  endtask

  // A write of CTRL in mid-run
  task automatic ctrl_mid_run(input string where, input logic [31:0] data, input logic [3:0] strobe,
                              inout bit enable);
    int          response;
    logic [31:0] status;
    ctrl_at(u_axi.cycle, data, strobe, where, response, status);
    if (!status[0])
      fail($sformatf("%s: BUSY reads 0 in mid-run", where));
    check_ctrl(where, data, strobe, response, status, enable);
  endtask

  // A START at the given edge after an accepted START, then writes of CTRL
  // in mid-run that leave IRQ_EN as they found it
  task automatic start_edge_and_mid_run(input longint unsigned start, input int offset, inout bit enable);
    int          response;
    logic [31:0] status;
    logic [31:0] data;
    string       where;
    bit          enabled;
    enabled = enable;
    data    = START_BIT | (enable ? 32'h0 : IRQ_EN_BIT);
    where   = $sformatf("START %0d cycles after START, %s", offset, irq_word(data));
    ctrl_at(start + offset, data, 4'hF, where, response, status);
    if (!status[0])
      fail($sformatf("%s: BUSY reads 0", where));
    check_ctrl(where, data, 4'hF, response, status, enable);
    note_case(where);

    ctrl_mid_run("IRQ_EN alone in mid-run", enable ? 32'h0 : IRQ_EN_BIT, 4'hF, enable);
    note_case($sformatf("IRQ_EN alone while BUSY, %s", irq_word({30'h0, enable, 1'b0})));
    ctrl_mid_run("CTRL without lane 0 in mid-run", START_BIT | (enable ? 32'h0 : IRQ_EN_BIT), 4'b1110,
                 enable);
    note_case("CTRL without lane 0 while BUSY");
    data = START_BIT | (enable ? 32'h0 : IRQ_EN_BIT);
    ctrl_mid_run("START by lane 0 alone in mid-run", data, 4'b0001, enable);
    note_case($sformatf("START in mid-run, %s", irq_word(data)));
    ctrl_mid_run("IRQ_EN alone in mid-run", enabled ? IRQ_EN_BIT : 32'h0, 4'hF, enable);
  endtask

  // The run that one START began: one run's requests, records and CYCLES,
  // irq as IRQ_EN gives, and no run after it
  task automatic end_single_run(input string where, input bit enable);
    bit          done;
    int          response;
    logic [31:0] value;
    wait_done(20000, done);
    if (!done)
      return;
    u_axi.idle(3);
    if (irq !== enable)
      fail($sformatf("%s: irq is %b with DONE and IRQ_EN %b", where, irq, enable));
    finish_run(1'b1);
    u_axi.read(CYCLES, value, response);
    if (value != reference_cycles)
      fail($sformatf("%s: CYCLES reads %0d, the reference run %0d", where, value, reference_cycles));
    check_no_run_after(where, reference_requests);
  endtask

  // No run follows: BUSY stays 0 and no request comes
  task automatic check_no_run_after(input string where, input int unsigned requests);
    requests_allowed = 1'b0;
    u_axi.idle(24);
    u_axi.read_expect(STATUS, BUSY_BIT | DONE_BIT, DONE_BIT, OKAY);
    if (u_memory.requests != requests)
      fail($sformatf("%s: %0d requests, expected %0d", where, u_memory.requests, requests));
    clear_status();
  endtask

  // BUSY in each cycle from an edge on: reads of STATUS at even offsets and
  // writes of a configuration register with its own value at odd ones,
  // which answer SLVERR while BUSY
  task automatic probe_busy(input longint unsigned first, input int unsigned count,
                            input logic [7:0] address, input logic [31:0] value,
                            output bit busy [64]);
    fork
      for (int unsigned k = 0; k < count; k += 2) begin
        logic [31:0] status;
        int          response;
        wait_edge(first + k, "probe");
        u_axi.read(STATUS, status, response);
        if (u_axi.last_ar_cycle != first + k || response != OKAY)
          fail($sformatf("probe: read of STATUS at edge %0d answered %0d", u_axi.last_ar_cycle, response));
        busy[k] = status[0];
      end
      for (int unsigned k = 1; k < count; k += 2) begin
        int response;
        wait_edge(first + k, "probe");
        u_axi.write(address, value, 4'hF, response);
        if (u_axi.last_aw_cycle != first + k || u_axi.last_w_cycle != first + k
            || (response != OKAY && response != SLVERR))
          fail($sformatf("probe: write at edges %0d and %0d answered %0d", u_axi.last_aw_cycle,
                         u_axi.last_w_cycle, response));
        busy[k] = response == SLVERR;
      end
    join
  endtask

  // Cycles after DONE is set in which BUSY still reads 1, probed in every
  // cycle of one run
  task automatic busy_after_done(input string where, input longint first_offset,
                                 input logic [31:0] icount, output int cycles);
    longint unsigned start;
    longint unsigned done_edge;
    bit              busy [64];
    bit              done;
    cycles = -1;
    u_axi.write_expect(CTRL, IRQ_EN_BIT, OKAY);
    irq_watch = 1'b1;
    start_now(1'b1, start);
    probe_busy(start + first_offset, 60, ICOUNT, icount, busy);
    if (irq_watch) begin
      fail($sformatf("%s: no irq within the probes", where));
      irq_watch = 1'b0;
      return;
    end
    done_edge = irq_seen_edge - 2;
    for (int k = 0; k < 60; k++)
      if (start + first_offset + k > done_edge && !busy[k]) begin
        cycles = int'(start + first_offset + k - done_edge) - 1;
        break;
      end
    for (int k = 0; k < 60; k++) begin
      if (start + first_offset + k <= done_edge && !busy[k])
        fail($sformatf("%s: BUSY reads 0 at edge %0d, before DONE is set at %0d", where,
                       start + first_offset + k, done_edge));
      if (cycles >= 0 && start + first_offset + k > done_edge + cycles && busy[k])
        fail($sformatf("%s: BUSY reads 1 again at edge %0d", where, start + first_offset + k));
    end
    if (cycles < 0)
      fail($sformatf("%s: BUSY did not fall within the probes", where));
    wait_done(20000, done);
    requests_allowed = 1'b0;
    u_integrator.records_allowed = 1'b0;
    u_axi.idle(16);
    u_axi.read_expect(STATUS, BUSY_BIT | DONE_BIT, DONE_BIT, OKAY);
    clear_status();
    $display("start_busy: %s, DONE set %0d cycles after START, BUSY reads 1 for %0d cycles after it",
             where, done_edge - start, cycles);
  endtask

  // Edges from the first one after rst_n falls to the first at which BUSY
  // reads 0, with rst_n falling a delay after an edge in mid-run
  task automatic busy_after_reset(input real delay, input int unsigned point, output int cycles);
    longint unsigned start;
    longint unsigned first;
    bit              busy [64];
    cycles = -1;
    start_now(1'b0, start);
    first = start + point;
    fork
      probe_busy(first, 24, ICOUNT, case_icount, busy);
      begin
        wait_edge(first + 4, "reset");
        #(delay);
        rst_n = 1'b0;
        requests_allowed = 1'b0;
        u_integrator.records_allowed = 1'b0;
        #(min_reset_ns);
        rst_n = 1'b1;
      end
    join
    for (int k = 0; k < 24; k++) begin
      if (k < 4 && !busy[k])
        fail($sformatf("reset %0.2f ns after an edge: BUSY reads 0 before rst_n falls", delay));
      if (k >= 4 && !busy[k] && cycles < 0)
        cycles = k - 3;
      if (cycles >= 0 && busy[k])
        fail($sformatf("reset %0.2f ns after an edge: BUSY reads 1 again at edge %0d", delay, k - 3));
    end
    if (cycles < 0 || cycles > 5)
      fail($sformatf("reset %0.2f ns after an edge: BUSY did not fall within five cycles", delay));
    check_quiet($sformatf("reset %0.2f ns after an edge", delay));
    $display("start_busy: rst_n fell %0.2f ns after an edge, %0d cycles into a run, BUSY reads 0 from edge %0d",
             delay, point + 4, cycles);
  endtask

  task automatic test_start_busy();
    longint unsigned start;
    bit              done;
    int              response;
    logic [31:0]     status;
    int              figure;
    int              done_min = 1000;
    int              done_max = -1;
    int              reset_min = 1000;
    int              reset_max = -1;
    string           required [$];

    load_case(reset_case);
    traffic(2, 0, 100, 100);
    write_config();
    u_axi.max_delay = 0;
    u_axi.read_expect(ID, 32'hFFFF_FFFF, ID_VALUE, OKAY);
    note_case("ID");

    // Reference run
    u_axi.write_expect(CTRL, IRQ_EN_BIT, OKAY);
    irq_watch = 1'b1;
    start_now(1'b1, start);
    wait_done(20000, done);
    if (done)
      finish_run(1'b1);
    reference_requests = u_memory.requests;
    u_axi.read(CYCLES, reference_cycles, response);
    if (irq_watch) begin
      fail("start_busy: no irq in the reference run");
      irq_watch = 1'b0;
    end
    done_offset = longint'(irq_seen_edge) - 2 - longint'(start);
    clear_status();
    $display("start_busy: reference run, %0d requests, %0d records, CYCLES %0d, DONE %0d cycles after START",
             reference_requests, u_integrator.records, reference_cycles, done_offset);

    // BUSY after DONE in runs of no i-cells
    begin
      int unsigned records;
      records = u_integrator.expected_records;
      u_axi.write_expect(ICOUNT, 32'h0, OKAY);
      u_integrator.expected_records = 0;
      for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
        busy_after_done("run of no i-cells", 2, 32'h0, figure);
        if (u_memory.requests != 0 || u_integrator.records != 0)
          fail("start_busy: a run of no i-cells made requests or records");
        if (figure >= 0) begin
          done_min = (figure < done_min) ? figure : done_min;
          done_max = (figure > done_max) ? figure : done_max;
        end
      end
      u_axi.write_expect(ICOUNT, case_icount, OKAY);
      u_integrator.expected_records = records;
    end

    // START at both edges of BUSY. Each run takes a START at its rising
    // edge, accesses of CTRL in mid-run, and a START at its falling edge,
    // placed by the reference run from the cycle in which DONE is set until
    // a START is accepted.
    for (int enabled = 0; enabled < 2; enabled++) begin
      int unsigned accepted;
      int          fallen;
      accepted = 0;
      fallen   = -1;
      for (longint offset = 0; accepted == 0 && offset < 16; offset++) begin
        bit              enable;
        logic [31:0]     data;
        string           where;
        longint unsigned target;
        longint          actual;
        enable = enabled;
        data   = START_BIT | (enable ? 32'h0 : IRQ_EN_BIT);
        where  = $sformatf("START %0d cycles from DONE, %s", offset, irq_word(data));
        u_axi.write_expect(CTRL, enable ? IRQ_EN_BIT : 32'h0, OKAY);
        irq_watch = 1'b1;
        start_now(enable, start);
        start_edge_and_mid_run(start, 2 + offset % 2, enable);
        target = start + done_offset + offset;

        // A run that has set DONE has sent all its records, so it is
        // checked here and any later request or record is of a new run
        if (offset >= 1) begin
          wait_edge(target, where);
          if (u_integrator.records != u_integrator.expected_records
              || u_memory.requests != reference_requests)
            fail($sformatf("%s: %0d records and %0d requests when DONE is set", where,
                           u_integrator.records, u_memory.requests));
          u_integrator.compare(where);
          expect_run();
        end
        ctrl_at(target, data, 4'hF, where, response, status);
        check_ctrl(where, data, 4'hF, response, status, enable);

        // Place of the write: irq gives the DONE edge where IRQ_EN is set,
        // and the run repeats the reference exactly where it is not
        if (!status[0]) begin
          accepted++;
          u_axi.idle(4);
          if (enabled && irq_watch)
            fail($sformatf("%s: no irq before BUSY fell", where));
        end
        else
          wait_done(20000, done);
        actual = offset;
        if (enabled) begin
          if (irq_watch)
            fail($sformatf("%s: no irq", where));
          else begin
            if (longint'(irq_seen_edge) - 2 - longint'(start) != done_offset)
              fail($sformatf("%s: DONE set %0d cycles after START, in the reference run %0d", where,
                             longint'(irq_seen_edge) - 2 - longint'(start), done_offset));
            actual = longint'(target) - (longint'(irq_seen_edge) - 2);
          end
        end
        irq_watch = 1'b0;
        if (status[1] != (actual >= 1))
          fail($sformatf("%s: STATUS reads 0x%08h %0d cycles from DONE being set", where, status, actual));
        if (actual <= 1 && !status[0])
          fail($sformatf("%s: BUSY reads 0 %0d cycles from DONE being set", where, actual));
        if (fallen >= 0 && status[0])
          fail($sformatf("%s: BUSY reads 1 again after it fell", where));
        if (fallen < 0 && !status[0]) begin
          fallen = int'(actual);
          figure = fallen - 1;
          done_min = (figure < done_min) ? figure : done_min;
          done_max = (figure > done_max) ? figure : done_max;
        end
        if (actual == 0)
          note_case($sformatf("START in the cycle in which DONE is set, %s", irq_word(data)));
        else if (actual == 1)
          note_case($sformatf("START in the first cycle after DONE, %s", irq_word(data)));
        else if (actual < 0)
          note_case($sformatf("START in mid-run, %s", irq_word(data)));
        else if (!status[0])
          note_case($sformatf("START after BUSY fell, %s", irq_word(data)));

        // End of the run, or of the run that an accepted START began, once
        // the first run's DONE is cleared
        if (!status[0]) begin
          u_axi.write_expect(STATUS, DONE_BIT | PROTO_BIT, OKAY);
          end_single_run(where, enable);
        end
        else if (offset >= 1) begin
          u_axi.idle(3);
          if (irq !== enable)
            fail($sformatf("%s: irq is %b with DONE and IRQ_EN %b", where, irq, enable));
          u_integrator.records_allowed = 1'b0;
          if (u_integrator.records != 0)
            fail($sformatf("%s: %0d records after DONE", where, u_integrator.records));
          u_axi.idle(16);
          u_axi.read(CYCLES, status, response);
          if (status != reference_cycles)
            fail($sformatf("%s: CYCLES reads %0d, the reference run %0d", where, status, reference_cycles));
          check_no_run_after(where, 0);
        end
        else
          end_single_run(where, enable);
      end
      if (accepted == 0)
        fail($sformatf("start_busy: BUSY did not fall within 16 cycles of DONE, %s",
                       enabled ? "IRQ_EN clear" : "IRQ_EN set"));
    end

    // BUSY after rst_n falls in mid-run, at delays across a period of aclk
    // and at several points of the run
    for (int step = 0; step < 12; step++) begin
      busy_after_reset(0.05 + 0.3 * (step % 6), 30 + 2 * step, figure);
      if (figure >= 0) begin
        reset_min = (figure < reset_min) ? figure : reset_min;
        reset_max = (figure > reset_max) ? figure : reset_max;
      end
    end

    // START while rst_n is in effect, at each edge from the first after
    // rst_n falls in mid-run. A START that waits for the reset's end
    // begins the run that the next reset cuts.
    begin
      bit              running;
      bit              enable;
      longint unsigned first;
      enable  = 1'b0;
      running = 1'b0;
      for (int offset = 0; offset < 8; offset++)
        for (int variant = 0; variant < 2; variant++) begin
          logic [31:0] data;
          string       where;
          real         released;
          bit          waited;
          data  = START_BIT | (variant ? IRQ_EN_BIT : 32'h0);
          where = $sformatf("START %0d edges after rst_n fell, %s", offset, irq_word(data));
          u_axi.write_expect(CTRL, variant ? 32'h0 : IRQ_EN_BIT, OKAY);
          enable = !variant;
          if (!running)
            start_now(enable, start);
          first = start + 40;
          wait_edge(first, where);
          #0.1;
          rst_n = 1'b0;
          expect_run();
          fork
            ctrl_at(first + offset, data, 4'hF, where, response, status);
            begin
              #(min_reset_ns);
              rst_n    = 1'b1;
              released = $realtime;
            end
          join
          waited = u_axi.last_response_time - u_axi.last_write_time > 1.5 * aclk_period_ns;
          if (waited) begin
            if (response != OKAY || u_axi.last_response_time < released)
              fail($sformatf("%s: the START that waited answered %0d at %0t, the reset ended at %0t",
                             where, response, u_axi.last_response_time, released));
            if (status[0])
              note_case("START waited with BUSY reading 1 when taken");
            else
              note_case($sformatf("START in rst_n with BUSY 0, %s", irq_word(data)));
            enable = data[1];
            u_axi.read_expect(CTRL, 32'hFFFF_FFFF, enable ? IRQ_EN_BIT : 32'h0, OKAY);
            u_axi.idle(8);
            u_axi.read_expect(STATUS, BUSY_BIT, BUSY_BIT, OKAY);
            if (u_memory.requests == 0)
              fail($sformatf("%s: no request after the START that waited", where));
            start   = u_axi.cycle;
            running = 1'b1;
          end
          else begin
            if (!status[0])
              fail($sformatf("%s: START acted at once with BUSY 0 while rst_n was in effect", where));
            else
              note_case($sformatf("START in rst_n with BUSY 1, %s", irq_word(data)));
            check_ctrl(where, data, 4'hF, response, status, enable);
            wait (rst_n);
            check_quiet(where);
            u_axi.read_expect(CTRL, 32'hFFFF_FFFF, enable ? IRQ_EN_BIT : 32'h0, OKAY);
            running = 1'b0;
          end
        end

      // The last run goes to its end
      if (running)
        end_single_run("run after a START that waited", enable);
    end

    // Cases that must have been reached
    required = '{"ID", "CTRL without lane 0 while BUSY",
                 "IRQ_EN alone while BUSY, IRQ_EN set", "IRQ_EN alone while BUSY, IRQ_EN clear"};
    for (int set = 0; set < 2; set++) begin
      string word;
      word = set ? "IRQ_EN set" : "IRQ_EN clear";
      required.push_back({"START 2 cycles after START, ", word});
      required.push_back({"START 3 cycles after START, ", word});
      required.push_back({"START in mid-run, ", word});
      required.push_back({"START in the cycle in which DONE is set, ", word});
      required.push_back({"START in the first cycle after DONE, ", word});
      required.push_back({"START after BUSY fell, ", word});
      required.push_back({"START in rst_n with BUSY 1, ", word});
      required.push_back({"START in rst_n with BUSY 0, ", word});
    end
    foreach (required[i])
      if (!reached.exists(required[i]))
        fail($sformatf("start_busy: case not reached: %s", required[i]));
    foreach (reached[name])
      $display("start_busy: %0d x %s", reached[name], name);
    $display("start_busy: BUSY reads 1 for %0d to %0d aclk cycles after DONE is set", done_min, done_max);
    $display("start_busy: BUSY reads 0 from edge %0d to %0d after rst_n falls", reset_min, reset_max);
    u_axi.max_delay = 3;
  endtask

  // --------------------------------------------------------------------------
  // Stall test
  // --------------------------------------------------------------------------

  // Changes the stall pattern of both streams every few hundred cycles:
  // free flow, random stalls on either or both, and long stretches with
  // both streams stalled together.
  bit stall_active = 1'b0;

  initial begin
    logic [31:0] state;
    state = 32'h5EED_0001;
    wait (stall_active);
    while (stall_active) begin
      int unsigned phase;
      int unsigned length;
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      phase  = state % 6;
      length = 100 + (state >> 8) % 700;
      case (phase)
        0: begin traffic(1, 0, 100, 100); end
        1: begin traffic(4, 50, 50, 50); end
        2: begin traffic(2, 90, 20, 100); end
        3: begin traffic(2, 0, 100, 10); end
        default: begin traffic(6, 100, 0, 0); end
      endcase
      repeat (length)
        @(posedge clk);
    end
    traffic(2, 0, 100, 100);
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string stall_case = "lists";

  // One test of the run
  task automatic run_test(input string name);
    string names [$];

    // Cases
    if (name == "workload")
      names = '{"workload"};
    else if (name == "groups")
      names = '{"groups"};
    else if (name == "mesh")
      names = '{"mesh3", "mesh1024"};
    else if (name == "lists")
      names = '{"lists"};
    else if (name == "drain")
      names = '{"drain"};
    else if (name == "replay")
      names = '{"replay"};
    else if (name == "symmetry")
      names = '{"symmetry", "kernel"};
    else if (name == "stall")
      names = '{stall_case};
    else if (name != "regs" && name != "start_busy" && name != "reset_core" && name != "reset_fabric"
             && name != "reset_both")
      fail($sformatf("unknown test %s", name));

    // Traffic
    if (name == "groups" || name == "mesh")
      traffic(3, 10, 90, 90);
    else if (name == "lists" || name == "symmetry")
      traffic(2, 5, 100, 90);
    else
      traffic(2, 0, 100, 100);

    stall_active = name == "stall";
    foreach (names[i])
      run_case(names[i]);
    stall_active = 1'b0;

    if (name == "workload")
      measure_throughput();
    if (name == "regs")
      test_registers();
    if (name == "start_busy")
      test_start_busy();
    if (name == "reset_core" || name == "reset_fabric" || name == "reset_both")
      test_reset(name != "reset_fabric", name != "reset_core");
  endtask

  initial begin
    int from;
    void'($value$plusargs("reset_case=%s", reset_case));
    void'($value$plusargs("case=%s", stall_case));
    u_axi.seed(seed * 32'h9E37_79B9);
    u_memory.seed(seed * 32'h85EB_CA6B + 1);
    u_integrator.seed(seed * 32'hC2B2_AE35 + 2);
    traffic(2, 0, 100, 100);

    // Power-up reset of both domains
    #(3.0 * min_reset_ns);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    u_axi.idle(4);

    // Tests, one or more separated by commas
    from = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        run_test(test.substr(from, i - 1));
        from = i + 1;
      end

    u_axi.idle(8);
    if (u_memory.early_ready != 0)
      $display("part_ready was high in %0d cycles with no request outstanding", u_memory.early_ready);
    if (all_errors() == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", all_errors());
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
