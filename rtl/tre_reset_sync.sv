// ============================================================================
// tre_reset_sync.sv    Reset synchronizer with synchronous assertion
// ============================================================================

module tre_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic [1:0] async_q;
  logic [1:0] hold_q;

  // Asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      async_q <= 2'b00;
    end else begin
      async_q <= {async_q[0], 1'b1};
    end
  end

  // Two plain stages retime the assertion too, so that no register sees the
  // reset change inside its setup window.
  always_ff @(posedge clk) begin
    hold_q <= {hold_q[0], ~async_q[1]};
  end

  assign reset = hold_q[1];

endmodule
