// ============================================================================
// celestine_tre.sv    Frame release engine top level
// ============================================================================

module celestine_tre #(
  parameter int NUM_STREAMS = 32
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Descriptor intake
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // Fetch request
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [63:0]  fetch_data,

  // Frame input
  input  logic         frm_valid,
  output logic         frm_ready,
  input  logic [511:0] frm_data,

  // Line output
  output logic [511:0] line_data,
  output logic [63:0]  line_ctrl,

  // Register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // Test
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched to scan_in after synthesis
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clock;
  logic tx_clock;
  logic cfg_clock;
  logic core_reset;
  logic tx_reset;
  logic cfg_reset;
  logic tx_reset_core;
  logic core_reset_tx;

  tre_clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  tre_clock_mux u_tx_clk_mux (
    .func_clk  (tx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clock)
  );

  tre_clock_mux u_cfg_clk_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clock)
  );

  tre_reset_sync u_core_rst_sync (
    .clk        (core_clock),
    .reset_n_in (core_rst_n),
    .reset      (core_reset)
  );

  tre_reset_sync u_tx_rst_sync (
    .clk        (tx_clock),
    .reset_n_in (tx_rst_n),
    .reset      (tx_reset)
  );

  tre_reset_sync u_cfg_rst_sync (
    .clk        (cfg_clock),
    .reset_n_in (cfg_rst_n),
    .reset      (cfg_reset)
  );

  tre_reset_sync u_tx_rst_core_sync (
    .clk        (core_clock),
    .reset_n_in (tx_rst_n),
    .reset      (tx_reset_core)
  );

  tre_reset_sync u_core_rst_tx_sync (
    .clk        (tx_clock),
    .reset_n_in (core_rst_n),
    .reset      (core_reset_tx)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  logic                   store_write_valid;
  logic [6:0]             store_write_stream;
  logic [127:0]           store_write_entry;
  logic                   store_write_taken;
  logic                   intake_idle;
  logic                   desc_accepted;
  logic                   desc_rejected;
  logic                   pick_valid;
  logic [NUM_STREAMS-1:0] pick_stream;
  logic [NUM_STREAMS-1:0] slot_open;
  logic [NUM_STREAMS-1:0] fill_stream;
  logic                   refill_valid;
  logic [127:0]           read_entry;
  logic [NUM_STREAMS-1:0] queue_nonempty;
  logic [8:0]             store_free;
  logic                   store_empty;
  logic                   alloc_valid;
  logic [7:0]             alloc_words;
  logic [9:0]             free_words;
  logic                   release_valid;
  logic [34:0]            release_time;
  logic [13:0]            release_length;
  logic                   release_room;
  logic                   gap_idle;
  logic                   frame_released;
  logic                   stream_stale;
  logic                   front_idle;
  logic                   record_valid;
  logic                   record_ready;
  logic [31:0]            record_block;
  logic [13:0]            record_length;
  logic                   enable;
  logic [29:0]            window;
  logic [31:0]            start_delay;
  logic [47:0]            line_time;

  tre_desc_intake #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_intake (
    .clk                (core_clock),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .store_write_valid  (store_write_valid),
    .store_write_stream (store_write_stream),
    .store_write_entry  (store_write_entry),
    .store_write_taken  (store_write_taken),
    .intake_idle        (intake_idle),
    .desc_accepted      (desc_accepted),
    .desc_rejected      (desc_rejected)
  );

  tre_desc_store #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_store (
    .clk                (core_clock),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .store_write_valid  (store_write_valid),
    .store_write_stream (store_write_stream),
    .store_write_entry  (store_write_entry),
    .store_write_taken  (store_write_taken),
    .pick_valid         (pick_valid),
    .pick_stream        (pick_stream),
    .slot_open          (slot_open),
    .fill_stream        (fill_stream),
    .refill_valid       (refill_valid),
    .read_entry         (read_entry),
    .queue_nonempty     (queue_nonempty),
    .store_free         (store_free),
    .store_empty        (store_empty)
  );

  tre_scheduler #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_scheduler (
    .clk            (core_clock),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .enable         (enable),
    .window         (window),
    .start_delay    (start_delay),
    .line_time      (line_time),
    .pick_valid     (pick_valid),
    .pick_stream    (pick_stream),
    .slot_open      (slot_open),
    .fill_stream    (fill_stream),
    .refill_valid   (refill_valid),
    .read_entry     (read_entry),
    .queue_nonempty (queue_nonempty),
    .store_empty    (store_empty),
    .intake_idle    (intake_idle),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .alloc_valid    (alloc_valid),
    .alloc_words    (alloc_words),
    .free_words     (free_words),
    .release_valid  (release_valid),
    .release_time   (release_time),
    .release_length (release_length),
    .release_room   (release_room),
    .gap_idle       (gap_idle),
    .frame_released (frame_released),
    .stream_stale   (stream_stale),
    .front_idle     (front_idle)
  );

  tre_gap_control u_gap_control (
    .clk            (core_clock),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .release_valid  (release_valid),
    .release_time   (release_time),
    .release_length (release_length),
    .release_room   (release_room),
    .gap_idle       (gap_idle),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_block   (record_block),
    .record_length  (record_length)
  );

  // ==========================================================================
  // Back end
  // ==========================================================================

  logic [9:0]   buffer_write_pointer;
  logic [9:0]   buffer_free_pointer;
  logic         buffer_read_valid;
  logic [8:0]   buffer_read_address;
  logic [511:0] buffer_read_data;
  logic         line_credit;
  logic         line_reserve;
  logic         line_word_valid;
  logic [511:0] line_word_data;
  logic [63:0]  line_word_ctrl;
  logic         line_time_load;
  logic [47:0]  line_time_value;
  logic         frame_started;
  logic         frame_late;
  logic         frame_dropped;
  logic         back_idle;

  tre_frame_buffer u_frame_buffer (
    .clk           (core_clock),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .frm_valid     (frm_valid),
    .frm_ready     (frm_ready),
    .frm_data      (frm_data),
    .alloc_valid   (alloc_valid),
    .alloc_words   (alloc_words),
    .free_words    (free_words),
    .write_pointer (buffer_write_pointer),
    .free_pointer  (buffer_free_pointer),
    .read_valid    (buffer_read_valid),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  tre_aligner u_aligner (
    .clk             (core_clock),
    .core_reset      (core_reset),
    .tx_reset_core   (tx_reset_core),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_block    (record_block),
    .record_length   (record_length),
    .write_pointer   (buffer_write_pointer),
    .free_pointer    (buffer_free_pointer),
    .read_valid      (buffer_read_valid),
    .read_address    (buffer_read_address),
    .read_data       (buffer_read_data),
    .credit          (line_credit),
    .reserve         (line_reserve),
    .line_valid      (line_word_valid),
    .line_word_data  (line_word_data),
    .line_word_ctrl  (line_word_ctrl),
    .line_time       (line_time),
    .line_time_load  (line_time_load),
    .line_time_value (line_time_value),
    .frame_started   (frame_started),
    .frame_late      (frame_late),
    .frame_dropped   (frame_dropped),
    .back_idle       (back_idle)
  );

  tre_line_fifo u_line_fifo (
    .core_clk      (core_clock),
    .core_reset    (core_reset),
    .tx_reset_core (tx_reset_core),
    .reserve       (line_reserve),
    .credit        (line_credit),
    .write_valid   (line_word_valid),
    .write_data    (line_word_data),
    .write_ctrl    (line_word_ctrl),
    .tx_clk        (tx_clock),
    .tx_reset      (tx_reset),
    .core_reset_tx (core_reset_tx),
    .line_data     (line_data),
    .line_ctrl     (line_ctrl)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        request_level;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge_level;
  logic [31:0] register_read_data;

  tre_cfg_port u_cfg_port (
    .clk                (cfg_clock),
    .cfg_reset          (cfg_reset),
    .scan_en            (scan_en),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge_level  (acknowledge_level),
    .read_data          (register_read_data)
  );

  tre_regs #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_regs (
    .clk                (core_clock),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge_level  (acknowledge_level),
    .read_data          (register_read_data),
    .enable             (enable),
    .window             (window),
    .start_delay        (start_delay),
    .line_time_load     (line_time_load),
    .line_time_value    (line_time_value),
    .line_time          (line_time),
    .desc_accepted      (desc_accepted),
    .desc_rejected      (desc_rejected),
    .frame_released     (frame_released),
    .frame_started      (frame_started),
    .frame_late         (frame_late),
    .frame_dropped      (frame_dropped),
    .stream_stale       (stream_stale),
    .store_free         (store_free),
    .front_idle         (front_idle),
    .back_idle          (back_idle)
  );

  assign scan_out = '0;

endmodule
