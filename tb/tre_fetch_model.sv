// ============================================================================
// tre_fetch_model.sv    Frame fetch block model of the testbench
// ============================================================================

module tre_fetch_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [63:0]  fetch_data,
  output logic         frm_valid,
  input  logic         frm_ready,
  output logic [511:0] frm_data
);

  import tre_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // ready_mode: 0 always ready, 1 toggles every cycle, 2 random
  int latency;
  int ready_mode;
  int ready_percent;
  int stall_percent;
  int extra_delay [logic [47:0]];

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [47:0] owed_address [$];
  int          owed_length [$];
  longint      owed_due [$];
  int          word_index;
  longint      cycle;
  longint      last_due;
  int          taken;
  int          words_sent;
  int          max_owed;
  logic        last_fetch_valid;
  logic [63:0] last_fetch_data;
  logic        in_reset;

  initial begin
    latency       = 8;
    ready_mode    = 0;
    ready_percent = 50;
    stall_percent = 0;
    fetch_ready   = 1'b1;
    frm_valid     = 1'b0;
    frm_data      = '0;
    cycle         = 0;
    last_due      = 0;
    word_index    = 0;
    taken         = 0;
    words_sent    = 0;
    max_owed      = 0;
  end

  function automatic logic [511:0] word_of(input logic [47:0] address, input int length,
                                          input int index);
    logic [511:0] value;
    for (int i = 0; i < 64; i++) begin
      int position;
      position = 64 * index + i;
      value[8*i +: 8] = (position < length) ? frame_byte(address, position) : 8'hA5;
    end
    return value;
  endfunction

  function automatic int owed_words();
    int total;
    total = 0;
    foreach (owed_length[k]) begin
      total += (owed_length[k] + 63) / 64;
    end
    return total - word_index;
  endfunction

  // --------------------------------------------------------------------------
  // Requests and frame words
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_fetch_valid <= fetch_valid && !fetch_ready;
    last_fetch_data  <= fetch_data;

    if (!rst_n) begin
      // Reset with core_rst_n, so nothing is owed afterwards
      owed_address.delete();
      owed_length.delete();
      owed_due.delete();
      word_index <= 0;
      frm_valid  <= 1'b0;
      last_due   <= 0;
      last_fetch_valid <= 1'b0;
    end else begin

      // Request handshake
      if (last_fetch_valid && !(fetch_valid && fetch_data == last_fetch_data)) begin
        fail($sformatf("fetch request %h withdrawn or changed before it was taken",
                       last_fetch_data));
      end
      if (fetch_valid && fetch_ready) begin
        logic [47:0] address;
        longint      due;
        address = fetch_data[47:0];
        due = cycle + latency;
        if (extra_delay.exists(address)) begin
          due += extra_delay[address];
        end
        if (due < last_due) begin
          due = last_due;
        end
        last_due = due;
        owed_address.push_back(address);
        owed_length.push_back(int'(fetch_data[63:48]));
        owed_due.push_back(due);
        fetched.push_back(fetch_data);
        fetch_cycles.push_back(cycle);
        taken++;
        check_request(fetch_data);
      end

      // Frame word handshake
      if (frm_valid && frm_ready) begin
        words_sent++;
        if (word_index + 1 >= (owed_length[0] + 63) / 64) begin
          last_word_time[owed_address[0]] = $realtime;
          void'(owed_address.pop_front());
          void'(owed_length.pop_front());
          void'(owed_due.pop_front());
          word_index = 0;
        end else begin
          word_index = word_index + 1;
        end
        frm_valid <= 1'b0;
      end
      if (!frm_valid || frm_ready) begin
        if (owed_address.size() > 0 && owed_due[0] <= cycle
            && $urandom_range(99) >= stall_percent) begin
          frm_valid <= 1'b1;
          frm_data  <= word_of(owed_address[0], owed_length[0], word_index);
        end else begin
          frm_valid <= 1'b0;
        end
      end
      if (owed_address.size() > max_owed) begin
        max_owed = owed_address.size();
      end
    end

    // Ready pattern
    case (ready_mode)
      1: fetch_ready <= !fetch_ready;
      2: fetch_ready <= ($urandom_range(99) < ready_percent);
      default: fetch_ready <= 1'b1;
    endcase
  end

  // Every request is taken exactly once and in release order
  function automatic void check_request(input logic [63:0] request);
    logic [47:0] address;
    address = request[47:0];
    if (!frames.exists(address)) begin
      fail($sformatf("fetch request for address %h, which no accepted descriptor holds",
                     address));
      return;
    end
    if (request[63:48] != frames[address].length) begin
      fail($sformatf("fetch request %h has length %0d, descriptor %0d",
                     address, request[63:48], frames[address].length));
    end
    if (check_fetch_order) begin
      if (expect_fetch.size() == 0) begin
        fail($sformatf("fetch request %h not expected (stream %0d)",
                       address, frames[address].stream));
      end else begin
        if (expect_fetch[0] != address) begin
          fail($sformatf("fetch request %h (stream %0d), expected %h (stream %0d) next",
                         address, frames[address].stream, expect_fetch[0],
                         frames.exists(expect_fetch[0]) ? frames[expect_fetch[0]].stream : -1));
        end
        void'(expect_fetch.pop_front());
      end
    end
  endfunction

endmodule
