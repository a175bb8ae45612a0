// ============================================================================
// tre_reg_host.sv    Register host of the testbench
// ============================================================================

module tre_reg_host (
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  import tre_tb_pkg::*;

  int     timeout_cycles;
  int     accesses;
  int     longest;
  longint cycle;
  longint request_cycle;
  bit     abandoned;
  bit     busy;

  logic        last_req;
  logic        last_ack;
  logic [31:0] held_rdata;

  initial begin
    cfg_req        = 1'b0;
    cfg_we         = 1'b0;
    cfg_addr       = '0;
    cfg_wdata      = '0;
    timeout_cycles = 2000;
    accesses       = 0;
    longest        = 0;
    cycle          = 0;
    busy           = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Four-phase access
  // --------------------------------------------------------------------------

  // Returns with abandoned = 1 when a cfg reset ends the access.
  task automatic access(input bit write, input logic [15:0] address,
                        input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    rdata     = '0;
    abandoned = 1'b0;
    busy      = 1'b1;

    // A new request only after cfg_ack has fallen
    while (cfg_ack) begin
      @(posedge clk);
    end
    cfg_req       <= 1'b1;
    cfg_we        <= write;
    cfg_addr      <= address;
    cfg_wdata     <= wdata;
    request_cycle  = cycle;
    @(posedge clk);

    waited = 0;
    while (!cfg_ack) begin
      if (!rst_n) begin
        abandoned = 1'b1;
        break;
      end
      if (waited++ > timeout_cycles) begin
        fail($sformatf("no cfg_ack for the %s of %h after %0d cfg_clk cycles",
                       write ? "write" : "read", address, timeout_cycles));
        break;
      end
      @(posedge clk);
    end
    rdata = cfg_rdata;
    if (waited > longest) begin
      longest = waited;
    end
    cfg_req <= 1'b0;
    accesses++;

    if (!abandoned) begin
      @(posedge clk);
      waited = 0;
      while (cfg_ack) begin
        if (!rst_n) begin
          break;
        end
        if (waited++ > timeout_cycles) begin
          fail($sformatf("cfg_ack stays high after the access of %h", address));
          break;
        end
        @(posedge clk);
      end
    end
    busy = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input string name);
    logic [31:0] value;
    read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Handshake rules
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle    <= cycle + 1;
    last_req <= cfg_req;
    last_ack <= cfg_ack;
    if (cfg_ack && !last_ack) begin
      held_rdata <= cfg_rdata;
    end
    if (rst_n) begin
      if (cfg_ack && !last_ack && !last_req) begin
        fail("cfg_ack rose without a request");
      end
      if (!cfg_ack && last_ack && last_req) begin
        fail("cfg_ack fell while cfg_req was still high");
      end
      if (cfg_ack && last_ack && !cfg_we && cfg_req && cfg_rdata !== held_rdata) begin
        fail("cfg_rdata changed while cfg_ack was high");
      end
    end
  end

endmodule
