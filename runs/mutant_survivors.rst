.. ============================================================================
.. mutant_survivors.rst    Tests for the surviving mutants
.. ============================================================================

==========================================
Celestine-TRE Run Record: Mutant Survivors
==========================================

1 Runs
======

The mutant check draws 30 mutants over all modules and 20 more in control
logic. On the bench before this change it caught 27 of 30 and 19 of 20, and
the same four mutants survived in two runs. Each survivor was traced to the
behaviour at the ports that it changes, and the bench was given traffic or a
check that shows it. Each new check was run alone on its mutant, with the
bench rebuilt against the mutated RTL of the check, and failed as quoted
below. The check was then run again with ``--only coverage,mutants -j 4``,
which drew the same mutants. The following table gives the results.

.. table:: Mutant check before and after

   ==========================  ==========  ==========
   Figure                      Before      After
   ==========================  ==========  ==========
   All modules, caught         27 of 30    29 of 30
   Control logic, caught       19 of 20    20 of 20
   Line coverage               100 %       100 %
   Branch coverage             99.6 %      99.6 %
   Check time                  357 s       350 s
   ==========================  ==========  ==========

The twelve runs take about 11 s together in Verilator on the RTL. The
following table lists the survivors and what now catches them.

.. table:: Survivors of the earlier runs

   ======  ===========================================================  ===============
   Number  Change                                                       Caught by
   ======  ===========================================================  ===============
   20      u_scheduler.subject_q[29] stuck at 1 in the order matrix     test=workload
   22      u_scheduler.data_owner[21] stuck at 1, bit 58 of base_time   test=long_gap
   108     u_store.gen_find[2].found[28] stuck at 0 in the free search  test=fetch_toggle
   12      u_aligner.line_valid_q stuck at 1 at wen_in of line FIFO     not caught
           macro 4
   ======  ===========================================================  ===============

2 Order matrix
==============

With mutant 20 the order bit of every pair (a, 29) with a below 29 is
rewritten whenever a third stream's row and column are written. It shows only
when stream 29 and a lower stream are eligible at the same pick. The old
workload case used 8 streams, and the other runs release each frame as its
time enters the window, so a pick rarely had more than one stream to choose
from. The workload case now spreads its 2,016 minimum-gap frames over all 32
streams. Its window opens on a full store, so every pick is made among 32
waiting streams while the others are updated in between.

.. code-block:: text

   BENCH FAIL fetch request for address 000000000000, which no accepted descriptor holds (core cycle 1183, 876.7 ns)

The workload's figures are unchanged: a release every 2.00 core cycles and
400.0 Gb/s on the line.

3 Fill base
===========

Mutant 22 ORs bit 58 of stream 21's head time, integer bit 42, into the base of
every fill. No run had a line time near 2^42 byte-times. A fifth phase of
long_gap loads the line time 115,536 byte-times below 2^42, so every stream
is moved by the stale rule, and then sends stream 0 at line rate below 2^42
while streams 1 to 31 wait with first descriptors above it. The bench
checks from the two line time reads around ENABLE that the capture start
places the streams on both sides of 2^42. A fill of stream 0 that takes a
bit of another stream's time moves it past the waiting streams.

.. code-block:: text

   BENCH FAIL fetch request 0100013a7940 (stream 1), expected 010001428140 (stream 0) next (core cycle 19546, 14478.9 ns)

4 Store search
==============

Mutant 108 hides entries 224 to 231 from the free search while entries 232 to
239 are all held, so the store takes fewer descriptors than it has room for.
A full fill from reset does not show it, because entries 224 to 231 are then
taken before 232 to 239. fetch_toggle now begins with three streams in an
order that places stream 1 in entries 224 to 231 when entries are handed out
lowest first. ENABLE then moves two descriptors of each stream into its
slots, and the bench holds the count exactly: 256 in the store, 6 in the slots
and 4 in the intake, with STORE_FREE at 0.

.. code-block:: text

   BENCH FAIL STORE_FREE with three streams backlogged (003c) reads 00000002, expected 00000000 (core cycle 1247, 923.6 ns)
     also: three streams: 264 descriptors taken with ENABLE at 1, expected 256 in the store, 6 in the stream slots and 4 in the intake

The store is now filled three times with ENABLE at 0, the last time after
every entry has been used and freed. Each time the port takes exactly 260
descriptors before desc_ready stays 0, and STORE_FREE reads 0. The four
beyond the store's 256 are held in the intake's skid buffer and gap pipeline.
The Celestine-TRE Interface Datasheet, section 8, gives the store's 256 but
not these four, and the bench holds them as INTAKE_HELD. The datasheet
should state them.

5 Line FIFO write enable
========================

Mutant 12 writes line FIFO macro 4 at the write address in every core cycle
without a line word. No test was added, because within the datasheet the
mutant changes no output. The entry at the write address is read only after
the write pointer has moved past it, and the real write overwrites it
first. The only other case is a FIFO that the write side sees as full, where
the write address is that of the oldest unread word. The read side takes one
word in every tx_clk cycle, and the synchronized read pointer moves within
every three core cycles. A word is written at least two core cycles after the
credit that launched it, in the aligner's pipeline, so the write side does
not see all 64 entries held while the read side runs.

A bench copy that stopped tx_clk once for 40 ns in bank_stress showed the
fault. Without the mutant only the line rate check failed, at 398.4 Gb/s,
and with it the line carried a corrupt frame byte from macro 4:

.. code-block:: text

   BENCH FAIL frame 010000d1d100 byte 40 is da, expected 6b (core cycle 4109, 3043.8 ns)

tx_clk is a free-running reference in the datasheet, which says nothing of
the line port while it stops, so that copy was not kept. The mutant stays a
survivor within the bars.

The Interface Datasheet now states what the block does while tx_clk stops
with tx_rst_n high (section 4.1), and the tx_reset run stops tx_clk for
about 1 us in mid-traffic. A copy of the RTL with the write enable of macro 4
held at 1 fails that run 32 ns after the clock resumes (run record
bench_latency). After the aligner's change of its read path, the mutant draw
of that RTL had no survivor: 30 of 30 and 20 of 20 were caught (run record
aligner_read_path).

6 Other datasheet changes
=========================

The bench follows these recent datasheet changes:

- ENABLE is 0 after a core reset, so the descriptor held across the reset
  stays in the store, and STORE_FREE must read exactly 255. It was accepted at
  255 or 256 before.
- A tx reset may step the line time back by at most 256 byte-times. tx_reset
  reads the line time just before the reset and checks the first reading
  during the reset against it. With the bound changed to 5,000 above the
  earlier reading, the check failed as expected.
- The deficit example of section 5.5 (0, 0, 4, 0 and 4) is checked by the
  model self-test, which passes, and the smoke case regenerates unchanged.

7 Not run
=========

The new phases were run at the core_clk period of the bench only. The tx_clk
stop copy of section 5 was run on bank_stress alone, with one stop.
