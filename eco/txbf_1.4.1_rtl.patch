--- a/rtl/txbf_ingest.sv
+++ b/rtl/txbf_ingest.sv
@@ -3,7 +3,8 @@
 // buffer from which the unpacker takes one field per cycle (average SNRs, the angle sets for the
 // reconstructor, then the delta SNRs, which become SNR mantissas). The sounding state machine arms,
 // collects, starts the compute phase once every report is scaled, and stops on an error or an abort,
-// after which reports are discarded until the next arm.
+// after which reports are discarded until the next arm. A report that the MAC is still sending at the
+// arm is discarded up to its fb_tlast.
 
 module txbf_ingest
   import txbf_tables_pkg::*;
@@ -227,6 +228,8 @@
   logic       header_ok;
   logic       all_received;
   logic       report_complete;
+  logic       report_open;
+  logic       report_open_next;
 
   assign all_received = received == 8'((9'd1 << stations) - 9'd1);
 
@@ -285,14 +288,21 @@
 
   assign report_complete = parse == P_TAIL && unpack_finished;
 
+  // Report boundaries are followed in every state, so that an arm knows whether the next beat is a
+  // header. A stop can come inside a report, and busy falls without waiting for its fb_tlast.
+  assign report_open_next = pop ? !head_last : report_open;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       parse <= P_HEADER;
+      report_open <= 1'b0;
       last_pending <= 1'b0;
       received <= '0;
       expected_beats <= '0;
       body_count <= '0;
     end else begin
+      report_open <= report_open_next;
+
       if (fire && fb_tlast && state != S_STOP) begin
         last_pending <= 1'b1;
       end else if (state != S_COLLECT || parse_error || report_complete) begin
@@ -301,9 +311,9 @@
         last_pending <= 1'b0;
       end
 
-      // after an arm the next beat is a header
+      // after an arm the next beat is a header, or the rest of a report under way
       if (arm_command) begin
-        parse <= P_HEADER;
+        parse <= report_open_next ? P_DISCARD : P_HEADER;
         received <= '0;
       end else if (state == S_COLLECT) begin
         case (parse)
