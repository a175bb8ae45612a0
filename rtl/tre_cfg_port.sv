// ============================================================================
// tre_cfg_port.sv    Register port handshake in cfg_clk
// ============================================================================

module tre_cfg_port (
  input  logic        clk,
  input  logic        cfg_reset,
  input  logic        scan_en,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  // Address bits 1:0 are ignored, because registers are word aligned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Crossing to the register file
  output logic        request_level,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data
);

  logic        acknowledge_sync;
  logic        request_q;
  logic        ack_q;
  logic        start;
  logic        finish;
  logic        fields_clk;
  logic        read_data_clk;
  logic        write_q;
  logic [13:0] address_q;
  logic [31:0] write_data_q;
  logic [31:0] read_data_q;

  tre_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset    (cfg_reset),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  // A request is taken only once the acknowledge of the previous one has
  // fallen on both sides, which also covers an access abandoned by a cfg reset.
  assign start  = cfg_req & ~request_q & ~ack_q & ~acknowledge_sync;
  assign finish = request_q & acknowledge_sync;

  // Handshake levels
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      request_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end

      if (finish) begin
        ack_q <= 1'b1;
      end else if (~cfg_req & ~acknowledge_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Held request fields
  tre_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (start),
    .reset       (cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    write_q      <= cfg_we;
    address_q    <= cfg_addr[15:2];
    write_data_q <= cfg_wdata;
  end

  // Read data, taken while the core holds it
  tre_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (finish),
    .reset       (cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (cfg_reset) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_data;
    end
  end

  assign cfg_ack            = ack_q;
  assign cfg_rdata          = read_data_q;
  assign request_level      = request_q;
  assign request_write      = write_q;
  assign request_address    = address_q;
  assign request_write_data = write_data_q;

endmodule
