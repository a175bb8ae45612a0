--- a/tb/celestine_tre_tb.sv
+++ b/tb/celestine_tre_tb.sv
@@ -1852,6 +1852,88 @@
     end
     check_all_fetched("after the core reset");
     check_counters(100, 0, 100, 100, monitor.late_total - late_before, 0, 0);
+
+    core_reset_read();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // core_reset_read
+  // --------------------------------------------------------------------------
+
+  localparam int READ_RESET_CYCLES = 12;
+  localparam int READ_SWEEP_CYCLES = 40;
+
+  // core_rst_n falls between two core edges, fall_cycles edges after cfg_req
+  // rises, and stays low for READ_RESET_CYCLES
+  task automatic reset_after_request(input int fall_cycles);
+    @(posedge cfg_req);
+    repeat (fall_cycles) @(posedge core_clk);
+    #(0.4 * core_period);
+    core_rst_n = 1'b0;
+    repeat (READ_RESET_CYCLES) @(posedge core_clk);
+    #(0.4 * core_period);
+    core_rst_n = 1'b1;
+  endtask
+
+  task automatic read_across_reset(input logic [15:0] address, input int fall_cycles,
+                                   output logic [31:0] value);
+    fork
+      host.read(address, value);
+      reset_after_request(fall_cycles);
+    join
+    core_wait(10);
+  endtask
+
+  // A read pending across a core reset returns the register's value from
+  // before the reset or from after it. The reset falls 0 to 39 core cycles
+  // after the request, across the performance of the read and the return of
+  // its acknowledge. A read of STREAMS goes before each point, so that read
+  // data held from the access before shows as a wrong value too.
+  task automatic core_reset_read();
+    logic [31:0] value;
+    int          wrong;
+    int          before_reset;
+    int          after_reset;
+
+    // START_DELAY holds 0x0001_0000 on both sides of the reset
+    reg_write(START_DELAY, 32'h0001_0000);
+    wrong = 0;
+    for (int fall = 0; fall < READ_SWEEP_CYCLES; fall++) begin
+      reg_expect(STREAMS, num_streams, "STREAMS before a read across a core reset");
+      read_across_reset(START_DELAY, fall, value);
+      if (value !== 32'h0001_0000) begin
+        wrong++;
+        fail($sformatf("START_DELAY read across a core reset that falls %0d core cycles after cfg_req rises reads %h, expected 00010000",
+                       fall, value));
+      end
+    end
+    $display("core_reset: %0d of %0d reads of START_DELAY across a core reset return a wrong value",
+             wrong, READ_SWEEP_CYCLES);
+
+    // WINDOW holds 0x3FFF_FFFF before the reset and 0x0000_4000 after it
+    wrong        = 0;
+    before_reset = 0;
+    after_reset  = 0;
+    for (int fall = 0; fall < READ_SWEEP_CYCLES; fall++) begin
+      reg_write(WINDOW, 32'h3FFF_FFFF);
+      reg_expect(STREAMS, num_streams, "STREAMS before a read across a core reset");
+      read_across_reset(WINDOW, fall, value);
+      if (value === 32'h3FFF_FFFF) begin
+        before_reset++;
+      end else if (value === 32'h0000_4000) begin
+        after_reset++;
+      end else begin
+        wrong++;
+        fail($sformatf("WINDOW read across a core reset that falls %0d core cycles after cfg_req rises reads %h, expected 3fffffff from before the reset or 00004000 from after it",
+                       fall, value));
+      end
+    end
+    $display("core_reset: %0d reads of WINDOW across a core reset return its value from before the reset, %0d from after it and %0d neither",
+             before_reset, after_reset, wrong);
+    if (before_reset == 0 || after_reset == 0) begin
+      fail($sformatf("WINDOW across a core reset: the sweep reads %0d values from before the reset and %0d from after it, so it does not span the access",
+                     before_reset, after_reset));
+    end
   endtask
 
   // --------------------------------------------------------------------------
@@ -1917,6 +1999,157 @@
 
     line_clock_stop(12);
     tx_reset_pulses(12 + 240);
+    tx_reset_restart(12 + 240 + 10, 5);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // tx_reset_restart
+  // --------------------------------------------------------------------------
+
+  localparam int RESTARTS           = 40;
+  localparam int BURST_FRAMES       = 12;
+  localparam int BURST_SEEN         = 8;
+  localparam int DUE_FRAMES         = 6;
+  localparam int RESTART_LEAD_BYTES = 6000;
+
+  // A due frame of up to 96 bytes first after the restart puts the next
+  // start in the second line word too, which waits for reads of both frames.
+  // That word is then the one most likely to reach an empty line FIFO. The
+  // burst frames are longer, because the monitor finds its place after a
+  // reset by length and bytes, and frames two addresses apart can carry the
+  // same bytes.
+  localparam int DUE_LONGEST        = 96;
+
+  // Frames of shortest to longest bytes, 12 to 112 line bytes from the
+  // terminate of one to the start of the next, on two streams in turn
+  function automatic logic [47:0] offer_small(input int index, input int shortest,
+                                              input int longest, inout longint offset);
+    logic [47:0] address;
+    int          length;
+    length  = shortest + $urandom_range(longest - shortest);
+    address = offer_frame(index % 2, offset, length, index < 2);
+    offset += length + 20 + $urandom_range(100);
+    return address;
+  endfunction
+
+  // Burst of frames on time, from lead bytes after the line time on
+  task automatic offer_burst(inout int index, inout longint offset, input longint capture,
+                             input longint lead);
+    longint now;
+
+    read_line_time(now);
+    if (offset < now - capture + lead) begin
+      offset = now - capture + lead;
+    end
+    for (int k = 0; k < BURST_FRAMES; k++) begin
+      void'(offer_small(index, DUE_LONGEST + 1, 127, offset));
+      index++;
+    end
+  endtask
+
+  // The line FIFO is empty when a tx reset ends, and frames whose times
+  // have passed during the reset then leave back to back. Each restart
+  // resets the line while a burst of frames is on it, offers six frames
+  // due at once while tx_rst_n is low, and expects them whole after the
+  // release. The frames still in the line FIFO are lost, and the monitor
+  // finds its place again at the first whole frame.
+  task automatic tx_reset_restart(input int frames_before, input int dropped_before);
+    longint      line_before;
+    longint      line_after;
+    longint      capture;
+    longint      offset;
+    longint      uncertainty;
+    int          index;
+    int          starts;
+    int          hold;
+    int          broken;
+    int          errors_before;
+    int          first_log;
+    int          last_log;
+    int          due_late;
+    logic [31:0] dropped;
+    logic [47:0] due [$];
+
+    host.write(CONTROL, 32'h0);
+    core_wait(100);
+    monitor.close_epoch();
+    reg_write(WINDOW, 32'h3FFF_FFFF);
+    reg_write(START_DELAY, 32'd2000);
+    start_delay_value = 2000;
+    fetch.latency = 2;
+    fetch.ready_mode = 0;
+
+    // Capture start in line time, known to within the ENABLE write
+    read_line_time(line_before);
+    enable_engine();
+    read_line_time(line_after);
+    capture     = ((line_before + line_after) / 128) * 64 + start_delay_value;
+    uncertainty = (line_after - line_before) / 2 + 64;
+    first_log   = monitor.log_address.size();
+    offset      = 0;
+    index       = 0;
+    broken      = 0;
+
+    for (int restart = 0; restart < RESTARTS && $realtime < deadline; restart++) begin
+
+      // Reset while the eighth frame of a burst is on the line
+      starts = monitor.starts_seen;
+      offer_burst(index, offset, capture, uncertainty + RESTART_LEAD_BYTES);
+      while (monitor.starts_seen < starts + BURST_SEEN && $realtime < deadline) begin
+        @(posedge tx_clk);
+      end
+      #0.37;
+      tx_rst_n = 1'b0;
+
+      // Six frames due at once, fetched during the reset
+      for (int k = 0; k < DUE_FRAMES; k++) begin
+        due.push_back(offer_small(index, 65, DUE_LONGEST, offset));
+        late_ok[due[$]] = 1'b1;
+        index++;
+      end
+      hold = 60 + $urandom_range(540);
+      repeat (hold) @(posedge core_clk);
+      #(0.4 * core_period);
+      tx_rst_n = 1'b1;
+
+      // The due frames leave whole and back to back
+      errors_before = errors;
+      starts = monitor.starts_seen;
+      while (monitor.starts_seen < starts + DUE_FRAMES && $realtime < deadline) begin
+        @(posedge tx_clk);
+      end
+      repeat (8) @(posedge tx_clk);
+      if (errors != errors_before) begin
+        broken++;
+        fail($sformatf("tx reset restart %0d: the frames after a tx reset of %0d core cycles are not whole on the line",
+                       restart, hold));
+      end
+    end
+
+    // Frames on time after the last restart, which place the late ones
+    last_log = monitor.log_address.size();
+    offer_burst(index, offset, capture, uncertainty + RESTART_LEAD_BYTES);
+    wait_frames(last_log + BURST_FRAMES, "after the tx reset restarts");
+    core_wait(300);
+    monitor.close_epoch();
+    check_all_fetched("tx reset restarts");
+    due_late = 0;
+    for (int k = first_log; k < monitor.log_address.size(); k++) begin
+      if (late_ok.exists(monitor.log_address[k]) && monitor.log_late[k]) begin
+        due_late++;
+      end
+    end
+    reg_read(FRAMES_DROPPED, dropped);
+    $display("tx_reset: %0d tx resets of 60 to 600 core cycles in traffic of 65 to 127 bytes, %0d of them followed by frames that are not whole, %0d of %0d frames offered during the resets started late, %0d dropped",
+             RESTARTS, broken, due_late, due.size(), dropped - dropped_before);
+    if (due_late < due.size() - broken) begin
+      fail($sformatf("tx reset restarts: %0d frames offered during the resets started on time, so they were not due at the release",
+                     due.size() - broken - due_late));
+    end
+    reg_expect(DESC_ACCEPTED, frames_before + index, "DESC_ACCEPTED after the restarts");
+    reg_expect(FRAMES_RELEASED, frames_before + index, "FRAMES_RELEASED after the restarts");
+    reg_expect(FRAMES_STARTED, frames_before + index, "FRAMES_STARTED after the restarts");
+    reg_expect(FRAMES_LATE, monitor.late_total, "FRAMES_LATE after the restarts");
   endtask
 
   // tx_rst_n pulses that cover one tx_clk edge and no core_clk edge, so
@@ -2404,6 +2637,8 @@
     case (test_name)
       "one_stream": limit = 60_000.0;
       "random":     limit = 60_000.0;
+      "tx_reset":   limit = 60_000.0;
+      "tx_reset_restart": limit = 60_000.0;
       default:      limit = 30_000.0;
     endcase
     deadline = limit - 500.0;
@@ -2433,6 +2668,8 @@
       "fetch_toggle": test_fetch_toggle();
       "core_reset":   test_core_reset();
       "tx_reset":     test_tx_reset();
+      "core_reset_read":  core_reset_read();
+      "tx_reset_restart": tx_reset_restart(0, 0);
       "cfg_reset":    test_cfg_reset();
       "record_depth": test_record_depth();
       "random":       test_random();
