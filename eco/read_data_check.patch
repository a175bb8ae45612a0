--- a/rtl/tre_cfg_port.sv
+++ b/rtl/tre_cfg_port.sv
@@ -105,6 +105,29 @@
     end
   end
 
+  // ==========================================================================
+  // Read data check
+  // ==========================================================================
+
+  // The acknowledge's first stage samples the level two edges before the
+  // read data is taken, and the core loaded the data before it raised the
+  // level, so the data must hold over those three edges. Checking registers
+  // only. They drive no output, so synthesis removes them.
+  logic [31:0] check_read_data_q [2];
+
+  always_ff @(posedge clk) begin
+    check_read_data_q[0] <= read_data;
+    check_read_data_q[1] <= check_read_data_q[0];
+  end
+
+  always_ff @(posedge clk) begin
+    if (~cfg_reset & finish) begin
+      read_data_held : assert ((read_data == check_read_data_q[0]) & (check_read_data_q[0] == check_read_data_q[1]))
+      else $error("read data %h taken, after %h and %h at the two edges before it", read_data,
+                  check_read_data_q[0], check_read_data_q[1]);
+    end
+  end
+
   assign cfg_ack            = ack_q;
   assign cfg_rdata          = read_data_q;
   assign request_level      = request_q;
