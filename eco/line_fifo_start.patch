--- a/rtl/tre_line_fifo.sv
+++ b/rtl/tre_line_fifo.sv
@@ -22,6 +22,7 @@
 );
 
   localparam logic [7:0] IDLE_CHARACTER = 8'h07;
+  localparam logic [6:0] START_FILL     = 7'd8;
 
   // ==========================================================================
   // Write side
@@ -42,6 +43,9 @@
 
   logic         read_reset;
   logic         read_enable;
+  logic         read_started;
+  logic         start_fill_reached;
+  logic [6:0]   write_pointer_tx;
   logic [6:0]   read_pointer;
   logic [6:0]   read_pointer_next;
   logic [6:0]   read_gray;
@@ -124,8 +128,18 @@
   // Read side
   // ==========================================================================
 
+  // After a reset the FIFO starts empty, and the first words can arrive at
+  // under one a tx_clk cycle, because of a pair wait in the aligner and the
+  // pointer synchronizer. Reading starts only once eight words are written,
+  // so that the line never runs dry inside a frame.
+  for (genvar i = 0; i < 7; i++) begin : gen_write_gray_decode
+    assign write_pointer_tx[i] = ^write_gray_tx[6:i];
+  end
+
+  assign start_fill_reached = (write_pointer_tx - read_pointer) >= START_FILL;
+
   assign read_reset        = tx_reset | core_reset_tx;
-  assign read_enable       = ~read_reset & (read_gray != write_gray_tx);
+  assign read_enable       = ~read_reset & read_started & (read_gray != write_gray_tx);
   assign read_pointer_next = read_pointer + {6'd0, read_enable};
 
   tre_sync #(
@@ -143,10 +157,14 @@
       read_pointer <= '0;
       read_gray    <= '0;
       read_done    <= 1'b0;
+      read_started <= 1'b0;
     end else begin
       read_pointer <= read_pointer_next;
       read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
       read_done    <= read_enable;
+      if (start_fill_reached) begin
+        read_started <= 1'b1;
+      end
     end
   end
 
