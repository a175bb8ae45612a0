// ============================================================================
// tb_regs.sv    Register file and register port unit testbench
// ============================================================================

`timescale 1ps/1ps

module tb_regs;

  logic cfg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_reset = 1'b1;
  logic core_reset = 1'b1;

  always #2500 cfg_clk = ~cfg_clk;
  always #370 core_clk = ~core_clk;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        request_level;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge_level;
  logic [31:0] read_data;
  logic        enable;
  logic [29:0] window;
  logic [31:0] start_delay;
  logic        line_time_load;
  logic [47:0] line_time_value;
  logic [47:0] line_time = 48'h1234_5678_9ABC;
  logic        frame_started = 1'b0;

  tre_cfg_port u_cfg_port (
    .clk                (cfg_clk),
    .cfg_reset          (cfg_reset),
    .scan_en            (1'b0),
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
    .read_data          (read_data)
  );

  tre_regs #(
    .NUM_STREAMS (24)
  ) u_regs (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .scan_en            (1'b0),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge_level  (acknowledge_level),
    .read_data          (read_data),
    .enable             (enable),
    .window             (window),
    .start_delay        (start_delay),
    .line_time_load     (line_time_load),
    .line_time_value    (line_time_value),
    .line_time          (line_time),
    .desc_accepted      (1'b0),
    .desc_rejected      (1'b0),
    .frame_released     (1'b0),
    .frame_started      (frame_started),
    .frame_late         (1'b0),
    .frame_dropped      (1'b0),
    .stream_stale       (1'b0),
    .store_free         (9'd256),
    .front_idle         (1'b1),
    .back_idle          (1'b1)
  );

  // ==========================================================================
  // Host
  // ==========================================================================

  int loads = 0;

  always_ff @(posedge core_clk) begin
    if (line_time_load) begin
      loads <= loads + 1;
    end
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int waited = 0;
    // Inputs change away from the sampling edge, as the port's input delay
    // guarantees in the block
    @(negedge cfg_clk);
    cfg_req   <= 1'b1;
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < 50);
    if (!cfg_ack) begin
      $error("no acknowledge for address %h", address);
    end
    result = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack && waited < 50);
    if (cfg_ack) begin
      $error("acknowledge stays up for address %h", address);
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      $error("read %h gives %h, expected %h", address, value, expected);
    end
  endtask

  initial begin
    logic [31:0] unused;

    repeat (4) @(negedge cfg_clk);
    cfg_reset  <= 1'b0;
    core_reset <= 1'b0;

    // Reset values
    expect_read(16'h0000, 32'h0000_0000);
    expect_read(16'h0004, 32'h0000_0002);
    expect_read(16'h0008, 32'd24);
    expect_read(16'h000C, 32'h0000_4000);
    expect_read(16'h0010, 32'h0001_0000);
    expect_read(16'h003C, 32'd256);
    expect_read(16'h001C, 32'h0000_0000);

    // Writes, byte offsets ignored, unlisted and read-only addresses
    access(1'b1, 16'h000F, 32'hFFFF_FFFF, unused);
    expect_read(16'h000C, 32'h3FFF_FFFF);
    access(1'b1, 16'h0000, 32'h0000_0003, unused);
    expect_read(16'h0000, 32'h0000_0001);
    expect_read(16'h0004, 32'h0000_0003);
    access(1'b1, 16'h0008, 32'h0000_0005, unused);
    expect_read(16'h0008, 32'd24);
    access(1'b1, 16'h0040, 32'h0000_0005, unused);
    expect_read(16'h0040, 32'h0000_0000);

    // Line time: a low read captures the high half, a high write loads both
    expect_read(16'h0014, 32'h5678_9ABC);
    expect_read(16'h0018, 32'h0000_1234);
    access(1'b1, 16'h0014, 32'hCAFE_0040, unused);
    if (loads != 0) begin
      $error("line time loaded by the low half");
    end
    access(1'b1, 16'h0018, 32'h0000_00AB, unused);
    if ((loads != 1) || (line_time_value != 48'h00AB_CAFE_0040)) begin
      $error("line time load %0d times with %h", loads, line_time_value);
    end

    // Counters count pulses
    repeat (5) begin
      @(negedge core_clk);
      frame_started <= 1'b1;
      @(negedge core_clk);
      frame_started <= 1'b0;
    end
    expect_read(16'h002C, 32'd5);

    // A request pending over a core reset is performed after it
    fork
      access(1'b1, 16'h0010, 32'h0000_7777, unused);
      begin
        @(posedge request_level);
        @(negedge core_clk);
        core_reset <= 1'b1;
        repeat (8) @(negedge core_clk);
        core_reset <= 1'b0;
      end
    join
    expect_read(16'h0010, 32'h0000_7777);
    expect_read(16'h002C, 32'd0);

    // A cfg reset abandons an access, and the next request after it is served
    @(negedge cfg_clk);
    cfg_req   <= 1'b1;
    cfg_we    <= 1'b1;
    cfg_addr  <= 16'h000C;
    cfg_wdata <= 32'h0000_0100;
    repeat (2) @(negedge cfg_clk);
    cfg_reset <= 1'b1;
    cfg_req   <= 1'b0;
    repeat (3) @(negedge cfg_clk);
    if (cfg_ack) begin
      $error("cfg_ack is 1 during a cfg reset");
    end
    cfg_reset <= 1'b0;
    expect_read(16'h0008, 32'd24);
    access(1'b0, 16'h000C, '0, unused);
    if ((unused != 32'h3FFF_FFFF) && (unused != 32'h0000_0100)) begin
      $error("abandoned write left WINDOW at %h", unused);
    end

    $display("PASS");
    $finish;
  end

  initial begin
    #5000000;
    $error("watchdog");
    $finish;
  end

endmodule
