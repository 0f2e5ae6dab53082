--- a/tb/txbf_tb.sv
+++ b/tb/txbf_tb.sv
@@ -863,13 +863,18 @@
       "stress": test_stress();
       "numerics": test_numerics();
       "errors": test_errors();
-      "abort": test_abort();
+      // the report tail runs with the aborts, since the bench has twelve runs at most
+      "abort": begin
+        test_abort();
+        test_report_tail();
+      end
       "reset_core": test_reset_core();
       "reset_cfg": test_reset_cfg();
       "reset_both": test_reset_both();
       "crossing": test_crossing();
       "csr": test_csr();
       "order": test_order();
+      "report_tail": test_report_tail();
       "case": test_case();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/txbf_tb_tests.svh
+++ b/tb/txbf_tb_tests.svh
@@ -766,6 +766,123 @@
     watch_fb_quiet = 1'b0;
   endtask
 
+  // Body beats of the report of one station in the case in hand
+  function automatic int report_body(input logic [2:0] station);
+    int header;
+    header = 0;
+    for (int i = 0; i < fb_count; i++) begin
+      if (fb_mem[i][64]) begin
+        if (fb_mem[header][2:0] == station) return i - header;
+        header = i + 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // The old sounding is stopped while the MAC holds the first report of ill_conditioned (110 beats,
+  // two stations of Nc 2 over 32 groups), and the new one, sizes_k2, is armed before that report's
+  // fb_tlast. The next beat of the old report is made to read as a header of station 0 of the new
+  // sounding, so that only the report boundary tells it apart. Error 4 comes from one group in SIZES,
+  // which ends the old report at its fourth body beat, well before the pause.
+  string tail_old_case = "ill_conditioned";
+  string tail_new_case = "sizes_k2";
+  string tail_ways [3] = '{"abort", "error 1", "error 4"};
+  logic [3:0] tail_errors [3] = '{4'd0, 4'd1, 4'd4};
+  logic [67:0] tail_beats [0:FB_MAX-1];
+
+  task automatic test_report_tail();
+    logic [31:0] status;
+    logic [1:0] new_nc;
+    string what;
+    bit matched;
+    int way;
+    int new_body;
+    int old_last;
+    int pause;
+    int tail_count;
+    int waited;
+    int reads;
+    csr_wr(A_IRQ_EN, 32'h3);
+    for (int scenario = 0; scenario < 6; scenario++) begin
+      way = scenario % 3;
+      matched = scenario >= 3;
+
+      // station 0 of the new sounding
+      load_case(tail_new_case);
+      new_nc = case_cfg[0][5:4];
+      new_body = report_body(3'd0);
+
+      // old sounding, held by the MAC inside its first report
+      load_case(tail_old_case);
+      old_last = 0;
+      while (!fb_mem[old_last][64]) old_last++;
+      pause = old_last - (matched ? new_body : 2 * new_body);
+      what = $sformatf("%s with %0d old body beats for a body of %0d", tail_ways[way], old_last - pause, new_body);
+      if (way == 1) fb_mem[0][2:0] = 3'd7;
+      if (way == 2) case_cfg[0][26:20] = 7'd0;
+      // the source offers no beat from the pause on
+      fb_count = pause;
+      pc_count = 0;
+      start_sounding(pick_number());
+      wait_core("feedback", sounding_limit, fb_sent, pause);
+      if (way == 0) csr_wr(A_CTRL, {16'h0, case_number, 8'h02});
+      wait_idle(status);
+      if (status[7:4] !== tail_errors[way] || status[ST_DONE] !== 1'b0 || fb_sent != pause) begin
+        fail($sformatf("report tail after %s: old sounding stopped with STATUS %h after %0d feedback beats, expected error %0d after %0d",
+                       what, status, fb_sent, tail_errors[way], pause));
+      end
+      csr_wr(A_IRQ_ST, 32'h3);
+
+      // rest of the old report ahead of the new sounding's own reports
+      tail_count = old_last - pause + 1;
+      for (int i = 0; i < tail_count; i++) tail_beats[i] = fb_mem[pause + i];
+      load_case(tail_new_case);
+      renumber(pick_number());
+      for (int i = fb_count - 1; i >= 0; i--) fb_mem[i + tail_count] = fb_mem[i];
+      for (int i = 0; i < tail_count; i++) fb_mem[i] = tail_beats[i];
+      fb_mem[0][15:0] = {case_number, 3'b000, new_nc, 3'b000};
+      fb_count += tail_count;
+      case_name = {tail_new_case, " after ", tail_ways[way]};
+
+      // arm with the MAC still paused, then resume it
+      fb_gap_pct = 100;
+      watch_fb_quiet = 1'b1;
+      arm_case();
+      reads = 0;
+      do begin
+        read_status(status);
+        reads++;
+      end while (status[ST_ARMED] !== 1'b1 && reads < 8);
+      if (status[ST_ARMED] !== 1'b1 || fb_sent != 0) fail($sformatf("report tail after %s: STATUS %h after the arm, %0d beats taken", what, status, fb_sent));
+      fb_gap_pct = 0;
+
+      // the new sounding ends from its own report
+      waited = 0;
+      while ((fb_sent < fb_count || pc_got < pc_count) && waited < sounding_limit) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      wait_idle(status);
+      core_wait(20);
+      pc_open = 1'b0;
+      watch_fb_quiet = 1'b0;
+      if (status[ST_DONE] !== 1'b1 || status[7:4] !== 4'd0 || fb_sent != fb_count || pc_got != pc_count || pc_mismatches != 0) begin
+        fail($sformatf("report tail after %s: new sounding ended with STATUS %h, %0d of %0d feedback beats taken, %0d of %0d precoder beats, %0d unlike the model",
+                       what, status, fb_sent, fb_count, pc_got, pc_count, pc_mismatches));
+      end else begin
+        check_end(status, 1'b1, 1'b1, 1'b1);
+      end
+      $display("report tail after %s: %0d feedback and %0d precoder beats, status %h", what, fb_sent, pc_got, status);
+      csr_wr(A_IRQ_ST, 32'h3);
+      dut_stopped = status[ST_DONE] !== 1'b1;
+
+      // A failed sounding can leave a beat waiting on fb_. It is withdrawn here, or the source would
+      // offer it again as the first beat of the next case.
+      fb_run = 1'b0;
+      core_wait(2);
+    end
+  endtask
+
   // one case by name (+case=NAME), for looking into a failure
   task automatic test_case();
     string name;
