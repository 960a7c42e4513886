# ============================================================================
# tb.patch    START while BUSY test and release 1.5 expectations
# ============================================================================

--- a/tb/srf_top_tb.sv
+++ b/tb/srf_top_tb.sv
@@ -34,6 +34,9 @@
   localparam int OKAY    = 0;
   localparam int SLVERR  = 2;
 
+  // ID: 0x5352, revision 1, SLOTS
+  localparam logic [31:0] ID_VALUE = {16'h5352, 8'h01, 8'(SLOTS)};
+
   // Core ports are checked from this many clk edges after rst_n falls: two
   // synchronizer stages, the core's reset register and the output register.
   localparam int RESET_GRACE = 4;
@@ -645,7 +648,7 @@
       u_axi.read_expect(address, 32'hFFFF_FFFF, 32'h0, OKAY);
     u_axi.read_expect(CYCLES,  32'hFFFF_FFFF, 32'h0, OKAY);
     u_axi.read_expect(RECORDS, 32'hFFFF_FFFF, 32'h0, OKAY);
-    u_axi.read_expect(ID,      32'hFFFF_FFFF, {16'h5352, 8'h00, 8'(SLOTS)}, OKAY);
+    u_axi.read_expect(ID,      32'hFFFF_FFFF, ID_VALUE, OKAY);
   endtask
 
   // A coefficient reads back its 24 bits and zeros above them
@@ -702,7 +705,7 @@
     u_axi.write_expect(ID, 32'hFFFF_FFFF, OKAY);
     u_axi.read_expect(CYCLES,  32'hFFFF_FFFF, 32'h0, OKAY);
     u_axi.read_expect(RECORDS, 32'hFFFF_FFFF, 32'h0, OKAY);
-    u_axi.read_expect(ID,      32'hFFFF_FFFF, {16'h5352, 8'h00, 8'(SLOTS)}, OKAY);
+    u_axi.read_expect(ID,      32'hFFFF_FFFF, ID_VALUE, OKAY);
 
     // Byte strobes
     u_axi.write_expect(RC2_LO, 32'hFFFF_FFFF, OKAY);
@@ -724,7 +727,7 @@
       u_axi.read_expect(address, 32'hFFFF_FFFF, 32'h0, SLVERR);
     end
     u_axi.read_expect(RC2_LO, 32'hFFFF_FFFF, 32'hFF34_FF78, OKAY);
-    u_axi.read_expect(ID, 32'hFFFF_FFFF, {16'h5352, 8'h00, 8'(SLOTS)}, OKAY);
+    u_axi.read_expect(ID, 32'hFFFF_FFFF, ID_VALUE, OKAY);
 
     // Addresses that are not word-aligned
     for (int i = 0; i < 4; i++) begin
@@ -775,7 +778,7 @@
     u_axi.read_expect(RC2_HI, 32'hFFFF_FFFF, 32'hA5, OKAY);
     fork
       u_axi.write_expect(8'h60, 32'h1, SLVERR);
-      u_axi.read_expect(ID, 32'hFFFF_FFFF, {16'h5352, 8'h00, 8'(SLOTS)}, OKAY);
+      u_axi.read_expect(ID, 32'hFFFF_FFFF, ID_VALUE, OKAY);
     join
     u_axi.max_delay = 3;
 
@@ -791,8 +794,15 @@
       if (regs_image[i][39:32] != CTRL)
         u_axi.write_expect(regs_image[i][39:32], ~regs_image[i][31:0], SLVERR);
     check_config();
-    u_axi.write_expect(CTRL, START_BIT, OKAY);
-    u_axi.write_expect(CTRL, START_BIT | IRQ_EN_BIT, OKAY);
+
+    // START is refused while BUSY and keeps IRQ_EN, which a write without
+    // START still takes
+    u_axi.write_expect(CTRL, START_BIT, SLVERR);
+    u_axi.write_expect(CTRL, START_BIT | IRQ_EN_BIT, SLVERR);
+    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);
+    u_axi.write_expect(CTRL, IRQ_EN_BIT, OKAY);
+    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, IRQ_EN_BIT, OKAY);
+    u_axi.write_expect(CTRL, START_BIT, SLVERR);
     u_axi.read_expect(CTRL, 32'hFFFF_FFFF, IRQ_EN_BIT, OKAY);
     u_axi.write_expect(CTRL, 32'h0, OKAY);
     u_axi.write_expect(STATUS, DONE_BIT | PROTO_BIT, OKAY);
@@ -906,11 +916,15 @@
   // Releases the resets and presents an AXI access in the same aclk cycle:
   // a START and a read of STATUS, or a write of the case's first register
   // and the read. The START carries the case's IRQ_EN only after a core
-  // reset alone, which keeps the configuration.
+  // reset alone, which keeps the configuration. A START that meets a run
+  // going on through a fabric reset is refused, and the read taken in the
+  // cycle in which it acts gives the BUSY that it saw.
   task automatic release_with_access(input bit send_start, output logic [31:0] status,
                                      output int start_response);
-    int status_response;
-    bit aresetn_seen_low;
+    int              status_response;
+    int              expected;
+    bit              aresetn_seen_low;
+    longint unsigned acts;
     aresetn_seen_low = !aresetn;
     u_axi.max_delay = 0;
     rst_n   = 1'b1;
@@ -924,9 +938,14 @@
       u_axi.read(STATUS, status, status_response);
     join
     u_axi.max_delay = 3;
-    if (start_response != OKAY || status_response != OKAY)
-      fail($sformatf("access in the first cycle after reset answered %0d and %0d",
-                     start_response, status_response));
+    acts = (u_axi.last_aw_cycle > u_axi.last_w_cycle) ? u_axi.last_aw_cycle : u_axi.last_w_cycle;
+    expected = (send_start && status_response == OKAY && status[0]) ? SLVERR : OKAY;
+    if (expected == SLVERR && u_axi.last_ar_cycle != acts)
+      fail($sformatf("START and the read of STATUS after reset taken in cycles %0d and %0d",
+                     acts, u_axi.last_ar_cycle));
+    if (start_response != expected || status_response != OKAY)
+      fail($sformatf("access in the first cycle after reset answered %0d and %0d, expected %0d and 0",
+                     start_response, status_response, expected));
   endtask
 
   // Waits until beats of an answer are outstanding on part_ and a record is
@@ -1053,12 +1072,13 @@
       u_axi.read_expect(CTRL, 32'hFFFF_FFFF, case_ctrl & IRQ_EN_BIT, OKAY);
     end
     else if (fabric && !core) begin
-      // The run goes on; START is ignored while BUSY and the registers are
+      // The run goes on, START is refused while BUSY and the registers are
       // back at reset values
       irq_allowed = 1'b0;
       release_with_access(1'b1, status, response);
       if (status[1:0] != 2'b01)
         fail($sformatf("STATUS reads 0x%08h after a fabric reset in a run", status));
+      u_axi.read_expect(CTRL, 32'hFFFF_FFFF, 32'h0, OKAY);
       u_axi.write_expect(MESH, 32'h0000_1234, SLVERR);
       u_axi.read_expect(MESH, 32'hFFFF_FFFF, 32'h0, OKAY);
       wait_done(200000, done);
@@ -1134,6 +1154,8 @@
             pulse_reset(core, fabric, min_reset_ns);
           end
         join
+        if (response == SLVERR)
+          fail($sformatf("START offset %0d: START written while BUSY reads 0 answered SLVERR", offset));
         irq_allowed = 1'b0;
         if (core)
           check_quiet($sformatf("START offset %0d", offset));
@@ -1169,6 +1191,8 @@
             pulse_reset(core, fabric, min_reset_ns);
           end
         join
+        if (response == SLVERR)
+          fail($sformatf("DONE offset %0d: START written while BUSY reads 0 answered SLVERR", offset));
         irq_allowed = 1'b0;
         if (core) begin
           if (u_integrator.records == u_integrator.expected_records)
@@ -1300,6 +1324,538 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // START while BUSY
+  // --------------------------------------------------------------------------
+
+  // Edges of aclk are numbered as the AXI master numbers its handshakes. An
+  // access presented after edge N - 1 is taken at edge N, and a read taken
+  // at edge N gives the registers as they stand in the cycle that ends
+  // there. DONE set at edge D is read from edge D + 1 on, and irq, which
+  // rises one cycle later, is sampled high from edge D + 2.
+  bit              irq_watch     = 1'b0;
+  longint unsigned irq_seen_edge = 0;
+
+  always @(posedge aclk)
+    if (irq_watch && irq === 1'b1) begin
+      irq_watch     = 1'b0;
+      irq_seen_edge = u_axi.cycle;
+    end
+
+  // Figures of one run of the case, from the reference run
+  int unsigned reference_requests = 0;
+  logic [31:0] reference_cycles   = '0;
+  longint      done_offset        = 0;
+
+  // Cases reached, by name
+  int unsigned reached [string];
+
+  task automatic note_case(input string name);
+    if (reached.exists(name))
+      reached[name] = reached[name] + 1;
+    else
+      reached[name] = 1;
+  endtask
+
+  function automatic string irq_word(input logic [31:0] data);
+    return data[1] ? "IRQ_EN set" : "IRQ_EN clear";
+  endfunction
+
+  // Waits until an access presented now is taken at the given edge
+  task automatic wait_edge(input longint unsigned target, input string where);
+    if (u_axi.cycle > target)
+      fail($sformatf("%s: edge %0d has passed", where, target));
+    while (u_axi.cycle < target)
+      u_axi.sync();
+  endtask
+
+  // A write of CTRL and a read of STATUS, both taken at the given edge, so
+  // that the read gives the BUSY that the write saw
+  task automatic ctrl_at(input longint unsigned target, input logic [31:0] data,
+                         input logic [3:0] strobe, input string where,
+                         output int response, output logic [31:0] status);
+    int status_response;
+    wait_edge(target, where);
+    fork
+      u_axi.write(CTRL, data, strobe, response);
+      u_axi.read(STATUS, status, status_response);
+    join
+    if (u_axi.last_aw_cycle != target || u_axi.last_w_cycle != target || u_axi.last_ar_cycle != target)
+      fail($sformatf("%s: write taken at edges %0d and %0d and the read at %0d, not at %0d",
+                     where, u_axi.last_aw_cycle, u_axi.last_w_cycle, u_axi.last_ar_cycle, target));
+    if (status_response != OKAY)
+      fail($sformatf("%s: read of STATUS answered %0d", where, status_response));
+  endtask
+
+  // Checks a write of CTRL against the BUSY that it saw, and IRQ_EN after it
+  task automatic check_ctrl(input string where, input logic [31:0] data, input logic [3:0] strobe,
+                            input int response, input logic [31:0] status, inout bit enable);
+    int expected;
+    expected = (strobe[0] && data[0] && status[0]) ? SLVERR : OKAY;
+    if (response != expected)
+      fail($sformatf("%s: CTRL write 0x%08h, strobe %b, with BUSY %b answered %0d, expected %0d",
+                     where, data, strobe, status[0], response, expected));
+    if (strobe[0] && expected == OKAY)
+      enable = data[1];
+    u_axi.read_expect(CTRL, 32'hFFFF_FFFF, enable ? IRQ_EN_BIT : 32'h0, OKAY);
+  endtask
+
+  // START at the next edge, which must find BUSY at 0
+  task automatic start_now(input bit enable, output longint unsigned acted);
+    int          response;
+    logic [31:0] status;
+    expect_run();
+    ctrl_at(u_axi.cycle, START_BIT | (enable ? IRQ_EN_BIT : 32'h0), 4'hF, "START", response, status);
+    acted = u_axi.last_aw_cycle;
+    if (response != OKAY || status[0])
+      fail($sformatf("START with STATUS 0x%08h answered %0d", status, response));
+  endtask
+
+  // A write of CTRL in mid-run
+  task automatic ctrl_mid_run(input string where, input logic [31:0] data, input logic [3:0] strobe,
+                              inout bit enable);
+    int          response;
+    logic [31:0] status;
+    ctrl_at(u_axi.cycle, data, strobe, where, response, status);
+    if (!status[0])
+      fail($sformatf("%s: BUSY reads 0 in mid-run", where));
+    check_ctrl(where, data, strobe, response, status, enable);
+  endtask
+
+  // A START at the given edge after an accepted START, then writes of CTRL
+  // in mid-run that leave IRQ_EN as they found it
+  task automatic start_edge_and_mid_run(input longint unsigned start, input int offset, inout bit enable);
+    int          response;
+    logic [31:0] status;
+    logic [31:0] data;
+    string       where;
+    bit          enabled;
+    enabled = enable;
+    data    = START_BIT | (enable ? 32'h0 : IRQ_EN_BIT);
+    where   = $sformatf("START %0d cycles after START, %s", offset, irq_word(data));
+    ctrl_at(start + offset, data, 4'hF, where, response, status);
+    if (!status[0])
+      fail($sformatf("%s: BUSY reads 0", where));
+    check_ctrl(where, data, 4'hF, response, status, enable);
+    note_case(where);
+
+    ctrl_mid_run("IRQ_EN alone in mid-run", enable ? 32'h0 : IRQ_EN_BIT, 4'hF, enable);
+    note_case($sformatf("IRQ_EN alone while BUSY, %s", irq_word({30'h0, enable, 1'b0})));
+    ctrl_mid_run("CTRL without lane 0 in mid-run", START_BIT | (enable ? 32'h0 : IRQ_EN_BIT), 4'b1110,
+                 enable);
+    note_case("CTRL without lane 0 while BUSY");
+    data = START_BIT | (enable ? 32'h0 : IRQ_EN_BIT);
+    ctrl_mid_run("START by lane 0 alone in mid-run", data, 4'b0001, enable);
+    note_case($sformatf("START in mid-run, %s", irq_word(data)));
+    ctrl_mid_run("IRQ_EN alone in mid-run", enabled ? IRQ_EN_BIT : 32'h0, 4'hF, enable);
+  endtask
+
+  // The run that one START began: one run's requests, records and CYCLES,
+  // irq as IRQ_EN gives, and no run after it
+  task automatic end_single_run(input string where, input bit enable);
+    bit          done;
+    int          response;
+    logic [31:0] value;
+    wait_done(20000, done);
+    if (!done)
+      return;
+    u_axi.idle(3);
+    if (irq !== enable)
+      fail($sformatf("%s: irq is %b with DONE and IRQ_EN %b", where, irq, enable));
+    finish_run(1'b1);
+    u_axi.read(CYCLES, value, response);
+    if (value != reference_cycles)
+      fail($sformatf("%s: CYCLES reads %0d, the reference run %0d", where, value, reference_cycles));
+    check_no_run_after(where, reference_requests);
+  endtask
+
+  // No run follows: BUSY stays 0 and no request comes
+  task automatic check_no_run_after(input string where, input int unsigned requests);
+    requests_allowed = 1'b0;
+    u_axi.idle(24);
+    u_axi.read_expect(STATUS, BUSY_BIT | DONE_BIT, DONE_BIT, OKAY);
+    if (u_memory.requests != requests)
+      fail($sformatf("%s: %0d requests, expected %0d", where, u_memory.requests, requests));
+    clear_status();
+  endtask
+
+  // BUSY in each cycle from an edge on: reads of STATUS at even offsets and
+  // writes of a configuration register with its own value at odd ones,
+  // which answer SLVERR while BUSY
+  task automatic probe_busy(input longint unsigned first, input int unsigned count,
+                            input logic [7:0] address, input logic [31:0] value,
+                            output bit busy [64]);
+    fork
+      for (int unsigned k = 0; k < count; k += 2) begin
+        logic [31:0] status;
+        int          response;
+        wait_edge(first + k, "probe");
+        u_axi.read(STATUS, status, response);
+        if (u_axi.last_ar_cycle != first + k || response != OKAY)
+          fail($sformatf("probe: read of STATUS at edge %0d answered %0d", u_axi.last_ar_cycle, response));
+        busy[k] = status[0];
+      end
+      for (int unsigned k = 1; k < count; k += 2) begin
+        int response;
+        wait_edge(first + k, "probe");
+        u_axi.write(address, value, 4'hF, response);
+        if (u_axi.last_aw_cycle != first + k || u_axi.last_w_cycle != first + k
+            || (response != OKAY && response != SLVERR))
+          fail($sformatf("probe: write at edges %0d and %0d answered %0d", u_axi.last_aw_cycle,
+                         u_axi.last_w_cycle, response));
+        busy[k] = response == SLVERR;
+      end
+    join
+  endtask
+
+  // Cycles after DONE is set in which BUSY still reads 1, probed in every
+  // cycle of one run
+  task automatic busy_after_done(input string where, input longint first_offset,
+                                 input logic [31:0] icount, output int cycles);
+    longint unsigned start;
+    longint unsigned done_edge;
+    bit              busy [64];
+    bit              done;
+    cycles = -1;
+    u_axi.write_expect(CTRL, IRQ_EN_BIT, OKAY);
+    irq_watch = 1'b1;
+    start_now(1'b1, start);
+    probe_busy(start + first_offset, 60, ICOUNT, icount, busy);
+    if (irq_watch) begin
+      fail($sformatf("%s: no irq within the probes", where));
+      irq_watch = 1'b0;
+      return;
+    end
+    done_edge = irq_seen_edge - 2;
+    for (int k = 0; k < 60; k++)
+      if (start + first_offset + k > done_edge && !busy[k]) begin
+        cycles = int'(start + first_offset + k - done_edge) - 1;
+        break;
+      end
+    for (int k = 0; k < 60; k++) begin
+      if (start + first_offset + k <= done_edge && !busy[k])
+        fail($sformatf("%s: BUSY reads 0 at edge %0d, before DONE is set at %0d", where,
+                       start + first_offset + k, done_edge));
+      if (cycles >= 0 && start + first_offset + k > done_edge + cycles && busy[k])
+        fail($sformatf("%s: BUSY reads 1 again at edge %0d", where, start + first_offset + k));
+    end
+    if (cycles < 0)
+      fail($sformatf("%s: BUSY did not fall within the probes", where));
+    wait_done(20000, done);
+    requests_allowed = 1'b0;
+    u_integrator.records_allowed = 1'b0;
+    u_axi.idle(16);
+    u_axi.read_expect(STATUS, BUSY_BIT | DONE_BIT, DONE_BIT, OKAY);
+    clear_status();
+    $display("start_busy: %s, DONE set %0d cycles after START, BUSY reads 1 for %0d cycles after it",
+             where, done_edge - start, cycles);
+  endtask
+
+  // Edges from the first one after rst_n falls to the first at which BUSY
+  // reads 0, with rst_n falling a delay after an edge in mid-run
+  task automatic busy_after_reset(input real delay, input int unsigned point, output int cycles);
+    longint unsigned start;
+    longint unsigned first;
+    bit              busy [64];
+    cycles = -1;
+    start_now(1'b0, start);
+    first = start + point;
+    fork
+      probe_busy(first, 24, ICOUNT, case_icount, busy);
+      begin
+        wait_edge(first + 4, "reset");
+        #(delay);
+        rst_n = 1'b0;
+        requests_allowed = 1'b0;
+        u_integrator.records_allowed = 1'b0;
+        #(min_reset_ns);
+        rst_n = 1'b1;
+      end
+    join
+    for (int k = 0; k < 24; k++) begin
+      if (k < 4 && !busy[k])
+        fail($sformatf("reset %0.2f ns after an edge: BUSY reads 0 before rst_n falls", delay));
+      if (k >= 4 && !busy[k] && cycles < 0)
+        cycles = k - 3;
+      if (cycles >= 0 && busy[k])
+        fail($sformatf("reset %0.2f ns after an edge: BUSY reads 1 again at edge %0d", delay, k - 3));
+    end
+    if (cycles < 0 || cycles > 5)
+      fail($sformatf("reset %0.2f ns after an edge: BUSY did not fall within five cycles", delay));
+    check_quiet($sformatf("reset %0.2f ns after an edge", delay));
+    $display("start_busy: rst_n fell %0.2f ns after an edge, %0d cycles into a run, BUSY reads 0 from edge %0d",
+             delay, point + 4, cycles);
+  endtask
+
+  task automatic test_start_busy();
+    longint unsigned start;
+    bit              done;
+    int              response;
+    logic [31:0]     status;
+    int              figure;
+    int              done_min = 1000;
+    int              done_max = -1;
+    int              reset_min = 1000;
+    int              reset_max = -1;
+    string           required [$];
+
+    load_case(reset_case);
+    traffic(2, 0, 100, 100);
+    write_config();
+    u_axi.max_delay = 0;
+    u_axi.read_expect(ID, 32'hFFFF_FFFF, ID_VALUE, OKAY);
+    note_case("ID");
+
+    // Reference run
+    u_axi.write_expect(CTRL, IRQ_EN_BIT, OKAY);
+    irq_watch = 1'b1;
+    start_now(1'b1, start);
+    wait_done(20000, done);
+    if (done)
+      finish_run(1'b1);
+    reference_requests = u_memory.requests;
+    u_axi.read(CYCLES, reference_cycles, response);
+    if (irq_watch) begin
+      fail("start_busy: no irq in the reference run");
+      irq_watch = 1'b0;
+    end
+    done_offset = longint'(irq_seen_edge) - 2 - longint'(start);
+    clear_status();
+    $display("start_busy: reference run, %0d requests, %0d records, CYCLES %0d, DONE %0d cycles after START",
+             reference_requests, u_integrator.records, reference_cycles, done_offset);
+
+    // BUSY after DONE in runs of no i-cells
+    begin
+      int unsigned records;
+      records = u_integrator.expected_records;
+      u_axi.write_expect(ICOUNT, 32'h0, OKAY);
+      u_integrator.expected_records = 0;
+      for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
+        busy_after_done("run of no i-cells", 2, 32'h0, figure);
+        if (u_memory.requests != 0 || u_integrator.records != 0)
+          fail("start_busy: a run of no i-cells made requests or records");
+        if (figure >= 0) begin
+          done_min = (figure < done_min) ? figure : done_min;
+          done_max = (figure > done_max) ? figure : done_max;
+        end
+      end
+      u_axi.write_expect(ICOUNT, case_icount, OKAY);
+      u_integrator.expected_records = records;
+    end
+
+    // START at both edges of BUSY. Each run takes a START at its rising
+    // edge, accesses of CTRL in mid-run, and a START at its falling edge,
+    // placed by the reference run from the cycle in which DONE is set until
+    // a START is accepted.
+    for (int enabled = 0; enabled < 2; enabled++) begin
+      int unsigned accepted;
+      int          fallen;
+      accepted = 0;
+      fallen   = -1;
+      for (longint offset = 0; accepted == 0 && offset < 16; offset++) begin
+        bit              enable;
+        logic [31:0]     data;
+        string           where;
+        longint unsigned target;
+        longint          actual;
+        enable = enabled;
+        data   = START_BIT | (enable ? 32'h0 : IRQ_EN_BIT);
+        where  = $sformatf("START %0d cycles from DONE, %s", offset, irq_word(data));
+        u_axi.write_expect(CTRL, enable ? IRQ_EN_BIT : 32'h0, OKAY);
+        irq_watch = 1'b1;
+        start_now(enable, start);
+        start_edge_and_mid_run(start, 2 + offset % 2, enable);
+        target = start + done_offset + offset;
+
+        // A run that has set DONE has sent all its records, so it is
+        // checked here and any later request or record is of a new run
+        if (offset >= 1) begin
+          wait_edge(target, where);
+          if (u_integrator.records != u_integrator.expected_records
+              || u_memory.requests != reference_requests)
+            fail($sformatf("%s: %0d records and %0d requests when DONE is set", where,
+                           u_integrator.records, u_memory.requests));
+          u_integrator.compare(where);
+          expect_run();
+        end
+        ctrl_at(target, data, 4'hF, where, response, status);
+        check_ctrl(where, data, 4'hF, response, status, enable);
+
+        // Place of the write: irq gives the DONE edge where IRQ_EN is set,
+        // and the run repeats the reference exactly where it is not
+        if (!status[0]) begin
+          accepted++;
+          u_axi.idle(4);
+          if (enabled && irq_watch)
+            fail($sformatf("%s: no irq before BUSY fell", where));
+        end
+        else
+          wait_done(20000, done);
+        actual = offset;
+        if (enabled) begin
+          if (irq_watch)
+            fail($sformatf("%s: no irq", where));
+          else begin
+            if (longint'(irq_seen_edge) - 2 - longint'(start) != done_offset)
+              fail($sformatf("%s: DONE set %0d cycles after START, in the reference run %0d", where,
+                             longint'(irq_seen_edge) - 2 - longint'(start), done_offset));
+            actual = longint'(target) - (longint'(irq_seen_edge) - 2);
+          end
+        end
+        irq_watch = 1'b0;
+        if (status[1] != (actual >= 1))
+          fail($sformatf("%s: STATUS reads 0x%08h %0d cycles from DONE being set", where, status, actual));
+        if (actual <= 1 && !status[0])
+          fail($sformatf("%s: BUSY reads 0 %0d cycles from DONE being set", where, actual));
+        if (fallen >= 0 && status[0])
+          fail($sformatf("%s: BUSY reads 1 again after it fell", where));
+        if (fallen < 0 && !status[0]) begin
+          fallen = int'(actual);
+          figure = fallen - 1;
+          done_min = (figure < done_min) ? figure : done_min;
+          done_max = (figure > done_max) ? figure : done_max;
+        end
+        if (actual == 0)
+          note_case($sformatf("START in the cycle in which DONE is set, %s", irq_word(data)));
+        else if (actual == 1)
+          note_case($sformatf("START in the first cycle after DONE, %s", irq_word(data)));
+        else if (actual < 0)
+          note_case($sformatf("START in mid-run, %s", irq_word(data)));
+        else if (!status[0])
+          note_case($sformatf("START after BUSY fell, %s", irq_word(data)));
+
+        // End of the run, or of the run that an accepted START began, once
+        // the first run's DONE is cleared
+        if (!status[0]) begin
+          u_axi.write_expect(STATUS, DONE_BIT | PROTO_BIT, OKAY);
+          end_single_run(where, enable);
+        end
+        else if (offset >= 1) begin
+          u_axi.idle(3);
+          if (irq !== enable)
+            fail($sformatf("%s: irq is %b with DONE and IRQ_EN %b", where, irq, enable));
+          u_integrator.records_allowed = 1'b0;
+          if (u_integrator.records != 0)
+            fail($sformatf("%s: %0d records after DONE", where, u_integrator.records));
+          u_axi.idle(16);
+          u_axi.read(CYCLES, status, response);
+          if (status != reference_cycles)
+            fail($sformatf("%s: CYCLES reads %0d, the reference run %0d", where, status, reference_cycles));
+          check_no_run_after(where, 0);
+        end
+        else
+          end_single_run(where, enable);
+      end
+      if (accepted == 0)
+        fail($sformatf("start_busy: BUSY did not fall within 16 cycles of DONE, %s",
+                       enabled ? "IRQ_EN clear" : "IRQ_EN set"));
+    end
+
+    // BUSY after rst_n falls in mid-run, at delays across a period of aclk
+    // and at several points of the run
+    for (int step = 0; step < 12; step++) begin
+      busy_after_reset(0.05 + 0.3 * (step % 6), 30 + 2 * step, figure);
+      if (figure >= 0) begin
+        reset_min = (figure < reset_min) ? figure : reset_min;
+        reset_max = (figure > reset_max) ? figure : reset_max;
+      end
+    end
+
+    // START while rst_n is in effect, at each edge from the first after
+    // rst_n falls in mid-run. A START that waits for the reset's end
+    // begins the run that the next reset cuts.
+    begin
+      bit              running;
+      bit              enable;
+      longint unsigned first;
+      enable  = 1'b0;
+      running = 1'b0;
+      for (int offset = 0; offset < 8; offset++)
+        for (int variant = 0; variant < 2; variant++) begin
+          logic [31:0] data;
+          string       where;
+          real         released;
+          bit          waited;
+          data  = START_BIT | (variant ? IRQ_EN_BIT : 32'h0);
+          where = $sformatf("START %0d edges after rst_n fell, %s", offset, irq_word(data));
+          u_axi.write_expect(CTRL, variant ? 32'h0 : IRQ_EN_BIT, OKAY);
+          enable = !variant;
+          if (!running)
+            start_now(enable, start);
+          first = start + 40;
+          wait_edge(first, where);
+          #0.1;
+          rst_n = 1'b0;
+          expect_run();
+          fork
+            ctrl_at(first + offset, data, 4'hF, where, response, status);
+            begin
+              #(min_reset_ns);
+              rst_n    = 1'b1;
+              released = $realtime;
+            end
+          join
+          waited = u_axi.last_response_time - u_axi.last_write_time > 1.5 * aclk_period_ns;
+          if (waited) begin
+            if (response != OKAY || u_axi.last_response_time < released)
+              fail($sformatf("%s: the START that waited answered %0d at %0t, the reset ended at %0t",
+                             where, response, u_axi.last_response_time, released));
+            if (status[0])
+              note_case("START waited with BUSY reading 1 when taken");
+            else
+              note_case($sformatf("START in rst_n with BUSY 0, %s", irq_word(data)));
+            enable = data[1];
+            u_axi.read_expect(CTRL, 32'hFFFF_FFFF, enable ? IRQ_EN_BIT : 32'h0, OKAY);
+            u_axi.idle(8);
+            u_axi.read_expect(STATUS, BUSY_BIT, BUSY_BIT, OKAY);
+            if (u_memory.requests == 0)
+              fail($sformatf("%s: no request after the START that waited", where));
+            start   = u_axi.cycle;
+            running = 1'b1;
+          end
+          else begin
+            if (!status[0])
+              fail($sformatf("%s: START acted at once with BUSY 0 while rst_n was in effect", where));
+            else
+              note_case($sformatf("START in rst_n with BUSY 1, %s", irq_word(data)));
+            check_ctrl(where, data, 4'hF, response, status, enable);
+            wait (rst_n);
+            check_quiet(where);
+            u_axi.read_expect(CTRL, 32'hFFFF_FFFF, enable ? IRQ_EN_BIT : 32'h0, OKAY);
+            running = 1'b0;
+          end
+        end
+
+      // The last run goes to its end
+      if (running)
+        end_single_run("run after a START that waited", enable);
+    end
+
+    // Cases that must have been reached
+    required = '{"ID", "CTRL without lane 0 while BUSY",
+                 "IRQ_EN alone while BUSY, IRQ_EN set", "IRQ_EN alone while BUSY, IRQ_EN clear"};
+    for (int set = 0; set < 2; set++) begin
+      string word;
+      word = set ? "IRQ_EN set" : "IRQ_EN clear";
+      required.push_back({"START 2 cycles after START, ", word});
+      required.push_back({"START 3 cycles after START, ", word});
+      required.push_back({"START in mid-run, ", word});
+      required.push_back({"START in the cycle in which DONE is set, ", word});
+      required.push_back({"START in the first cycle after DONE, ", word});
+      required.push_back({"START after BUSY fell, ", word});
+      required.push_back({"START in rst_n with BUSY 1, ", word});
+      required.push_back({"START in rst_n with BUSY 0, ", word});
+    end
+    foreach (required[i])
+      if (!reached.exists(required[i]))
+        fail($sformatf("start_busy: case not reached: %s", required[i]));
+    foreach (reached[name])
+      $display("start_busy: %0d x %s", reached[name], name);
+    $display("start_busy: BUSY reads 1 for %0d to %0d aclk cycles after DONE is set", done_min, done_max);
+    $display("start_busy: BUSY reads 0 from edge %0d to %0d after rst_n falls", reset_min, reset_max);
+    u_axi.max_delay = 3;
+  endtask
+
+  // --------------------------------------------------------------------------
   // Stall test
   // --------------------------------------------------------------------------
 
@@ -1337,62 +1893,78 @@
   // Sequence
   // --------------------------------------------------------------------------
 
-  string names [$];
   string stall_case = "lists";
 
-  initial begin
-    void'($value$plusargs("reset_case=%s", reset_case));
-    void'($value$plusargs("case=%s", stall_case));
-    u_axi.seed(seed * 32'h9E37_79B9);
-    u_memory.seed(seed * 32'h85EB_CA6B + 1);
-    u_integrator.seed(seed * 32'hC2B2_AE35 + 2);
-    traffic(2, 0, 100, 100);
+  // One test of the run
+  task automatic run_test(input string name);
+    string names [$];
 
-    // Power-up reset of both domains
-    #(3.0 * min_reset_ns);
-    rst_n   = 1'b1;
-    aresetn = 1'b1;
-    u_axi.idle(4);
-
-    // Cases of each run
-    if (test == "workload")
+    // Cases
+    if (name == "workload")
       names = '{"workload"};
-    else if (test == "groups")
+    else if (name == "groups")
       names = '{"groups"};
-    else if (test == "mesh")
+    else if (name == "mesh")
       names = '{"mesh3", "mesh1024"};
-    else if (test == "lists")
+    else if (name == "lists")
       names = '{"lists"};
-    else if (test == "drain")
+    else if (name == "drain")
       names = '{"drain"};
-    else if (test == "replay")
+    else if (name == "replay")
       names = '{"replay"};
-    else if (test == "symmetry")
+    else if (name == "symmetry")
       names = '{"symmetry", "kernel"};
-    else if (test == "stall")
+    else if (name == "stall")
       names = '{stall_case};
-    else if (test != "regs" && test != "reset_core" && test != "reset_fabric" && test != "reset_both")
-      fail($sformatf("unknown test %s", test));
+    else if (name != "regs" && name != "start_busy" && name != "reset_core" && name != "reset_fabric"
+             && name != "reset_both")
+      fail($sformatf("unknown test %s", name));
 
-    // Traffic of each run
-    if (test == "groups" || test == "mesh")
+    // Traffic
+    if (name == "groups" || name == "mesh")
       traffic(3, 10, 90, 90);
-    else if (test == "lists" || test == "symmetry")
+    else if (name == "lists" || name == "symmetry")
       traffic(2, 5, 100, 90);
     else
       traffic(2, 0, 100, 100);
 
-    stall_active = test == "stall";
+    stall_active = name == "stall";
     foreach (names[i])
       run_case(names[i]);
     stall_active = 1'b0;
 
-    if (test == "workload")
+    if (name == "workload")
       measure_throughput();
-    if (test == "regs")
+    if (name == "regs")
       test_registers();
-    if (test == "reset_core" || test == "reset_fabric" || test == "reset_both")
-      test_reset(test != "reset_fabric", test != "reset_core");
+    if (name == "start_busy")
+      test_start_busy();
+    if (name == "reset_core" || name == "reset_fabric" || name == "reset_both")
+      test_reset(name != "reset_fabric", name != "reset_core");
+  endtask
+
+  initial begin
+    int from;
+    void'($value$plusargs("reset_case=%s", reset_case));
+    void'($value$plusargs("case=%s", stall_case));
+    u_axi.seed(seed * 32'h9E37_79B9);
+    u_memory.seed(seed * 32'h85EB_CA6B + 1);
+    u_integrator.seed(seed * 32'hC2B2_AE35 + 2);
+    traffic(2, 0, 100, 100);
+
+    // Power-up reset of both domains
+    #(3.0 * min_reset_ns);
+    rst_n   = 1'b1;
+    aresetn = 1'b1;
+    u_axi.idle(4);
+
+    // Tests, one or more separated by commas
+    from = 0;
+    for (int i = 0; i <= test.len(); i++)
+      if (i == test.len() || test[i] == ",") begin
+        run_test(test.substr(from, i - 1));
+        from = i + 1;
+      end
 
     u_axi.idle(8);
     if (u_memory.early_ready != 0)
