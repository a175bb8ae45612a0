.. ============================================================================
.. store_schedule.rst    Release 1.4: store port schedule, layout K4
.. ============================================================================

=======================================================
Celestine-TRE Run Record: Store Port Schedule (K4, S25)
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
picked again. Like every other fill plan, this one is made only while the
registered ENABLE is 1, so that a first descriptor still in the store when
ENABLE falls counts from the next capture start (Interface Datasheet,
section 5.2). The first form of the mend lacked that term, and a pick in
the cycle in which ENABLE fell could still fill the stream's next slot one
cycle later than any other fill; no test reaches that cycle, and the term
was added by reasoning. Specification section 4.2 gives the port's schedule
as it now is.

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
whole bench (12 runs) passes on the mended RTL in S24 and S25, and
record_depth ends at 15,784 ns of simulated time against its 29,500 ns
deadline.

A variant of the test with 3 to 32 streams, not kept in the tree, listed
every interval that was not two cycles. On release 1.3's RTL each stream
count from 3 to 32 kept one four-cycle interval in every round of the
streams to the last request. On the mended RTL, in both its forms, the
following start-up intervals were left, and none after them.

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

Three forms of the mend were synthesized, and the following table gives
them beside release 1.3.

.. table:: Synthesis of the patched copy

   ==============================================  =======  =========  =====  ==========
   RTL                                             Cells    Scheduler  Store  Estimate
   ==============================================  =======  =========  =====  ==========
   release 1.3 (K3)                                83,236   38,392     9,048  -13 ps
   mend with the head's state through slot_open    77,686   33,898     8,622  +1 ps
   mend with refill_to_head (K4a, K4b)             80,533   35,803     8,982  +8 ps
   mend with refill_to_head and ENABLE (K4)        77,615   33,844     8,523  -2 ps
   ==============================================  =======  =========  =====  ==========

The slot_open form lengthened the path from the scheduler's head flags
through the store's fill plan, so the store got its own signal. The ENABLE
term changes a few gates, and synthesis's timing repair then took another
course on the paths from the store's macro to the scheduler, as it did in
release 1.3 (run record reset_mends, section 4). K4's scan netlist holds
15,196.3 um2 of standard cells, which start at 70.6% of the rows.

5 Layout runs
=============

K4a is the first form's netlist laid out by ``make compact`` with the flow of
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
the routed cells locked. K4b is K4a's netlist with that stage. It added one
buffer on the two pins and routed it with no violation, and took their
distance to within 18.1 ps, the core skew at SS from 48.8 to 45.4 ps and FF
hold from +6.0 to +4.6 ps. K4 is the final netlist with the same flow; its
port registers lie within 12.9 ps of the mean in the closure session, so
the stage added nothing.

.. table:: Layout runs of release 1.4 (final report, SS setup, FF hold)

   ====  =======  ========  ========  =========  ==============  ==========  ========  ===
   Run   Netlist  WNS (ps)  TNS (ps)  Hold (ps)  core skew (ps)  Area (um2)  Overflow  DRC
   ====  =======  ========  ========  =========  ==============  ==========  ========  ===
   K4a   80,533   +5.3      0         +6.0       48.8 / 32.7     17,265.7    1         0
   K4b   80,533   +5.3      0         +4.6       45.4 / 32.7     17,265.8    1         0
   K4    77,615   +22.6     0         +6.0       54.9 / 48.2     16,927.6    1         0
   ====  =======  ========  ========  =========  ==============  ==========  ========  ===

The skew is at SS and FF without derates. K4's core tree spreads wider than
K3's (43.2 ps at SS) and its SRAM clock pins lie only 5.0 ps ahead of the
mean register arrival at SS, against the 18 ps aimed at; why was not
traced, and both stay within the targets. K4a was built twice with the same
final DEF (md5 cc11e62e...), once from a work copy of the patched RTL and
once by ``make compact`` from the committed patches; K4b's final DEF has
md5 sum 77122675... and K4's 404343a7....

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
   SLVT share           pass    10,423 of 98,921 cells, 10.5%
   Hold cells           pass    792.7 of 16,953.6 um2, 4.68%
   Outline              pass    70.6% starting utilization, die 2:1
   Clock trees          pass    core skew 54.9 / 49.9 / 48.2 ps (SS/TT/FF),
                                insertion 347.4 ps; tx skew 32.5 ps, insertion
                                205.0 ps; port registers within 12.3 ps at SS
   Floorplan            pass    71.8% placed, 19 macros, 1,442 pins, 32 chains
   ===================  ======  ===============================================

The outline's starting utilization is derived from the netlist that is laid
out (Specification, section 8.7), so the check passes where it missed on
K3 against the figure of an older netlist. On K4b the same checks passed
with SLVT 13.7%, hold cells 5.23% and port registers within 18.1 ps.

7 Sign-off runs
===============

