// ============================================================================
// tre_scheduler.sv    Stream slots, order matrix, pick and fetch port
// ============================================================================

module tre_scheduler #(
  parameter int NUM_STREAMS = 32
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // Registers and line time
  input  logic                   enable,
  input  logic [29:0]            window,
  input  logic [31:0]            start_delay,
  input  logic [47:0]            line_time,

  // Descriptor store
  output logic                   pick_valid,
  output logic [NUM_STREAMS-1:0] pick_stream,
  output logic [NUM_STREAMS-1:0] slot_open,
  input  logic [NUM_STREAMS-1:0] fill_stream,
  input  logic                   refill_valid,
  input  logic [127:0]           read_entry,
  input  logic                   store_empty,
  input  logic                   intake_idle,

  // Fetch request port
  output logic                   fetch_valid,
  input  logic                   fetch_ready,
  output logic [63:0]            fetch_data,

  // Frame buffer credit
  output logic                   alloc_valid,
  output logic [7:0]             alloc_words,
  input  logic [9:0]             free_words,

  // Gap control
  output logic                   release_valid,
  output logic [34:0]            release_time,
  output logic [13:0]            release_length,
  input  logic                   release_room,
  input  logic                   gap_idle,

  // Status and events
  output logic                   frame_released,
  output logic                   stream_stale,
  output logic                   front_idle
);

endmodule
