.. ============================================================================
.. bench_latency.rst    Read-to-write latency check and stopped tx_clk
.. ============================================================================

=====================================================================
Celestine-TRE Run Record: Read-to-Write Latency and Stopped tx_clk
=====================================================================

1 Runs
======

The bench gained two checks. A checker bound into the aligner times every
frame word from its frame buffer read request to the line FIFO write, against
the bound of 7 core cycles in the Celestine-TRE Specification, section 4.6.
The tx_reset run gained a phase in which tx_clk stops for about 1 us in
mid-traffic, checked against the new section 4.1 of the Celestine-TRE
Interface Datasheet. The bench still has twelve runs.

Both were run with ``signoff run signoff/celestine_tre.toml --only
lock,design,bench -j 4``. The other results below come from the same bench
built by hand in Verilator, against temporary copies of the bench or the RTL
outside the repository, as each section says. None of these copies was
committed.

2 Latency check
===============

The checker is bound to tre_aligner and connected to its ports only: the
frame buffer read request (read_valid, read_address), the line FIFO write
(line_valid and the word), the record port, frame_started and the two
resets. Reads are issued in buffer order and frames go to the line in the
same order, so the checker pairs each read with the frame words that it
decodes from the written line words. The record lengths, taken in start
order, mark the last byte of each frame word. The latency is the number of
core edges from the edge that takes the request to the write that carries
the word's last byte. A tx reset flush or a core reset drops the words read
and not yet written. They are counted apart and not timed, and a word read
again after the flush is timed from its new request. At the end of every run
the bench prints the maximum and the word that reached it.

The smallest latency seen is 6 core cycles, which is the aligner's path with
no wait (request, capture, launch, three pipeline stages, write). Every run
fails on the current RTL. The following table gives the figures of each run.

.. table:: Read-to-write latency on the current RTL

   ============  ======  ==========  ========  =======  ===============================================
   Run           Words   Max (cyc)   Over 7    Dropped  Word at the maximum
   ============  ======  ==========  ========  =======  ===============================================
   smoke         183     648         183       0        word 0 of frame 2 (128 bytes)
   workload      2,016   870         2,016     0        word 0 of frame 4 (64 bytes)
   one_stream    20,001  791         20,001    0        word 0 of frame 10,001 (64 bytes)
   long_gap      1,484   429         1,484     0        word 0 of frame 4 (64 bytes)
   bank_stress   11,154  428         4,266     0        word 0 of frame 1 (65 bytes)
   late_frame    80      428         74        0        word 0 of frame 1 (64 bytes)
   fetch_toggle  4,324   430         4,298     0        word 0 of frame 2 (64 bytes)
   core_reset    1,441   337         1,441     6        word 1 of frame 1 (1,024 bytes)
   tx_reset      3,673   1,361       3,548     7        word 3 of frame 102 (1,518 bytes)
   cfg_reset     400     761         400       0        word 1 of frame 1 (128 bytes)
   record_depth  3,000   166         3,000     0        word 0 of frame 4 (64 bytes)
   random        6,639   595         6,624     0        word 0 of frame 70 (2,776 bytes)
   ============  ======  ==========  ========  =======  ===============================================

Frames are counted from 1 in the order their starts are written in the run.
In each run the first word over the bound is word 0 of the first frame, for
example in workload:

.. code-block:: text

   BENCH FAIL read-to-write latency of 869 core cycles, above 7: word 0 of line frame 1 (64 bytes), buffer word 0 (core cycle 2007, 1487.0 ns)
   read-to-write latency max 870 core cycles over 2016 words, 2016 over 7, 0 dropped by a flush or reset, 0 read and not written
   read-to-write latency max at word 0 of line frame 4 (64 bytes), buffer word 3

The aligner reads a word into its four-word prefetch buffer as soon as the
word is in the frame buffer and the prefetch has room, whatever the FIFO
credit and whether its frame is due. The first frames of a run then wait in
the prefetch for their planned blocks, which gives the maxima of several
hundred cycles. The bound fails in steady traffic too. A copy of the bench
that also counted each latency gave the spread in the following table.

.. table:: Spread of the latency in core cycles

   ============  ===============================================  ==========
   Run           Words by latency                                 40 or more
   ============  ===============================================  ==========
   bank_stress   6: 1,569, 7: 5,319, 8: 3,602, 9: 660             4
   workload      12: 1,115, 13: 647, 14: 226, 15: 24              4
   one_stream    12: 11,059, 13: 6,437, 14: 2,257, 15: 239        9
   tx_reset      7 to 15: 3,660 (9 to 11: 3,408)                  13
   ============  ===============================================  ==========

