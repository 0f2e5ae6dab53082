--- a/tb/txbf_tb.sv
+++ b/tb/txbf_tb.sv
@@ -28,6 +28,13 @@
   int errors = 0;
   int lanes = 0;
 
+  // idle monitor counts
+  int idle_checked = 0;
+  int idle_bad = 0;
+  int idle_last_set = 0;
+  int idle_user_set = 0;
+  int idle_valid_unknown = 0;
+
   // clocks: cfg_clk rises on every other rising edge of core_clk
   logic core_clk = 1'b0;
   logic cfg_clk = 1'b0;
@@ -91,6 +98,8 @@
   always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;
 
   function automatic void finish_bench();
+    $display("idle monitor: %0d idle cycles checked, pc_tlast set in %0d, pc_tuser set in %0d, pc_tvalid unknown in %0d",
+             idle_checked, idle_last_set, idle_user_set, idle_valid_unknown);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -275,6 +284,30 @@
     if (watch_fb_quiet && pc_got > 0 && fb_tready !== 1'b0) fail("fb_tready high during compute or after done");
   end
 
+  // idle precoder stream
+  // The rule holds from the first edge with core_rst_n low, so the sample at that edge, which shows
+  // the power-up state, is not judged. An unknown pc_tvalid is left to the reset checks above.
+  bit idle_rule = 1'b0;
+
+  always @(posedge core_clk) begin
+    if (idle_rule && pc_tvalid === 1'b0) begin
+      idle_checked++;
+      if (pc_tlast !== 1'b0) idle_last_set++;
+      if (pc_tuser !== 10'd0) idle_user_set++;
+      if ({pc_tlast, pc_tuser} !== 11'd0) begin
+        idle_bad++;
+        if (idle_bad <= 4) begin
+          fail($sformatf("pc_tlast %b pc_tuser %h while pc_tvalid is low", pc_tlast, pc_tuser));
+        end else begin
+          errors++;
+        end
+      end
+    end else if (idle_rule && pc_tvalid !== 1'b1) begin
+      idle_valid_unknown++;
+    end
+    if (core_rst_n === 1'b0) idle_rule = 1'b1;
+  end
+
   // AXI4-Lite rules on the slave's side
   bit b_waiting = 1'b0;
   bit r_waiting = 1'b0;
@@ -842,6 +875,7 @@
     endcase
 
     core_wait(50);
+    if (idle_checked == 0) fail("idle monitor checked no cycle");
     finish_bench();
   end
 
