--- a/tb/celestine_tre_tb.sv
+++ b/tb/celestine_tre_tb.sv
@@ -2530,6 +2530,393 @@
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
+  // Capture case: a START_DELAY of 10,000 byte-times (270 core cycles)
+  // keeps each frame's last word some 170 core cycles ahead of its start
+  // with a fetch latency of 60
+  localparam int RATE_FRAMES      = 601;
+  localparam int RATE_START_DELAY = 10_000;
+  localparam int RATE_LATENCY     = 60;
+
+  // Source feed
+  bit          rate_feed;
+  int          rate_feed_streams;
+  int          rate_offered;
+
+  always @(negedge core_clk) begin
+    if (rate_feed && source.pending() < RATE_SPARE) begin
+      void'(offer_frame(rate_offered % rate_feed_streams, 84 * rate_offered, 64,
+                        rate_offered < rate_feed_streams));
+      rate_offered <= rate_offered + 1;
+    end
+  end
+
+  // Descriptor takes
+  longint      take_cycles [$];
+  logic [47:0] take_addresses [$];
+
+  always @(posedge core_clk) begin
+    if (core_rst_n && desc_valid && desc_ready) begin
+      take_cycles.push_back(core_cycle);
+      take_addresses.push_back(desc_data[47:0]);
+    end
+  end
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
+    take_cycles.delete();
+    take_addresses.delete();
+    reset_streams();
+    #(0.4 * core_period);
+    core_rst_n = 1'b1;
+    core_wait(20);
+  endtask
+
+  // Frame k is recorded at 84 k byte-times on stream k mod streams, and each
+  // stream's first frame is marked first. After a core reset, frames 0 to
+  // taken_before - 1 are taken with ENABLE at 0. The source then keeps
+  // desc_valid at 1 from delay core cycles after cfg_req or cfg_ack of the
+  // ENABLE write rises, with the frames up to count - 1 and, with feed set,
+  // with more until rate_feed is cleared.
+  task automatic rate_start(input int streams, input int taken_before, input int start_delay,
+                            input bit after_ack, input int delay, input int count,
+                            input bit feed);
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
+    end
+    for (int k = 0; k < taken_before; k++) begin
+      void'(offer_frame(k % streams, 84 * k, 64, k < streams));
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
+        for (int k = taken_before; k < count; k++) begin
+          void'(offer_frame(k % streams, 84 * k, 64, k < streams));
+        end
+        rate_feed_streams = streams;
+        rate_offered      = count;
+        rate_feed         = feed;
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
+  // First request of the case whose stream's next descriptor is in the
+  // store, or -1. A descriptor counts as in the store once the port has
+  // taken four more, because the intake holds at most four (Interface
+  // Datasheet, section 8). A pick comes two cycles before its request is
+  // taken at fetch_*, through the release register and the fetch output
+  // register (Specification, section 4.3), so that fourth take must come
+  // no later than three cycles before the request.
+  function automatic int rate_first_queued(input int first_fetch);
+    int take_index [logic [47:0]];
+    int following [];
+    int last [128];
+
+    // Next take of the same stream
+    following = new[take_cycles.size()];
+    for (int stream = 0; stream < 128; stream++) begin
+      last[stream] = -1;
+    end
+    foreach (take_addresses[i]) begin
+      int stream;
+      stream = frames[take_addresses[i]].stream;
+      take_index[take_addresses[i]] = i;
+      following[i] = -1;
+      if (last[stream] >= 0) begin
+        following[last[stream]] = i;
+      end
+      last[stream] = i;
+    end
+
+    // rate_reset empties fetched, so fetched[k] is request k of the case
+    for (int k = 0; first_fetch + k < fetched_total(); k++) begin
+      int next;
+      if (take_index.exists(fetched[k][47:0])) begin
+        next = following[take_index[fetched[k][47:0]]];
+        if (next >= 0 && next + INTAKE_HELD < take_cycles.size()
+            && take_cycles[next + INTAKE_HELD] <= fetch_cycles[first_fetch + k] - 3) begin
+          return k;
+        end
+      end
+    end
+    return -1;
+  endfunction
+
+  // Take intervals after the first take of the fed sequence, up to
+  // feed_end, while the store has room. The intake starts empty and holds
+  // four descriptors, so its first four takes may come in consecutive
+  // cycles.
+  function automatic void rate_takes(input int first_take, input int first_fetch,
+                                     input longint feed_end, output int regular,
+                                     output int filling, output int wrong,
+                                     output int first_wrong, output longint longest);
+    int     requests;
+    longint interval;
+
+    requests    = 0;
+    regular     = 0;
+    filling     = 0;
+    wrong       = 0;
+    first_wrong = -1;
+    longest     = 0;
+    for (int i = first_take + 1; i < take_cycles.size() && take_cycles[i] <= feed_end; i++) begin
+      while (first_fetch + requests < fetched_total()
+             && fetch_cycles[first_fetch + requests] < take_cycles[i]) begin
+        requests++;
+      end
+
+      // Judged while the store has room. It holds at most the descriptors
+      // taken and not yet requested.
+      if (i - requests >= STORE_ENTRIES) begin
+        break;
+      end
+
+      interval = take_cycles[i] - take_cycles[i - 1];
+      if (interval > longest) begin
+        longest = interval;
+      end
+      if (interval == 2) begin
+        regular++;
+      end else if (interval == 1 && i < first_take + INTAKE_HELD) begin
+        filling++;
+      end else begin
+        if (wrong == 0) begin
+          first_wrong = i - first_take;
+        end
+        wrong++;
+      end
+    end
+  endfunction
+
+  // From the first request whose stream's next descriptor is in the store,
+  // fetch requests follow each other by exactly two core cycles, and
+  // descriptor takes do the same once the intake has filled
+  task automatic rate_interval_case(input int streams, input int taken_before, input bit after_ack,
+                                    input int delay);
+    string  name;
+    int     first_fetch;
+    int     start;
+    int     checked;
+    int     wrong;
+    int     first_wrong;
+    longint interval;
+    longint longest;
+    longint feed_end;
+    int     takes_regular;
+    int     takes_filling;
+    int     takes_wrong;
+    int     first_take_wrong;
+    longint longest_take;
+
+    name = rate_streams(streams);
+    if (taken_before < streams) begin
+      name = {name, ", only frame 0 before ENABLE"};
+    end
+    name = $sformatf("%s, source from %0d core cycles after %s rises", name, delay,
+                     after_ack ? "cfg_ack" : "cfg_req");
+    fetch.latency = 8;
+    rate_reset();
+    first_fetch = fetched_total();
+    rate_start(streams, taken_before, 32'h1_0000, after_ack, delay, taken_before + RATE_SPARE,
+               1'b1);
+    while (fetched_total() < first_fetch + RATE_REQUESTS && $realtime < deadline) begin
+      @(negedge core_clk);
+    end
+    rate_feed = 1'b0;
+    feed_end  = core_cycle;
+
+    // Release intervals
+    start       = rate_first_queued(first_fetch);
+    checked     = 0;
+    wrong       = 0;
+    first_wrong = -1;
+    longest     = 0;
+    for (int k = start + 1; start >= 0 && k < RATE_REQUESTS && first_fetch + k < fetched_total();
+         k++) begin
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
+
+    rate_takes(taken_before, first_fetch, feed_end, takes_regular, takes_filling, takes_wrong,
+               first_take_wrong, longest_take);
+    $display("record_depth: %s, requests %0d to %0d: %0d of %0d intervals not 2 core cycles, longest %0d; takes: %0d intervals of 2, %0d of 1 as the intake fills, %0d other",
+             name, start, RATE_REQUESTS - 1, wrong, checked, longest, takes_regular,
+             takes_filling, takes_wrong);
+
+    if (start < 0) begin
+      fail($sformatf("stream rate, %s: no request whose stream's next descriptor is in the store",
+                     name));
+    end else if (checked < RATE_REQUESTS - 1 - start) begin
+      fail($sformatf("stream rate, %s: %0d of %0d fetch requests by the deadline", name,
+                     fetched_total() - first_fetch, RATE_REQUESTS));
+    end
+    if (wrong != 0) begin
+      fail($sformatf("stream rate, %s: %0d of %0d intervals from request %0d on are not 2 core cycles, first request %0d, %0d cycles after request %0d, longest %0d",
+                     name, wrong, checked, start, first_wrong,
+                     fetch_cycles[first_fetch + first_wrong]
+                     - fetch_cycles[first_fetch + first_wrong - 1],
+                     first_wrong - 1, longest));
+    end
+    if (takes_regular + takes_filling + takes_wrong < RATE_REQUESTS - 1 - taken_before) begin
+      fail($sformatf("stream rate, %s: only %0d descriptor take intervals judged", name,
+                     takes_regular + takes_filling + takes_wrong));
+    end
+    if (takes_wrong != 0) begin
+      fail($sformatf("stream rate, %s: %0d descriptor take intervals are not 2 core cycles, first ending at take %0d of the fed sequence, longest %0d",
+                     name, takes_wrong, first_take_wrong, longest_take));
+    end
+  endtask
+
+  function automatic bit rate_streams_fit(input int streams);
+    if (streams > num_streams) begin
+      $display("record_depth: %0d streams left out, STREAMS is %0d", streams, num_streams);
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic rate_many_case(input int streams);
+    if (rate_streams_fit(streams)) begin
+      rate_interval_case(streams, streams, 1'b1, 0);
+      rate_interval_case(streams, streams, 1'b0, 40);
+    end
+  endtask
+
+  // Only frame 0 is taken before ENABLE, so every other stream's first
+  // descriptor arrives while the engine releases. For one stream this is
+  // the cfg_ack case with no delay.
+  task automatic rate_fed_case(input int streams);
+    if (rate_streams_fit(streams)) begin
+      rate_interval_case(streams, 1, 1'b1, 0);
+    end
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
+    rate_start(streams, streams, RATE_START_DELAY, 1'b1, 0, RATE_FRAMES, 1'b0);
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
+        rate_interval_case(streams, streams, 1'b0, phase);
+        rate_interval_case(streams, streams, 1'b1, phase);
+        rate_interval_case(streams, streams, 1'b0, 40 + phase);
+      end
+    end
+    rate_many_case(17);
+    rate_many_case(24);
+
+    // First descriptors while running
+    rate_fed_case(2);
+    rate_fed_case(4);
+    rate_fed_case(8);
+    if (num_streams > 8) begin
+      rate_fed_case(num_streams);
+    end
+
+    rate_latency_case(1);
+    rate_latency_case(2);
   endtask
 
   // --------------------------------------------------------------------------
@@ -2672,6 +3059,7 @@
       "tx_reset_restart": tx_reset_restart(0, 0);
       "cfg_reset":    test_cfg_reset();
       "record_depth": test_record_depth();
+      "stream_rate":  stream_rate();
       "random":       test_random();
       default:        fail({"unknown test ", test_name});
     endcase
