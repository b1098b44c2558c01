Each macro clock of dmm_lp is gated by its own port enable.

--- a/rtl/dmm_sram_bank.sv
+++ b/rtl/dmm_sram_bank.sv
@@ -8,8 +8,19 @@
   output logic [63:0] read_data
 );
 
+  logic ram_clk;
+
+  // The test enable is tied low because the macros are in no scan chain. In shift mode the
+  // macro is then clocked only in cycles whose enable is high.
+  dmm_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (1'b0),
+    .gated_clk (ram_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/dmm_sram_buffer.sv
+++ b/rtl/dmm_sram_buffer.sv
@@ -9,12 +9,31 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // The test enables are tied low because the macros are in no scan chain. In shift mode each
+  // port is then clocked only in cycles whose enable is high.
+  dmm_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (1'b0),
+    .gated_clk (read_clk)
+  );
+
+  dmm_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (1'b0),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_regfile (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