S24 on K4b and S25 on K4 ran every check but the constraint audit,
``--only`` all checks but clocks, sdc, constrained and exceptions, with
``--record -j 12``, each alone on the machine, S24 at commit e78b16c in 20
minutes and S25 at commit 6eb3079 in 18 minutes. The audit was not run for
this release; its 'tool:' rows in signoff/pending keep the figures of S21 on
K3. Both passed 24 checks. S25 wrote its 13 figures into runs/signoff.csv
and ended:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  slack        42 of 42 items passed, 425 s
   PASS  mutants      2 of 2 items passed, 1065 s
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_release_interval_cycles=2 bench_line_gbps=400
     bench_stall_lead_min_words=171 bench_stall_recovery_cycles=1333
     synth_cells=77596 die_area_um2=44426 power_mw=156.71
     setup_slack_ns=0.025559 hold_slack_ns=0.004525
   SIGNOFF PARTIAL celestine_tre-compact (not signed off): 24 passed; not
     applicable: frozen, antenna, rebuilt, levels, faults, record; not run:
     clocks, sdc, constrained, exceptions

.. table:: Sign-off figures of K4b (S24) and K4 (S25)

   ===========================  ========================  ==========================
   Figure                       K4b (S24)                 K4 (S25)
   ===========================  ========================  ==========================
   Setup at SS, TT, FF (func)   +12.0, +129.9, +190.4 ps  +25.6, +144.3, +199.2 ps
   Worst setup path at SS       fetch_ready to gap        store macro read data to
                                control's input gate      a scheduler head time
   Setup at SS (shift)          +5,190.7 ps               +4,896.3 ps
   Hold at SS, TT, FF           +17.3, +11.8, +2.8 ps     +19.4, +10.2, +4.5 ps
   Worst hold at FF             scan link into            scan link between the
                                frm_ready_q               frame input's skid entries
   Static drop, VDD and VSS     2.77%, 2.70%              2.64%, 2.38%
   Power on the workload        156.9 mW                  156.7 mW
   Bench, workload              2.00 cycles, 400.0 Gb/s   2.00 cycles, 400.0 Gb/s
   Stall lead and recovery      171 words, 1,333 cycles   171 words, 1,333 cycles
   Mutants                      30 of 30, control 20/20   30 of 30, control 20/20
   ===========================  ========================  ==========================

On K4b the worst FF hold was the scan link into frm_ready_q, whose clock
the port clock buffer of section 5 delayed: the flow read it at +4.6 ps and
the sign-off timer at +2.8 ps, about the 2 ps by which the sign-off timer
reads chain links worse than the flow. The closure session repairs hold
only below 0, so the link kept what the buffer left it. K4 has no such
buffer.

The early runs E6 on K4b and E7 on K4, ``signoff run
signoff/celestine_tre_compact.toml --early build/compact/layout/final.def``,
timed the routed layouts with ideal clocks and no parasitics. E7 passed in
4 minutes, as E6 had on K4b:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 220 s
   PASS  exceptions   3 of 3 items passed, 220 s
   PASS  sdc          23 of 23 items passed, 220 s
   figures: timed_endpoints=1.4135e+05 exceptions=33 excepted_endpoints=434
     max_delays_ns=17.021

8 Hand-off
==========

Runs H6 on K4b and H7 on K4 are ``make compact-handoff`` and ``make
compact-handoff-check``. H6's first attempt stopped at the hold report,
whose trace called two repair cells of the intake unknown: their fanout
reaches a full adder whose sum output is open. An open output now adds no
endpoint, like an output on a net without loads (scripts/hold_report.tcl),
and the second attempt read every view back. H7 read every view back in 24
minutes, with the routed netlist equivalent to the patched RTL. The hold
reports time their own extraction of the final DEF. The following table
gives them.

.. table:: Hold reports of K4b (H6) and K4 (H7)

   ==========================  ========================  ========================
   Figure                      K4b (H6)                  K4 (H7)
   ==========================  ========================  ========================
   Hold at SS, TT, FF          +17.23, +11.51, +5.33 ps  +19.77, +10.40, +2.72 ps
   Ends below 0 ps             none                      none
   Hold and delay cells        905.0 um2, 5.23%          792.7 um2, 4.68%
   on scan links               441.7 um2                 405.6 um2
   on SRAM inputs              216.2 um2                 248.9 um2
   on ports                    236.0 um2                 131.6 um2
   ==========================  ========================  ========================

K3 had 732.4 um2 of hold and delay cells, 428.3 on scan links, 136.8 on SRAM
inputs and 159.2 on ports. The worst FF end of H7 is a scan link into a
scheduler head address, which S25 reads at +4.5 ps or more.

9 Not run
=========

The constraint audit was not run on K4, so clocks, sdc, constrained and
exceptions stand in signoff/pending as 'tool:' rows with the figures of S21
on K3, and the early run E7 and the clock tree check on K4 stand in for
them. ``make signoff`` was not run whole: S25 is its sign-off part without
the audit, and the own checks of section 6 its scripts. The start-up
intervals of section 3 with 4 and 8 streams, and stream counts other than
1, 2, 17 and 24, are not in the test, and no test reaches a pick in the
cycle in which ENABLE falls. Why K4's core tree spreads wider than K3's,
why its SRAM clock pins lie only 5.0 ps ahead of the mean at SS, and why the
hold cells on SRAM inputs grew, were not traced; each stays within its
target.

10 Continuous integration
=========================

``.ci/run`` was rehearsed in a clean clone with an empty HOME at commit
e2092f3, which rebuilt K4b with the final DEF md5 sum 77122675..., and at
commit 6eb3079, which rebuilt K4 with 404343a7.... Each passed 21 steps
and failed none, with no listed miss, in 12.6 and 12.8 minutes.
