// ============================================================================
// tre_line_monitor.sv    Line port decoder and checker
// ============================================================================

module tre_line_monitor (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         tx_rst_n,
  input  logic [511:0] line_data,
  input  logic [63:0]  line_ctrl
);

  import tre_tb_pkg::*;

  typedef enum int {BETWEEN, PREAMBLE_BYTES, DATA_BYTES} state_t;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // Any frame may start late when its words can be late (jumbo frames,
  // stalls); otherwise only frames listed in late_ok or pushed by the
  // gap rule may.
  bit allow_word_late;

  // Release 1.0's frame buffer writes can wait behind reads for longer than
  // section 5.5 allows, so the upper start figure is checked only when set.
  bit check_word_upper;

  // The FIFO write of a line word is not seen at the ports, so its core edge
  // is rebuilt from the tx edges that this monitor samples on and the
  // bench's core clock. With the line FIFO full, every read at a tx edge is
  // one word, sampled here SAMPLE_EDGES tx edges later, and the word 64
  // ahead of it may be decided from the third core edge after the first
  // edge past that read (two synchronizer flops, the registered credit).
  // A word that needs a pair waits one cycle after a decision that read a
  // word. It is written WRITE_EDGES core edges after its decision. A
  // LINE_TIME load stops decisions for an unknown few cycles, so the model
  // restarts after each load and after a reset of either domain, and checks
  // nothing until MODEL_SETTLE_WORDS words have converged.
  localparam int  FIFO_WORDS           = 64;
  localparam int  SAMPLE_EDGES         = 2;
  localparam int  CREDIT_EDGES         = 3;
  localparam int  WRITE_EDGES          = 8;
  localparam int  WORD_READY_CYCLES    = 11;
  localparam int  WORD_COUNTED_CYCLES  = 12;
  localparam int  SETTLE_WORDS         = 256;
  localparam int  MODEL_SETTLE_WORDS   = 16;
  localparam int  LOAD_MARGIN_CYCLES   = 16;

  // --------------------------------------------------------------------------
  // Log of whole frames
  // --------------------------------------------------------------------------

  logic [47:0] log_address [$];
  longint      log_start [$];
  longint      log_end [$];
  real         log_time [$];
  bit          log_late [$];
  int          log_deficit [$];
  bit          log_gap_forced [$];
  bit          log_write_known [$];
  int          epoch_first;
  int          late_total;
  int          skipped_total;
  int          cut_total;
  int          min_gap;
  int          starts_seen;
  int          word_rule_checked;
  int          word_rule_held;
  int          word_rule_margin;
  int          held_latest;
  int          held_earliest;
  longint      log_last_word [$];
  longint      log_start_write [$];
  longint      log_before_write [$];

  // --------------------------------------------------------------------------
  // Decoder state
  // --------------------------------------------------------------------------

  state_t      state;
  longint      word_count;
  longint      frame_start;
  real         frame_time;
  byte         frame_data [$];
  longint      last_end;
  bit          have_end;
  int          deficit;
  int          frame_deficit;
  bit          frame_gap_forced;
  longint      frame_start_write;
  longint      frame_before_write;
  bit          frame_write_known;
  bit          word_started;
  int          word_reads;
  bit          word_pair;
  realtime     edge_times [$];
  bit          model_known;
  int          model_words;
  longint      model_decision;
  longint      model_write;
  bit          model_write_known;
  int          model_reads;
  realtime     load_begin [$];
  realtime     load_end [$];
  longint      settled_words;
  bit          resync;
  int          core_reset_edges;
  int          tx_reset_edges;
  int          reset_tail;
  logic        last_core_rst_n;
  logic        last_tx_rst_n;

  initial begin
    state           = BETWEEN;
    word_count      = 0;
    have_end        = 1'b0;
    deficit         = 0;
    resync          = 1'b0;
    epoch_first     = 0;
    late_total      = 0;
    skipped_total   = 0;
    cut_total       = 0;
    min_gap         = 1 << 30;
    starts_seen     = 0;
    last_core_rst_n = 1'b1;
    last_tx_rst_n   = 1'b1;
    reset_tail      = 0;
    allow_word_late = 1'b0;
    settled_words   = 0;
    word_rule_checked = 0;
    word_rule_held    = 0;
    word_rule_margin  = 1 << 30;
    held_latest       = 0;
    held_earliest     = 1 << 30;
    check_word_upper  = 1'b0;
    model_known       = 1'b0;
    model_words       = 0;
    model_write_known = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Epoch check of start positions
  // --------------------------------------------------------------------------

  // Starts of one epoch share one mapping from line time to line port
  // position. The smallest distance from the planned block is the mapping;
  // a frame above it started late.
  function automatic void close_epoch();
    longint offset;
    bit     found;
    found = 1'b0;
    offset = 0;
    for (int k = epoch_first; k < log_address.size(); k++) begin
      frame_t frame;
      frame = frames[log_address[k]];
      if (frame.planned_known) begin
        longint distance;
        distance = log_start[k] - frame.planned;
        if (!found || distance < offset) begin
          offset = distance;
        end
        found = 1'b1;
      end
    end
    if (found && (offset % 64) != 0) begin
      fail($sformatf("starts sit %0d bytes off the lane of their planned blocks",
                     ((offset % 64) + 64) % 64));
    end
    for (int k = epoch_first; k < log_address.size(); k++) begin
      frame_t frame;
      frame = frames[log_address[k]];
      if (found && frame.planned_known && log_start[k] - frame.planned != offset) begin
        log_late[k] = 1'b1;
        late_total++;
        if (!log_gap_forced[k] && log_write_known[k]) begin
          check_held_start(k);
        end
        if (!late_ok.exists(log_address[k]) && !allow_word_late && !log_gap_forced[k]) begin
          fail($sformatf("frame %h (stream %0d) starts %0d bytes after its planned block with its words in time and the gap rule met earlier",
                         log_address[k], frame.stream, log_start[k] - frame.planned - offset));
        end
      end
    end
    epoch_first = log_address.size();
  endfunction

  // --------------------------------------------------------------------------
  // Frame end
  // --------------------------------------------------------------------------

  function automatic bit bytes_match(input logic [63:0] request);
    if (int'(request[63:48]) != frame_data.size()) begin
      return 1'b0;
    end
    foreach (frame_data[i]) begin
      if (frame_data[i] != frame_byte(request[47:0], i)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Start against the last frame word
  // --------------------------------------------------------------------------

  // Interface Datasheet, section 5.5. Every start is written at least 11
  // core cycles after the transfer of its frame's last word.
  function automatic void check_word_rule(input logic [47:0] address, output longint last_edge,
                                          output bit known);
    longint after;
    last_edge = 0;
    known     = 1'b0;
    if (!last_word_time.exists(address)) begin
      return;
    end
    last_edge = core_edge_at(last_word_time[address]);
    last_word_time.delete(address);
    if (!frame_write_known) begin
      return;
    end
    known = 1'b1;
    after = frame_start_write - last_edge;
    word_rule_checked++;
    if (after - WORD_READY_CYCLES < word_rule_margin) begin
      word_rule_margin = int'(after) - WORD_READY_CYCLES;
    end
    if (after < WORD_READY_CYCLES) begin
      fail($sformatf("frame %h starts in a line word written %0d core cycles after its last word, before the %0d cycles that its words need",
                     address, after, WORD_READY_CYCLES));
    end
  endfunction

  // A late start that the gap rule did not push was held back by its words,
  // so its line word is the first one decided once the last word counts.
  // The word before it must then be written within 11 cycles of the last
  // word, which puts the start at 12 cycles whenever a credit is in hand.
  function automatic void check_held_start(input int index);
    longint start_after;
    longint before_after;
    start_after  = log_start_write[index] - log_last_word[index];
    before_after = log_before_write[index] - log_last_word[index];
    word_rule_held++;
    if (start_after > held_latest) begin
      held_latest = int'(start_after);
    end
    if (start_after < held_earliest) begin
      held_earliest = int'(start_after);
    end
    if (check_word_upper && before_after >= WORD_COUNTED_CYCLES) begin
      fail($sformatf("frame %h held back by its words starts in a line word written %0d core cycles after its last word, but the line word before it, written after %0d, was decided once that word counted",
                     log_address[index], start_after, before_after));
    end
  endfunction

  function automatic void report_word_rule();
    $display("start after the last word: %0d starts checked, least margin %0d core cycles; %0d held back by their words, written %0d to %0d cycles after their last word",
             word_rule_checked, word_rule_checked > 0 ? word_rule_margin : 0,
             word_rule_held, word_rule_held > 0 ? held_earliest : 0, held_latest);
  endfunction

  // --------------------------------------------------------------------------
  // Core edges of line words
  // --------------------------------------------------------------------------

  // Core edge k rises at (k + 0.5) core periods, rounded to the picosecond.
  function automatic longint edge_ps(input longint core_edge);
    return longint'((real'(core_edge) + 0.5) * core_period_ns * 1000.0);
  endfunction

  function automatic longint core_edge_at(input realtime when);
    return longint'(when / core_period_ns - 0.5);
  endfunction

  function automatic longint first_edge_after(input realtime when);
    longint core_edge;
    longint when_ps;
    when_ps = longint'(when * 1000.0);
    core_edge = longint'($floor(when / core_period_ns - 0.5)) - 1;
    while (edge_ps(core_edge) <= when_ps) begin
      core_edge++;
    end
    return core_edge;
  endfunction

  function automatic bit near_load(input longint core_edge);
    realtime when;
    when = edge_ps(core_edge) / 1000.0;
    foreach (load_begin[k]) begin
      if (when >= load_begin[k] - LOAD_MARGIN_CYCLES * core_period_ns
          && (k >= load_end.size() || when <= load_end[k] + LOAD_MARGIN_CYCLES * core_period_ns)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The bench brackets each LINE_TIME load with these
  function automatic void begin_load();
    load_begin.push_back($realtime);
  endfunction

  function automatic void end_load();
    load_end.push_back($realtime);
  endfunction

  // Decision and write edge of the line word sampled now
  function automatic void model_word(input bit in_reset);
    longint decision;
    bit     before_known;
    longint before_write;

    before_known = model_write_known;
    before_write = model_write;
    model_write_known = 1'b0;
    if (in_reset || settled_words < SETTLE_WORDS || edge_times.size() <= FIFO_WORDS + SAMPLE_EDGES) begin
      model_known = 1'b0;
      model_words = 0;
    end else begin
      decision = first_edge_after(edge_times[edge_times.size() - 1 - FIFO_WORDS - SAMPLE_EDGES])
                 + CREDIT_EDGES;
      if (model_known && decision <= model_decision) begin
        decision = model_decision + 1;
      end
      if (model_known && word_pair && model_reads > 0 && decision == model_decision + 1) begin
        decision++;
      end
      if (near_load(decision)) begin
        model_known = 1'b0;
        model_words = 0;
      end else begin
        model_known    = 1'b1;
        model_words++;
        model_decision = decision;
        model_write    = decision + WRITE_EDGES;
        model_write_known = (model_words > MODEL_SETTLE_WORDS);
      end
    end
    model_reads = word_reads;
    if (word_started) begin
      frame_write_known  = model_write_known && before_known;
      frame_start_write  = model_write;
      frame_before_write = before_write;
    end
  endfunction

  function automatic void finish_frame(input longint end_position);
    logic [63:0] request;
    int          skipped;
    longint      last_edge;
    bit          known;

    if (resync) begin
      skipped = 0;
      while (fetched.size() > 0 && !bytes_match(fetched[0]) && skipped < 16) begin
        void'(fetched.pop_front());
        skipped++;
      end
      skipped_total += skipped;
      resync = 1'b0;
    end
    if (fetched.size() == 0) begin
      fail($sformatf("frame of %0d bytes at line byte %0d was never requested",
                     frame_data.size(), frame_start));
      return;
    end

    request = fetched.pop_front();
    check_word_rule(request[47:0], last_edge, known);
    if (int'(request[63:48]) != frame_data.size()) begin
      fail($sformatf("frame %h carries %0d bytes, its length is %0d",
                     request[47:0], frame_data.size(), request[63:48]));
    end else begin
      foreach (frame_data[i]) begin
        if (frame_data[i] != frame_byte(request[47:0], i)) begin
          fail($sformatf("frame %h byte %0d is %h, expected %h", request[47:0], i,
                         frame_data[i], frame_byte(request[47:0], i)));
          break;
        end
      end
    end

    log_address.push_back(request[47:0]);
    log_start.push_back(frame_start);
    log_end.push_back(end_position);
    log_time.push_back(frame_time);
    log_late.push_back(1'b0);
    log_deficit.push_back(frame_deficit);
    log_gap_forced.push_back(frame_gap_forced);
    log_write_known.push_back(known);
    log_last_word.push_back(last_edge);
    log_start_write.push_back(frame_start_write);
    log_before_write.push_back(frame_before_write);
  endfunction

  // --------------------------------------------------------------------------
  // Starts
  // --------------------------------------------------------------------------

  function automatic void begin_frame(input longint position, input real when);
    starts_seen++;
    frame_start      = position;
    frame_time       = when;
    frame_gap_forced = 1'b0;
    frame_write_known = 1'b0;
    word_started     = 1'b1;
    frame_data.delete();
    if (position % 8 != 0) begin
      fail($sformatf("start at line byte %0d is off a block boundary", position));
    end
    if (have_end) begin
      longint gap;
      gap = position - last_end;
      if (gap < 5 + deficit) begin
        fail($sformatf("start at line byte %0d is %0d bytes after the terminate, deficit %0d needs %0d",
                       position, gap, deficit, 5 + deficit));
      end
      if (gap < min_gap) begin
        min_gap = int'(gap);
      end
      frame_gap_forced = (position - 8 < last_end + 5 + deficit);
      deficit = (gap >= 12 + deficit) ? 0 : deficit + 12 - int'(gap);
    end
    frame_deficit = deficit;
  endfunction

  // --------------------------------------------------------------------------
  // Line words
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    int  starts;
    int  terminates;
    bit  in_reset;
    real when;

    when = $realtime;
    in_reset = 1'b0;
    word_started = 1'b0;
    word_reads = 0;
    edge_times.push_back(when);
    if (edge_times.size() > FIFO_WORDS + SAMPLE_EDGES + 1) begin
      void'(edge_times.pop_front());
    end

    // Reset of either domain cuts the frame in progress
    if (!core_rst_n || !tx_rst_n) begin
      if (last_core_rst_n && last_tx_rst_n) begin
        if (state != BETWEEN) begin
          cut_total++;
        end
        state    = BETWEEN;
        have_end = 1'b0;
        deficit  = 0;
        resync   = 1'b1;
        close_epoch();
      end
      in_reset = 1'b1;
      reset_tail = 2;
    end else if (reset_tail > 0) begin
      // The port turns to idles only from the third edge after the pin
      // falls, so a pulse seen low at one edge still leaves two words of
      // the cut frame.
      in_reset = 1'b1;
      reset_tail--;
    end
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    tx_reset_edges   = tx_rst_n ? 0 : tx_reset_edges + 1;
    last_core_rst_n  = core_rst_n;
    last_tx_rst_n    = tx_rst_n;

    if (in_reset) begin
      // Idles from the third edge after the pin falls
      if ((core_reset_edges >= 4 || tx_reset_edges >= 4)
          && (line_ctrl !== '1 || line_data !== {64{IDLE}})) begin
        fail("line word during a reset is not all idles");
      end
    end else begin
      starts = 0;
      terminates = 0;
      for (int i = 0; i < 64; i++) begin
        logic [7:0] value;
        logic       control;
        longint     position;
        value    = line_data[8*i +: 8];
        control  = line_ctrl[i];
        position = 64 * word_count + i;
        case (state)
          BETWEEN: begin
            if (control && value == START) begin
              starts++;
              begin_frame(position, when + 0.02 * i);
              state = PREAMBLE_BYTES;
            end else if (control && value == TERMINATE) begin
              fail($sformatf("terminate at line byte %0d follows no frame", position));
            end else if (!(control && value == IDLE)) begin
              fail($sformatf("line byte %0d is %h (control %0d) between frames",
                             position, value, control));
            end
          end
          PREAMBLE_BYTES: begin
            if (position - frame_start == 7) begin
              if (control || value != SFD) begin
                fail($sformatf("line byte %0d is %h (control %0d), expected the SFD",
                               position, value, control));
              end
              state = DATA_BYTES;
            end else if (control || value != PREAMBLE) begin
              fail($sformatf("line byte %0d is %h (control %0d), expected preamble",
                             position, value, control));
            end
          end
          default: begin
            if (control) begin
              if (value == TERMINATE) begin
                terminates++;
                finish_frame(position);
                last_end = position;
                have_end = 1'b1;
                state    = BETWEEN;
              end else begin
                fail($sformatf("control %h at line byte %0d inside the frame that started at %0d",
                               value, position, frame_start));
                state = BETWEEN;
              end
            end else begin
              if (frame_data.size() % 64 == 0) begin
                word_reads++;
              end
              frame_data.push_back(value);
              if (frame_data.size() > 9216) begin
                fail($sformatf("frame that started at %0d runs past 9216 bytes", frame_start));
                state = BETWEEN;
              end
            end
          end
        endcase
      end
      if (starts > 1 || terminates > 1) begin
        fail($sformatf("line word %0d holds %0d starts and %0d terminates",
                       word_count, starts, terminates));
      end
    end
    word_pair = (word_reads == 2);
    model_word(in_reset);
    word_count++;
    settled_words = in_reset ? 0 : settled_words + 1;
  end

endmodule
