# ============================================================================
# rtl.patch    SHIFT 14 and 15 refused, ID revision 2
# ============================================================================

--- a/rtl/top/srf_regfile.sv
+++ b/rtl/top/srf_regfile.sv
@@ -55,6 +55,7 @@
   localparam logic [7:0] ADDR_CTRL    = 8'h00;
   localparam logic [7:0] ADDR_STATUS  = 8'h04;
   localparam logic [7:0] ADDR_CONFIG  = 8'h08;
+  localparam logic [7:0] ADDR_KCFG    = 8'h14;
   localparam logic [7:0] ADDR_CYCLES  = 8'h40;
   localparam logic [7:0] ADDR_RECORDS = 8'h44;
   localparam logic [7:0] ADDR_ID      = 8'h48;
@@ -62,7 +63,7 @@
   localparam int         CONFIG_REGS  = 14;
 
   // Revision in ID bits 15:8
-  localparam logic [7:0] REVISION     = 8'd1;
+  localparam logic [7:0] REVISION     = 8'd2;
 
   // Stored bits of each byte lane of a configuration register, from bit 0
   // of the lane (MESH, ISTART, ICOUNT, KCFG, RC2_LO, RC2_HI, EPS2_LO,
@@ -90,6 +91,7 @@
   logic        write_go;
   logic        write_start;
   logic        start_refused;
+  logic        shift_refused;
   logic        status_rst_n;
   logic [7:0]  write_address;
   logic [31:0] write_data;
@@ -122,6 +124,10 @@
   // A START while BUSY is refused with SLVERR and leaves CTRL as it was
   assign start_refused = write_address == ADDR_CTRL && write_strobe[0] && write_data[0] && busy;
 
+  // SHIFT 14 and 15 are reserved. A KCFG write that holds either in lane 0
+  // is refused with SLVERR and leaves every lane of KCFG as it was.
+  assign shift_refused = write_address == ADDR_KCFG && write_strobe[0] && write_data[3:1] == 3'b111;
+
   // A write acts in the cycle in which its address and data are both present.
   // A START waits in the holding registers while the synchronized core reset
   // is still low, so a START written just after rst_n rises is not lost.
@@ -172,7 +178,7 @@
   always_comb begin
     write_error = 1'b1;
     if (write_config)
-      write_error = busy;
+      write_error = busy | shift_refused;
     else if (write_address == ADDR_CTRL)
       write_error = start_refused;
     else if (write_address == ADDR_STATUS)
@@ -182,7 +188,7 @@
   end
 
   for (genvar index = 0; index < CONFIG_REGS; index++) begin : g_config_write
-    assign config_write[index] = write_go & write_config & ~busy & (config_index == 4'(index));
+    assign config_write[index] = write_go & write_config & ~busy & ~shift_refused & (config_index == 4'(index));
   end
 
   // Write response, SLVERR as 2'b10
