.. ============================================================================
.. aligner_read_path.rst    Aligner read path and its latency assertion
.. ============================================================================

=================================================
Celestine-TRE Run Record: Aligner Read Path
=================================================

1 Cause
=======

The requirements bound the frame buffer read request to line FIFO write at 7
core cycles, and the scheduler's lookahead relies on it. The frozen aligner
read each frame word into a four-word prefetch buffer as soon as the word was
in the buffer and the prefetch had room, whatever the FIFO credit, so a word
could wait there for a whole gap or a tx_clk stop. The bench check of the Run
Record: Read-to-Write Latency and Stopped tx_clk found every run over the
bound, by up to 1,361 core cycles. That checker was bound into the aligner and
had to be taken out again, because the sign-off design check counts a bind as
the bench reaching inside the design. This failing check is the reason for
the change to the frozen RTL.

The bound now stands as an immediate assertion inside tre_aligner. Its
checking registers follow each read request (read_valid) to the FIFO write
(line_valid) of the line word that takes the word's first byte, and to the
write of the following line word that takes its tail. Reads cancelled by a
flush or a reset are not timed. An assertion pass action prints a line each
time the maximum grows, so the last such line of a run is its maximum. The
registers drive no output and are removed by synthesis.

The assertion was first built onto the frozen aligner, with a bound of at
most 7 cycles, and the twelve runs were built by hand in the simulator. Every
run failed at the first word of its first frame, for example:

.. code-block:: text

   [1486.0 ns] %Error: tre_aligner.sv:872: Assertion failed in celestine_tre_tb.dut.u_aligner.read_to_write_b: read-to-write latency of 867 core cycles, above 7, for buffer word 0

That version was not committed.

2 Change
========

The aligner follows the Celestine-TRE Specification, section 4.6. Each line
word is decided in one cycle and only with its FIFO credit in hand, and the
decision reserves its FIFO entry through a new reserve signal, so the line
FIFO's credit counts reservations rather than launches. The frame words that
a line word needs are read at fixed offsets from the decision: a single word
two cycles after it, a pair one and two cycles after it. The first word of a
pair is loaded into a hold register straight from the bank select, and every
other word into a land register. A pair waits one cycle, credit held, when
the decision before it read a word. The prefetch buffer is gone.

The start-allowed, has-data, pair and frame-word flags are registered a cycle
ahead for both outcomes of the current decision, so the decision is credit,
no hold and no pair wait. A LINE_TIME load stops decisions until the decided
words have launched, loads the line time and the decision's block counter
together and holds one more cycle. The last end stays a count-down distance.
A tx reset flush is defined at the decision (section 4.6 of the
specification). The datasheet's sections 5.5 and 7.2 changed with it: the
third start condition now holds when the line word is decided, seven core
cycles before its write, with a port figure of at least 11 core cycles from
the transfer of a frame's last word to the write of its start word, and
FRAMES_STARTED and FRAMES_DROPPED count at the decision.

3 Results
=========

The checks were run with ``signoff run signoff/celestine_tre.toml`` and
``-j 4``: ``--only lock,design,bench`` (lock 2 of 2, design 14 of 14, bench
18 of 18, release interval 2 cycles and 400 Gb/s) and ``--only
coverage,mutants``. The following table gives the latency of each run,
before on the frozen aligner (the first word checked, where each run stopped)
and after. The tail is counted without cycles that lack credit or lie under a
load hold.

.. table:: Read-to-write latency in core cycles

   ============  ===============  ============  ===========
   Run           Before (failed)  After, first  After, tail
   ============  ===============  ============  ===========
   smoke         645              5             5
   workload      867              5             5
   one_stream    426              5             5
   long_gap      426              5             5
   bank_stress   426              6             6
   late_frame    426              5             5
   fetch_toggle  427              6             6
   core_reset    334              5             5
   tx_reset      426              6             6
   cfg_reset     758              5             5
   record_depth  163              5             5
   random        534              6             6
   ============  ===============  ============  ===========

