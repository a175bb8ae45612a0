.. ============================================================================
.. store_schedule.rst    Release 1.4: store port schedule, layout K4
.. ============================================================================

=======================================================
Celestine-TRE Run Record: Store Port Schedule (K4, S24)
=======================================================

1 Fault
=======

Release 1.3 released a stream that is fed while it plays once every four
core cycles instead of two. A stream picked with an empty next slot has its
refill loaded into the head, and the picks then wait two cycles for its row
and column update. With picks back to back every cycle of the store port is
a pick or a refill, the intake's write took the update's free cycle, and the
fill plan made in the B cycle left the refilled stream out, because its queue
head moved at that edge. The next slot stayed empty, so the stream paid the
update again at every pick. With one stream every interval was four cycles,
with two streams every other one, and with more streams one pick in each
round of the streams. In a capture started just in time, 498 of 601 frames
of one stream started after their planned blocks.

2 Mend
======

eco/store_schedule.patch plans the refilled stream's fill in its B cycle,
ahead of every other stream, from its queue as it stands after the refill:
the link of the popped entry, or the entry pushed in the same cycle when
the queue held only the popped one. The scheduler tells the store whether
the refill loads the head (refill_to_head). The intake keeps its priority,
and it leaves the first update cycle free after its write in the B cycle,
so the fill is read there and the next slot is full when the stream is
picked again. Specification section 4.2 gives the port's schedule as it now
is.

3 Test
======

eco/stream_rate_tests.patch adds the task stream_rate, which record_depth
calls at its end, since the bench list is at the sign-off command's limit of
12 runs. Every case starts with a core reset and one first descriptor of each
stream taken while ENABLE is 0. The source then keeps desc_valid high with
64-byte frames recorded 84 byte-times apart, frame k on stream k mod N. The
interval cases take the first 131 requests, before the limit of released
frames can hold one back. The following table gives the results on
release 1.3's RTL and on the mended RTL, both in the simulator on 4 threads.

.. table:: stream_rate before and after the mend

   ==========================================  ==============  ===================  ===========
   Case                                        Checked         Release 1.3 RTL      Mended RTL
   ==========================================  ==============  ===================  ===========
   1 stream, 6 source starts                   requests 24     107 of 107           0 of 107
                                               to 130          intervals at 4       in each
   2 streams, 6 source starts                  requests 24     53 or 54 of 107      0 of 107
                                               to 130          at 4                 in each
   17 streams, from cfg_ack and cfg_req + 40   requests 72     3 of 59 (85, 102,    0 of 59
                                               to 130          119)
   24 streams, from cfg_ack and cfg_req + 40   requests 100    1 of 31 (120)        0 of 31
                                               to 130
   1 stream, 601 frames, START_DELAY 10,000,   late frames,    498 late,            0, 0
   fetch latency 60                            FRAMES_LATE     FRAMES_LATE 498
   2 streams, the same                         late frames,    361 late,            0, 0
                                               FRAMES_LATE     FRAMES_LATE 361
   ==========================================  ==============  ===================  ===========

The six starts of the one- and two-stream cases are cfg_req's rise, before
ENABLE applies, cfg_ack's rise and 40 cycles after cfg_req, each in two
adjacent cycles for both phases of the intake's two-cycle take. The bound
of the many-stream cases, 4N + 4 requests, is derived in the patch. The
whole bench (12 runs) passes on the mended RTL in S24, and record_depth
ends at 15,784 ns of simulated time against its 29,500 ns deadline.

A variant of the test with 3 to 32 streams, not kept in the tree, listed
every interval that was not two cycles. On release 1.3's RTL each stream
count from 3 to 32 kept one four-cycle interval in every round of the
streams to the last request. On the mended RTL the following start-up
intervals were left, and none after them.

.. table:: Last four-cycle interval on the mended RTL

   =======  =============================  ===========================
   Streams  Source from cfg_req or cfg_ack  Source from cfg_req + 40
   =======  =============================  ===========================
   4        request 25                     request 11
   8        request 24                     request 27
   16, 17   request N                      request 41, 43
   24, 28   request N                      request N
   =======  =============================  ===========================

These intervals come while each stream builds its backlog of three
descriptors, one descriptor for every two cycles lost, because the source
runs at exactly the intake's rate.

4 Synthesis
===========

