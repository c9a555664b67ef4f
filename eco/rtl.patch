diff --git a/rtl/ring_tcc.sv b/rtl/ring_tcc.sv
index d4496b1..df10480 100644
--- a/rtl/ring_tcc.sv
+++ b/rtl/ring_tcc.sv
@@ -18,6 +18,8 @@ module ring_tcc (
   logic       divider_rst_n;
   logic [1:0] divider;
   logic [3:0] phase_n;
+  logic [3:0] phase_en;
+  logic [3:0] phase_stop;
   logic [3:0] clk_shift;
 
   // DIVIDER RESET
@@ -53,10 +55,28 @@ module ring_tcc (
   assign phase_n[2] = divider[0];
   assign phase_n[3] = divider[1];
 
+  // PHASE ENABLES
+  // An enable changes only on a falling edge of clk_test, where the divider
+  // is steady, and is set only while its phase is low. A phase therefore
+  // resumes at its own rising edge of clk_test with full high and low times,
+  // never when scan_tcc_en falls, and never on an edge that the divider's
+  // reset or a shifted state takes out of its sequence. The enables are
+  // cleared while the controller shifts and while the divider is in reset,
+  // a half period before the divider's first reset edge.
+  always_ff @(negedge clk_test) begin
+    if (scan_tcc_en || !divider_rst_n) begin
+      phase_en <= 4'b0000;
+    end else begin
+      phase_en <= phase_en | phase_n;
+    end
+  end
+
+  assign phase_stop = ~phase_en | {4{scan_tcc_en}};
+
   for (genvar phase = 0; phase < 4; phase++) begin : g_phase
     bf_clock_phase_gate u_gate (
       .clk_n (phase_n[phase]),
-      .stop  (scan_tcc_en),
+      .stop  (phase_stop[phase]),
       .clk   (clk_shift[phase])
     );
 