Only runs with word pairs reach 6 cycles. The maxima and the summary of
bank_stress read as follows:

.. code-block:: text

   [1429.0 ns] -Info: tre_aligner.sv:1011: celestine_tre_tb.dut.u_aligner.read_to_write_first: read-to-write latency reached 6 core cycles
   [1475.0 ns] -Info: tre_aligner.sv:1031: celestine_tre_tb.dut.u_aligner.read_to_write_tail: read-to-write latency of a tail reached 6 core cycles with credit
   bank_stress: 5577 frames of 65, 70 and 74 bytes, 400.0 Gb/s, 0 late

Coverage reached 845 of 845 lines and 330 of 331 branches, the one left being
the scan side of the clock mux. The mutant check caught 30 of 30 mutants over
all modules and 20 of 20 in control logic (bars 26 and 14) in 324 s, and
proved one more equivalent: next_passed stuck at 0 where the next start's due
test reads it, which the distance alone already decides. Ten mutants fell in
the aligner. The bench caught nine, and the tenth is that equivalent one.

A synthesis of tre_aligner alone at SS, LVT and SLVT cells, with an SDC that
gives read_data 330 ps of input delay and the FIFO signal (launch before,
reserve after) 200 ps of output delay, gave the figures in the following
table. The worst path and slack are those of the synthesis estimate, which
takes the layout's buffering into account.

.. table:: Synthesis estimate of tre_aligner at SS

   =====================  ==================================  ==================================
   Figure                 Before                              After
   =====================  ==================================  ==================================
   Cells                  18,732                              13,699
   Registers              5,738                               4,722
   Area (um2)             3,143.0                             2,352.8
   Worst path             line_time_q[6] to plan_due_q        next_offset_q[1] to start_ok_q
   Slack (ps)             +2.1                                +2.4
   Unbuffered worst (ps)  -3.8                                -165.6
   =====================  ==================================  ==================================

The last row is the plain timing report before buffering. After the change
its worst path runs from tx_reset_core through the decision to the load
enables of the record queue, with fan-outs of 37 to 84 that the estimate takes
as buffered by repair. It must be watched in the next layout.

4 Known weakness
================

The frame buffer's write queue keeps up with this read pattern with no margin.
At line rate with 65-byte frames its peak write rate equals the read rate,
0.871 a cycle. After a 200-cycle fetch stall the buffer's lead falls from 201
words to 27 and does not recover, and a second stall makes every later frame
late. Two slots per bank (about 1,024 more flip-flops) and a bank_stress run
with two fetch stalls would answer it. Neither is part of this change.

5 Not run
=========

- The layout was not rerun, so gate simulation, equivalence, timing and the
  other layout checks of the new RTL are still to come. The rtl check
  (``--only rtl -j 4``, 544 s) compared the last routed netlist with this RTL
  and failed as it must, every difference coming through the aligner's
  changed registers:

  .. code-block:: text

     fail registers: 1406 of 25822 registers' next states differ from the RTL: u_aligner.a_half_1[0], u_aligner.a_half_1[1], u_aligner.a_half_1[2], u_aligner.a_half_1[3], u_aligner.a_half_1[4] and 1401 more
     note: 1147 registers of the RTL have no partner: u_aligner.start_block_d[0][1], u_aligner.start_block_d[0][0], u_aligner.start_block_d[1][1], u_aligner.start_block_d[1][0], u_aligner.start_block_d[2][1] and 1142 more
- The assertion is not in the netlist, so gate-level runs do not check the
  bound.
- The bench loads LINE_TIME only while ENABLE is 0 (long_gap), as the
  datasheet asks, so the load's wait and hold ran behind idle words and
  never with a frame waiting to start.
- The 11-cycle port figure of datasheet section 5.5 comes from the pipeline's
  cycles. The bench does not check a late frame's start word against it.
