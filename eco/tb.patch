# ============================================================================
# tb.patch    Reserved SHIFT tests and release 1.7.1 expectations
# ============================================================================

--- a/tb/srf_top_tb.sv
+++ b/tb/srf_top_tb.sv
@@ -34,8 +34,8 @@
   localparam int OKAY    = 0;
   localparam int SLVERR  = 2;
 
-  // ID: 0x5352, revision 1, SLOTS
-  localparam logic [31:0] ID_VALUE = {16'h5352, 8'h01, 8'(SLOTS)};
+  // ID: 0x5352, revision 2, SLOTS
+  localparam logic [31:0] ID_VALUE = {16'h5352, 8'h02, 8'(SLOTS)};
 
   // Core ports are checked from this many clk edges after rst_n falls: two
   // synchronizer stages, the core's reset register and the output register.
@@ -673,10 +673,17 @@
     // Reset values
     check_reset_values();
 
-    // Configuration registers take every field and nothing else
+    // Configuration registers take every field and nothing else. SHIFT 15
+    // is reserved and refused, so KCFG takes all ones but SHIFT bit 1.
     for (logic [7:0] address = MESH; address <= EPS2_HI; address += 4) begin
-      u_axi.write_expect(address, 32'hFFFF_FFFF, OKAY);
-      u_axi.read_expect(address, 32'hFFFF_FFFF, field_masks_of(address), OKAY);
+      logic [31:0] ones;
+      ones = (address == KCFG) ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
+      if (address == KCFG) begin
+        u_axi.write_expect(address, 32'hFFFF_FFFF, SLVERR);
+        u_axi.read_expect(address, 32'hFFFF_FFFF, 32'h0, OKAY);
+      end
+      u_axi.write_expect(address, ones, OKAY);
+      u_axi.read_expect(address, 32'hFFFF_FFFF, ones & field_masks_of(address), OKAY);
       u_axi.write_expect(address, 32'h5A5A_A5A5, OKAY);
       u_axi.read_expect(address, 32'hFFFF_FFFF, 32'h5A5A_A5A5 & field_masks_of(address), OKAY);
       u_axi.write_expect(address, 32'h0, OKAY);
@@ -1856,6 +1863,440 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Reserved SHIFT in KCFG
+  // --------------------------------------------------------------------------
+
+  // SHIFT 14 and 15 are reserved. A write of KCFG with wstrb bit 0 set and
+  // either of them in bits 3:0 answers SLVERR and changes no field. Without
+  // lane 0 the write takes its other lanes as before.
+  localparam logic [31:0] KCFG_MASK = 32'hFF3F_3F0F;
+
+  logic [31:0] kcfg_expected = '0;
+  logic [31:0] kcfg_state    = '0;
+
+  function automatic logic [31:0] kcfg_random();
+    logic [31:0] x;
+    if (kcfg_state == 32'h0)
+      kcfg_state = (seed * 32'h2545_F491) | 32'h1;
+    x = kcfg_state;
+    x = x ^ (x << 13);
+    x = x ^ (x >> 17);
+    x = x ^ (x << 5);
+    kcfg_state = x;
+    return x;
+  endfunction
+
+  // A KCFG word with the given SHIFT and random bits above it, unstored
+  // bits included
+  function automatic logic [31:0] kcfg_word(input logic [3:0] shift);
+    logic [31:0] word;
+    word = kcfg_random();
+    return {word[31:4], shift};
+  endfunction
+
+  function automatic bit kcfg_refused(input logic [31:0] data, input logic [3:0] strobe);
+    return strobe[0] && data[3:0] >= 4'd14;
+  endfunction
+
+  function automatic logic [31:0] kcfg_after(input logic [31:0] old, input logic [31:0] data,
+                                             input logic [3:0] strobe);
+    logic [31:0] value;
+    value = old;
+    for (int lane = 0; lane < 4; lane++)
+      if (strobe[lane])
+        value[8*lane +: 8] = data[8*lane +: 8] & KCFG_MASK[8*lane +: 8];
+    return value;
+  endfunction
+
+  function automatic string order_word(input int order);
+    return (order == 0) ? "address and data together" : (order == 1) ? "address held" : "data held";
+  endfunction
+
+  // KCFG as the case writes it
+  function automatic logic [31:0] case_kcfg();
+    logic [31:0] value;
+    value = '0;
+    for (int i = 1; i <= int'(regs_count); i++)
+      if (regs_image[i][39:32] == KCFG)
+        value = regs_image[i][31:0] & KCFG_MASK;
+    return value;
+  endfunction
+
+  // Idle write pins. While a write channel's valid is low its pins show
+  // another register, the other strobe and a SHIFT of the other kind, so a
+  // slave that acted on the pins instead of what it took gives a wrong
+  // answer or value.
+  bit          idle_scramble = 1'b0;
+  logic [7:0]  idle_address  = '0;
+  logic [31:0] idle_data     = '0;
+  logic [3:0]  idle_strobe   = '0;
+
+  always @(negedge aclk)
+    if (idle_scramble) begin
+      if (!u_axi.awvalid_drive)
+        u_axi.awaddr = idle_address;
+      if (!u_axi.wvalid_drive) begin
+        u_axi.wdata = idle_data;
+        u_axi.wstrb = idle_strobe;
+      end
+    end
+
+  task automatic kcfg_idle_pins(input logic [31:0] data, input logic [3:0] strobe);
+    logic [31:0] other;
+    other        = kcfg_random();
+    idle_address = MESH;
+    idle_data    = {~data[31:4], (data[3:0] >= 4'd14) ? 4'(other % 14) : 4'(14 + other % 2)};
+    idle_strobe  = ~strobe;
+  endtask
+
+  // KCFG must read the value that the writes so far leave
+  task automatic kcfg_read_check(input string where);
+    logic [31:0] value;
+    int          response;
+    u_axi.read(KCFG, value, response);
+    if (response != OKAY || value !== kcfg_expected)
+      fail($sformatf("%s: KCFG reads 0x%08h (response %0d), expected 0x%08h", where, value, response,
+                     kcfg_expected));
+  endtask
+
+  // Checks the answer of a write of KCFG against the BUSY that it met, and
+  // every field after it
+  task automatic kcfg_check(input string where, input logic [31:0] data, input logic [3:0] strobe,
+                            input bit busy, input int response);
+    int expected;
+    expected = (busy || kcfg_refused(data, strobe)) ? SLVERR : OKAY;
+    if (response != expected)
+      fail($sformatf("%s: KCFG write 0x%08h, strobe %b, SHIFT %0d, BUSY %b answered %0d, expected %0d",
+                     where, data, strobe, data[3:0], busy, response, expected));
+    if (expected == OKAY)
+      kcfg_expected = kcfg_after(kcfg_expected, data, strobe);
+    kcfg_read_check(where);
+  endtask
+
+  // A write of KCFG with its address and data together (order 0), the
+  // address taken first and held (1) or the data taken first and held
+  // (2). The master's random delays give the held orders, so the write is
+  // repeated until the wanted order comes, and every try is checked.
+  task automatic kcfg_write(input logic [31:0] data, input logic [3:0] strobe, input int order,
+                            input bit busy, input string where);
+    int    response;
+    int    seen;
+    string name;
+    name = $sformatf("%s, SHIFT %0d, strobe %b, %s", where, data[3:0], strobe, order_word(order));
+    kcfg_idle_pins(data, strobe);
+    u_axi.max_delay = (order == 0) ? 0 : 3;
+    seen = -1;
+    for (int tries = 0; tries < 64 && seen != order; tries++) begin
+      u_axi.write(KCFG, data, strobe, response);
+      seen = (u_axi.last_aw_cycle == u_axi.last_w_cycle) ? 0 : (u_axi.last_aw_cycle < u_axi.last_w_cycle) ? 1 : 2;
+      kcfg_check({name, ", taken with ", order_word(seen)}, data, strobe, busy, response);
+    end
+    u_axi.max_delay = 3;
+    if (seen != order)
+      fail($sformatf("%s: not reached in 64 tries", name));
+    else
+      note_case($sformatf("%s SHIFT %0d, strobe %b, %s", where, data[3:0], strobe, order_word(order)));
+  endtask
+
+  // KCFG holds a word unlike the next write's in every stored bit, with a
+  // SHIFT that is not reserved
+  task automatic kcfg_preset(input logic [31:0] data);
+    logic [31:0] value;
+    int          response;
+    value = ~data;
+    if (value[3:0] >= 4'd14)
+      value[3:0] = value[3:0] - 4'd8;
+    u_axi.max_delay = 0;
+    u_axi.write(KCFG, value, 4'hF, response);
+    u_axi.max_delay = 3;
+    kcfg_check("preset", value, 4'hF, 1'b0, response);
+  endtask
+
+  // A write of KCFG taken at the next edge, address and data together, and
+  // a read of KCFG taken at the edge after it, the first that gives the
+  // value after the write
+  task automatic kcfg_write_read_next(input logic [31:0] data, input logic [3:0] strobe, input string where);
+    longint unsigned target;
+    int              response;
+    int              read_response;
+    logic [31:0]     value;
+    string           name;
+    name = $sformatf("%s, SHIFT %0d, strobe %b", where, data[3:0], strobe);
+    kcfg_idle_pins(data, strobe);
+    u_axi.max_delay = 0;
+    target = u_axi.cycle;
+    fork
+      u_axi.write(KCFG, data, strobe, response);
+      begin
+        wait_edge(target + 1, name);
+        u_axi.read(KCFG, value, read_response);
+      end
+    join
+    u_axi.max_delay = 3;
+    if (u_axi.last_aw_cycle != target || u_axi.last_w_cycle != target || u_axi.last_ar_cycle != target + 1)
+      fail($sformatf("%s: write taken at edges %0d and %0d and the read at %0d, not at %0d and %0d",
+                     name, u_axi.last_aw_cycle, u_axi.last_w_cycle, u_axi.last_ar_cycle, target, target + 1));
+    kcfg_check(name, data, strobe, 1'b0, response);
+    if (read_response != OKAY || value !== kcfg_expected)
+      fail($sformatf("%s: KCFG read in the cycle after the write gave 0x%08h (response %0d), expected 0x%08h",
+                     name, value, read_response, kcfg_expected));
+    note_case($sformatf("read in the cycle after, SHIFT %0d, strobe %b", data[3:0], strobe));
+  endtask
+
+  // Cases that must have been reached
+  task automatic check_reached(input string test_name, input string required [$]);
+    foreach (required[i])
+      if (!reached.exists(required[i]))
+        fail($sformatf("%s: case not reached: %s", test_name, required[i]));
+  endtask
+
+  logic [3:0] kcfg_strobes [3] = '{4'b1111, 4'b0001, 4'b1110};
+
+  task automatic test_kcfg_shift();
+    string required [$];
+    idle_scramble = 1'b1;
+    kcfg_expected = '0;
+    kcfg_read_check("kcfg_shift: reset value");
+
+    // SHIFT 13, 14 and 15, with lane 0 and without, in each order
+    for (int shift = 13; shift <= 15; shift++)
+      for (int s = 0; s < 3; s++)
+        for (int order = 0; order < 3; order++) begin
+          logic [31:0] data;
+          data = kcfg_word(4'(shift));
+          kcfg_preset(data);
+          kcfg_write(data, kcfg_strobes[s], order, 1'b0, "kcfg_shift");
+          required.push_back($sformatf("kcfg_shift SHIFT %0d, strobe %b, %s", shift, kcfg_strobes[s],
+                                       order_word(order)));
+        end
+
+    // Every SHIFT with every strobe
+    for (int shift = 0; shift < 16; shift++)
+      for (int strobe = 0; strobe < 16; strobe++)
+        kcfg_write(kcfg_word(4'(shift)), 4'(strobe), 0, 1'b0, "kcfg_shift sweep");
+
+    // The read in the cycle after a write
+    for (int shift = 13; shift <= 15; shift++)
+      for (int s = 0; s < 3; s++) begin
+        logic [31:0] data;
+        data = kcfg_word(4'(shift));
+        kcfg_preset(data);
+        kcfg_write_read_next(data, kcfg_strobes[s], "kcfg_shift");
+        required.push_back($sformatf("read in the cycle after, SHIFT %0d, strobe %b", shift, kcfg_strobes[s]));
+      end
+
+    check_reached("kcfg_shift", required);
+    idle_scramble = 1'b0;
+    $display("kcfg_shift: %0d cases reached", required.size());
+  endtask
+
+  // Writes of KCFG while BUSY are refused whatever SHIFT holds, and the run
+  // goes on with the configuration of its START. After BUSY falls the same
+  // writes meet the reserved-SHIFT rule alone, and a run after a refused
+  // write uses KCFG as it was.
+  task automatic test_kcfg_busy();
+    string       required [$];
+    logic [31:0] status;
+    int          response;
+    bit          done;
+    load_case(reset_case);
+    traffic(2, 0, 100, 100);
+    write_config();
+    kcfg_expected = case_kcfg();
+    idle_scramble = 1'b1;
+
+    // The memory takes no request, so the run waits at its first one
+    traffic(2, 0, 0, 100);
+    start_run(1'b0);
+    for (int shift = 13; shift <= 15; shift++)
+      for (int s = 0; s < 3; s++)
+        for (int order = 0; order < 3; order++) begin
+          kcfg_write(kcfg_word(4'(shift)), kcfg_strobes[s], order, 1'b1, "kcfg_busy");
+          required.push_back($sformatf("kcfg_busy SHIFT %0d, strobe %b, %s", shift, kcfg_strobes[s],
+                                       order_word(order)));
+        end
+    u_axi.read(STATUS, status, response);
+    if (response != OKAY || status[1:0] != 2'b01)
+      fail($sformatf("kcfg_busy: STATUS reads 0x%08h after the writes while BUSY", status));
+    traffic(2, 0, 100, 100);
+    wait_done(400000, done);
+    if (done)
+      finish_run(1'b1);
+    clear_status();
+    check_config();
+
+    // BUSY has fallen
+    for (int shift = 13; shift <= 15; shift++)
+      for (int s = 0; s < 3; s++) begin
+        kcfg_write(kcfg_word(4'(shift)), kcfg_strobes[s], 0, 1'b0, "kcfg_busy after the run");
+        required.push_back($sformatf("kcfg_busy after the run SHIFT %0d, strobe %b, %s", shift,
+                                     kcfg_strobes[s], order_word(0)));
+      end
+
+    // A run after a refused write
+    u_axi.write_expect(KCFG, case_kcfg(), OKAY);
+    kcfg_expected = case_kcfg();
+    kcfg_write(kcfg_word(4'd15), 4'hF, 0, 1'b0, "kcfg_busy before a run");
+    full_run(1'b0);
+    check_config();
+
+    check_reached("kcfg_busy", required);
+    idle_scramble = 1'b0;
+    $display("kcfg_busy: %0d cases reached", required.size());
+  endtask
+
+  // Releases the resets and presents a write of KCFG and a read of KCFG in
+  // the same aclk cycle. The write is taken at the first edge after a core
+  // reset alone, and once the readies rise after a fabric reset.
+  task automatic kcfg_release_with_write(input logic [31:0] data, input logic [3:0] strobe,
+                                         input bit fabric, input bit busy, input string where);
+    int              response;
+    int              read_response;
+    logic [31:0]     value;
+    logic [31:0]     previous;
+    real             released;
+    longint unsigned acts;
+    longint unsigned read_at;
+    previous = kcfg_expected;
+    kcfg_idle_pins(data, strobe);
+    u_axi.max_delay = 0;
+    rst_n    = 1'b1;
+    aresetn  = 1'b1;
+    released = $realtime;
+    fork
+      u_axi.write(KCFG, data, strobe, response);
+      u_axi.read(KCFG, value, read_response);
+    join
+    u_axi.max_delay = 3;
+    acts    = (u_axi.last_aw_cycle > u_axi.last_w_cycle) ? u_axi.last_aw_cycle : u_axi.last_w_cycle;
+    read_at = u_axi.last_ar_cycle;
+    if (u_axi.last_write_time - released > (fabric ? 4.0 : 1.0) * aclk_period_ns)
+      fail($sformatf("%s: write taken %0.3f ns after the reset ended", where,
+                     u_axi.last_write_time - released));
+    kcfg_check(where, data, strobe, busy, response);
+    if (read_response != OKAY || value !== ((read_at <= acts) ? previous : kcfg_expected))
+      fail($sformatf("%s: KCFG read beside the write gave 0x%08h (response %0d), before the write 0x%08h, after it 0x%08h",
+                     where, value, read_response, previous, kcfg_expected));
+  endtask
+
+  // A write of KCFG in the first cycle after each reset ends, from idle at
+  // four phases of aclk and once in mid-run
+  task automatic test_kcfg_reset();
+    string       required [$];
+    logic [31:0] status;
+    int          response;
+    bit          done;
+    load_case(reset_case);
+    traffic(2, 0, 100, 100);
+    write_config();
+    idle_scramble = 1'b1;
+
+    for (int kind = 0; kind < 3; kind++) begin
+      bit    core;
+      bit    fabric;
+      string reset_word;
+      core       = kind != 1;
+      fabric     = kind != 0;
+      reset_word = (kind == 0) ? "rst_n" : (kind == 1) ? "aresetn" : "both resets";
+
+      // From idle: two refused writes, then a SHIFT 13 and a write without
+      // lane 0, which act
+      for (int round = 0; round < 4; round++) begin
+        logic [31:0] data;
+        logic [3:0]  strobe;
+        string       where;
+        data   = kcfg_word((round == 0) ? 4'd14 : (round == 2) ? 4'd13 : 4'd15);
+        strobe = (round == 0 || round == 2) ? 4'b1111 : (round == 1) ? 4'b0001 : 4'b1110;
+        where  = $sformatf("kcfg_reset after %s, SHIFT %0d, strobe %b", reset_word, data[3:0], strobe);
+        kcfg_preset(data);
+        u_axi.idle(2);
+        #(0.05 + 0.45 * round);
+        if (core)
+          rst_n = 1'b0;
+        if (fabric)
+          aresetn = 1'b0;
+        #(min_reset_ns);
+        if (fabric)
+          kcfg_expected = '0;
+        kcfg_release_with_write(data, strobe, fabric, 1'b0, where);
+        u_axi.read(STATUS, status, response);
+        if (response != OKAY || status != 32'h0)
+          fail($sformatf("%s: STATUS reads 0x%08h", where, status));
+        note_case(where);
+        required.push_back(where);
+      end
+
+      // In mid-run. The memory takes no request, so the run waits at its
+      // first one until the reset.
+      begin
+        logic [31:0] data;
+        string       where;
+        write_config();
+        kcfg_expected = case_kcfg();
+        data  = kcfg_word(4'd14);
+        where = $sformatf("kcfg_reset after %s in mid-run, SHIFT %0d, strobe 1111", reset_word, data[3:0]);
+        traffic(2, 0, 0, 100);
+        start_run(1'b0);
+        u_axi.idle(20);
+        u_axi.read(STATUS, status, response);
+        if (response != OKAY || status[1:0] != 2'b01)
+          fail($sformatf("%s: STATUS reads 0x%08h before the reset", where, status));
+        #0.29;
+        requests_allowed = fabric && !core;
+        if (core)
+          rst_n = 1'b0;
+        if (fabric)
+          aresetn = 1'b0;
+        #(min_reset_ns);
+        traffic(2, 0, 100, 100);
+        if (fabric)
+          kcfg_expected = '0;
+
+        // BUSY still reads 1 after a fabric reset alone, since the run goes on
+        kcfg_release_with_write(data, 4'hF, fabric, fabric && !core, where);
+        if (core) begin
+          check_quiet(where);
+          if (!fabric) begin
+            check_config();
+            full_run(1'b0);
+          end
+        end
+        else begin
+          wait_done(200000, done);
+          if (done) begin
+            requests_allowed = 1'b0;
+            u_axi.idle(40);
+            u_integrator.records_allowed = 1'b0;
+            u_integrator.compare(where);
+            u_axi.read_expect(RECORDS, 32'hFFFF_FFFF, u_integrator.expected_records, OKAY);
+          end
+          u_axi.write_expect(STATUS, DONE_BIT | PROTO_BIT, OKAY);
+        end
+        kcfg_read_check(where);
+        note_case(where);
+        required.push_back(where);
+        write_config();
+        kcfg_expected = case_kcfg();
+      end
+    end
+
+    check_reached("kcfg_reset", required);
+    idle_scramble = 1'b0;
+    $display("kcfg_reset: %0d cases reached", required.size());
+  endtask
+
+  // ID of release 1.7.1: revision 2
+  task automatic test_id();
+    u_axi.max_delay = 0;
+    u_axi.read_expect(ID, 32'hFFFF_FFFF, 32'h5352_0204, OKAY);
+    u_axi.max_delay = 3;
+    u_axi.write_expect(ID, 32'h0000_0000, OKAY);
+    u_axi.read_expect(ID, 32'hFFFF_FFFF, 32'h5352_0204, OKAY);
+    if (ID_VALUE != 32'h5352_0204)
+      fail($sformatf("id: the bench expects ID 0x%08h elsewhere", ID_VALUE));
+  endtask
+
+  // --------------------------------------------------------------------------
   // Stall test
   // --------------------------------------------------------------------------
 
@@ -1917,7 +2358,8 @@
     else if (name == "stall")
       names = '{stall_case};
     else if (name != "regs" && name != "start_busy" && name != "reset_core" && name != "reset_fabric"
-             && name != "reset_both")
+             && name != "reset_both" && name != "kcfg_shift" && name != "kcfg_busy" && name != "kcfg_reset"
+             && name != "id")
       fail($sformatf("unknown test %s", name));
 
     // Traffic
@@ -1941,6 +2383,14 @@
       test_start_busy();
     if (name == "reset_core" || name == "reset_fabric" || name == "reset_both")
       test_reset(name != "reset_fabric", name != "reset_core");
+    if (name == "kcfg_shift")
+      test_kcfg_shift();
+    if (name == "kcfg_busy")
+      test_kcfg_busy();
+    if (name == "kcfg_reset")
+      test_kcfg_reset();
+    if (name == "id")
+      test_id();
   endtask
 
   initial begin
