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

  // The write cycle of a line word is not seen at the ports. With the line
  // FIFO full, a word is written after the read of the word 64 ahead of it
  // has crossed back as a credit, and it is sampled here 66 tx_clk cycles
  // after that read (64 entries, the read and the line register). The credit
  // return takes 11 to 13 core cycles, so the latest write that a sample
  // allows is taken as 66 tx_clk cycles less 14 core cycles before it, and
  // the start check below can only err on the side of passing. The FIFO
  // fills over the first words after a reset, so starts before SETTLE_WORDS
  // are not checked.
  localparam real LINE_WORD_NS         = 1.28;
  localparam int  FIFO_SAMPLE_WORDS    = 66;
  localparam int  CREDIT_RETURN_CYCLES = 14;
  localparam int  WORD_READY_CYCLES    = 11;
  localparam int  SETTLE_WORDS         = 256;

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
  real         log_margin [$];
  bit          log_margin_known [$];
  int          epoch_first;
  int          late_total;
  int          skipped_total;
  int          cut_total;
  int          min_gap;
  int          starts_seen;
  int          word_rule_checked;
  int          word_rule_held;
  real         word_rule_margin;
  real         held_margin;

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
  realtime     frame_word_time;
  bit          frame_settled;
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
    word_rule_margin  = 1.0e9;
    held_margin       = 1.0e9;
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
        if (!log_gap_forced[k] && log_margin_known[k]) begin
          word_rule_held++;
          if (log_margin[k] < held_margin) begin
            held_margin = log_margin[k];
          end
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

  // Margin in core cycles of the start word's latest write over the 11
  // cycles of the Interface Datasheet, section 5.5, after the transfer of
  // the frame's last word. Every start obeys it, whether its words held it
  // back or not.
  function automatic void check_word_rule(input logic [47:0] address, output real margin,
                                          output bit known);
    real write_to_sample;
    margin = 0.0;
    known  = 1'b0;
    if (!last_word_time.exists(address)) begin
      return;
    end
    write_to_sample = FIFO_SAMPLE_WORDS * LINE_WORD_NS - CREDIT_RETURN_CYCLES * core_period_ns;
    if (frame_settled) begin
      margin = (frame_word_time - write_to_sample - last_word_time[address]) / core_period_ns
               - WORD_READY_CYCLES;
      known  = 1'b1;
      word_rule_checked++;
      if (margin < word_rule_margin) begin
        word_rule_margin = margin;
      end
      if (margin < -0.001) begin
        fail($sformatf("frame %h starts in a line word written %.2f core cycles after its last word, before the %0d cycles that its words need",
                       address, margin + WORD_READY_CYCLES, WORD_READY_CYCLES));
      end
    end
    last_word_time.delete(address);
  endfunction

  function automatic void report_word_rule();
    $display("start after the last word: %0d starts checked, least margin %.2f core cycles; %0d held back by their words, least margin %.2f",
             word_rule_checked, word_rule_checked > 0 ? word_rule_margin : 0.0,
             word_rule_held, word_rule_held > 0 ? held_margin : 0.0);
  endfunction

  function automatic void finish_frame(input longint end_position);
    logic [63:0] request;
    int          skipped;
    real         margin;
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
    check_word_rule(request[47:0], margin, known);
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
    log_margin.push_back(margin);
    log_margin_known.push_back(known);
  endfunction

  // --------------------------------------------------------------------------
  // Starts
  // --------------------------------------------------------------------------

  function automatic void begin_frame(input longint position, input real when);
    starts_seen++;
    frame_start      = position;
    frame_time       = when;
    frame_gap_forced = 1'b0;
    frame_word_time  = $realtime;
    frame_settled    = (settled_words >= SETTLE_WORDS);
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
    word_count++;
    settled_words = in_reset ? 0 : settled_words + 1;
  end

endmodule
