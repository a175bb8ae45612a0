// ============================================================================
// tre_line_fifo.sv    Two-clock line word FIFO and line register
// ============================================================================

module tre_line_fifo (
  // Write side (core_clk)
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         tx_reset_core,
  input  logic         reserve,
  output logic         credit,
  input  logic         write_valid,
  input  logic [511:0] write_data,
  input  logic [63:0]  write_ctrl,

  // Read side (tx_clk)
  input  logic         tx_clk,
  input  logic         tx_reset,
  input  logic         core_reset_tx,
  output logic [511:0] line_data,
  output logic [63:0]  line_ctrl
);

  localparam logic [7:0] IDLE_CHARACTER = 8'h07;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic         write_reset;
  logic [6:0]   write_pointer;
  logic [6:0]   write_pointer_next;
  logic [6:0]   write_gray;
  logic [6:0]   reserve_pointer;
  logic [6:0]   reserve_pointer_next;
  logic [6:0]   read_gray_core;
  logic [6:0]   read_pointer_core;
  logic [6:0]   read_pointer_decoded;
  logic         credit_hold;
  logic         credit_reserve;
  logic         credit_q;

  logic         read_reset;
  logic         read_enable;
  logic [6:0]   read_pointer;
  logic [6:0]   read_pointer_next;
  logic [6:0]   read_gray;
  logic [6:0]   write_gray_tx;
  logic         read_done;
  logic [575:0] read_word;
  logic [511:0] line_data_q;
  logic [63:0]  line_ctrl_q;

  assign write_reset          = core_reset | tx_reset_core;
  assign write_pointer_next   = write_pointer + {6'd0, write_valid};
  assign reserve_pointer_next = reserve_pointer + {6'd0, reserve};

  // An entry is reserved when the aligner decides its line word, seven
  // cycles before the write. A credit needs an entry that is neither
  // reserved nor written and unread. The reservation arrives late in the
  // cycle, so both outcomes are compared first.
  assign credit_hold    = (reserve_pointer - read_pointer_core) < 7'd64;
  assign credit_reserve = (reserve_pointer - read_pointer_core) < 7'd63;

  // Gray to binary
  for (genvar i = 0; i < 7; i++) begin : gen_gray_decode
    assign read_pointer_decoded[i] = ^read_gray_core[6:i];
  end

  // Pointers and credit
  always_ff @(posedge core_clk) begin
    if (write_reset) begin
      write_pointer     <= '0;
      write_gray        <= '0;
      reserve_pointer   <= '0;
      read_pointer_core <= '0;
      credit_q          <= 1'b0;
    end else begin
      write_pointer     <= write_pointer_next;
      write_gray        <= write_pointer_next ^ (write_pointer_next >> 1);
      reserve_pointer   <= reserve_pointer_next;
      read_pointer_core <= read_pointer_decoded;
      credit_q          <= reserve ? credit_reserve : credit_hold;
    end
  end

  assign credit = credit_q;

  tre_sync #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk      (core_clk),
    .reset    (write_reset),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar i = 0; i < 9; i++) begin : gen_ram
    logic [63:0] column_data;

    if (i < 8) begin : gen_bytes
      assign column_data = write_data[64*i +: 64];
    end else begin : gen_flags
      assign column_data = write_ctrl;
    end

    tre_fifo_ram_64x64 u_ram (
      .write_clk     (core_clk),
      .write_enable  (write_valid),
      .write_address (write_pointer[5:0]),
      .write_data    (column_data),
      .read_clk      (tx_clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer[5:0]),
      .read_data     (read_word[64*i +: 64])
    );
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign read_reset        = tx_reset | core_reset_tx;
  assign read_enable       = ~read_reset & (read_gray != write_gray_tx);
  assign read_pointer_next = read_pointer + {6'd0, read_enable};

  tre_sync #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk      (tx_clk),
    .reset    (read_reset),
    .data_in  (write_gray),
    .data_out (write_gray_tx)
  );

  // Pointers
  always_ff @(posedge tx_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_done    <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      read_done    <= read_enable;
    end
  end

  // Line output register
  always_ff @(posedge tx_clk) begin
    if (read_reset | ~read_done) begin
      line_data_q <= {64{IDLE_CHARACTER}};
      line_ctrl_q <= '1;
    end else begin
      line_data_q <= read_word[511:0];
      line_ctrl_q <= read_word[575:512];
    end
  end

  assign line_data = line_data_q;
  assign line_ctrl = line_ctrl_q;

endmodule