The mended copy synthesizes to 80,533 cells, 2,703 fewer than release 1.3's
83,236, with 35,803 in the scheduler (38,392) and 8,982 in the store
(9,048). Synthesis's estimate meets the clock with 8 ps to spare, where
release 1.3's missed it by 13 ps. A first form of the mend, which gave the
store the head's state through slot_open, lengthened the path from the
scheduler's head flags through the store's fill plan and met by 1 ps
(77,686 cells). The separate refill_to_head signal keeps that path as it
was. The scan
netlist's standard cells take 15,504.5 um2.

5 Layout runs
=============

K4a is the mended netlist laid out by ``make compact`` with the flow of
release 1.3. The clock tree check failed it at SS: two port registers of the
frame input, frm_ready_q and skid_write_index, sat on a leaf of three sinks
32.4 ps ahead of core_clk's mean register arrival, past the check's 30 ps.

.. code-block:: text

   SS     port_distance  core_clk    1423      32.4      30.0  FAIL   u_frame_buffer/frm_ready_q$_SDFF_PP0_
   FAIL  u_frame_buffer/frm_ready_q$_SDFF_PP0_ (core_clk, input and output) -32.4 ps from the mean arrival 336.7, above 30 at SS

The next registers on port paths were 18.1 ps early, so one leaf was at
fault. flow/port_clock.tcl now runs in the closure session: a port register
more than 25 ps ahead of its clock's mean at SS, with the late derate, gets
a BUFx2 in front of its clock pin, one for each leaf, placed and routed with
the routed cells locked. On K4a's routed database it added one buffer on
the two pins and routed it with no violation. K4 is ``make compact`` with
that stage, from the floorplan on, since the flow's settings file changed.

.. table:: Layout runs of release 1.4 (final report, SS setup, FF hold)

   ====  =======  ========  ========  =========  ==============  ==========  ========  ===
   Run   Netlist  WNS (ps)  TNS (ps)  Hold (ps)  core skew (ps)  Area (um2)  Overflow  DRC
   ====  =======  ========  ========  =========  ==============  ==========  ========  ===
   K4a   80,533   +5.3      0         +6.0       48.8 / 32.7     17,265.7    1         0
   K4    80,533   +5.3      0         +4.6       45.4 / 32.7     17,265.8    1         0
   ====  =======  ========  ========  =========  ==============  ==========  ========  ===

The skew is at SS and FF without derates. The buffer took the port
registers' worst distance to 18.1 ps at SS and the core skew at SS from 48.8
to 45.4 ps, and FF hold from +6.0 to +4.6 ps. Hold and delay cells grew to
905.0 um2 (5.23%), against 732.4 um2 on K3, on ports and SRAM inputs
(section 8); why was not traced. K4a was built twice with the same final
DEF (md5 cc11e62e...), once from a work copy of the patched RTL and once by
``make compact`` from the committed patches. K4's final DEF has md5 sum 77122675....

6 Own checks on K4
==================

.. table:: Own checks on K4

   ===================  ======  ===============================================
   Check                Result  Figure
   ===================  ======  ===============================================
   Equivalence          pass    synthesized and routed netlists EQUIVALENT to
                                the patched RTL
   Power-up             pass    1,021 output checks, 514 clock gates
   Scan shift           pass    32 chains, 968 cycles
   SLVT share           pass    14,031 of 102,546 cells, 13.7%
   Hold cells           pass    905.0 of 17,291.7 um2, 5.23%
   Outline              pass    71.3% starting utilization, die 2:1
   Clock trees          pass    core skew 45.4 / 31.8 / 32.7 ps (SS/TT/FF),
                                insertion 353.2 ps; tx skew 36.8 ps, insertion
                                234.5 ps; port registers within 18.1 ps at SS
   Floorplan            pass    72.6% placed, 19 macros, 1,442 pins, 32 chains
   ===================  ======  ===============================================

The outline's starting utilization is now derived from the netlist that is
laid out (Specification, section 8.7), so the check passes where it missed
on K3 against the figure of an older netlist.

7 Sign-off runs
===============

