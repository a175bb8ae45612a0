--- a/rtl/tre_aligner.sv
+++ b/rtl/tre_aligner.sv
@@ -948,8 +948,13 @@
 
   // Reads are taken by launches in buffer order
   always_ff @(posedge clk) begin
-    check_cycle_q <= check_cycle_q + 16'd1;
-    check_open_q  <= check_open_q + {15'd0, check_open};
+    if (core_reset) begin
+      check_cycle_q <= '0;
+      check_open_q  <= '0;
+    end else begin
+      check_cycle_q <= check_cycle_q + 16'd1;
+      check_open_q  <= check_open_q + {15'd0, check_open};
+    end
     if (core_reset | flush) begin
       check_head_q           <= '0;
       check_tail_q           <= '0;
