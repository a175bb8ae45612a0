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

  typedef enum int {IDLE_HOST, WAIT_ACK, WAIT_RELEASE} host_state_t;

  int          timeout_cycles;
  int          accesses;
  int          longest;
  int          last_waited;
  bit          abandoned;

  // Request from the tasks, served by the clocked process below. A
  // launch_edge above 0 holds the request until that many edges have
  // passed since cfg_rst_n rose.
  bit          pending;
  bit          pending_write;
  logic [15:0] pending_address;
  logic [31:0] pending_wdata;
  int          launch_edge;
  bit          finished;
  logic [31:0] finished_rdata;
  bit          finished_abandoned;

  host_state_t state;
  int          waited;
  int          high_edges;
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
    pending        = 1'b0;
    finished       = 1'b0;
    launch_edge    = 0;
    state          = IDLE_HOST;
    high_edges     = 0;
  end

  // --------------------------------------------------------------------------
  // Four-phase access
  // --------------------------------------------------------------------------

  task automatic access(input bit write, input logic [15:0] address,
                        input logic [31:0] wdata, output logic [31:0] rdata);
    pending_write   = write;
    pending_address = address;
    pending_wdata   = wdata;
    finished        = 1'b0;
    pending         = 1'b1;
    wait (finished);
    pending   = 1'b0;
    finished  = 1'b0;
    rdata     = finished_rdata;
    abandoned = finished_abandoned;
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

  function automatic void complete(input bit dropped);
    finished_rdata     = cfg_rdata;
    finished_abandoned = dropped;
    finished           = 1'b1;
    accesses++;
  endfunction

  always @(posedge clk) begin
    high_edges <= rst_n ? high_edges + 1 : 0;
    case (state)
      IDLE_HOST: begin
        // A new request only after cfg_ack has fallen
        if (pending && !finished && !cfg_ack
            && (launch_edge == 0 || high_edges + 1 == launch_edge)) begin
          cfg_req   <= 1'b1;
          cfg_we    <= pending_write;
          cfg_addr  <= pending_address;
          cfg_wdata <= pending_wdata;
          waited    <= 0;
          state     <= WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (!rst_n) begin
          cfg_req <= 1'b0;
          complete(1'b1);
          state <= IDLE_HOST;
        end else if (cfg_ack) begin
          finished_rdata = cfg_rdata;
          last_waited = waited;
          cfg_req <= 1'b0;
          if (waited > longest) begin
            longest = waited;
          end
          state <= WAIT_RELEASE;
        end else if (waited > timeout_cycles) begin
          fail($sformatf("no cfg_ack for the %s of %h after %0d cfg_clk cycles",
                         cfg_we ? "write" : "read", cfg_addr, timeout_cycles));
          cfg_req <= 1'b0;
          complete(1'b1);
          state <= IDLE_HOST;
        end else begin
          waited <= waited + 1;
        end
      end
      default: begin
        if (!cfg_ack || !rst_n) begin
          finished_abandoned = 1'b0;
          finished = 1'b1;
          accesses++;
          state <= IDLE_HOST;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Handshake rules
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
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