S24 ran every check but the constraint audit, ``--only`` all checks but
clocks, sdc, constrained and exceptions, with ``--record -j 12``, on K4 at
commit e78b16c, alone on the machine, in 20 minutes. The audit was not run
for this release; its 'tool:' rows in signoff/pending keep the figures of
S21 on K3. S24 wrote 13 figures into runs/signoff.csv and ended:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 123 s
   PASS  slack        42 of 42 items passed, 588 s
   PASS  mutants      2 of 2 items passed, 1093 s
   PASS  ir           2 of 2 items passed, 1184 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_release_interval_cycles=2 bench_line_gbps=400
     bench_stall_lead_min_words=171 bench_stall_recovery_cycles=1333
     synth_cells=80514 die_area_um2=44426 power_mw=156.88
     setup_slack_ns=0.012047 hold_slack_ns=0.002805
   SIGNOFF PARTIAL celestine_tre-compact (not signed off): 24 passed; not
     applicable: frozen, antenna, rebuilt, levels, faults, record; not run:
     clocks, sdc, constrained, exceptions

.. table:: Sign-off figures of K4 (S24)

   ===========================  ==================================================
   Figure                       Value
   ===========================  ==================================================
   Setup at SS, TT, FF (func)   +12.0, +129.9, +190.4 ps; worst path fetch_ready
                                to u_gap_control/u_input_gate/u_cell/ENA
   Setup at SS (shift)          +5,190.7 ps, scan_en to a clock gate's SE
   Hold at SS, TT, FF           +17.3, +11.8, +2.8 ps in both modes; at FF the
                                scan link gen_skid[1].entry_q[2] to frm_ready_q
   Static drop                  2.77% on VDD (19.4 mV), 2.70% on VSS (18.9 mV)
   Power on the workload        156.9 mW
   Bench                        2.00 cycles a release and 400.0 Gb/s on the
                                workload, lowest lead 171 words, recovery in
                                1,333 cycles; record_depth with stream_rate
                                passed
   Mutants                      30 of 30 caught, control 20 of 20
   ===========================  ==================================================

The worst FF hold is the scan link into frm_ready_q, whose clock the port
clock buffer of section 5 delayed. The flow read it at +4.6 ps and the
sign-off timer at +2.8 ps, about the 2 ps by which the sign-off timer reads
chain links worse than the flow. The earlier repairs hold 6 ps of margin
for that, but the closure session repairs hold only below 0, so the link
kept the +4.6 ps that the buffer left it.

The early run E6, ``signoff run signoff/celestine_tre_compact.toml --early
build/compact/layout/final.def``, timed K4's routed layout with ideal
clocks and no parasitics, and passed in 5 minutes:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 291 s
   PASS  exceptions   3 of 3 items passed, 291 s
   PASS  sdc          23 of 23 items passed, 292 s
   figures: timed_endpoints=1.4135e+05 exceptions=33 excepted_endpoints=434
     max_delays_ns=17.021

8 Hand-off
==========

Run H6 is ``make compact-handoff`` and ``make compact-handoff-check`` on K4.
Its first attempt stopped at the hold report, whose trace called two repair
cells of the intake unknown: their fanout reaches a full adder whose sum
output is open. An open output now adds no endpoint, like an output on a
net without loads (scripts/hold_report.tcl), and the second attempt read
every view back in 30 minutes, with the routed netlist equivalent to the
patched RTL. The hold reports give +17.23, +11.51 and +5.33 ps at SS, TT and
FF in both modes, with no end below 0 ps. They time their own extraction of
the final DEF, which reads every end at FF at +5.33 ps or more, where S24
read the scan link into frm_ready_q at +2.8 ps. Hold and delay cells take
905.0 of 17,291.7 um2 (5.23%): 441.7 um2 on scan links, 236.0 on ports and
216.2 on SRAM inputs, against 428.3, 159.2 and 136.8 um2 on K3.

9 Not run
=========

The constraint audit was not run on K4, so clocks, sdc, constrained and
exceptions stand in signoff/pending as 'tool:' rows with the figures of S21
on K3, and the early run E6 and the clock tree check on K4 stand in for
them. ``make signoff`` was not run whole: S24 is its sign-off part without
the audit, and the own checks of section 6 its scripts. The start-up
intervals of section 3 with 4 and 8 streams, and stream counts other than
1, 2, 17 and 24, are not in the test. Why K4 needs more hold cells on its
ports and SRAM inputs than K3, and why the read clocks of three line FIFO
macros arrive about 32 ps ahead of the tx registers' mean where K3 had
9.4 ps of tx skew, were not traced; both stay within their limits.

10 Continuous integration
=========================

``.ci/run`` was rehearsed in a clean clone with an empty HOME at commit
e2092f3. It passed 21 steps and failed none, with no listed miss, in 12.6
minutes, and rebuilt K4 with the final DEF md5 sum 77122675....
