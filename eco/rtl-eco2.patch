--- a/rtl/sram_bank.sv
+++ b/rtl/sram_bank.sv
@@ -19,6 +19,7 @@
   logic         request_clk;
   logic         data_clk;
   logic         result_clk;
+  logic         sram_clk;
 
   // request registers beside the macro
   clock_gate u_request_gate (
@@ -56,12 +57,21 @@
     access_data <= write_data;
   end
 
+  // Release 1.2: the macro is clocked only in the cycles with an access. The gate's enable is the registered
+  // access that also drives ce_in, and scan_en opens it as it opens every other gate.
+  clock_gate u_sram_gate (
+    .clk      (clk),
+    .enable   (access),
+    .scan_en  (scan_en),
+    .gated_clk(sram_clk)
+  );
+
   fakeram7_256x256 u_sram (
     .rd_out (sram_read_data),
     .addr_in(access_address),
     .we_in  (access_write),
     .wd_in  (access_data),
-    .clk    (clk),
+    .clk    (sram_clk),
     .ce_in  (access)
   );
 
