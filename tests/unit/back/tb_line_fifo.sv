// ============================================================================
// tb_line_fifo.sv    Line FIFO unit testbench
// ============================================================================

`timescale 1ps/1ps

module tb_line_fifo;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_reset = 1'b1;
  logic tx_reset_core = 1'b1;
  logic tx_reset = 1'b1;
  logic core_reset_tx = 1'b1;
  int   seed = 1;

  always #370 core_clk = ~core_clk;
  always #640 tx_clk = ~tx_clk;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic         launch;
  logic         credit;
  logic         write_valid;
  logic [511:0] write_data;
  logic [63:0]  write_ctrl;
  logic [511:0] line_data;
  logic [63:0]  line_ctrl;

  tre_line_fifo u_line_fifo (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .tx_reset_core (tx_reset_core),
    .launch        (launch),
    .credit        (credit),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_ctrl    (write_ctrl),
    .tx_clk        (tx_clk),
    .tx_reset      (tx_reset),
    .core_reset_tx (core_reset_tx),
    .line_data     (line_data),
    .line_ctrl     (line_ctrl)
  );

  // ==========================================================================
  // Writer
  // ==========================================================================

  // Launches go through a fixed delay of four cycles to the write, as in the
  // aligner. Data words carry their sequence number and no control flag.
  int   sequence_written = 0;
  int   launch_rate = 100;
  logic [3:0] delay_line = '0;
  bit   writer_on = 1'b0;

  assign launch = writer_on & credit & ($urandom_range(99) < launch_rate) & ~core_reset & ~tx_reset_core;

  always_ff @(posedge core_clk) begin
    if (core_reset | tx_reset_core) begin
      delay_line <= '0;
    end else begin
      delay_line <= {delay_line[2:0], launch};
    end
  end

  assign write_valid = delay_line[3];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_data[32*i +: 32] = 32'(sequence_written) ^ (32'(i) << 24);
    end
    write_ctrl = '0;
  end

  always_ff @(posedge core_clk) begin
    if (write_valid) begin
      sequence_written <= sequence_written + 1;
    end
  end

  // ==========================================================================
  // Line checker
  // ==========================================================================

  // Data words must leave in order, each exactly once, and every other word
  // must be a whole idle word.
  int  sequence_expected = 0;
  int  data_words = 0;
  int  idle_words = 0;
  int  run_words = 0;
  int  longest_run = 0;
  bit  in_reset_window = 1'b0;
  bit  checking = 1'b0;

  always_ff @(posedge tx_clk) begin
    if (!checking) begin
      run_words <= 0;
    end else if (line_ctrl == '1) begin
      if (line_data != {64{8'h07}}) begin
        $error("idle word with data %h", line_data[63:0]);
      end
      idle_words <= idle_words + 1;
      run_words  <= 0;
    end else if (line_ctrl == '0) begin
      for (int i = 0; i < 16; i++) begin
        if (line_data[32*i +: 32] != (32'(sequence_expected) ^ (32'(i) << 24))) begin
          if (!in_reset_window) begin
            $error("word %0d: lane %0d reads %h", sequence_expected, i, line_data[32*i +: 32]);
          end
        end
      end
      sequence_expected <= sequence_expected + 1;
      data_words        <= data_words + 1;
      run_words         <= run_words + 1;
      if (run_words + 1 > longest_run) begin
        longest_run <= run_words + 1;
      end
    end else begin
      $error("mixed control flags %h", line_ctrl);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic release_all();
    repeat (3) @(posedge core_clk);
    core_reset    <= 1'b0;
    tx_reset_core <= 1'b0;
    @(posedge tx_clk);
    tx_reset      <= 1'b0;
    core_reset_tx <= 1'b0;
  endtask

  // Lost words leave the sequence: resynchronize the checker to the next word
  // written after the reset.
  task automatic resynchronize();
    @(posedge core_clk);
    sequence_expected = sequence_written;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (4) @(posedge tx_clk);
    checking = 1'b1;
    release_all();
    writer_on = 1'b1;

    // Full rate writer: the line carries one data word every tx cycle
    repeat (2000) @(posedge core_clk);
    if (longest_run < 1000) begin
      $error("longest run of data words %0d, the FIFO did not stay full", longest_run);
    end

    // Random writer: idles between data words when the FIFO runs empty
    launch_rate = 35;
    repeat (2000) @(posedge core_clk);
    if (idle_words == 0) begin
      $error("no idle word while the writer was slow");
    end

    // tx reset alone, in mid-traffic
    launch_rate = 100;
    in_reset_window = 1'b1;
    @(posedge tx_clk);
    tx_reset <= 1'b1;
    @(posedge core_clk);
    tx_reset_core <= 1'b1;
    repeat (6) @(posedge core_clk);
    tx_reset_core <= 1'b0;
    repeat (2) @(posedge tx_clk);
    tx_reset <= 1'b0;
    resynchronize();
    in_reset_window = 1'b0;
    repeat (1500) @(posedge core_clk);

    // Core reset alone, in mid-traffic
    in_reset_window = 1'b1;
    @(posedge core_clk);
    core_reset <= 1'b1;
    @(posedge tx_clk);
    core_reset_tx <= 1'b1;
    repeat (6) @(posedge core_clk);
    core_reset <= 1'b0;
    repeat (2) @(posedge tx_clk);
    core_reset_tx <= 1'b0;
    resynchronize();
    in_reset_window = 1'b0;
    repeat (1500) @(posedge core_clk);

    writer_on = 1'b0;
    repeat (200) @(posedge tx_clk);
    if (sequence_expected != sequence_written) begin
      $error("%0d words written, %0d read", sequence_written, sequence_expected);
    end
    if (line_ctrl != '1) begin
      $error("line is not idle once the FIFO is empty");
    end

    $display("line FIFO: %0d data words, %0d idle words, longest run %0d",
             data_words, idle_words, longest_run);
    $display("PASS");
    $finish;
  end

endmodule