At line rate with 64-byte frames every word waits behind a full prefetch, 12
to 15 cycles. During the tx_clk stop of section 3 the words in the prefetch
wait for the whole stop, 1,361 cycles. The fix belongs to the aligner, which
must issue a read only for a word that a line word launched with a credit
takes within the bound. The bound was not changed and no word is exempt.

3 Stopped tx_clk
================

The datasheet now states that with tx_rst_n high a stopped tx_clk fills the
line FIFO and stops the line time with the line, so no word is lost or
changed and no frame starts late. Planned blocks are compared with the line
time, which counts words written, so no planned block passes during a stop.
FRAMES_LATE therefore gains nothing from it. The rule checked is that no
frame of the phase starts late and FRAMES_LATE equals the late starts that
the line monitor counts over the run.

After its tx reset, tx_reset clears and sets ENABLE and sends 240 frames of
one stream recorded back to back (length plus 20 bytes), with lengths 64,
1,518, 300, 65, 777, 128, 1,024 and 90 in turn. After 80 starts tx_clk stops
low for 781 periods and resumes on its own grid. The phase checks the
following:

- Two reads of the line time during the stop return the same value, and the
  line time runs again after it.
- All 240 frames reach the line whole, in the order sent, and none late.
- The counters match the 252 frames of the run, with FRAMES_LATE equal to
  the monitor's count and one frame dropped by the tx reset.
- The line rate over the phase is at least 399 Gb/s with the stopped time
  taken out of the span.

The line rate is the only existing check that a stop makes false, and it is
suspended over the stop alone. The monitor's gap checks count line bytes,
which do not move during the stop. On the current RTL the phase passes, with
the latency check set aside:

.. code-block:: text

   tx_reset: tx_clk stopped for 999.7 ns from 6882.2 ns, line time 334592 and 334592 during the stop, 338560 after it
   tx_reset: 240 frames across the tx_clk stop, 400.0 Gb/s outside it, 0 late

A copy that kept the stopped time in the span read 284.9 Gb/s and failed the
rate check, as the earlier bank_stress trial did.

4 Line FIFO write enable fault
==============================

Mutant 12 of the Run Record: Mutant Survivors, section 5, was left
uncaught. It holds the aligner's line_valid register at 1 at the write
enable of line FIFO macro 4, which then writes in every core cycle. The
fault was built into a copy of the RTL by tying that write enable to 1. With
the latency bound set aside in a copy of the bench, eleven runs passed and
tx_reset failed 32 ns after tx_clk resumed:

.. code-block:: text

   BENCH FAIL frame 010000179780 byte 88 is fb, expected e7 (core cycle 10684, 7913.9 ns)

While the clock was stopped, the write side saw the FIFO full, and the write
address was that of the oldest unread word. Macro 4 (line bytes 32 to 39)
overwrote it with the last line word, whose byte there was a start
character. The committed bench on the same copy reports the same line after
its latency failure. The same copy of the bench passes all twelve runs on
the RTL without the fault. With line_valid stuck at 1 at every load, the
write pointer also moves in every cycle and every run fails within the first
frames, for example at 1,478.1 ns in tx_reset.

5 Sign-off results
==================

The following table gives the partial sign-off run on the committed files,
and a run on a copy of them in which the latency bound was set aside.

.. table:: Partial sign-off runs

   ======  =========================================  =========================================
   Check   Committed bench                            Latency bound set aside
   ======  =========================================  =========================================
   lock    pass                                       not run
   design  13 of 14, bench/inside fails               13 of 14, bench/inside fails
   bench   0 of 12 runs, each only on the latency     18 of 18, 8.5 s of simulation
   ======  =========================================  =========================================

The design check counts the bind into tre_aligner as the bench reaching
inside the design:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/tre_latency_check.sv:191 bind tre_aligner

This failure stays after the aligner meets the bound, for as long as the
bound is checked by a bind. With no passing run, the command did not judge
the clocks and resets of the committed bench, and it judged them as passing
on the copy.

6 Not run
=========

- Gate simulation was not run. A netlist run flattens the design, so the
  checker has no tre_aligner to bind to and the bench prints that the
  latency was not measured. tx_reset, built by hand on the flattened
  synthesized netlist, passed from all ones and three random starts and
  printed that line. Gate-level runs therefore never check the bound.
- The mutant and coverage checks were not run. While the latency check
  fails, every mutant run fails as well.
- The bound has not been seen to pass on an aligner that meets it.
- The stop phase ran at the bench's core_clk period, with one stop and one
  seed.

7 Later change
==============

The checker was taken out of the bench again, since the design check refuses
the bind. The bound is now asserted inside the aligner, where the same
check failed on the frozen aligner in every run and passes on the changed
one, with 5 or 6 cycles to the first byte (run record aligner_read_path).
The stopped tx_clk phase stays in the tx_reset run.
