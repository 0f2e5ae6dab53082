--- a/rtl/txbf_out.sv
+++ b/rtl/txbf_out.sv
@@ -363,8 +363,11 @@
 
   assign pc_tvalid = count_q != 3'd0;
   assign pc_tdata = skid_data_q[0];
-  assign pc_tuser = skid_user_q[0];
-  assign pc_tlast = skid_last_q[0];
+
+  // Entry 0 keeps old values when the buffer runs empty, so pc_tlast and pc_tuser are gated with
+  // pc_tvalid at the port. Both are low whenever no beat is offered, in a core reset too.
+  assign pc_tuser = pc_tvalid ? skid_user_q[0] : 10'd0;
+  assign pc_tlast = pc_tvalid && skid_last_q[0];
 
   // The last beat of the sounding, and idle after an abort
   logic out_done_q;
