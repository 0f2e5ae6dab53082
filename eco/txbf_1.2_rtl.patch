--- a/rtl/txbf_stack.sv
+++ b/rtl/txbf_stack.sv
@@ -86,9 +86,22 @@
       data_q <= write_data;
     end
 
+    // The bank's clock pin draws the same energy on every edge, with or without an access, and
+    // the stack is accessed in about one cycle of a hundred. The bank is clocked only in cycles
+    // with ce_q set. Its read data then hold between accesses, where the model gave x, and are
+    // used only in the cycle after a read.
+    logic bank_clk;
+
+    txbf_clock_gate u_bank_gate (
+      .clk      (clk),
+      .enable   (ce_q),
+      .scan_en  (scan_en),
+      .clk_gated(bank_clk)
+    );
+
     // The bank never sees an access while the scan chains shift.
     txbf_sram u_bank (
-      .clk  (clk),
+      .clk  (bank_clk),
       .ce   (ce_q & ~scan_en),
       .we   (we_q & ~scan_en),
       .addr (addr_q),
