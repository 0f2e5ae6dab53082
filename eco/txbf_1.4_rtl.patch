--- a/rtl/txbf_csr.sv
+++ b/rtl/txbf_csr.sv
@@ -63,6 +63,8 @@
   localparam logic [9:0] REG_IRQ_STATUS = 10'h006;
   localparam logic [9:0] REG_CYCLES = 10'h007;
 
+  localparam logic [7:0] REVISION = 8'h01;
+
   localparam logic [3:0] ERROR_SIZES = 4'd5;
   localparam logic [3:0] ERROR_BUSY = 4'd6;
 
@@ -418,9 +420,18 @@
     end
   end
 
+  // Revision number from cells that a metal-only change can rewire
+  logic [7:0] revision;
+
+  txbf_revision #(
+    .VALUE(REVISION)
+  ) u_revision (
+    .value(revision)
+  );
+
   always_comb begin
     case (csr_araddr[11:2])
-      REG_ID:         read_value = {16'h7B0F, 8'h01, 8'(LANES)};
+      REG_ID:         read_value = {16'h7B0F, revision, 8'(LANES)};
       REG_CTRL:       read_value = {16'h0000, sounding_q, 8'h00};
       REG_SIZES:      read_value = {5'h00, sizes_q};
       REG_DIAG_LOAD:  read_value = {14'h0000, diag_q};
--- a/rtl/txbf_revision.sv
+++ b/rtl/txbf_revision.sv
@@ -0,0 +1,24 @@
+// Revision field of the ID register, one tie cell a bit
+
+module txbf_revision #(
+  parameter logic [7:0] VALUE = 8'h01
+) (
+  output logic [7:0] value
+);
+
+  // Each bit is a tie cell of its own, kept through synthesis and layout, so that a metal-only
+  // change can move a bit onto the spare tie cell of the other value placed beside it. The SLVT
+  // cells are used because the layout flow replaces its own LVT tie cells with one at every load.
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    if (VALUE[index]) begin : g_high
+      TIEHIx1_ASAP7_75t_SL u_tie (
+        .H(value[index])
+      );
+    end else begin : g_low
+      TIELOx1_ASAP7_75t_SL u_tie (
+        .L(value[index])
+      );
+    end
+  end
+
+endmodule
