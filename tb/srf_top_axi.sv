// ============================================================================
// srf_top_axi.sv    AXI4-Lite master for the top testbench
// ============================================================================

`timescale 1ns/1ps

module srf_top_axi (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Response codes of the tasks
  localparam int OKAY    = 0;
  localparam int SLVERR  = 2;
  localparam int ABORTED = -1;

  // The slave sees aresetn through its own synchronizer, so its readies
  // fall within three aclk cycles of aresetn falling and rise within three
  // after it rises, and its response valids fall within four.
  localparam int READY_GRACE = 3;
  localparam int VALID_GRACE = 4;

  // Settings from the testbench
  real         period_ns = 1.886;
  real         skew_ns   = 0.2;
  int unsigned max_delay = 3;
  int unsigned errors    = 0;

  // Handshake times in aclk cycles
  longint unsigned cycle           = 0;
  longint unsigned last_aw_cycle   = 0;
  longint unsigned last_w_cycle    = 0;
  longint unsigned last_ar_cycle   = 0;
  real             last_aw_time    = 0.0;
  real             last_w_time     = 0.0;
  real             last_write_time = 0.0;
  real             last_response_time = 0.0;
  event            write_accepted;

  logic awvalid_drive = 1'b0;
  logic wvalid_drive  = 1'b0;
  logic bready_drive  = 1'b0;
  logic arvalid_drive = 1'b0;
  logic rready_drive  = 1'b0;

  // A master keeps every valid low while aresetn is low
  assign awvalid = awvalid_drive & aresetn;
  assign wvalid  = wvalid_drive & aresetn;
  assign bready  = bready_drive & aresetn;
  assign arvalid = arvalid_drive & aresetn;
  assign rready  = rready_drive & aresetn;

  initial begin
    awaddr = '0;
    wdata  = '0;
    wstrb  = '0;
    araddr = '0;
  end

  // Random numbers
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int unsigned random_delay();
    if (max_delay == 0)
      return 0;
    return random_word() % (max_delay + 1);
  endfunction

  task automatic seed(input logic [31:0] value);
    random_state = value | 32'h1;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0t axi: %s", $realtime, text);
  endtask

  // Cycle count
  always @(posedge aclk)
    cycle <= cycle + 1;

  // Waits until the next drive point, just after an edge of aclk
  task automatic sync();
    @(posedge aclk);
    #(skew_ns);
  endtask

  // Waits for a number of aclk cycles
  task automatic idle(input int unsigned cycles);
    repeat (cycles)
      @(posedge aclk);
    #(skew_ns);
  endtask

  // --------------------------------------------------------------------------
  // Transactions
  // --------------------------------------------------------------------------

  // A write engine and a read engine each run one transaction at a time, so
  // a write and a read can be presented in the same cycle. The tasks below
  // only post a command and wait for its end; an engine drives at once, so a
  // task may be called in the first cycle after a reset ends. A transaction
  // answers ABORTED if aresetn falls before its response.
  bit          write_pending  = 1'b0;
  logic [7:0]  write_address  = '0;
  logic [31:0] write_data     = '0;
  logic [3:0]  write_strobe   = '0;
  int          write_response = 0;
  bit          read_pending   = 1'b0;
  logic [7:0]  read_address   = '0;
  logic [31:0] read_data      = '0;
  int          read_response  = 0;

  task automatic write(input logic [7:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output int response);
    wait (!write_pending);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_pending = 1'b1;
    wait (!write_pending);
    response = write_response;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data,
                      output int response);
    wait (!read_pending);
    read_address = address;
    read_pending = 1'b1;
    wait (!read_pending);
    data     = read_data;
    response = read_response;
  endtask

  // Write engine
  initial begin
    forever begin
      bit          aborted;
      int unsigned address_delay;
      int unsigned data_delay;
      int unsigned response_delay;
      wait (write_pending);
      aborted        = 1'b0;
      write_response = ABORTED;
      address_delay  = random_delay();
      data_delay     = random_delay();
      response_delay = random_delay();

      fork
        begin
          if (address_delay > 0)
            idle(address_delay);
          awaddr = write_address;
          awvalid_drive = 1'b1;
          forever begin
            @(posedge aclk);
            if (!aresetn) begin
              aborted = 1'b1;
              break;
            end
            if (awready) begin
              last_aw_cycle = cycle;
              last_aw_time  = $realtime;
              break;
            end
          end
          #(skew_ns);
          awvalid_drive = 1'b0;
        end
        begin
          if (data_delay > 0)
            idle(data_delay);
          wdata = write_data;
          wstrb = write_strobe;
          wvalid_drive = 1'b1;
          forever begin
            @(posedge aclk);
            if (!aresetn) begin
              aborted = 1'b1;
              break;
            end
            if (wready) begin
              last_w_cycle = cycle;
              last_w_time  = $realtime;
              break;
            end
          end
          #(skew_ns);
          wvalid_drive = 1'b0;
        end
      join

      // Response
      if (!aborted) begin
        last_write_time = (last_aw_time > last_w_time) ? last_aw_time : last_w_time;
        -> write_accepted;
        if (response_delay > 0)
          idle(response_delay);
        bready_drive = 1'b1;
        forever begin
          @(posedge aclk);
          if (!aresetn)
            break;
          if (bvalid) begin
            write_response = int'(bresp);
            last_response_time = $realtime;
            break;
          end
        end
        #(skew_ns);
        bready_drive = 1'b0;
      end
      write_pending = 1'b0;
    end
  end

  // Read engine
  initial begin
    forever begin
      bit          aborted;
      int unsigned address_delay;
      int unsigned data_delay;
      wait (read_pending);
      aborted       = 1'b0;
      read_response = ABORTED;
      read_data     = 'x;
      address_delay = random_delay();
      data_delay    = random_delay();

      if (address_delay > 0)
        idle(address_delay);
      araddr = read_address;
      arvalid_drive = 1'b1;
      forever begin
        @(posedge aclk);
        if (!aresetn) begin
          aborted = 1'b1;
          break;
        end
        if (arready) begin
          last_ar_cycle = cycle;
          break;
        end
      end
      #(skew_ns);
      arvalid_drive = 1'b0;

      // Data
      if (!aborted) begin
        if (data_delay > 0)
          idle(data_delay);
        rready_drive = 1'b1;
        forever begin
          @(posedge aclk);
          if (!aresetn)
            break;
          if (rvalid) begin
            read_response = int'(rresp);
            read_data     = rdata;
            break;
          end
        end
        #(skew_ns);
        rready_drive = 1'b0;
      end
      read_pending = 1'b0;
    end
  end

  // Write that must answer with the given response
  task automatic write_expect(input logic [7:0] address, input logic [31:0] data,
                              input int expected);
    int response;
    write(address, data, 4'hF, response);
    if (response != expected)
      fail($sformatf("write 0x%08h to 0x%02h answered %0d, expected %0d",
                     data, address, response, expected));
  endtask

  // Read that must answer with the given response and the given value in the
  // bits of mask
  task automatic read_expect(input logic [7:0] address, input logic [31:0] mask,
                             input logic [31:0] expected_data, input int expected);
    int          response;
    logic [31:0] data;
    read(address, data, response);
    if (response != expected)
      fail($sformatf("read of 0x%02h answered %0d, expected %0d", address, response, expected));
    else if ((data & mask) !== (expected_data & mask))
      fail($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h in mask 0x%08h",
                     address, data, expected_data, mask));
  endtask

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------

  int unsigned reads_open    = 0;
  int unsigned aw_open       = 0;
  int unsigned w_open        = 0;
  real         reset_fall    = 0.0;
  real         reset_rise    = 0.0;
  real         core_rise     = 0.0;
  bit          taken_since_reset = 1'b0;
  bit          ready_checked = 1'b1;
  bit          response_due  = 1'b0;
  bit          data_due      = 1'b0;
  logic        bvalid_held   = 1'b0;
  logic        rvalid_held   = 1'b0;
  logic [1:0]  bresp_held    = '0;
  logic [1:0]  rresp_held    = '0;
  logic [31:0] rdata_held    = '0;

  always @(negedge aresetn)
    reset_fall = $realtime;

  always @(posedge aresetn) begin
    reset_rise = $realtime;
    taken_since_reset = 1'b0;
    ready_checked = 1'b0;
  end

  always @(posedge rst_n)
    core_rise = $realtime;

  always @(posedge aclk) begin
    if (!aresetn) begin
      writes_clear();
      if ($realtime - reset_fall > (READY_GRACE + 0.5) * period_ns
          && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
        fail("a ready is not low while aresetn is held");
      if ($realtime - reset_fall > (VALID_GRACE + 0.5) * period_ns
          && (bvalid !== 1'b0 || rvalid !== 1'b0))
        fail("a response is valid while aresetn is held");
    end
    else begin
      int unsigned aw_count;
      int unsigned w_count;
      bit          core_settled;
      aw_count = aw_open + ((awvalid && awready) ? 1 : 0);
      w_count  = w_open + ((wvalid && wready) ? 1 : 0);

      // A START write waits while the core reset is in effect
      core_settled = rst_n && ($realtime - core_rise > (READY_GRACE + 1.5) * period_ns);

      // Levels known
      if ($isunknown({awready, wready, arready, bvalid, rvalid}))
        fail("a ready or response valid is unknown");

      // Readies rise within three cycles of the reset's end
      if ((awvalid && awready) || (wvalid && wready) || (arvalid && arready))
        taken_since_reset = 1'b1;
      if (!ready_checked && $realtime - reset_rise > (READY_GRACE + 0.5) * period_ns) begin
        ready_checked = 1'b1;
        if (!taken_since_reset && !(awready && wready && arready))
          fail("readies not high three cycles after aresetn rose");
      end

      // A response only for an accepted request, and from the next cycle
      if (bvalid && (aw_open == 0 || w_open == 0))
        fail("bvalid without an accepted write");
      if (rvalid && reads_open == 0)
        fail("rvalid without an accepted read");
      if (response_due && !bvalid && core_settled)
        fail("no write response in the cycle after the write was taken");
      if (data_due && !rvalid)
        fail("no read data in the cycle after the address was taken");
      if (bvalid && bresp != 2'd0 && bresp != 2'd2)
        fail($sformatf("bresp %0d is neither OKAY nor SLVERR", bresp));
      if (rvalid && rresp != 2'd0 && rresp != 2'd2)
        fail($sformatf("rresp %0d is neither OKAY nor SLVERR", rresp));

      // No new request is taken while a response waits
      if (bvalid && (awready || wready))
        fail("awready or wready high while a write response waits");
      if (rvalid && arready)
        fail("arready high while read data waits");

      // A response holds until taken
      if (bvalid_held && (!bvalid || bresp !== bresp_held))
        fail("bvalid or bresp changed before bready");
      if (rvalid_held && (!rvalid || rresp !== rresp_held || rdata !== rdata_held))
        fail("rvalid, rresp or rdata changed before rready");
      bvalid_held <= bvalid && !bready;
      rvalid_held <= rvalid && !rready;
      bresp_held  <= bresp;
      rresp_held  <= rresp;
      rdata_held  <= rdata;

      // Open requests
      response_due <= aw_count != 0 && w_count != 0 && (aw_open == 0 || w_open == 0);
      data_due     <= arvalid && arready;
      if (bvalid && bready) begin
        aw_count = aw_count - 1;
        w_count  = w_count - 1;
      end
      aw_open <= aw_count;
      w_open  <= w_count;
      reads_open <= reads_open + ((arvalid && arready) ? 1 : 0) - ((rvalid && rready) ? 1 : 0);
    end
  end

  task automatic writes_clear();
    aw_open      <= 0;
    w_open       <= 0;
    reads_open   <= 0;
    response_due <= 1'b0;
    data_due     <= 1'b0;
    bvalid_held  <= 1'b0;
    rvalid_held  <= 1'b0;
  endtask

endmodule
