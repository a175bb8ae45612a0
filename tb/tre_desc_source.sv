// ============================================================================
// tre_desc_source.sv    Descriptor source of the testbench
// ============================================================================

module tre_desc_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data
);

  import tre_tb_pkg::*;

  // offer cycles count from start_cycle; -1 offers at once
  logic [127:0] queue_data [$];
  longint       queue_offer [$];
  longint       cycle;
  longint       start_cycle;
  int           stall_percent;
  int           taken;
  longint       last_take_cycle;

  initial begin
    desc_valid    = 1'b0;
    desc_data     = '0;
    cycle         = 0;
    start_cycle   = 0;
    stall_percent = 0;
    taken         = 0;
  end

  function automatic void push(input logic [127:0] value, input longint offer_cycle = -1);
    queue_data.push_back(value);
    queue_offer.push_back(offer_cycle);
  endfunction

  function automatic void clear();
    queue_data.delete();
    queue_offer.delete();
  endfunction

  function automatic int pending();
    return queue_data.size();
  endfunction

  // Descriptor handshake
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (desc_valid && desc_ready && rst_n) begin
      accept(desc_data);
      taken++;
      last_take_cycle = cycle;
      void'(queue_data.pop_front());
      void'(queue_offer.pop_front());
      desc_valid <= 1'b0;
    end

    // Hold valid and data until the transfer. The source is reset with
    // core_rst_n, so in reset it offers the head of its new queue.
    if (!desc_valid || desc_ready || !rst_n) begin
      if (queue_data.size() > 0
          && (queue_offer[0] < 0 || cycle + 1 >= start_cycle + queue_offer[0])
          && ($urandom_range(99) >= stall_percent)) begin
        desc_valid <= 1'b1;
        desc_data  <= queue_data[0];
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

endmodule
