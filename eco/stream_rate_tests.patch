--- a/tb/celestine_tre_tb.sv
+++ b/tb/celestine_tre_tb.sv
@@ -2530,6 +2530,235 @@
       fail("record depth: frames started after their planned blocks");
     end
     check_counters(count, 0, count, count, 0, 0, 0);
+
+    stream_rate();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // stream_rate
+  // --------------------------------------------------------------------------
+
+  // START_DELAY keeps its reset value in the interval cases, so no frame
+  // starts for some 1,770 core cycles after ENABLE and the limit of 131
+  // released frames holds back none of the first 131 requests.
+  localparam int RATE_REQUESTS    = 131;
+
+  // Descriptors that the source holds ahead of the intake, so that
+  // desc_valid stays 1 until the last request counted
+  localparam int RATE_SPARE       = 16;
+
+  // The source keeps the intake's rate, so only the start can build a
+  // backlog, one descriptor for every two cycles lost. A stream runs the
+  // pick loop unbroken once its head, its next slot and its queue hold a
+  // descriptor each, and the intake holds up to four more, so two streams
+  // lose at most 20 cycles, over at most 20 intervals, before the loop
+  // settles. The first 24 requests are left out.
+  localparam int RATE_SETTLE      = 24;
+
+  // Capture case: a START_DELAY of 10,000 byte-times (270 core cycles)
+  // leaves some 200 cycles of lead over a fetch latency of 60
+  localparam int RATE_FRAMES      = 601;
+  localparam int RATE_START_DELAY = 10_000;
+  localparam int RATE_LATENCY     = 60;
+
+  // Nothing is on the line at each reset. The source and the scoreboard are
+  // cleared once the reset has acted and desc_ready is 0, so that no
+  // descriptor is taken from the cleared source.
+  task automatic rate_reset();
+    #(0.4 * core_period);
+    core_rst_n = 1'b0;
+    core_wait(12);
+    source.clear();
+    expect_fetch.delete();
+    fetched.delete();
+    reset_streams();
+    #(0.4 * core_period);
+    core_rst_n = 1'b1;
+    core_wait(20);
+  endtask
+
+  // After a core reset, one descriptor of each stream is taken with ENABLE
+  // at 0. The source then keeps desc_valid at 1 from delay core cycles after
+  // cfg_req or cfg_ack of the ENABLE write rises. Frame k is recorded at
+  // 84 k byte-times on stream k mod streams.
+  task automatic rate_start(input int streams, input int start_delay, input bit after_ack,
+                            input int delay, input int count);
+    reg_write(WINDOW, 32'h3FFF_FFFF);
+
+    // START_DELAY is 0x0001_0000 after the reset
+    if (start_delay != 32'h1_0000) begin
+      reg_write(START_DELAY, start_delay);
+    end
+    start_delay_value = start_delay;
+    capture_start = longint'(start_delay % 64) << 16;
+    for (int stream = 0; stream < streams; stream++) begin
+      cumulative[stream] = 0;
+      void'(offer_frame(stream, 84 * stream, 64, 1'b1));
+    end
+    wait_until_taken("stream rate, first descriptors");
+
+    fork
+      host.write(CONTROL, 32'h1);
+      begin
+        if (after_ack) begin
+          @(posedge cfg_ack);
+        end else begin
+          @(posedge cfg_req);
+        end
+        repeat (delay) @(posedge core_clk);
+        @(negedge core_clk);
+        for (int k = streams; k < count; k++) begin
+          void'(offer_frame(k % streams, 84 * k, 64, 1'b0));
+        end
+      end
+    join
+  endtask
+
+  function automatic string rate_streams(input int streams);
+    if (streams == 1) begin
+      return "one stream";
+    end
+    if (streams == 2) begin
+      return "two streams";
+    end
+    return $sformatf("%0d streams", streams);
+  endfunction
+
+  // Fetch requests after the first settle follow each other by exactly two
+  // core cycles
+  task automatic rate_interval_case(input int streams, input bit after_ack, input int delay,
+                                    input int settle);
+    string  name;
+    int     first_fetch;
+    int     offered;
+    int     checked;
+    int     wrong;
+    int     first_wrong;
+    longint interval;
+    longint longest;
+
+    name = $sformatf("%s, source from %0d core cycles after %s rises", rate_streams(streams),
+                     delay, after_ack ? "cfg_ack" : "cfg_req");
+    fetch.latency = 8;
+    rate_reset();
+    first_fetch = fetched_total();
+    offered = streams + RATE_SPARE;
+    rate_start(streams, 32'h1_0000, after_ack, delay, offered);
+    while (fetched_total() < first_fetch + RATE_REQUESTS && $realtime < deadline) begin
+      @(negedge core_clk);
+      if (source.pending() < RATE_SPARE) begin
+        void'(offer_frame(offered % streams, 84 * offered, 64, 1'b0));
+        offered++;
+      end
+    end
+
+    checked     = 0;
+    wrong       = 0;
+    first_wrong = -1;
+    longest     = 0;
+    for (int k = settle; k < RATE_REQUESTS && first_fetch + k < fetched_total(); k++) begin
+      interval = fetch_cycles[first_fetch + k] - fetch_cycles[first_fetch + k - 1];
+      checked++;
+      if (interval != 2) begin
+        if (wrong == 0) begin
+          first_wrong = k;
+        end
+        wrong++;
+      end
+      if (interval > longest) begin
+        longest = interval;
+      end
+    end
+    $display("record_depth: %s, requests %0d to %0d: %0d of %0d intervals not 2 core cycles, longest %0d",
+             name, settle, RATE_REQUESTS - 1, wrong, checked, longest);
+    if (checked < RATE_REQUESTS - settle) begin
+      fail($sformatf("stream rate, %s: %0d of %0d fetch requests by the deadline", name,
+                     fetched_total() - first_fetch, RATE_REQUESTS));
+    end
+    if (wrong != 0) begin
+      fail($sformatf("stream rate, %s: %0d of %0d fetch requests from request %0d on follow the one before by other than 2 core cycles, first request %0d, longest interval %0d",
+                     name, wrong, checked, settle, first_wrong, longest));
+    end
+  endtask
+
+  // A source that starts well after ENABLE can let a stream release its
+  // first frame before its next descriptor arrives, and the stream then
+  // holds none. N streams thus need up to 3N descriptors and the intake
+  // four more, so the loop loses at most 2 (3N + 4) cycles. A pick that
+  // waits for an update loses two cycles (Specification, section 4.2), so
+  // the loop settles within 3N + 4 requests after the first N, which the
+  // first descriptors feed. The first 4N + 4 requests are left out, which
+  // still checks more than a round of 17 or 24 streams. The bound holds in
+  // either phase of the intake's take, so each start is taken once.
+  task automatic rate_many_case(input int streams);
+    int settle;
+
+    if (streams > num_streams) begin
+      $display("record_depth: %0d streams left out, STREAMS is %0d", streams, num_streams);
+      return;
+    end
+    settle = 4 * streams + 4;
+    rate_interval_case(streams, 1'b1, 0, settle);
+    rate_interval_case(streams, 1'b0, 40, settle);
+  endtask
+
+  // A capture fed at the intake's rate from cfg_ack of the ENABLE write.
+  // Late starts are counted here rather than failed one by one.
+  task automatic rate_latency_case(input int streams);
+    string       name;
+    int          first_log;
+    int          late;
+    bit          word_late;
+    logic [31:0] late_count;
+
+    name = $sformatf("%s of %0d frames, fetch latency %0d cycles", rate_streams(streams),
+                     RATE_FRAMES, RATE_LATENCY);
+    fetch.latency = RATE_LATENCY;
+    word_late = monitor.allow_word_late;
+    monitor.allow_word_late = 1'b1;
+    rate_reset();
+    first_log = monitor.log_address.size();
+    rate_start(streams, RATE_START_DELAY, 1'b1, 0, RATE_FRAMES);
+    wait_frames(first_log + RATE_FRAMES, {"stream rate, ", name});
+    core_wait(100);
+    monitor.close_epoch();
+    monitor.allow_word_late = word_late;
+    check_all_fetched({"stream rate, ", name});
+
+    late = late_between(first_log, first_log + RATE_FRAMES);
+    reg_read(FRAMES_LATE, late_count);
+    $display("record_depth: %s, START_DELAY %0d: %0d frames late, FRAMES_LATE %0d",
+             name, RATE_START_DELAY, late, late_count);
+    if (late != 0) begin
+      fail($sformatf("stream rate, %s: %0d frames started after their planned blocks",
+                     name, late));
+    end
+    check_counters(RATE_FRAMES, 0, RATE_FRAMES, RATE_FRAMES, 0, 0, 0);
+  endtask
+
+  // One release every two core cycles from streams fed at the intake's
+  // rate (Interface Datasheet, section 9). The core performs the ENABLE
+  // write within about ten core cycles of cfg_req. The source starts as
+  // cfg_req rises, so that it runs in the cycle in which ENABLE applies, as
+  // cfg_ack rises, and 40 cycles after cfg_req, some 30 cycles after ENABLE
+  // applies. Each start is taken in two adjacent cycles, to meet the
+  // intake's two-cycle take in both phases.
+  task automatic stream_rate();
+    fetch.ready_mode        = 0;
+    fetch.stall_percent     = 0;
+    source.stall_percent    = 0;
+    push_expected_on_accept = 1'b1;
+    for (int streams = 1; streams <= 2; streams++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        rate_interval_case(streams, 1'b0, phase, RATE_SETTLE);
+        rate_interval_case(streams, 1'b1, phase, RATE_SETTLE);
+        rate_interval_case(streams, 1'b0, 40 + phase, RATE_SETTLE);
+      end
+    end
+    rate_many_case(17);
+    rate_many_case(24);
+    rate_latency_case(1);
+    rate_latency_case(2);
   endtask
 
   // --------------------------------------------------------------------------
@@ -2672,6 +2901,7 @@
       "tx_reset_restart": tx_reset_restart(0, 0);
       "cfg_reset":    test_cfg_reset();
       "record_depth": test_record_depth();
+      "stream_rate":  stream_rate();
       "random":       test_random();
       default:        fail({"unknown test ", test_name});
     endcase
