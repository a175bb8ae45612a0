// ============================================================================
// tre_tb_pkg.sv    Shared testbench types, scoreboard and helpers
// ============================================================================

package tre_tb_pkg;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int NUM_STREAMS_DEFAULT = 32;
  localparam int STORE_ENTRIES       = 256;

  // Descriptors that the intake's skid buffer and gap pipeline hold ahead
  // of the store, so the port takes this many more than the store holds.
  localparam int INTAKE_HELD         = 4;

  localparam logic [7:0] IDLE      = 8'h07;
  localparam logic [7:0] START     = 8'hFB;
  localparam logic [7:0] PREAMBLE  = 8'h55;
  localparam logic [7:0] SFD       = 8'hD5;
  localparam logic [7:0] TERMINATE = 8'hFD;

  localparam logic [15:0] CONTROL         = 16'h0000;
  localparam logic [15:0] STATUS          = 16'h0004;
  localparam logic [15:0] STREAMS         = 16'h0008;
  localparam logic [15:0] WINDOW          = 16'h000C;
  localparam logic [15:0] START_DELAY     = 16'h0010;
  localparam logic [15:0] LINE_TIME_LOW   = 16'h0014;
  localparam logic [15:0] LINE_TIME_HIGH  = 16'h0018;
  localparam logic [15:0] DESC_ACCEPTED   = 16'h0020;
  localparam logic [15:0] DESC_REJECTED   = 16'h0024;
  localparam logic [15:0] FRAMES_RELEASED = 16'h0028;
  localparam logic [15:0] FRAMES_STARTED  = 16'h002C;
  localparam logic [15:0] FRAMES_LATE     = 16'h0030;
  localparam logic [15:0] FRAMES_DROPPED  = 16'h0034;
  localparam logic [15:0] STREAMS_STALE   = 16'h0038;
  localparam logic [15:0] STORE_FREE      = 16'h003C;

  // --------------------------------------------------------------------------
  // Frame record
  // --------------------------------------------------------------------------

  // planned is 8P in bench coordinates, in which the capture start of the
  // current enable equals its own value modulo 64. planned_known is 0 for a
  // frame whose stream time the bench cannot place.
  typedef struct {
    logic [15:0] length;
    int          stream;
    longint      planned;
    bit          planned_known;
  } frame_t;

  frame_t       frames [logic [47:0]];
  bit           late_ok [logic [47:0]];
  longint       core_cycle;
  logic [47:0]  expect_fetch [$];
  logic [63:0]  fetched [$];
  longint       fetch_cycles [$];
  bit           check_fetch_order = 1'b1;

  // Transfer time of each frame's last word at frm_*, kept until the frame
  // has ended on the line
  realtime      last_word_time [logic [47:0]];
  real          core_period_ns = 0.74074;
  int           errors;
  bit           failed_once;

  // Stream times of the bench, in 2^-16 byte-times, and the capture start
  longint unsigned stream_time [128];
  bit              stream_known [128];
  longint unsigned capture_start;
  int              num_streams = NUM_STREAMS_DEFAULT;
  bit              push_expected_on_accept = 1'b1;
  int              accepted_count;
  int              rejected_count;

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------

  function automatic void fail(input string reason);
    errors++;
    if (!failed_once) begin
      failed_once = 1'b1;
      $display("BENCH FAIL %s (core cycle %0d, %t)", reason, core_cycle, $realtime);
    end else if (errors <= 20) begin
      $display("  also: %s (core cycle %0d, %t)", reason, core_cycle, $realtime);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Frame bytes
  // --------------------------------------------------------------------------

  // Byte i of the frame at address A: the low byte of the sum of the six
  // bytes of A, 37 i and i >> 8.
  function automatic logic [7:0] frame_byte(input logic [47:0] address, input int index);
    int total;
    total = 37 * index + (index >>> 8);
    for (int shift = 0; shift < 48; shift += 8) begin
      total += int'((address >> shift) & 48'hFF);
    end
    return total[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------

  function automatic logic [127:0] descriptor(input logic [47:0] address, input int length,
                                              input int stream, input bit first,
                                              input longint unsigned gap_units);
    logic [127:0] value;
    value[47:0]   = address;
    value[63:48]  = 16'(length);
    value[70:64]  = 7'(stream);
    value[71]     = first;
    value[87:72]  = gap_units[15:0];
    value[127:88] = 40'(gap_units >> 16);
    return value;
  endfunction

  // Smallest gap in 2^-16 ns whose byte-time value is at least byte_times,
  // so the integer part of a stream time lands exactly on it.
  function automatic longint unsigned cumulative_units(input longint unsigned byte_times);
    return (byte_times * 65536 + 49) / 50;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  function automatic void reset_streams();
    for (int stream = 0; stream < 128; stream++) begin
      stream_time[stream]  = 0;
      stream_known[stream] = 1'b0;
    end
    accepted_count = 0;
    rejected_count = 0;
  endfunction

  // Called for every descriptor taken at the port, in order.
  function automatic void accept(input logic [127:0] value);
    logic [47:0]     address;
    int              length;
    int              stream;
    longint unsigned gap;
    longint unsigned time_int;
    frame_t          frame;

    address = value[47:0];
    length  = int'(value[63:48]);
    stream  = int'(value[70:64]);
    if (stream >= num_streams || length < 64 || length > 9216) begin
      rejected_count++;
      return;
    end
    accepted_count++;

    gap = {value[127:88], value[87:72]} * 50;
    if (value[71]) begin
      stream_time[stream] = capture_start + gap;
    end else begin
      stream_time[stream] = stream_time[stream] + gap;
    end

    time_int            = stream_time[stream] >> 16;
    frame.length        = 16'(length);
    frame.stream        = stream;
    frame.planned       = longint'(((time_int + 4) / 8) * 8);
    frame.planned_known = value[71] || stream_known[stream];
    stream_known[stream] = frame.planned_known;
    if (frames.exists(address)) begin
      fail($sformatf("bench reuses frame address %h", address));
    end
    frames[address] = frame;
    if (push_expected_on_accept) begin
      expect_fetch.push_back(address);
    end
  endfunction

endpackage
