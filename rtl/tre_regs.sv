// ============================================================================
// tre_regs.sv    Register file, counters and core-side handshake
// ============================================================================

module tre_regs #(
  parameter int NUM_STREAMS = 32
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Crossing from the register port
  input  logic        request_level,
  input  logic        request_write,
  input  logic [13:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge_level,
  output logic [31:0] read_data,

  // Settings
  output logic        enable,
  output logic [29:0] window,
  output logic [31:0] start_delay,
  output logic        line_time_load,
  output logic [47:0] line_time_value,
  input  logic [47:0] line_time,

  // Events and status
  input  logic        desc_accepted,
  input  logic        desc_rejected,
  input  logic        frame_released,
  input  logic        frame_started,
  input  logic        frame_late,
  input  logic        frame_dropped,
  input  logic        stream_stale,
  input  logic [8:0]  store_free,
  input  logic        front_idle,
  input  logic        back_idle
);

  // Word addresses (byte address / 4)
  localparam logic [13:0] ADDRESS_CONTROL         = 14'h00;
  localparam logic [13:0] ADDRESS_STATUS          = 14'h01;
  localparam logic [13:0] ADDRESS_STREAMS         = 14'h02;
  localparam logic [13:0] ADDRESS_WINDOW          = 14'h03;
  localparam logic [13:0] ADDRESS_START_DELAY     = 14'h04;
  localparam logic [13:0] ADDRESS_LINE_TIME_LOW   = 14'h05;
  localparam logic [13:0] ADDRESS_LINE_TIME_HIGH  = 14'h06;
  localparam logic [13:0] ADDRESS_DESC_ACCEPTED   = 14'h08;
  localparam logic [13:0] ADDRESS_DESC_REJECTED   = 14'h09;
  localparam logic [13:0] ADDRESS_FRAMES_RELEASED = 14'h0A;
  localparam logic [13:0] ADDRESS_FRAMES_STARTED  = 14'h0B;
  localparam logic [13:0] ADDRESS_FRAMES_LATE     = 14'h0C;
  localparam logic [13:0] ADDRESS_FRAMES_DROPPED  = 14'h0D;
  localparam logic [13:0] ADDRESS_STREAMS_STALE   = 14'h0E;
  localparam logic [13:0] ADDRESS_STORE_FREE      = 14'h0F;

  localparam int NUM_COUNTERS = 7;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic request_sync;
  logic acknowledge_q;
  logic access;
  logic write_access;
  logic read_access;

  tre_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset    (core_reset),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // One access per request. The acknowledge rises at the edge that performs
  // it and falls once the request level has fallen.
  assign access       = request_sync & ~acknowledge_q;
  assign write_access = access & request_write;
  assign read_access  = access & ~request_write;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign acknowledge_level = acknowledge_q;

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic        enable_q;
  logic [29:0] window_q;
  logic [31:0] start_delay_q;
  logic [31:0] line_time_low_q;
  logic [15:0] line_time_high_q;
  logic [15:0] line_time_capture_q;
  logic        line_time_load_q;
  logic        window_clk;
  logic        start_delay_clk;
  logic        line_time_low_clk;
  logic        line_time_high_clk;
  logic        line_time_capture_clk;
  logic        write_window;
  logic        write_start_delay;
  logic        write_line_time_low;
  logic        write_line_time_high;
  logic        read_line_time_low;

  assign write_window         = write_access & (request_address == ADDRESS_WINDOW);
  assign write_start_delay    = write_access & (request_address == ADDRESS_START_DELAY);
  assign write_line_time_low  = write_access & (request_address == ADDRESS_LINE_TIME_LOW);
  assign write_line_time_high = write_access & (request_address == ADDRESS_LINE_TIME_HIGH);
  assign read_line_time_low   = read_access & (request_address == ADDRESS_LINE_TIME_LOW);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_q         <= 1'b0;
      line_time_load_q <= 1'b0;
    end else begin
      if (write_access & (request_address == ADDRESS_CONTROL)) begin
        enable_q <= request_write_data[0];
      end
      line_time_load_q <= write_line_time_high;
    end
  end

  tre_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (write_window),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (core_reset) begin
      window_q <= 30'h0000_4000;
    end else begin
      window_q <= request_write_data[29:0];
    end
  end

  tre_clock_gate u_start_delay_gate (
    .clk         (clk),
    .enable      (write_start_delay),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (start_delay_clk)
  );

  always_ff @(posedge start_delay_clk) begin
    if (core_reset) begin
      start_delay_q <= 32'h0001_0000;
    end else begin
      start_delay_q <= request_write_data;
    end
  end

  tre_clock_gate u_line_time_low_gate (
    .clk         (clk),
    .enable      (write_line_time_low),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (line_time_low_clk)
  );

  always_ff @(posedge line_time_low_clk) begin
    if (core_reset) begin
      line_time_low_q <= '0;
    end else begin
      line_time_low_q <= request_write_data;
    end
  end

  tre_clock_gate u_line_time_high_gate (
    .clk         (clk),
    .enable      (write_line_time_high),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (line_time_high_clk)
  );

  always_ff @(posedge line_time_high_clk) begin
    if (core_reset) begin
      line_time_high_q <= '0;
    end else begin
      line_time_high_q <= request_write_data[15:0];
    end
  end

  tre_clock_gate u_line_time_capture_gate (
    .clk         (clk),
    .enable      (read_line_time_low),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (line_time_capture_clk)
  );

  always_ff @(posedge line_time_capture_clk) begin
    if (core_reset) begin
      line_time_capture_q <= '0;
    end else begin
      line_time_capture_q <= line_time[47:32];
    end
  end

  assign enable          = enable_q;
  assign window          = window_q;
  assign start_delay     = start_delay_q;
  assign line_time_load  = line_time_load_q;
  assign line_time_value = {line_time_high_q, line_time_low_q};

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [NUM_COUNTERS-1:0] event_pulse;
  logic [31:0]             counter [NUM_COUNTERS];

  assign event_pulse = {stream_stale, frame_dropped, frame_late, frame_started,
                        frame_released, desc_rejected, desc_accepted};

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : gen_counter
    logic counter_clk;

    tre_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_pulse[i]),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [31:0] count_q;

    always_ff @(posedge counter_clk) begin
      if (core_reset) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counter[i] = count_q;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        read_data_clk;

  always_comb begin
    case (request_address)
      ADDRESS_CONTROL:         read_value = {31'd0, enable_q};
      ADDRESS_STATUS:          read_value = {30'd0, front_idle & back_idle, enable_q};
      ADDRESS_STREAMS:         read_value = 32'(NUM_STREAMS);
      ADDRESS_WINDOW:          read_value = {2'd0, window_q};
      ADDRESS_START_DELAY:     read_value = start_delay_q;
      ADDRESS_LINE_TIME_LOW:   read_value = line_time[31:0];
      ADDRESS_LINE_TIME_HIGH:  read_value = {16'd0, line_time_capture_q};
      ADDRESS_DESC_ACCEPTED:   read_value = counter[0];
      ADDRESS_DESC_REJECTED:   read_value = counter[1];
      ADDRESS_FRAMES_RELEASED: read_value = counter[2];
      ADDRESS_FRAMES_STARTED:  read_value = counter[3];
      ADDRESS_FRAMES_LATE:     read_value = counter[4];
      ADDRESS_FRAMES_DROPPED:  read_value = counter[5];
      ADDRESS_STREAMS_STALE:   read_value = counter[6];
      ADDRESS_STORE_FREE:      read_value = {23'd0, store_free};
      default:                 read_value = '0;
    endcase
  end

  // The read data holds from the access until the next one, so it is stable
  // while the acknowledge level crosses.
  tre_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_access),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (core_reset) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_value;
    end
  end

  assign read_data = read_data_q;

endmodule
