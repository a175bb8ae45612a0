--- a/rtl/tre_regs.sv
+++ b/rtl/tre_regs.sv
@@ -67,27 +67,27 @@
   logic write_access;
   logic read_access;
 
+  // The core side of the handshake takes no reset and follows the request
+  // level, which the cfg reset clears. A core reset only holds off new
+  // accesses, so an access performed before it is acknowledged once and one
+  // still pending is performed after it.
   tre_sync #(
     .WIDTH (1)
   ) u_request_sync (
     .clk      (clk),
-    .reset    (core_reset),
+    .reset    (1'b0),
     .data_in  (request_level),
     .data_out (request_sync)
   );
 
   // One access per request. The acknowledge rises at the edge that performs
   // it and falls once the request level has fallen.
-  assign access       = request_sync & ~acknowledge_q;
+  assign access       = request_sync & ~acknowledge_q & ~core_reset;
   assign write_access = access & request_write;
   assign read_access  = access & ~request_write;
 
   always_ff @(posedge clk) begin
-    if (core_reset) begin
-      acknowledge_q <= 1'b0;
-    end else begin
-      acknowledge_q <= request_sync;
-    end
+    acknowledge_q <= request_sync & (acknowledge_q | ~core_reset);
   end
 
   assign acknowledge_level = acknowledge_q;
@@ -281,22 +281,18 @@
     endcase
   end
 
-  // The read data holds from the access until the next one, so it is stable
-  // while the acknowledge level crosses.
+  // The read data is loaded at every access and takes no reset, so it holds
+  // until the register port has taken it, across a core reset too.
   tre_clock_gate u_read_data_gate (
     .clk         (clk),
-    .enable      (read_access),
-    .reset       (core_reset),
+    .enable      (access),
+    .reset       (1'b0),
     .test_enable (scan_en),
     .gated_clk   (read_data_clk)
   );
 
   always_ff @(posedge read_data_clk) begin
-    if (core_reset) begin
-      read_data_q <= '0;
-    end else begin
-      read_data_q <= read_value;
-    end
+    read_data_q <= read_value;
   end
 
   assign read_data = read_data_q;
