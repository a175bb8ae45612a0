// ============================================================================
// tre_desc_store.sv    Descriptor store, stream queues and free list
// ============================================================================

module tre_desc_store #(
  parameter int NUM_STREAMS = 32
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // Intake writes
  input  logic                   store_write_valid,
  input  logic [6:0]             store_write_stream,
  input  logic [127:0]           store_write_entry,
  output logic                   store_write_taken,

  // Scheduler reads
  input  logic                   pick_valid,
  input  logic [NUM_STREAMS-1:0] pick_stream,
  input  logic [NUM_STREAMS-1:0] slot_open,
  output logic [NUM_STREAMS-1:0] fill_stream,
  output logic                   refill_valid,
  output logic [127:0]           read_entry,

  // Occupancy
  output logic [8:0]             store_free,
  output logic                   store_empty
);

endmodule
