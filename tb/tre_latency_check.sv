// ============================================================================
// tre_latency_check.sv    Aligner read-to-write latency checker
// ============================================================================

module tre_latency_check (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         tx_reset_core,
  input  logic         record_valid,
  input  logic         record_ready,
  input  logic [13:0]  record_length,
  input  logic         read_valid,
  input  logic [8:0]   read_address,
  input  logic         line_valid,
  input  logic [511:0] line_word_data,
  input  logic [63:0]  line_word_ctrl,
  input  logic         frame_started
);

  import tre_tb_pkg::*;

  typedef enum int {BETWEEN, PREAMBLE_BYTES, DATA_BYTES} state_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  longint      cycle;
  longint      read_cycle [$];
  logic [8:0]  read_word [$];
  int          record_queue [$];
  int          started_queue [$];
  state_t      state;
  int          frame_length;
  int          frame_number;
  int          preamble_left;
  int          data_count;

  initial begin
    cycle             = 0;
    state             = BETWEEN;
    frame_number      = 0;
    latency_checked   = 1'b1;
    latency_max       = 0;
    latency_words     = 0;
    latency_over      = 0;
    latency_dropped   = 0;
    latency_unwritten = 0;
  end

  // --------------------------------------------------------------------------
  // Word written
  // --------------------------------------------------------------------------

  function automatic void finish_word(input int index);
    longint     requested;
    logic [8:0] address;
    int         latency;
    string      word;

    if (read_cycle.size() == 0) begin
      fail($sformatf("read-to-write latency: word %0d of line frame %0d was written but never read from the frame buffer",
                     index, frame_number));
      return;
    end
    requested = read_cycle.pop_front();
    address   = read_word.pop_front();
    latency   = int'(cycle - requested);
    word      = $sformatf("word %0d of line frame %0d (%0d bytes), buffer word %0d",
                          index, frame_number, frame_length, address);
    latency_words++;
    if (latency > latency_max) begin
      latency_max      = latency;
      latency_max_word = word;
    end
    if (latency > LATENCY_LIMIT) begin
      latency_over++;
      if (latency_over == 1) begin
        fail($sformatf("read-to-write latency of %0d core cycles, above %0d: %s",
                       latency, LATENCY_LIMIT, word));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Line word decode
  // --------------------------------------------------------------------------

  // Data byte j of a frame is the last byte of frame word j / 64 when j is
  // 63 modulo 64 or the frame's last byte; the lengths come from the records
  // in the order the frames start.
  function automatic void take_line_word();
    for (int i = 0; i < 64; i++) begin
      logic [7:0] value;
      logic       control;
      value   = line_word_data[8*i +: 8];
      control = line_word_ctrl[i];
      case (state)
        BETWEEN: begin
          if (control && value == START) begin
            frame_number++;
            if (started_queue.size() == 0) begin
              fail($sformatf("read-to-write latency: line frame %0d starts with no frame started by the aligner",
                             frame_number));
              frame_length = 1 << 30;
            end else begin
              frame_length = started_queue.pop_front();
            end
            preamble_left = 7;
            data_count    = 0;
            state         = PREAMBLE_BYTES;
          end
        end
        PREAMBLE_BYTES: begin
          preamble_left--;
          if (preamble_left == 0) begin
            state = DATA_BYTES;
          end
        end
        default: begin
          if (control) begin
            state = BETWEEN;
          end else begin
            if (data_count % 64 == 63 || data_count == frame_length - 1) begin
              finish_word(data_count / 64);
            end
            data_count++;
          end
        end
      endcase
    end
  endfunction

  // --------------------------------------------------------------------------
  // Requests and writes
  // --------------------------------------------------------------------------

  // The edge that samples read_valid takes the request and the edge that
  // samples line_valid writes the FIFO, so a word's latency is the count of
  // core edges between the two. Seven is the specification's bound.
  //
  // A flush drops the frame in progress and every word in the aligner, and
  // the read pointer returns to the first word of the next frame to start.
  // Words read and not yet written are then counted as dropped, not
  // measured, and the frame words read again later are measured from the
  // new request. A core reset clears records as well.
  always @(posedge clk) begin
    if (core_reset) begin
      latency_dropped += read_cycle.size();
      read_cycle.delete();
      read_word.delete();
      record_queue.delete();
      started_queue.delete();
      state = BETWEEN;
    end else begin
      if (record_valid && record_ready) begin
        record_queue.push_back(int'(record_length));
      end
      if (frame_started) begin
        if (record_queue.size() == 0) begin
          fail("read-to-write latency: the aligner started a frame with no record taken");
        end else begin
          started_queue.push_back(record_queue.pop_front());
        end
      end
      if (tx_reset_core) begin
        latency_dropped += read_cycle.size();
        read_cycle.delete();
        read_word.delete();
        started_queue.delete();
        state = BETWEEN;
      end else begin
        if (line_valid) begin
          take_line_word();
        end
        if (read_valid) begin
          read_cycle.push_back(cycle);
          read_word.push_back(read_address);
        end
      end
    end
    latency_unwritten = read_cycle.size();
    cycle++;
  end

endmodule

// A bind whose target module has no instance is ignored by the simulator.
// The netlist runs of gate simulation flatten the design, so the checker is
// absent there and the bench reports the latency as not measured.
bind tre_aligner tre_latency_check u_latency_check (
  .clk            (clk),
  .core_reset     (core_reset),
  .tx_reset_core  (tx_reset_core),
  .record_valid   (record_valid),
  .record_ready   (record_ready),
  .record_length  (record_length),
  .read_valid     (read_valid),
  .read_address   (read_address),
  .line_valid     (line_valid),
  .line_word_data (line_word_data),
  .line_word_ctrl (line_word_ctrl),
  .frame_started  (frame_started)
);
