# ============================================================================
# rtl.patch    START while BUSY refused with SLVERR, ID revision 1
# ============================================================================

--- a/rtl/top/srf_regfile.sv
+++ b/rtl/top/srf_regfile.sv
@@ -61,6 +61,9 @@
 
   localparam int         CONFIG_REGS  = 14;
 
+  // Revision in ID bits 15:8
+  localparam logic [7:0] REVISION     = 8'd1;
+
   // Stored bits of each byte lane of a configuration register, from bit 0
   // of the lane (MESH, ISTART, ICOUNT, KCFG, RC2_LO, RC2_HI, EPS2_LO,
   // EPS2_HI, COEF0 to COEF5)
@@ -86,6 +89,7 @@
   logic [3:0]  w_strobe;
   logic        write_go;
   logic        write_start;
+  logic        start_refused;
   logic        status_rst_n;
   logic [7:0]  write_address;
   logic [31:0] write_data;
@@ -115,6 +119,9 @@
   assign write_strobe  = w_full ? w_strobe : s_axi_wstrb;
   assign write_start   = write_address == ADDR_CTRL && write_strobe[0] && write_data[0] && !busy;
 
+  // A START while BUSY is refused with SLVERR and leaves CTRL as it was
+  assign start_refused = write_address == ADDR_CTRL && write_strobe[0] && write_data[0] && busy;
+
   // A write acts in the cycle in which its address and data are both present.
   // A START waits in the holding registers while the synchronized core reset
   // is still low, so a START written just after rst_n rises is not lost.
@@ -166,7 +173,9 @@
     write_error = 1'b1;
     if (write_config)
       write_error = busy;
-    else if (write_address == ADDR_CTRL || write_address == ADDR_STATUS)
+    else if (write_address == ADDR_CTRL)
+      write_error = start_refused;
+    else if (write_address == ADDR_STATUS)
       write_error = 1'b0;
     else if (write_address == ADDR_CYCLES || write_address == ADDR_RECORDS || write_address == ADDR_ID)
       write_error = 1'b0;
@@ -237,7 +246,7 @@
   always_ff @(posedge aclk) begin
     if (!fabric_rst_n)
       irq_enable <= 1'b0;
-    else if (ctrl_write && write_strobe[0])
+    else if (ctrl_write && write_strobe[0] && !start_refused)
       irq_enable <= write_data[1];
   end
 
@@ -294,7 +303,7 @@
     else if (s_axi_araddr == ADDR_RECORDS)
       read_value = done_records;
     else if (s_axi_araddr == ADDR_ID)
-      read_value = {16'h5352, 8'd0, 8'(SLOTS)};
+      read_value = {16'h5352, REVISION, 8'(SLOTS)};
     else
       read_error = 1'b1;
   end
