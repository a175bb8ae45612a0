// ============================================================================
// tre_clock_gate.sv    Integrated clock gate wrapper
// ============================================================================

module tre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // The clock runs during reset, so that gated registers take their
  // synchronous reset.
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
