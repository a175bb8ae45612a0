// ============================================================================
// celestine_tre_tb.sv    Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module celestine_tre_tb;

  import tre_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real          core_period;
  logic         core_clk;
  logic         tx_clk;
  logic         cfg_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         tx_rst_n;
  logic         cfg_rst_n;

  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [63:0]  fetch_data;
  logic         frm_valid;
  logic         frm_ready;
  logic [511:0] frm_data;
  logic [511:0] line_data;
  logic [63:0]  line_ctrl;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  initial begin
    core_period = 0.74074;
    void'($value$plusargs("period_ns=%f", core_period));
    core_period_ns = core_period;
    core_clk = 1'b0;
    for (longint k = 0; ; k++) begin
      #((k + 0.5) * core_period - $realtime) core_clk = 1'b1;
      #((k + 1.0) * core_period - $realtime) core_clk = 1'b0;
    end
  end

  // tx_stop skips rising edges of tx_clk, so the clock stops low and resumes
  // on its own grid. The time without edges is summed in tx_stopped_ns.
  bit      tx_stop;
  realtime tx_stopped_ns;

  initial begin
    tx_clk = 1'b0;
    tx_stop = 1'b0;
    tx_stopped_ns = 0.0;
    #0.31;
    forever begin
      #0.64;
      if (tx_stop) begin
        tx_stopped_ns += 1.28;
      end else begin
        tx_clk = 1'b1;
      end
      #0.64;
      tx_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #1.13;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  initial begin
    core_rst_n = 1'b0;
    tx_rst_n   = 1'b0;
    cfg_rst_n  = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // ==========================================================================
  // Design and bench units
  // ==========================================================================

  celestine_tre dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tx_clk      (tx_clk),
    .tx_rst_n    (tx_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_data  (fetch_data),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_data    (frm_data),
    .line_data   (line_data),
    .line_ctrl   (line_ctrl),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  tre_desc_source source (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  tre_fetch_model fetch (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_data  (fetch_data),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_data    (frm_data)
  );

  tre_reg_host host (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  tre_line_monitor monitor (
    .clk        (tx_clk),
    .core_rst_n (core_rst_n),
    .tx_rst_n   (tx_rst_n),
    .line_data  (line_data),
    .line_ctrl  (line_ctrl)
  );

  tre_output_edges output_edges (
    .scan_mode   (scan_mode),
    .core_clk    (core_clk),
    .tx_clk      (tx_clk),
    .cfg_clk     (cfg_clk),
    .desc_ready  (desc_ready),
    .fetch_valid (fetch_valid),
    .fetch_data  (fetch_data),
    .frm_ready   (frm_ready),
    .line_data   (line_data),
    .line_ctrl   (line_ctrl),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata)
  );

  // ==========================================================================
  // Ports in reset
  // ==========================================================================

  // A reset acts from the third edge after the pin falls and holds through
  // the fourth edge after it rises, so outputs are checked from the sample
  // at the fourth edge after the fall to the sample at the fifth after the
  // rise.
  int core_low_edges;
  int core_high_edges;
  int cfg_low_edges;
  int cfg_high_edges;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges  <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
    end
    if (core_low_edges >= 3 && (!core_rst_n || core_high_edges < 5)
        && (desc_ready || frm_ready || fetch_valid)) begin
      fail($sformatf("core domain in reset but desc_ready %0d, frm_ready %0d, fetch_valid %0d",
                     desc_ready, frm_ready, fetch_valid));
    end
    if (core_rst_n && core_high_edges >= 5) begin
      core_low_edges <= 0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges  <= cfg_low_edges + 1;
      cfg_high_edges <= 0;
    end else begin
      cfg_high_edges <= cfg_high_edges + 1;
    end
    if (cfg_low_edges >= 3 && (!cfg_rst_n || cfg_high_edges < 5) && cfg_ack) begin
      fail("cfg_ack is 1 while the cfg domain is in reset");
    end
    if (cfg_rst_n && cfg_high_edges >= 5) begin
      cfg_low_edges <= 0;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  string       test_name;
  int          seed;
  bit          branch_done;
  realtime     branch_time;
  realtime     deadline;
  longint      next_address;
  longint unsigned cumulative [128];
  int          start_delay_value;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    tx_rst_n   = 1'b0;
    cfg_rst_n  = 1'b0;
    #40.17;
    core_rst_n = 1'b1;
    tx_rst_n   = 1'b1;
    cfg_rst_n  = 1'b1;
    core_wait(40);
    reset_streams();
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    host.write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    host.read(address, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input string name);
    host.expect_read(address, expected, name);
  endtask

  task automatic read_line_time(output longint value);
    logic [31:0] low;
    logic [31:0] high;
    host.read(LINE_TIME_LOW, low);
    host.read(LINE_TIME_HIGH, high);
    value = longint'({high[15:0], low});
  endtask

  task automatic load_line_time(input longint value);
    host.write(LINE_TIME_LOW, value[31:0]);
    monitor.begin_load();
    host.write(LINE_TIME_HIGH, {16'h0, value[47:32]});
    monitor.end_load();
  endtask

  task automatic enable_engine();
    capture_start = longint'(start_delay_value % 64) << 16;
    for (int stream = 0; stream < 128; stream++) begin
      cumulative[stream] = 0;
    end
    host.write(CONTROL, 32'h1);
    source.start_cycle = source.cycle;
  endtask

  function automatic logic [47:0] new_address();
    next_address += 48'h4040;
    return next_address[47:0];
  endfunction

  // Queue a frame of a stream recorded at offset byte-times after the
  // capture start; the gap is the difference of rounded cumulative values,
  // so periodic streams never drift.
  function automatic logic [47:0] offer_frame(input int stream, input longint unsigned offset,
                                              input int length, input bit first,
                                              input longint offer = -1);
    longint unsigned target;
    longint unsigned gap;
    logic [47:0]     address;
    target  = cumulative_units(offset);
    gap     = first ? target : target - cumulative[stream];
    cumulative[stream] = target;
    address = new_address();
    source.push(descriptor(address, length, stream, first, gap), offer);
    return address;
  endfunction

  task automatic wait_frames(input int count, input string what);
    while (monitor.log_address.size() < count) begin
      @(posedge tx_clk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d of %0d frames seen on the line by the deadline",
                       what, monitor.log_address.size(), count));
        break;
      end
    end
  endtask

  task automatic wait_until_taken(input string what);
    while (source.pending() > 0) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d descriptors not taken by the deadline", what, source.pending()));
        break;
      end
    end
  endtask

  task automatic check_counters(input int accepted, input int rejected, input int released,
                                input int started, input int late, input int dropped,
                                input int stale);
    reg_expect(DESC_ACCEPTED, accepted, "DESC_ACCEPTED");
    reg_expect(DESC_REJECTED, rejected, "DESC_REJECTED");
    reg_expect(FRAMES_RELEASED, released, "FRAMES_RELEASED");
    reg_expect(FRAMES_STARTED, started, "FRAMES_STARTED");
    reg_expect(FRAMES_LATE, late, "FRAMES_LATE");
    reg_expect(FRAMES_DROPPED, dropped, "FRAMES_DROPPED");
    reg_expect(STREAMS_STALE, stale, "STREAMS_STALE");
    reg_expect(STORE_FREE, STORE_ENTRIES, "STORE_FREE");
  endtask

  task automatic check_all_fetched(input string what);
    if (expect_fetch.size() != 0) begin
      fail($sformatf("%s: %0d expected fetch requests never came, next %h", what,
                     expect_fetch.size(), expect_fetch[0]));
    end
  endtask

  function automatic real release_interval(input int first, input int last);
    return real'(fetch_cycles[last] - fetch_cycles[first]) / real'(last - first);
  endfunction

  // Line rate over starts first to last, with each frame taking its
  // length plus 20 bytes of line. stopped_ns is time between the two starts
  // in which tx_clk was stopped, when no line word can leave.
  function automatic real line_gbps(input int first, input int last, input real stopped_ns = 0.0);
    real bits;
    bits = 0.0;
    for (int k = first; k < last; k++) begin
      bits += 8.0 * (frames[monitor.log_address[k]].length + 20);
    end
    return bits / (monitor.log_time[last] - monitor.log_time[first] - stopped_ns);
  endfunction

  function automatic int late_between(input int first, input int last);
    int count;
    count = 0;
    for (int k = first; k < last; k++) begin
      count += monitor.log_late[k];
    end
    return count;
  endfunction

  // ==========================================================================
  // Model cases
  // ==========================================================================

  logic [31:0]  case_info [0:15];
  logic [47:0]  case_regs [0:15];
  logic [159:0] case_desc [0:4095];
  logic [63:0]  case_fetch [0:4095];
  logic [143:0] case_line [0:4095];

  // Runs one case from register writes to the last line frame, and
  // compares order, start positions, late flags and counters.
  task automatic run_case(input string name, input int open_window_after,
                          output int first_log, output int first_fetch);
    string folder;
    int    descriptors;
    int    registers;
    int    requests;
    int    events;

    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "info.hex"}, case_info);
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "desc.hex"}, case_desc);
    $readmemh({folder, "fetch.hex"}, case_fetch);
    $readmemh({folder, "line.hex"}, case_line);
    descriptors = int'(case_info[0]);
    registers   = int'(case_info[1]);
    requests    = int'(case_info[2]);
    events      = int'(case_info[3]);

    start_delay_value = 32'h0001_0000;
    for (int k = 0; k < registers; k++) begin
      reg_write(case_regs[k][47:32], case_regs[k][31:0]);
      if (case_regs[k][47:32] == START_DELAY) begin
        start_delay_value = int'(case_regs[k][31:0]);
      end
    end
    push_expected_on_accept = 1'b0;
    for (int k = 0; k < requests; k++) begin
      expect_fetch.push_back(case_fetch[k][63:16]);
    end
    first_log   = monitor.log_address.size();
    first_fetch = fetched_total();
    enable_engine();
    for (int k = 0; k < descriptors; k++) begin
      source.push(case_desc[k][127:0], longint'(case_desc[k][159:128]));
    end
    if (open_window_after > 0) begin
      core_wait(open_window_after);
      if (fetched_total() != first_fetch) begin
        fail($sformatf("%s: releases began before the window was opened", name));
      end
      first_fetch = fetched_total();
      reg_write(WINDOW, 32'h3FFF_FFFF);
    end

    wait_frames(first_log + events, name);
    core_wait(300);
    monitor.close_epoch();
    check_all_fetched(name);

    for (int k = 0; k < events && first_log + k < monitor.log_address.size(); k++) begin
      int          index;
      logic [47:0] address;
      longint      start;
      index   = first_log + k;
      address = case_line[k][143:96];
      start   = monitor.log_start[index] - monitor.log_start[first_log];
      if (monitor.log_address[index] != address) begin
        fail($sformatf("%s: line frame %0d is %h, the model has %h", name, k,
                       monitor.log_address[index], address));
        break;
      end
      if (start != longint'(signed'(case_line[k][79:48]))) begin
        fail($sformatf("%s: frame %0d (%h) starts %0d bytes after the first, the model has %0d",
                       name, k, address, start, signed'(case_line[k][79:48])));
      end
      if (monitor.log_late[index] != case_line[k][0]) begin
        fail($sformatf("%s: frame %0d (%h) late %0d, the model has %0d", name, k, address,
                       monitor.log_late[index], case_line[k][0]));
      end
      if (monitor.log_deficit[index] != int'(case_line[k][15:8])) begin
        fail($sformatf("%s: deficit after frame %0d is %0d, the model has %0d", name, k,
                       monitor.log_deficit[index], case_line[k][15:8]));
      end
    end

    check_counters(int'(case_info[4]), int'(case_info[5]), int'(case_info[6]),
                   int'(case_info[7]), int'(case_info[8]), int'(case_info[9]),
                   int'(case_info[10]));
    push_expected_on_accept = 1'b1;
  endtask

  function automatic int fetched_total();
    return fetch_cycles.size();
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // smoke
  // --------------------------------------------------------------------------

  task automatic test_smoke();
    logic [31:0] value;
    longint      first_time;
    longint      second_time;
    int          first_log;
    int          first_fetch;

    // Defaults
    reg_expect(CONTROL, 32'h0, "CONTROL");
    reg_expect(STATUS, 32'h2, "STATUS");
    reg_expect(WINDOW, 32'h4000, "WINDOW");
    reg_expect(START_DELAY, 32'h1_0000, "START_DELAY");
    check_counters(0, 0, 0, 0, 0, 0, 0);
    reg_expect(16'h001C, 32'h0, "unlisted 0x001C");
    reg_expect(16'h0040, 32'h0, "unlisted 0x0040");
    reg_expect(16'h0100, 32'h0, "unlisted 0x0100");
    reg_expect(16'hFFFC, 32'h0, "unlisted 0xFFFC");

    // Line time runs and its high half is captured
    read_line_time(first_time);
    read_line_time(second_time);
    if (second_time <= first_time || second_time - first_time > 20000) begin
      fail($sformatf("line time moved from %0d to %0d over two register reads",
                     first_time, second_time));
    end

    // Writable fields and read-only registers
    reg_write(WINDOW, 32'hFFFF_FFFF);
    reg_expect(WINDOW, 32'h3FFF_FFFF, "WINDOW after writing all ones");
    reg_write(START_DELAY, 32'h1234_5678);
    reg_expect(START_DELAY, 32'h1234_5678, "START_DELAY");
    reg_write(CONTROL, 32'hFFFF_FFFE);
    reg_expect(CONTROL, 32'h0, "CONTROL after writing all but ENABLE");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h2, "STATUS after a write");
    reg_write(STREAMS, 32'h0);
    reg_expect(STREAMS, num_streams, "STREAMS after a write");
    reg_write(DESC_ACCEPTED, 32'h55);
    reg_expect(DESC_ACCEPTED, 32'h0, "DESC_ACCEPTED after a write");
    reg_write(STORE_FREE, 32'h0);
    reg_expect(STORE_FREE, STORE_ENTRIES, "STORE_FREE after a write");
    reg_write(16'h001C, 32'hFFFF_FFFF);
    reg_expect(16'h001C, 32'h0, "unlisted 0x001C after a write");

    // Address bits 1:0 are ignored
    reg_write(16'h000F, 32'h0000_5555);
    reg_expect(WINDOW, 32'h0000_5555, "WINDOW written at 0x000F");
    reg_expect(16'h000E, 32'h0000_5555, "WINDOW read at 0x000E");

    // Line time load
    load_line_time(64'h0010_0000);
    read_line_time(first_time);
    if (first_time < 64'h0010_0000 || first_time > 64'h0010_0000 + 20000) begin
      fail($sformatf("line time reads %0d after loading %0d", first_time, 64'h0010_0000));
    end
    reg_write(WINDOW, 32'h4000);
    reg_write(START_DELAY, 32'h1_0000);

    // Model case
    fetch.latency = 8;
    run_case("smoke", 0, first_log, first_fetch);
    reg_expect(STATUS, 32'h3, "STATUS enabled and idle");
    reg_write(CONTROL, 32'h0);
    reg_expect(STATUS, 32'h2, "STATUS after clearing ENABLE");

    status_during_rejects();
    scan_clock_select();
    line_time_high_half();
    scan_clock_trees();
  endtask

  // A descriptor is held from its transfer until it is stored or rejected,
  // so IDLE reads 0 while the port takes a run of rejected descriptors.
  task automatic status_during_rejects();
    int          count;
    int          taken;
    logic [31:0] rejected;
    logic [31:0] value;

    count = 400;
    reg_read(DESC_REJECTED, rejected);
    taken = source.taken;
    for (int k = 0; k < count; k++) begin
      source.push(descriptor(new_address(), 63, 0, 1'b1, 64'd1000));
    end
    while (source.taken < taken + 16 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    reg_read(STATUS, value);
    if (source.pending() == 0) begin
      fail("rejected descriptors: the run ended before STATUS was read");
    end else if (value[1]) begin
      fail($sformatf("STATUS reads %h while rejected descriptors are taken, IDLE must be 0", value));
    end
    wait_until_taken("rejected descriptors");
    core_wait(20);
    reg_expect(STATUS, 32'h2, "STATUS after the rejected descriptors");
    reg_expect(DESC_REJECTED, rejected + count, "DESC_REJECTED after the rejected descriptors");
  endtask

  // scan_mode may only change while the clocks it selects are low, so the
  // switch waits for an instant at which all four are low.
  task automatic set_scan_mode(input logic value);
    forever begin
      @(negedge core_clk);
      #0.05;
      if (!core_clk && !tx_clk && !cfg_clk && !scan_clk) begin
        break;
      end
    end
    scan_mode = value;
  endtask

  // With scan_mode at 1 and scan_en at 0, scan_clk runs all three trees: a
  // register access needs the cfg and core trees, and the line time runs
  // at one word per scan_clk cycle only if the tx tree reads the line FIFO.
  task automatic scan_clock_select();
    longint  first;
    longint  second;
    realtime first_time;
    realtime second_time;
    real     words_per_cycle;

    set_scan_mode(1'b1);
    reg_write(WINDOW, 32'h0000_2A2A);
    reg_expect(WINDOW, 32'h0000_2A2A, "WINDOW written with scan_mode at 1");
    read_line_time(first);
    first_time = $realtime;
    #1500.0;
    read_line_time(second);
    second_time = $realtime;
    set_scan_mode(1'b0);

    words_per_cycle = real'(second - first) / 64.0 / ((second_time - first_time) / 10.0);
    $display("smoke: with scan_mode at 1 the line time ran %0d byte-times in %.1f ns, %.3f words per scan_clk cycle",
             second - first, second_time - first_time, words_per_cycle);
    if (words_per_cycle < 0.8 || words_per_cycle > 1.05) begin
      fail($sformatf("line time ran %.3f words per scan_clk cycle with scan_mode at 1, expected 1",
                     words_per_cycle));
    end
    reg_write(WINDOW, 32'h4000);
    reg_expect(WINDOW, 32'h4000, "WINDOW after scan_mode returned to 0");
  endtask

  // Every bit of the line time's high half reads back as 1
  task automatic line_time_high_half();
    longint value;
    load_line_time(64'hFFFF_FFF0_0000);
    read_line_time(value);
    if (value < 64'hFFFF_FFF0_0000 || value > 64'hFFFF_FFF0_0000 + 20000) begin
      fail($sformatf("line time reads %h after loading %h", value, 64'hFFFF_FFF0_0000));
    end
  endtask

  // scan_mode at 1 puts all three clock trees on scan_clk. The mode changes
  // while every reset is held, and the run ends in scan mode. A register
  // access needs the cfg and core trees, and the line time advances by one
  // word per scan_clk cycle only while the core and tx trees both run.
  task automatic scan_clock_trees();
    localparam real SCAN_PERIOD_NS = 10.0;

    longint  first_time;
    longint  second_time;
    realtime first_at;
    realtime second_at;
    longint  expected;

    core_rst_n = 1'b0;
    tx_rst_n   = 1'b0;
    cfg_rst_n  = 1'b0;
    #40.17;
    scan_mode = 1'b1;
    #50.0;
    core_rst_n = 1'b1;
    tx_rst_n   = 1'b1;
    cfg_rst_n  = 1'b1;
    #100.0;
    reset_streams();

    reg_expect(WINDOW, 32'h4000, "WINDOW in scan mode");
    read_line_time(first_time);
    first_at = $realtime;
    #2000.0;
    read_line_time(second_time);
    second_at = $realtime;
    expected = 64 * longint'((second_at - first_at) / SCAN_PERIOD_NS);
    $display("smoke: line time advanced by %0d in %.0f ns of scan mode, %0d at one word per scan_clk cycle",
             second_time - first_time, second_at - first_at, expected);
    if (second_time - first_time < expected - 64 * 20 || second_time - first_time > expected + 64 * 20) begin
      fail($sformatf("line time advanced by %0d in scan mode, expected %0d", second_time - first_time,
                     expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int  first_log;
    int  first_fetch;
    real interval;
    real gbps;

    // The store fills while the window still excludes every frame, then
    // the window opens to all of them at once.
    fetch.latency = 8;
    run_case("workload", 800, first_log, first_fetch);
    interval = release_interval(first_fetch, first_fetch + 100);
    gbps     = line_gbps(first_log + 100, first_log + 1900);
    $display("FIGURE release_interval_cycles %.2f", interval);
    $display("FIGURE line_gbps %.1f", gbps);
  endtask

  // --------------------------------------------------------------------------
  // one_stream
  // --------------------------------------------------------------------------

  task automatic test_one_stream();
    int          count;
    int          frames;
    int          first_log;
    int          first_fetch;
    longint      offset;
    logic [47:0] second;
    logic [47:0] stream_zero [$];
    real         interval;

    count = 10000;
    fetch.latency = 8;
    start_delay_value = 32'h1_0000;
    enable_engine();

    // One stream alone
    first_log   = monitor.log_address.size();
    first_fetch = fetched_total();
    for (int k = 0; k < count; k++) begin
      void'(offer_frame(0, 84 * k, 64, k == 0));
    end
    wait_frames(first_log + count, "one stream");
    core_wait(100);
    monitor.close_epoch();
    interval = release_interval(first_fetch + 1000, first_fetch + count - 1000);
    $display("one_stream: one stream, %0d frames, release interval %.3f cycles, %0d late",
             count, interval, late_between(first_log, first_log + count));
    if (interval > 2.27) begin
      fail($sformatf("one stream: release interval %.3f cycles exceeds 2.27", interval));
    end
    if (late_between(first_log, first_log + count) != 0) begin
      fail("one stream: frames started off their planned blocks");
    end

    // Same stream with a second stream eligible throughout: the window
    // covers stream 1's later frame, which waits behind every stream 0 frame.
    reg_write(WINDOW, 32'h3FFF_FFFF);
    push_expected_on_accept = 1'b0;
    offset      = 84 * count + 40000;
    first_log   = monitor.log_address.size();
    first_fetch = fetched_total();
    for (int k = 0; k < count; k++) begin
      stream_zero.push_back(offer_frame(0, offset + 84 * k, 64, 1'b0));
      if (k == 50) begin
        second = offer_frame(1, offset + 84 * count + 1000, 64, 1'b1);
      end
    end
    foreach (stream_zero[k]) begin
      expect_fetch.push_back(stream_zero[k]);
    end
    expect_fetch.push_back(second);
    wait_frames(first_log + count + 1, "two streams");
    core_wait(100);
    monitor.close_epoch();
    check_all_fetched("two streams");
    interval = release_interval(first_fetch + 1000, first_fetch + count - 1000);
    $display("one_stream: with stream 1 eligible, release interval %.3f cycles, %0d late",
             interval, late_between(first_log, first_log + count + 1));
    if (interval > 2.27) begin
      fail($sformatf("two streams: release interval %.3f cycles exceeds 2.27", interval));
    end
    if (late_between(first_log, first_log + count + 1) != 0) begin
      fail("two streams: frames started off their planned blocks");
    end
    check_counters(2 * count + 1, 0, 2 * count + 1, 2 * count + 1, 0, 0, 0);

    streams_in_turn("one_stream", 16, 1'b0, 2 * count + 1, 0, frames);
    just_in_time(frames);
  endtask

  // Each stream in turn, 24 frames each, with descriptors offered only while
  // fewer than ahead are taken and not yet released. one_stream runs it at
  // line rate with a lead of 16, the least at which no frame starts late: the
  // store then holds a few descriptors of the stream being released, so the
  // intake writes one of them in the cycle in which a release takes another
  // from that stream's queue. random runs it just in time, with a lead of 4
  // and fetch_ready at random: a descriptor then often reaches the store just
  // as its stream's head enters the window, and the fill of the next slot
  // lands in the cycle in which that stream is picked. Frames start late for
  // want of descriptors there, which FRAMES_LATE must then count.
  task automatic streams_in_turn(input string test, input int ahead, input bit just_in_time,
                                 input int frames_before, input int rejected,
                                 output int frames_after);
    localparam int PER_STREAM = 24;

    string phase;
    int    first_fetch;
    int    total;
    int    offered;

    phase = just_in_time ? "streams just in time" : "streams in turn";
    host.write(CONTROL, 32'h0);
    core_wait(100);
    monitor.close_epoch();
    reg_write(WINDOW, 32'h4000);
    if (just_in_time) begin
      fetch.latency        = 8;
      fetch.stall_percent  = 0;
      fetch.ready_percent  = 50;
      source.stall_percent = 0;
    end else begin
      push_expected_on_accept = 1'b1;
    end
    start_delay_value = 32'h1_0000;
    first_fetch = fetched_total();
    enable_engine();

    total = PER_STREAM * num_streams;
    offered = 0;
    while (offered < total && $realtime < deadline) begin
      if (offered < fetched_total() - first_fetch + ahead) begin
        void'(offer_frame(offered / PER_STREAM, 84 * offered, 64, offered % PER_STREAM == 0));
        offered++;
      end else begin
        @(posedge core_clk);
      end
    end
    wait_frames(frames_before + total, phase);
    core_wait(100);
    monitor.close_epoch();
    check_all_fetched(phase);
    $display("%s: %0d streams in turn, %0d frames each, at most %0d descriptors ahead, %0d late",
             test, num_streams, PER_STREAM, ahead, late_between(frames_before, frames_before + total));
    check_counters(frames_before + total, rejected, frames_before + total, frames_before + total,
                   just_in_time ? monitor.late_total : 0, 0, 0);
    frames_after = frames_before + total;
  endtask

  // Each stream in turn takes a run of frames whose descriptors arrive
  // close to their release: the first arrive after their time has entered
  // the window, and each later one 0.32 cycles earlier than the one before.
  // The stream's store queue then goes from empty through one entry to
  // several, while fills and refills meet its picks and store writes at
  // every phase.
  localparam int JUST_FRAMES  = 100;
  localparam int JUST_SPACING = 123;
  localparam int JUST_OFFER   = 3;

  task automatic just_in_time(input int frames_before);
    int     first_log;
    int     total;
    longint period;
    longint offset;
    longint entry;
    real    bytes_per_cycle;

    host.write(CONTROL, 32'h0);
    core_wait(100);
    monitor.close_epoch();
    reg_write(WINDOW, 32'h4000);
    push_expected_on_accept = 1'b1;
    start_delay_value = 32'h1_0000;
    enable_engine();
    first_log = monitor.log_address.size();

    // A frame enters the window START_DELAY - WINDOW + offset byte-times
    // after ENABLE, and its descriptor is offered 10 cycles after that
    bytes_per_cycle = 64.0 * core_period / 1.28;
    period = JUST_FRAMES * JUST_SPACING + 3000;
    total  = 0;
    for (int stream = 0; stream < num_streams; stream++) begin
      for (int k = 0; k < JUST_FRAMES; k++) begin
        offset = stream * period + k * JUST_SPACING;
        entry  = longint'(real'(32'h1_0000 - 32'h4000 + stream * period) / bytes_per_cycle);
        void'(offer_frame(stream, offset, 64, k == 0, entry + 10 + JUST_OFFER * k));
        total++;
      end
    end
    wait_frames(first_log + total, "descriptors just in time");
    core_wait(100);
    monitor.close_epoch();
    check_all_fetched("descriptors just in time");
    $display("one_stream: %0d frames with their descriptors just in time, %0d late",
             total, late_between(first_log, first_log + total));
    if (late_between(first_log, first_log + total) != 0) begin
      fail("descriptors just in time: frames started after their planned blocks");
    end
    check_counters(frames_before + total, 0, frames_before + total, frames_before + total, 0, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // long_gap
  // --------------------------------------------------------------------------

  task automatic test_long_gap();
    longint      line_before;
    longint      line_after;
    longint      capture_estimate;
    longint      uncertainty;
    longint      loaded;
    longint      load_cycle;
    longint      wrap_line;
    logic [47:0] slow_frame;
    logic [47:0] keepalive;
    logic [47:0] address;
    logic [47:0] high_heads [$];
    int          first_log;
    int          stale;
    int          moved_frames;
    longint      lead_cycles;

    // Line time just below the 2^32 wrap; every stream time (0) is stale
    loaded = 64'h0000_FFFE_8000;
    load_line_time(loaded);
    core_wait(200);
    reg_expect(STREAMS_STALE, num_streams, "STREAMS_STALE after loading the line time past 2^30");
    stale = num_streams;

    // Capture start, known to within two register accesses
    push_expected_on_accept = 1'b0;
    start_delay_value = 32'h1_0000;
    read_line_time(line_before);
    enable_engine();
    read_line_time(line_after);
    capture_estimate = ((line_before + line_after) / 128) * 64 + start_delay_value;
    uncertainty = (line_after - line_before) / 2 + 64;

    // Phase 1: line-rate traffic across the wrap, 20 ms and 1 s streams held
    slow_frame = offer_frame(3, 64'd1_000_000_000, 64, 1'b1);
    keepalive  = offer_frame(4, 64'd50_000_000_000, 128, 1'b1);
    first_log  = monitor.log_address.size();
    for (int k = 0; k < 1000; k++) begin
      expect_fetch.push_back(offer_frame(0, 84 * k, 64, k == 0));
    end
    wait_frames(first_log + 1000, "line rate across the 2^32 wrap");
    core_wait(200);
    read_line_time(wrap_line);
    if (wrap_line < 64'h1_0000_0000) begin
      fail($sformatf("line time %h has not crossed 2^32 after phase 1", wrap_line));
    end
    check_all_fetched("line rate across the 2^32 wrap");

    // Phase 2: jump close to the 20 ms frame, with line-rate traffic around it
    host.write(CONTROL, 32'h0);
    core_wait(100);
    monitor.close_epoch();
    load_line_time(capture_estimate + 64'd1_000_000_000 - 60_032);
    host.write(CONTROL, 32'h1);
    first_log = monitor.log_address.size();
    for (int k = 0; k < 200; k++) begin
      if (k == 100) begin
        expect_fetch.push_back(slow_frame);
      end else begin
        expect_fetch.push_back(offer_frame(0, 64'd1_000_000_000 - 8400 + 84 * k, 64, 1'b0));
      end
    end
    wait_frames(first_log + 200, "20 ms stream beside line-rate traffic");
    core_wait(200);
    check_all_fetched("20 ms stream beside line-rate traffic");

    // Phase 3: stale rule, a jump of 2^31 moves every stream but the 1 s one
    host.write(CONTROL, 32'h0);
    core_wait(100);
    monitor.close_epoch();
    // Bits 22:0 of the loaded time are cleared, so each moved time has them
    // near 0 and a wrong high bit in the move shows as a frame far too late.
    read_line_time(line_before);
    load_line_time((line_before + 64'h8000_0000) & ~64'h7F_FFFF);
    core_wait(200);
    stale += num_streams - 1;
    reg_expect(STREAMS_STALE, stale, "STREAMS_STALE after a 2^31 jump");
    host.write(CONTROL, 32'h1);

    // The moved streams count from the line time of their move, which the
    // bench knows only to a few words, so stream 0 is checked against itself.
    first_log = monitor.log_address.size();
    stream_time[0] = 0;
    stream_known[0] = 1'b1;
    cumulative[0] = 0;
    cumulative[3] = 0;
    for (int k = 0; k < 50; k++) begin
      address = offer_frame(0, 65536 + 84 * k, 64, 1'b0);
      expect_fetch.push_back(address);
    end
    address = offer_frame(3, 65536 + 84 * 50 + 4000, 64, 1'b0);
    expect_fetch.push_back(address);

    // One frame on each other moved stream, 3000 byte-times apart, which is
    // more than the spread of the moves
    moved_frames = 0;
    for (int stream = 1; stream < num_streams; stream++) begin
      if (stream != 3 && stream != 4) begin
        cumulative[stream] = 0;
        moved_frames++;
        expect_fetch.push_back(offer_frame(stream, 65536 + 84 * 50 + 4000 + 3000 * moved_frames,
                                           64, 1'b0));
      end
    end
    wait_until_taken("after the stale move");
    frames[address].planned_known = 1'b0;
    wait_frames(first_log + 51 + moved_frames, "streams moved by the stale rule");
    core_wait(200);
    check_all_fetched("streams moved by the stale rule");

    // Phase 4: the 1 s frame is released only when its time enters the window
    host.write(CONTROL, 32'h0);
    core_wait(100);
    monitor.close_epoch();
    first_log = monitor.log_address.size();
    expect_fetch.push_back(keepalive);
    load_line_time(capture_estimate + 64'd50_000_000_000 - 200_000);
    load_cycle = core_cycle;
    host.write(CONTROL, 32'h1);
    core_wait(200);
    stale += num_streams - 1;
    reg_expect(STREAMS_STALE, stale, "STREAMS_STALE after the jump to the 1 s frame");
    wait_frames(first_log + 1, "1 s stream");
    lead_cycles = longint'(real'(200_000 - 32'h4000 - uncertainty) / (50.0 * core_period));
    if (fetch_cycles[fetch_cycles.size() - 1] - load_cycle < lead_cycles) begin
      fail($sformatf("1 s frame released %0d cycles after the load, before its time entered the window (%0d)",
                     fetch_cycles[fetch_cycles.size() - 1] - load_cycle, lead_cycles));
    end
    core_wait(200);
    monitor.close_epoch();
    check_all_fetched("1 s stream");

    // Phase 5: times on both sides of 2^42. Every other stream holds a head
    // above 2^42 while stream 0 fills below it, so a fill that takes any
    // bit of another stream's time into its base moves stream 0 by 2^42.
    host.write(CONTROL, 32'h0);
    core_wait(100);
    monitor.close_epoch();
    load_line_time(64'h0400_0000_0000 - 64'd65_536 - 64'd50_000);
    core_wait(200);
    stale += num_streams;
    reg_expect(STREAMS_STALE, stale, "STREAMS_STALE after the jump below 2^42");
    read_line_time(line_before);
    enable_engine();
    read_line_time(line_after);
    first_log = monitor.log_address.size();
    for (int stream = 1; stream < num_streams; stream++) begin
      high_heads.push_back(offer_frame(stream, 50_000 + 200 * stream, 64, 1'b1));
    end
    for (int k = 0; k < 200; k++) begin
      expect_fetch.push_back(offer_frame(0, 84 * k, 64, k == 0));
    end
    foreach (high_heads[k]) begin
      expect_fetch.push_back(high_heads[k]);
    end
    wait_frames(first_log + 200 + num_streams - 1, "times across 2^42");
    core_wait(200);
    monitor.close_epoch();
    check_all_fetched("times across 2^42");
    if (line_after + 64'd65_536 + 84 * 199 >= 64'h0400_0000_0000
        || line_before + 64'd65_536 + 50_200 < 64'h0400_0000_0000) begin
      fail($sformatf("times across 2^42: capture start between %h and %h does not place the streams across 2^42",
                     line_before + 64'd65_536, line_after + 64'd65_536));
    end
    check_counters(1002 + 199 + 51 + moved_frames + 199 + num_streams, 0,
                   1252 + moved_frames + 199 + num_streams,
                   1252 + moved_frames + 199 + num_streams, monitor.late_total, 0, stale);
  endtask

  // --------------------------------------------------------------------------
  // bank_stress
  // --------------------------------------------------------------------------

  task automatic test_bank_stress();
    int     first_log;
    int     count;
    longint offset;
    int     length;
    real    gbps;

    fetch.latency = 8;
    start_delay_value = 32'h1_0000;
    enable_engine();
    first_log = monitor.log_address.size();
    offset = 0;
    count = 0;
    while (offset < 500_000) begin
      length = (count % 3 == 0) ? 65 : (count % 3 == 1) ? 70 : 74;
      void'(offer_frame(0, offset, length, count == 0));
      offset += length + 20;
      count++;
    end
    wait_frames(first_log + count, "bank stress");
    core_wait(100);
    monitor.close_epoch();
    gbps = line_gbps(first_log, first_log + count - 1);
    $display("bank_stress: %0d frames of 65, 70 and 74 bytes, %.1f Gb/s, %0d late",
             count, gbps, late_between(first_log, first_log + count));
    if (late_between(first_log, first_log + count) != 0) begin
      fail("bank stress: frames started after their planned blocks");
    end
    if (gbps < 399.0) begin
      fail($sformatf("bank stress: line rate %.1f Gb/s", gbps));
    end
    check_counters(count, 0, count, count, 0, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // late_frame
  // --------------------------------------------------------------------------

  localparam int HELD_FRAMES      = 96;
  localparam int PAIR_FRAMES      = 96;
  localparam int PAIR_DELAYS      = 16;
  localparam int PAIR_DELAY_FIRST = 86;

  task automatic test_late_frame();
    int          first_log;
    longint      offset;
    logic [47:0] late_address;
    logic [47:0] backlog_first;
    int          late_index;
    int          backlog_index;
    int          total;
    longint      idle;
    logic [47:0] held;
    int          length;

    fetch.latency = 8;
    start_delay_value = 32'h1_0000;
    enable_engine();
    first_log = monitor.log_address.size();
    total = 0;

    // One late frame ahead of a minimum-gap follower
    for (int k = 0; k < 10; k++) begin
      void'(offer_frame(0, 336 * k, 64, k == 0));
    end
    late_address = offer_frame(0, 3360, 64, 1'b0);
    void'(offer_frame(0, 3360 + 80, 64, 1'b0));
    offset = 3360 + 80;
    for (int k = 1; k <= 30; k++) begin
      void'(offer_frame(0, offset + 672 * k, 64, 1'b0));
    end
    offset += 672 * 30;
    total += 42;
    fetch.extra_delay[late_address] = 600;
    late_ok[late_address] = 1'b1;

    // A backlog of eight frames at the minimum gap
    offset += 5000;
    backlog_first = offer_frame(0, offset, 64, 1'b0);
    for (int k = 1; k < 8; k++) begin
      void'(offer_frame(0, offset + 84 * k, 64, 1'b0));
    end
    offset += 84 * 7;
    for (int k = 1; k <= 30; k++) begin
      void'(offer_frame(0, offset + 672 * k, 64, 1'b0));
    end
    total += 38;
    fetch.extra_delay[backlog_first] = 600;
    late_ok[backlog_first] = 1'b1;

    // Sparse frames, each held back by its words, then ten on time. The
    // spacing walks the last word's transfer across the FIFO credit phases.
    offset += 672 * 30 + 5000;
    for (int k = 0; k < HELD_FRAMES; k++) begin
      held = offer_frame(0, offset + 1003 * k, 64 + 37 * (k % 7), 1'b0);
      fetch.extra_delay[held] = 600;
      late_ok[held] = 1'b1;
    end
    offset += 1003 * HELD_FRAMES + 30000;
    for (int k = 1; k <= 10; k++) begin
      void'(offer_frame(0, offset + 672 * k, 64, 1'b0));
    end
    total += HELD_FRAMES + 10;

    wait_frames(first_log + total, "late frame");
    core_wait(100);
    monitor.close_epoch();

    late_index = first_log + 10;
    backlog_index = first_log + 42;
    if (!monitor.log_late[late_index]) begin
      fail("late frame: the delayed frame started on its planned block");
    end
    if (monitor.log_start[late_index + 1] - monitor.log_end[late_index] >= 13) begin
      fail($sformatf("late frame: follower starts %0d bytes after the terminate, not at the minimum gap",
                     monitor.log_start[late_index + 1] - monitor.log_end[late_index]));
    end
    if (late_between(first_log + 32, first_log + 42) != 0
        || late_between(first_log + total - 10, first_log + total) != 0) begin
      fail("late frame: later frames did not return to their planned blocks");
    end
    if (monitor.word_rule_held < HELD_FRAMES) begin
      fail($sformatf("late frame: %0d starts held back by their words were checked, expected at least %0d",
                     monitor.word_rule_held, HELD_FRAMES));
    end
    idle = 0;
    for (int k = backlog_index + 1; k < backlog_index + 8; k++) begin
      idle += monitor.log_start[k] - monitor.log_end[k - 1];
    end
    $display("late_frame: %0d late, delayed frame %0d bytes late, backlog average gap %.2f bytes",
             monitor.late_total, monitor.log_start[late_index] - monitor.log_start[first_log]
             - (frames[monitor.log_address[late_index]].planned
                - frames[monitor.log_address[first_log]].planned),
             real'(idle) / 7.0);
    if (idle < 12 * 7 - 7) begin
      fail($sformatf("late frame: backlog gaps total %0d bytes over 7 gaps, below 12 on average", idle));
    end
    check_counters(total, 0, total, total, monitor.late_total, 0, 0);

    // Frames held back by their words while the frame before them is still
    // read, so that the write of the last word can meet a read of its bank.
    // The smaller window lets a short extra delay make them late.
    reg_write(WINDOW, 32'h1000);
    offset += 672 * 10 + 60_000;
    for (int k = 0; k < PAIR_FRAMES; k++) begin
      length = 280 + $urandom_range(80);
      void'(offer_frame(0, offset, length, 1'b0));
      held = offer_frame(0, offset + length + 20, 64, 1'b0);
      fetch.extra_delay[held] = PAIR_DELAY_FIRST + $urandom_range(PAIR_DELAYS - 1);
      late_ok[held] = 1'b1;
      offset += 5608;
    end
    total += 2 * PAIR_FRAMES;
    wait_frames(first_log + total, "late frame pairs");
    core_wait(100);
    monitor.close_epoch();
    reg_write(WINDOW, 32'h4000);
    check_counters(total, 0, total, total, monitor.late_total, 0, 0);

    line_time_load_waiting(total);
  endtask

  // Two line FIFO depths of line bytes, for the load's register handshake
  // and the words already in the FIFO
  localparam longint LOAD_PORT_BYTES = 2 * 64 * 64;

  // LINE_TIME is loaded with ENABLE at 1 while a released frame waits for
  // its planned block. Stream 5 has had no descriptor since the reset, so
  // its times count from line time 0 and the bench places them in true line
  // time. A frame offered after each load gives the new mapping on the line.
  task automatic line_time_load_waiting(input int frames_before);
    logic [47:0] waiting;
    logic [47:0] anchor;
    logic [31:0] late_before;
    logic [31:0] late_after;
    longint      now;
    longint      planned;
    longint      loaded;
    longint      start;
    longint      load_position;
    longint      wait_bytes;
    int          first_log;

    reg_write(WINDOW, 32'h1_0000);
    stream_known[5] = 1'b1;
    cumulative[5]   = 0;

    // Forward past a waiting frame's planned block
    read_line_time(now);
    planned = ((now + 50_000) / 64) * 64;
    waiting = offer_frame(5, planned, 64, 1'b0);
    late_ok[waiting] = 1'b1;
    wait_until_taken("line time load forward");
    while (!last_word_time.exists(waiting) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    wait_frames(monitor.log_address.size(), "line time load forward");
    monitor.close_epoch();
    if (monitor.starts_seen != frames_before) begin
      fail("line time load forward: the waiting frame started before the load");
    end
    reg_read(FRAMES_LATE, late_before);
    loaded = planned + 10_048;
    load_line_time(loaded);
    anchor = offer_frame(5, loaded + 6_400, 64, 1'b0);
    first_log = monitor.log_address.size();
    wait_frames(first_log + 2, "line time load forward");
    core_wait(100);
    monitor.close_epoch();
    reg_read(FRAMES_LATE, late_after);
    if (monitor.log_address.size() >= first_log + 2) begin
      start = monitor.log_start[first_log] - monitor.log_start[first_log + 1]
              + frames[anchor].planned;
      $display("late_frame: line time loaded to %0d past a waiting frame planned at %0d, which starts at line time %0d, FRAMES_LATE %0d to %0d",
               loaded, planned, start, late_before, late_after);
      if (monitor.log_address[first_log] != waiting || monitor.log_late[first_log + 1]) begin
        fail("line time load forward: the waiting frame or the frame after it is out of place");
      end
      if (start != loaded) begin
        fail($sformatf("line time load forward: the late frame starts at line time %0d, not at once at %0d",
                       start, loaded));
      end
    end
    if (late_after != late_before + 1) begin
      fail($sformatf("line time load forward: FRAMES_LATE went from %0d to %0d, expected one more",
                     late_before, late_after));
    end

    // Back, so a waiting frame waits longer for its planned block
    read_line_time(now);
    planned = ((now + 30_000) / 64) * 64;
    waiting = offer_frame(5, planned, 64, 1'b0);
    wait_until_taken("line time load back");
    while (!last_word_time.exists(waiting) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (monitor.starts_seen != frames_before + 2) begin
      fail("line time load back: the waiting frame started before the load");
    end
    loaded = planned - 40_000;
    load_position = 64 * monitor.word_count;
    load_line_time(loaded);
    anchor = offer_frame(5, planned + 3_000, 64, 1'b0);
    first_log = monitor.log_address.size();
    wait_frames(first_log + 2, "line time load back");
    core_wait(100);
    monitor.close_epoch();
    if (monitor.log_address.size() >= first_log + 2) begin
      start = monitor.log_start[first_log] - monitor.log_start[first_log + 1]
              + frames[anchor].planned;
      $display("late_frame: line time loaded back to %0d, the waiting frame starts at line time %0d, planned %0d",
               loaded, start, frames[waiting].planned);
      if (monitor.log_address[first_log] != waiting || monitor.log_late[first_log]
          || monitor.log_late[first_log + 1]) begin
        fail("line time load back: the waiting frame or the frame after it is out of place");
      end
      if (start != frames[waiting].planned) begin
        fail($sformatf("line time load back: the waiting frame starts at line time %0d, planned %0d",
                       start, frames[waiting].planned));
      end

      // The anchor moves with the waiting frame, so the wait is also taken
      // from the line port. The loaded time applies at the port once the
      // words decided before the load have left the line FIFO.
      wait_bytes = monitor.log_start[first_log] - load_position - (frames[waiting].planned - loaded);
      $display("late_frame: after the load back the waiting frame starts %0d line bytes later than the loaded time gives at the port when the load was written",
               wait_bytes);
      if (wait_bytes < 0 || wait_bytes > LOAD_PORT_BYTES) begin
        fail($sformatf("line time load back: the waiting frame starts %0d bytes off the load's line time at the port, beyond 0 to %0d",
                       wait_bytes, LOAD_PORT_BYTES));
      end
    end
    check_all_fetched("line time loads");
    check_counters(frames_before + 4, 0, frames_before + 4, frames_before + 4,
                   monitor.late_total, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // fetch_toggle
  // --------------------------------------------------------------------------

  // Waits until desc_ready has stayed 0 for 200 cycles with ENABLE at 0,
  // then holds the descriptors taken since taken_before to a full store.
  task automatic fill_disabled(input int taken_before, input string what);
    int idle_cycles;
    int taken;

    idle_cycles = 0;
    while (idle_cycles < 200 && $realtime < deadline) begin
      @(posedge core_clk);
      idle_cycles = desc_ready ? 0 : idle_cycles + 1;
    end
    taken = source.taken - taken_before;
    reg_expect(STORE_FREE, 32'h0, {"STORE_FREE with desc_ready held at 0, ", what});
    $display("fetch_toggle: %0d descriptors taken before desc_ready stayed 0, %s", taken, what);
    if (taken != STORE_ENTRIES + INTAKE_HELD) begin
      fail($sformatf("%s: %0d descriptors taken with ENABLE at 0, expected %0d in the store and %0d in the intake",
                     what, taken, STORE_ENTRIES, INTAKE_HELD));
    end
  endtask

  // Sixteen streams (eight if fewer) fill the empty store in turn with
  // ENABLE at 0, each owning a run of entries from first_entry on (the last
  // run wraps to entry 0). ENABLE then lets every stream fill its two slots,
  // which frees the first two entries of each run while all others stay
  // full, and the intake must find every one. From offset 0 the freed
  // entries open the even groups of eight, with every odd group full. From
  // offset 13 they are entries 13 and 14 of every aligned group of 16, so
  // entry 14 of each is free beside a full entry 15.
  task automatic groups_fill(input int frames_after, input int first_entry, input string what);
    int     group_streams;
    int     per_stream;
    int     taken_before;
    longint offset;
    longint now;

    group_streams = (num_streams >= 16) ? 16 : 8;
    per_stream    = STORE_ENTRIES / group_streams;
    read_line_time(now);
    offset = now + 100_000;
    taken_before = source.taken;
    for (int k = 0; k < 300; k++) begin
      void'(offer_frame(((k + STORE_ENTRIES - first_entry) % STORE_ENTRIES) / per_stream, offset, 64, 1'b0));
      offset += 100;
    end
    fill_disabled(taken_before, what);
    host.write(CONTROL, 32'h1);
    core_wait(200);
    reg_expect(STORE_FREE, 32'h0, {"STORE_FREE once the slot fills are refilled, ", what});
    if (source.taken - taken_before != STORE_ENTRIES + 2 * group_streams + INTAKE_HELD) begin
      fail($sformatf("%s: %0d descriptors taken with ENABLE at 1, expected %0d in the store, %0d in the stream slots and %0d in the intake",
                     what, source.taken - taken_before, STORE_ENTRIES, 2 * group_streams, INTAKE_HELD));
    end
    wait_frames(frames_after, what);
    host.write(CONTROL, 32'h0);
  endtask

  task automatic test_fetch_toggle();
    int          first_log;
    int          count;
    int          taken_before;
    int          before_fills;
    longint      offset;
    longint      now;

    count = 600;
    fetch.latency = 8;
    monitor.allow_word_late = 1'b1;

    // Descriptors without first count from line time 0 after the reset,
    // so none depends on the capture start.
    capture_start = 0;
    for (int stream = 0; stream < 128; stream++) begin
      cumulative[stream]   = 0;
      stream_known[stream] = 1'b1;
    end
    first_log = monitor.log_address.size();

    // Three streams backlogged. With entries handed out lowest first from
    // reset, stream 1 holds entries 224 to 231 between stream 0 and the tail
    // of stream 2, so its two slot fills free two entries inside that group
    // while the entries around it stay full.
    offset = 150_000;
    for (int k = 0; k < 300; k++) begin
      void'(offer_frame((k < 2 || k >= 232) ? 2 : (k < 224) ? 0 : 1, offset, 64, 1'b0));
      offset += 100;
    end
    fill_disabled(0, "three streams");
    host.write(CONTROL, 32'h1);
    core_wait(200);
    reg_expect(STORE_FREE, 32'h0, "STORE_FREE with three streams backlogged");
    if (source.taken != STORE_ENTRIES + 3 * 2 + INTAKE_HELD) begin
      fail($sformatf("three streams: %0d descriptors taken with ENABLE at 1, expected %0d in the store, 6 in the stream slots and %0d in the intake",
                     source.taken, STORE_ENTRIES, INTAKE_HELD));
    end
    wait_frames(first_log + 300, "three streams");
    host.write(CONTROL, 32'h0);

    // Even groups of eight entries, then single leaves of the free search
    groups_fill(first_log + 600, 0, "even groups");
    groups_fill(first_log + 900, 13, "single leaves");
    before_fills = 900;

    // Fill the store with ENABLE at 0
    read_line_time(now);
    offset = now + 100_000;
    taken_before = source.taken;
    for (int k = 0; k < count; k++) begin
      void'(offer_frame(k % num_streams, offset, 64 + $urandom_range(236), 1'b0));
      offset += 100 + $urandom_range(300);
    end
    fill_disabled(taken_before, "first fill");

    // fetch_ready toggling, then random
    fetch.ready_mode = 1;
    host.write(CONTROL, 32'h1);
    wait_frames(first_log + before_fills + count / 2, "fetch_ready toggling");
    fetch.ready_mode = 2;
    fetch.ready_percent = 50;
    wait_frames(first_log + before_fills + count, "fetch_ready random");
    core_wait(100);
    check_all_fetched("fetch_ready toggling");

    // Second fill, after every entry has been used and freed
    host.write(CONTROL, 32'h0);
    read_line_time(now);
    if (offset < now + 50_000) begin
      offset = now + 50_000;
    end
    taken_before = source.taken;
    for (int k = 0; k < count; k++) begin
      void'(offer_frame((k + 7) % num_streams, offset, 64 + $urandom_range(236), 1'b0));
      offset += 100 + $urandom_range(300);
    end
    fill_disabled(taken_before, "second fill");
    host.write(CONTROL, 32'h1);
    wait_frames(first_log + before_fills + 2 * count, "second fill");
    core_wait(100);
    monitor.close_epoch();
    check_all_fetched("second fill");
    if (fetch.taken != before_fills + 2 * count) begin
      fail($sformatf("fetch_toggle: %0d requests taken, %0d released", fetch.taken, before_fills + 2 * count));
    end
    check_counters(before_fills + 2 * count, 0, before_fills + 2 * count, before_fills + 2 * count, monitor.late_total, 0, 0);

    fetch.ready_mode = 0;
    pick_ties(1'b1, before_fills + 2 * count);
    pick_ties(1'b0, before_fills + 2 * count + num_streams + 2);
    pick_pairs(before_fills + 2 * count + 2 * (num_streams + 2));
  endtask

  // Every stream takes a frame of one common time while fetch_ready holds
  // the picks back, with the descriptors taken in descending or ascending
  // order of stream. Two earlier frames fill the fetch and release
  // registers. Equal times go in stream order, whichever was written last.
  task automatic pick_ties(input bit descending, input int frames_before);
    int          first_log;
    int          base;
    int          stream;
    logic [47:0] blockers [2];
    logic [47:0] tied [128];

    host.write(CONTROL, 32'h0);
    core_wait(100);
    monitor.close_epoch();
    reg_write(WINDOW, 32'h3FFF_FFFF);
    start_delay_value = 32'h1_0000;
    enable_engine();
    first_log = monitor.log_address.size();
    push_expected_on_accept = 1'b0;
    fetch.ready_mode = 2;
    fetch.ready_percent = 0;

    blockers[0] = offer_frame(0, 0, 64, 1'b1);
    blockers[1] = offer_frame(1, 84, 64, 1'b1);
    wait_until_taken("ties, held frames");
    core_wait(50);

    // One descriptor every 8 cycles, so each is written before the next
    base = int'(source.cycle - source.start_cycle) + 10;
    for (int k = 0; k < num_streams; k++) begin
      stream = descending ? num_streams - 1 - k : k;
      tied[stream] = offer_frame(stream, 1000, 64, stream > 1, base + 8 * k);
    end
    wait_until_taken("ties");
    core_wait(100);
    if (fetch.taken != frames_before) begin
      fail("ties: a fetch request was taken while fetch_ready was held at 0");
    end

    expect_fetch.push_back(blockers[0]);
    expect_fetch.push_back(blockers[1]);
    for (int k = 0; k < num_streams; k++) begin
      expect_fetch.push_back(tied[k]);
    end
    fetch.ready_mode = 0;
    wait_frames(first_log + num_streams + 2, descending ? "ties, descending" : "ties, ascending");
    core_wait(100);
    monitor.close_epoch();
    check_all_fetched(descending ? "ties, descending" : "ties, ascending");
    push_expected_on_accept = 1'b1;
    reg_write(WINDOW, 32'h4000);
  endtask

  // Streams in an order in which every stream follows every other stream
  // once, an Euler circuit of the complete directed graph, found by
  // Hierholzer's method.
  function automatic void pair_circuit(input int count, output int order [$]);
    int next_stream [128];
    int path [$];
    int stream;

    order.delete();
    for (int s = 0; s < count; s++) begin
      next_stream[s] = 0;
    end
    path.push_back(0);
    while (path.size() > 0) begin
      stream = path[$];
      if (next_stream[stream] == stream) begin
        next_stream[stream]++;
      end
      if (next_stream[stream] < count) begin
        path.push_back(next_stream[stream]);
        next_stream[stream]++;
      end else begin
        order.push_front(stream);
        void'(path.pop_back());
      end
    end
  endfunction

  // Frames at the minimum gap in that order, so that at some pick each
  // stream holds the earliest time and each other stream the next one
  task automatic pick_pairs(input int frames_before);
    int order [$];
    bit started [128];
    int first_log;

    pair_circuit(num_streams, order);
    host.write(CONTROL, 32'h0);
    core_wait(100);
    monitor.close_epoch();
    start_delay_value = 32'h1_0000;
    enable_engine();
    first_log = monitor.log_address.size();
    foreach (order[k]) begin
      void'(offer_frame(order[k], 84 * k, 64, !started[order[k]]));
      started[order[k]] = 1'b1;
    end
    wait_frames(first_log + order.size(), "stream pairs");
    core_wait(100);
    monitor.close_epoch();
    check_all_fetched("stream pairs");
    $display("fetch_toggle: %0d frames in which every stream follows every other, %0d late",
             order.size(), late_between(first_log, first_log + order.size()));
    if (late_between(first_log, first_log + order.size()) != 0) begin
      fail("stream pairs: frames started after their planned blocks");
    end
    check_counters(frames_before + order.size(), 0, frames_before + order.size(),
                   frames_before + order.size(), monitor.late_total, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // core_reset
  // --------------------------------------------------------------------------

  task automatic test_core_reset();
    int          first_log;
    int          owed;
    int          late_before;
    realtime     released_at;
    longint      ready_cycle;
    int          taken_before;
    logic [47:0] first_after;

    fetch.latency = 100;
    start_delay_value = 32'h1_0000;
    enable_engine();
    for (int k = 0; k < 400; k++) begin
      void'(offer_frame(k % 4, 1100 * k, 1024, k < 4));
    end
    first_log = monitor.log_address.size();
    wait_frames(first_log + 20, "before the core reset");
    while (fetch.owed_words() < 8) begin
      @(posedge core_clk);
    end
    owed = fetch.owed_words();

    // Core reset with words owed and a register write raised inside it
    #0.23;
    core_rst_n = 1'b0;
    source.clear();
    expect_fetch.delete();
    fetched.delete();
    // After a core reset a descriptor without first counts from line time
    // 0, which needs no ENABLE, so every stream is placed on that base.
    reset_streams();
    capture_start = 0;
    for (int stream = 0; stream < 128; stream++) begin
      cumulative[stream]   = 0;
      stream_known[stream] = 1'b1;
    end
    first_after = offer_frame(2, 150_000, 200, 1'b0);
    branch_done = 1'b0;
    fork
      begin
        #6.1;
        host.write(WINDOW, 32'h0000_5000);
        branch_time = $realtime;
        branch_done = 1'b1;
      end
    join_none
    #61.3;
    late_before = monitor.late_total;
    core_rst_n = 1'b1;
    released_at = $realtime;

    // First cycle with desc_ready takes the held descriptor
    taken_before = source.taken;
    ready_cycle = -1;
    while (ready_cycle < 0 && $realtime < released_at + 200.0) begin
      @(posedge core_clk);
      if (desc_ready) begin
        ready_cycle = core_cycle;
      end
    end
    @(posedge core_clk);
    if (ready_cycle < 0 || source.taken != taken_before + 1) begin
      fail("core reset: the descriptor held across the reset was not taken when desc_ready rose");
    end
    while (!branch_done && $realtime < deadline) begin
      @(posedge cfg_clk);
    end
    if (!branch_done || branch_time < released_at) begin
      fail("core reset: the register write raised during the reset did not complete after it");
    end
    reg_expect(WINDOW, 32'h0000_5000, "WINDOW written across the core reset");
    reg_expect(CONTROL, 32'h0, "CONTROL after the core reset");
    reg_expect(DESC_ACCEPTED, 32'h1, "DESC_ACCEPTED after the core reset");
    reg_expect(DESC_REJECTED, 32'h0, "DESC_REJECTED after the core reset");
    reg_expect(FRAMES_RELEASED, 32'h0, "FRAMES_RELEASED after the core reset");
    reg_expect(FRAMES_STARTED, 32'h0, "FRAMES_STARTED after the core reset");
    reg_expect(FRAMES_LATE, 32'h0, "FRAMES_LATE after the core reset");
    reg_expect(FRAMES_DROPPED, 32'h0, "FRAMES_DROPPED after the core reset");
    reg_expect(STREAMS_STALE, 32'h0, "STREAMS_STALE after the core reset");

    // ENABLE is 0 after the reset, so the held descriptor stays in the store
    reg_expect(STORE_FREE, STORE_ENTRIES - 1, "STORE_FREE with one descriptor held after the core reset");
    $display("core_reset: %0d frame words owed at the reset", owed);

    // New traffic after the reset
    reg_write(WINDOW, 32'h4000);
    first_log = monitor.log_address.size();
    host.write(CONTROL, 32'h1);
    source.start_cycle = source.cycle;
    for (int k = 1; k < 100; k++) begin
      void'(offer_frame(k % 4, 150_000 + 1100 * k, 256 + 8 * k, 1'b0));
    end
    wait_frames(first_log + 100, "after the core reset");
    core_wait(100);
    monitor.close_epoch();
    if (monitor.log_address[first_log] != first_after) begin
      fail($sformatf("core reset: first frame after the reset is %h, expected %h",
                     monitor.log_address[first_log], first_after));
    end
    check_all_fetched("after the core reset");
    check_counters(100, 0, 100, 100, monitor.late_total - late_before, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // tx_reset
  // --------------------------------------------------------------------------

  task automatic test_tx_reset();
    int     first_log;
    int     starts;
    longint line_before;
    longint during_first;
    longint during_second;
    longint after;

    fetch.latency = 8;
    start_delay_value = 32'h1_0000;
    enable_engine();
    first_log = monitor.log_address.size();
    for (int k = 0; k < 12; k++) begin
      void'(offer_frame(0, 9300 * k, 9216, k == 0));
    end

    // Reset some sixty words into the fourth frame, after a line time read
    starts = monitor.starts_seen;
    while (monitor.starts_seen < starts + 4) begin
      @(posedge tx_clk);
    end
    repeat (8) @(posedge tx_clk);
    read_line_time(line_before);
    #0.37;
    tx_rst_n = 1'b0;
    #15.3;
    read_line_time(during_first);
    #80.0;
    read_line_time(during_second);
    #20.0;
    tx_rst_n = 1'b1;
    core_wait(100);
    read_line_time(after);
    $display("tx_reset: line time %0d before the reset, %0d and %0d during it, %0d after it",
             line_before, during_first, during_second, after);
    if (during_first < line_before - 256) begin
      fail($sformatf("tx reset: line time stepped back from at least %0d to %0d, more than 256",
                     line_before, during_first));
    end
    if (during_first != during_second) begin
      fail($sformatf("tx reset: line time moved from %0d to %0d during the reset",
                     during_first, during_second));
    end
    if (after <= during_second) begin
      fail("tx reset: line time does not run after the reset");
    end

    wait_frames(first_log + 11, "after the tx reset");
    core_wait(300);
    monitor.close_epoch();
    check_all_fetched("tx reset");
    if (monitor.skipped_total != 1 || monitor.cut_total != 1) begin
      fail($sformatf("tx reset: %0d frames cut on the line and %0d missing, expected one of each",
                     monitor.cut_total, monitor.skipped_total));
    end
    check_counters(12, 0, 12, 12, monitor.late_total, 1, 0);

    line_clock_stop(12);
    tx_reset_pulses(12 + 240);
  endtask

  // tx_rst_n pulses that cover one tx_clk edge and no core_clk edge, so
  // the core side flushes the aligner for two cycles only. Each drops the
  // frame in progress, and the line carries nothing of it after the reset.
  // Whether a line word was decided in the cycle before the flush depends
  // on the credit, so four pulses are placed at different phases.
  task automatic tx_reset_pulses(input int frames_before);
    int      first_log;
    int      starts;
    int      cut_before;
    int      skipped_before;
    realtime now;
    realtime tx_edge;

    host.write(CONTROL, 32'h0);
    core_wait(100);
    monitor.close_epoch();
    start_delay_value = 32'h1_0000;
    enable_engine();
    first_log = monitor.log_address.size();
    for (int k = 0; k < 10; k++) begin
      void'(offer_frame(0, 9300 * k, 9216, k == 0));
    end
    cut_before     = monitor.cut_total;
    skipped_before = monitor.skipped_total;
    starts = monitor.starts_seen;

    for (int pulse = 0; pulse < 4; pulse++) begin
      while (monitor.starts_seen < starts + 2 * pulse + 2 && $realtime < deadline) begin
        @(posedge tx_clk);
      end
      repeat (20 + 7 * pulse) @(posedge tx_clk);

      // tx_clk rises at 0.95 ns + 1.28 ns x n
      forever begin
        @(posedge core_clk);
        now = $realtime;
        tx_edge = 0.95 + 1.28 * $ceil((now - 0.95) / 1.28);
        if (tx_edge - now > 0.25 && tx_edge - now < 0.5) begin
          break;
        end
      end
      #(tx_edge - now - 0.1);
      tx_rst_n = 1'b0;
      #0.2;
      tx_rst_n = 1'b1;
    end

    wait_frames(first_log + 6, "after short tx resets");
    core_wait(300);
    monitor.close_epoch();
    check_all_fetched("short tx resets");
    if (monitor.cut_total != cut_before + 4 || monitor.skipped_total != skipped_before + 4) begin
      fail($sformatf("short tx resets: %0d frames cut on the line and %0d missing, expected 4 of each",
                     monitor.cut_total - cut_before, monitor.skipped_total - skipped_before));
    end
    check_counters(frames_before + 10, 0, frames_before + 10, frames_before + 10,
                   monitor.late_total, 5, 0);
  endtask

  // tx_clk stops for about 1 us in mid-traffic with tx_rst_n high. The line
  // FIFO fills and the line time stops with the line, so no frame may start
  // late and no line word may be lost or changed. The frames are recorded
  // back to back, which keeps the FIFO full of frame words when the clock
  // stops.
  task automatic line_clock_stop(input int frames_before);
    int          count;
    int          first_log;
    int          starts;
    int          length;
    int          lengths [8];
    longint      offset;
    longint      stopped_first;
    longint      stopped_second;
    longint      resumed;
    realtime     stop_begin;
    realtime     stop_end;
    realtime     stopped_before;
    real         gbps;
    logic [47:0] sent [$];

    lengths = '{64, 1518, 300, 65, 777, 128, 1024, 90};
    count = 240;
    host.write(CONTROL, 32'h0);
    core_wait(100);
    monitor.close_epoch();
    start_delay_value = 32'h1_0000;
    enable_engine();
    first_log = monitor.log_address.size();
    offset = 0;
    for (int k = 0; k < count; k++) begin
      length = lengths[k % 8];
      sent.push_back(offer_frame(0, offset, length, k == 0));
      offset += length + 20;
    end

    // Stop after a third of the frames have started
    starts = monitor.starts_seen;
    while (monitor.starts_seen < starts + count / 3 && $realtime < deadline) begin
      @(posedge tx_clk);
    end
    stopped_before = tx_stopped_ns;
    tx_stop = 1'b1;
    stop_begin = $realtime;
    #300.0;
    read_line_time(stopped_first);
    #400.0;
    read_line_time(stopped_second);
    #(stop_begin + 1000.0 - $realtime);
    tx_stop = 1'b0;
    @(posedge tx_clk);
    stop_end = $realtime;
    core_wait(100);
    read_line_time(resumed);
    $display("tx_reset: tx_clk stopped for %.1f ns from %t, line time %0d and %0d during the stop, %0d after it",
             tx_stopped_ns - stopped_before, stop_begin, stopped_first, stopped_second, resumed);
    if (stopped_first != stopped_second) begin
      fail($sformatf("tx_clk stop: line time moved from %0d to %0d while tx_clk was stopped",
                     stopped_first, stopped_second));
    end
    if (resumed <= stopped_second) begin
      fail("tx_clk stop: line time does not run after tx_clk resumes");
    end

    wait_frames(first_log + count, "across the tx_clk stop");
    core_wait(300);
    monitor.close_epoch();
    check_all_fetched("tx_clk stop");

    // Every frame whole and in order, none late
    for (int k = 0; k < count && first_log + k < monitor.log_address.size(); k++) begin
      if (monitor.log_address[first_log + k] != sent[k]) begin
        fail($sformatf("tx_clk stop: line frame %0d is %h, expected %h", k,
                       monitor.log_address[first_log + k], sent[k]));
        break;
      end
    end
    if (late_between(first_log, first_log + count) != 0) begin
      fail($sformatf("tx_clk stop: %0d frames started after their planned blocks",
                     late_between(first_log, first_log + count)));
    end

    // The line rate check is suspended over the stop alone. The stopped
    // time, which lies between the first and last start of the phase, is
    // taken out of the span. The monitor's gap checks count line bytes,
    // which do not move while tx_clk is stopped, so they stand unchanged.
    if (monitor.log_address.size() >= first_log + count) begin
      if (monitor.log_time[first_log] >= stop_begin
          || monitor.log_time[first_log + count - 1] <= stop_end) begin
        fail("tx_clk stop: the stop does not lie between the first and last start of the phase");
      end
      gbps = line_gbps(first_log, first_log + count - 1, tx_stopped_ns - stopped_before);
      $display("tx_reset: %0d frames across the tx_clk stop, %.1f Gb/s outside it, %0d late",
               count, gbps, late_between(first_log, first_log + count));
      if (gbps < 399.0) begin
        fail($sformatf("tx_clk stop: line rate %.1f Gb/s outside the stop", gbps));
      end
    end
    check_counters(frames_before + count, 0, frames_before + count, frames_before + count,
                   monitor.late_total, 1, 0);
  endtask

  // --------------------------------------------------------------------------
  // cfg_reset
  // --------------------------------------------------------------------------

  task automatic test_cfg_reset();
    int          first_log;
    int          access_cycles;
    logic [31:0] value;
    logic [31:0] counter;

    fetch.latency = 8;
    start_delay_value = 32'h1_0000;
    enable_engine();
    reg_write(WINDOW, 32'h7000);
    reg_write(START_DELAY, 32'h2_0000);
    first_log = monitor.log_address.size();
    for (int k = 0; k < 200; k++) begin
      void'(offer_frame(k % 2, 400 * k, 128, k < 2));
    end

    // Register traffic, then a reset in the middle of a read
    for (int k = 0; k < 5; k++) begin
      reg_read(DESC_ACCEPTED, counter);
      reg_read(STATUS, value);
    end
    access_cycles = host.last_waited;
    branch_done = 1'b0;
    fork
      begin
        logic [31:0] unused;
        host.read(FRAMES_RELEASED, unused);
        branch_done = 1'b1;
      end
    join_none
    repeat (2) @(posedge cfg_clk);
    #1.7;
    cfg_rst_n = 1'b0;
    wait (branch_done);
    #37.9;

    // A request in the first cycle after the reset ends: driven at the
    // fourth edge after the release, sampled at the fifth
    host.launch_edge = 4;
    cfg_rst_n = 1'b1;
    reg_expect(WINDOW, 32'h7000, "WINDOW after a cfg reset");
    host.launch_edge = 0;
    first_access_cycles(access_cycles);
    reg_expect(START_DELAY, 32'h2_0000, "START_DELAY after a cfg reset");
    reg_expect(CONTROL, 32'h1, "CONTROL after a cfg reset");
    reg_read(STATUS, value);
    if (value[1:0] != 2'b01) begin
      fail($sformatf("STATUS reads %h after a cfg reset with frames waiting, expected enabled and not idle",
                     value));
    end
    reg_read(DESC_ACCEPTED, value);
    if (value < counter) begin
      fail($sformatf("DESC_ACCEPTED went from %0d to %0d over a cfg reset", counter, value));
    end

    // A write abandoned by a reset may or may not take effect
    branch_done = 1'b0;
    fork
      begin
        host.write(START_DELAY, 32'h3_0000);
        branch_done = 1'b1;
      end
    join_none
    repeat (3) @(posedge cfg_clk);
    #2.1;
    cfg_rst_n = 1'b0;
    wait (branch_done);
    #21.0;
    host.launch_edge = 4;
    cfg_rst_n = 1'b1;
    reg_read(START_DELAY, value);
    host.launch_edge = 0;
    first_access_cycles(access_cycles);
    if (value != 32'h2_0000 && value != 32'h3_0000) begin
      fail($sformatf("START_DELAY reads %h after an abandoned write", value));
    end

    wait_frames(first_log + 200, "cfg reset");
    core_wait(100);
    monitor.close_epoch();
    check_all_fetched("cfg reset");
    check_counters(200, 0, 200, 200, monitor.late_total, 0, 0);
    reg_expect(STATUS, 32'h3, "STATUS at the end");

    stream_time_edges(200);
  endtask

  // The core answers a request level within three core_clk edges (2.2 ns),
  // less than one cfg_clk period, so every access waits the same number of
  // cfg_clk cycles for cfg_ack, the first after a cfg reset included.
  function automatic void first_access_cycles(input int expected);
    if (host.last_waited != expected) begin
      fail($sformatf("the access in the first cycle after a cfg reset waited %0d cfg_clk cycles for cfg_ack, others %0d",
                     host.last_waited, expected));
    end
  endfunction

  // Queues a 64-byte frame of a stream at a cumulative time given in gap
  // units, so that the fraction of the stream time can be placed exactly.
  function automatic logic [47:0] offer_units(input int stream, input longint unsigned target,
                                              input bit first);
    longint unsigned gap;
    logic [47:0]     address;
    gap = first ? target : target - cumulative[stream];
    cumulative[stream] = target;
    address = new_address();
    source.push(descriptor(address, 64, stream, first, gap));
    return address;
  endfunction

  // Every stream gets four frames whose times lie just above and just below
  // a block's rounding edge in turn, then one frame at a time shared by all
  // streams. An error of one fraction bit in a stream time then moves a
  // planned block, and the shared time must go in stream number order. The
  // line time is loaded with bit 27 set, so every compared time has it.
  // ENABLE is cleared for a while with heads waiting in the stream slots.
  task automatic stream_time_edges(input int frames_before);
    localparam int ROUNDS  = 4;
    localparam int SPACING = 200;

    int          count;
    int          first_fetch;
    int          held;
    longint      edge_time;

    host.write(CONTROL, 32'h0);
    core_wait(100);
    monitor.close_epoch();
    reg_write(WINDOW, 32'h4000);
    reg_write(START_DELAY, 32'h1_0000);
    start_delay_value = 32'h1_0000;
    load_line_time(64'h0800_0000);
    first_fetch = fetched_total();
    enable_engine();

    // Rounds in time order across the streams. Even rounds sit just above
    // edge_time, a block start less 4, odd rounds just below it.
    count = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int stream = 0; stream < num_streams; stream++) begin
        edge_time = 4 + SPACING * count;
        if (round % 2 == 0) begin
          void'(offer_units(stream, cumulative_units(edge_time), round == 0));
        end else begin
          void'(offer_units(stream, cumulative_units(edge_time) - 1, 1'b0));
        end
        count++;
      end
    end
    edge_time = 4 + SPACING * count;
    for (int stream = 0; stream < num_streams; stream++) begin
      void'(offer_units(stream, cumulative_units(edge_time), 1'b0));
    end
    count += num_streams;

    // No release while ENABLE is 0
    while (fetched_total() < first_fetch + 2 * num_streams && $realtime < deadline) begin
      @(posedge core_clk);
    end
    host.write(CONTROL, 32'h0);
    core_wait(10);
    held = fetched_total();
    core_wait(100);
    if (fetched_total() != held) begin
      fail($sformatf("stream time edges: %0d frames released with ENABLE at 0", fetched_total() - held));
    end
    host.write(CONTROL, 32'h1);

    wait_frames(frames_before + count, "stream time edges");
    core_wait(100);
    monitor.close_epoch();
    check_all_fetched("stream time edges");
    $display("cfg_reset: %0d frames at rounding edges of the stream times and %0d at one shared time, %0d late",
             count - num_streams, num_streams, late_between(frames_before, frames_before + count));
    check_counters(frames_before + count, 0, frames_before + count, frames_before + count,
                   monitor.late_total, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // record_depth
  // --------------------------------------------------------------------------

  task automatic test_record_depth();
    int  first_log;
    int  count;
    int  depth;
    real gbps;

    count = 3000;
    fetch.latency = int'($ceil(200.0 / core_period));
    start_delay_value = 32'h1_0000;
    enable_engine();
    first_log = monitor.log_address.size();
    for (int k = 0; k < count; k++) begin
      void'(offer_frame(0, 84 * k, 64, k == 0));
    end
    depth = 0;
    while (monitor.log_address.size() < first_log + count && $realtime < deadline) begin
      @(posedge core_clk);
      if (fetch.taken - monitor.starts_seen > depth) begin
        depth = fetch.taken - monitor.starts_seen;
      end
    end
    wait_frames(first_log + count, "record depth");
    core_wait(100);
    monitor.close_epoch();
    gbps = line_gbps(first_log + 200, first_log + count - 200);
    $display("record_depth: fetch latency %0d cycles, up to %0d frames between request and start, %.1f Gb/s, %0d late",
             fetch.latency, depth, gbps, late_between(first_log, first_log + count));
    if (late_between(first_log, first_log + count) != 0) begin
      fail("record depth: frames started after their planned blocks");
    end
    check_counters(count, 0, count, count, 0, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // random
  // --------------------------------------------------------------------------

  task automatic test_random();
    int          first_log;
    int          frames_after_turns;
    int          count;
    int          rejected;
    bit          started [128];
    longint      offset;
    longint      last_end;
    int          length;
    int          choice;

    count = 300;
    rejected = 0;
    fetch.latency = 10 + $urandom_range(140);
    fetch.stall_percent = 20;
    fetch.ready_mode = 2;
    fetch.ready_percent = 80;
    source.stall_percent = 20;
    monitor.allow_word_late = 1'b1;
    start_delay_value = 32'h1_0000;
    enable_engine();
    first_log = monitor.log_address.size();

    // Descriptors in time order, so the release order is the offer order
    offset = 0;
    last_end = 0;
    for (int k = 0; k < count; k++) begin
      int stream;
      choice = $urandom_range(99);
      length = (choice < 50) ? 64 + $urandom_range(64)
             : (choice < 80) ? 129 + $urandom_range(1389) : 1519 + $urandom_range(7697);
      choice = $urandom_range(99);
      offset += (choice < 30) ? last_end + 20 + $urandom_range(40)
              : (choice < 90) ? 100 + $urandom_range(2900) : 3000 + $urandom_range(27000);
      last_end = length;
      stream = $urandom_range(num_streams - 1);
      void'(offer_frame(stream, offset, length, !started[stream]));
      started[stream] = 1'b1;
      if ($urandom_range(99) < 5) begin
        source.push(descriptor(new_address(), ($urandom_range(1) != 0) ? 63 : 9217,
                               $urandom_range(num_streams - 1), 1'b1, 64'd1000));
        rejected++;
      end
      if ($urandom_range(99) < 2) begin
        source.push(descriptor(new_address(), 64, num_streams + $urandom_range(127 - num_streams),
                               1'b1, 64'd1000));
        rejected++;
      end
    end

    // Register traffic beside the frames
    branch_done = 1'b0;
    fork
      begin
        logic [31:0] value;
        while (!branch_done) begin
          case ($urandom_range(4))
            0: reg_read(STATUS, value);
            1: reg_read(DESC_ACCEPTED, value);
            2: reg_read(LINE_TIME_LOW, value);
            3: reg_write(WINDOW, 32'h2000 + 32'h1000 * $urandom_range(6));
            default: reg_read(STORE_FREE, value);
          endcase
        end
      end
    join_none

    wait_frames(first_log + count, "random");
    branch_done = 1'b1;
    core_wait(300);
    monitor.close_epoch();
    check_all_fetched("random");
    $display("random: seed %0d, %0d frames, %0d rejected, %0d late, fetch latency %0d",
             seed, count, rejected, monitor.late_total, fetch.latency);
    check_counters(count, rejected, count, count, monitor.late_total, 0, 0);
    reg_expect(STATUS, 32'h3, "STATUS at the end");

    streams_in_turn("random", 4, 1'b1, count, rejected, frames_after_turns);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    realtime limit;
    logic [31:0] value;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    next_address = 48'h0100_0000_0000;
    core_cycle = 0;

    case (test_name)
      "one_stream": limit = 60_000.0;
      "random":     limit = 60_000.0;
      default:      limit = 30_000.0;
    endcase
    deadline = limit - 500.0;
    fork
      begin
        #(limit);
        $display("BENCH FAIL watchdog: %s still running after %.0f ns", test_name, limit);
        $fatal(1, "watchdog");
      end
    join_none

    reset_all();
    host.read(STREAMS, value);
    num_streams = int'(value);
    if (num_streams < 8 || num_streams > 40) begin
      fail($sformatf("STREAMS reads %0d", num_streams));
      num_streams = NUM_STREAMS_DEFAULT;
    end

    case (test_name)
      "smoke":        test_smoke();
      "workload":     test_workload();
      "one_stream":   test_one_stream();
      "long_gap":     test_long_gap();
      "bank_stress":  test_bank_stress();
      "late_frame":   test_late_frame();
      "fetch_toggle": test_fetch_toggle();
      "core_reset":   test_core_reset();
      "tx_reset":     test_tx_reset();
      "cfg_reset":    test_cfg_reset();
      "record_depth": test_record_depth();
      "random":       test_random();
      default:        fail({"unknown test ", test_name});
    endcase

    monitor.close_epoch();
    monitor.report_word_rule();
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("%s: %0d errors", test_name, errors);
      $finish;
    end
    $display("%s: %0d frames on the line, %0d register accesses, longest access %0d cfg cycles",
             test_name, monitor.log_address.size(), host.accesses, host.longest);
    $display("BENCH PASS");
    $finish;
  end

endmodule
