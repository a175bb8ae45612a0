.. ============================================================================
.. start_rate.rst    Release 1.5: release intervals at a start, layout K5
.. ============================================================================

================================================================
Celestine-TRE Run Record: Release Intervals at a Start (K5, S26)
================================================================

1 Faults
========

Release 1.4 still released a stream at four-cycle intervals at a start fed
at exactly the intake's rate. With one descriptor of stream 0 taken before
ENABLE and the rest fed from cfg_ack of the ENABLE write, the third fetch
request came four core cycles after the second with one stream, one early
interval took four cycles with two streams, and 4, 12 and 52 of the first
129 intervals with 4, 8 and 32 streams. Each followed a pick of a stream
whose next slot was empty while its queue held descriptors. While picks and
intake writes ran back to back, every store cycle was a pick's or a write's,
so the fill of that next slot found no cycle before the stream's pick. A
pick whose stream had an empty queue still spent its cycle on a refill read
that loaded nothing, and the plan left out a stream whose arriving fill
loaded its head, so the free cycle after it went unused.

In the four-state simulator the aligner's read-to-write assertions failed on
every frame word with a latency of x, and every bench run exited 1, because
the check counters check_cycle_q and check_open_q had no reset.

2 Mends
=======

eco/store_schedule.patch now gives the store port's schedule of
Specification section 4.2. A pick whose stream's queue is empty reads no
refill, and its cycle takes the planned fill; the scheduler then takes the
B cycle's store data for the fill's stream, by the register refill_data_q.
A next slot counts as open unless an arriving fill loads it, so the fill
that loads an empty head is followed at once by the plan of the next slot.
With no other candidate, an entry that the intake writes into an empty
queue of a stream with an open slot is planned in its write cycle. The
intake keeps its priority over fills outside pick cycles, and release 1.4's
plan of a refilled head's stream in the B cycle stays.

A first form gated the B cycle's data owner with refill_valid directly.
Synthesis then missed its estimate by 83 ps on the path from refill_valid_q
through the 64-bit base select to the head times, so the gate moved into the
register refill_data_q. The stale rule keeps leaving out the picked stream
in its B cycle, whether its refill reads or not.

eco/aligner_check_reset.patch clears both check counters with the core
reset. They drive no output, and the netlist does not change.

3 Tests
=======

eco/stream_rate_tests.patch extends stream_rate, which record_depth calls
at its end. New cases feed 2, 4, 8 and STREAMS streams with only frame 0
taken before ENABLE. Every interval case is now checked from the first
fetch request whose stream's next descriptor is in the store, counted at
the port as four further takes, since the intake holds four. The take
intervals at the descriptor port are checked in the same cases: after the
first three, which fill the intake in consecutive cycles, every take
follows the last by two cycles. The source now keeps 16 descriptors from
the moment it starts; before, it ran dry for some 27 cycles in the starts
from cfg_req. The following table gives the results in the simulator.

.. table:: stream_rate on release 1.4's RTL and on the mended RTL

   ===================================================  =======  ==================  ===========
   Case (each source start)                             From     Release 1.4 RTL     Mended RTL
   ===================================================  =======  ==================  ===========
   1 stream, cfg_req + 0 and + 1                        0        1 of 130, req. 1    0 of 130
   1 stream, cfg_ack + 0 and + 1, cfg_req + 40, + 41    1        1 of 129, req. 2    0 of 129
   2 streams, cfg_req + 0 and + 1                       0        1 of 130, req. 2    0 of 130
   2 streams, cfg_ack + 0 and + 1, cfg_req + 40, + 41   2        1 of 128, req. 4    0 of 128
   17 streams, cfg_ack + 0                              0        1 of 130, req. 17   0 of 130
   17 streams, cfg_req + 40                             0        28 of 130, req. 2   0 of 130
   24 streams, cfg_ack + 0 and cfg_req + 40             0        1 of 130, req. 24   0 of 130
   2 streams, only frame 0 before ENABLE                1        1 of 129, req. 3    0 of 129
   4 streams, the same                                  1        4 of 129, req. 3    0 of 129
   8 streams, the same                                  1        12 of 129, req. 3   0 of 129
   32 streams, the same                                 1        52 of 129, req. 3   0 of 129
   1 and 2 streams, 601 frames, fetch latency 60        late     0                   0
   ===================================================  =======  ==================  ===========

"From" is the first request checked, and each failure is a four-cycle
interval. On the mended RTL record_depth ends at 16,868.6 ns of simulated
time against its 29,500 ns deadline. The workload gives 2.00 cycles a
release and 400.0 Gb/s, on release 1.4 as on the mended RTL.

The own check ``make bench-four-state`` runs the bench's 12 runs in the
four-state simulator and passes by the exit status alone. Its bad case,
tests/cases/bench_four_state_bad, takes the reset off the check counters
again and fails all 12 runs with "read-to-write latency of x core cycles";
on the mended RTL all 12 pass, in 12 seconds.

A sweep not kept in the tree, with every first descriptor taken before
ENABLE and 8 streams fed from cfg_ack or 40 cycles after cfg_req, showed one
take interval of three cycles, on release 1.4's RTL and on the mended one:
the intake's first store write met a pick, waited one cycle, and the next
take came a cycle later. The average rate stays one take every two cycles;
the test has no such case.

4 Synthesis and layout
======================

The patched copy synthesizes to 76,494 cells (scheduler 32,554, store
8,955), against 77,615 (33,844 and 8,523) for release 1.4, with an estimate 42 ps short of the core clock on
the path from the store macro's read data to the scheduler's head times,
the path that release 1.4's estimate put at -2 ps. K5 is that netlist laid
out by ``make compact`` with release 1.4's flow, in 4.4 minutes on 8
threads. Its scan netlist holds 15,123.3 um2 of standard cells, so the
cells and macros start at 70.4% of the rows (Specification, section 8.7).
The closure session's port clock buffer went in front of frm_ready_q,
skid_count[1] and skid_write_index, which sat 29.6 ps ahead of core_clk's
mean arrival, and took them to within 15.9 ps.

.. table:: Layout runs of releases 1.4 and 1.5 (final report, SS setup, FF hold)

   ====  =======  ========  ========  =========  ==============  ==========  ========  ===
   Run   Netlist  WNS (ps)  TNS (ps)  Hold (ps)  core skew (ps)  Area (um2)  Overflow  DRC
   ====  =======  ========  ========  =========  ==============  ==========  ========  ===
   K4    77,615   +22.6     0         +6.0       54.9 / 48.2     16,927.6    1         0
   K5    76,494   +24.2     0         +2.4       46.9 / 33.2     16,930.8    1         0
   ====  =======  ========  ========  =========  ==============  ==========  ========  ===

The skew is at SS and FF without derates. K5's SRAM clock pins lie 17.4 ps
ahead of the mean register arrival at SS, against 5.0 ps on K4 and the 18
ps aimed at. ``make compact`` was run twice, before and after the outline
figure in flow/compact/config.mk changed, with the same final DEF (md5 sum
f060076c...).

5 Own checks on K5
==================

.. table:: Own checks on K5

   ===================  ======  ===============================================
   Check                Result  Figure
   ===================  ======  ===============================================
   Equivalence          pass    synthesized and routed netlists EQUIVALENT to
                                the patched RTL
   Power-up             pass    1,021 output checks, 514 clock gates
   Four-state bench     pass    12 of 12 runs exit 0
   Scan shift           pass    32 chains, 969 cycles
   SLVT share           pass    12,107 of 97,973 cells, 12.4%
   Hold cells           pass    826.3 of 16,956.8 um2, 4.87%
   Outline              pass    70.4% starting utilization, die 2:1
   Clock trees          pass    core skew 46.9 / 39.4 / 36.5 ps (SS/TT/FF),
                                latest arrival 361.2 ps; tx skew 6.2 ps,
                                latest 211.5 ps; port registers within
                                20.3 ps at SS
   Floorplan            pass    71.7% placed, 19 macros, 1,442 pins, 32 chains
   ===================  ======  ===============================================

6 Sign-off runs
===============

S26 on K5 ran every check but the constraint audit, ``--only`` all checks
but clocks, sdc, constrained and exceptions, with ``--record -j 12``, alone
on the machine, on the content of commit d4727b0, in 21 minutes. It passed
24 checks, wrote its figures into runs/signoff.csv and ended:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 100 s
   PASS  slack        42 of 42 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  gatesim      24 of 24 items passed, 1270 s
   figures: bench_release_interval_cycles=2 bench_line_gbps=400
     bench_stall_lead_min_words=171 bench_stall_recovery_cycles=1333
     synth_cells=76475 die_area_um2=44426 power_mw=156.3
     setup_slack_ns=0.030352 hold_slack_ns=0.001234
   SIGNOFF PARTIAL celestine_tre-compact (not signed off): 24 passed; not
     applicable: frozen, antenna, rebuilt, levels, faults, record; not run:
     clocks, sdc, constrained, exceptions

.. table:: Sign-off figures of K4 (S25) and K5 (S26)

   ===========================  ==========================  ==========================
   Figure                       K4 (S25)                    K5 (S26)
   ===========================  ==========================  ==========================
   Setup at SS, TT, FF (func)   +25.6, +144.3, +199.2 ps    +30.4, +149.6, +196.2 ps
   Setup at SS (shift)          +4,896.3 ps                 +5,031.9 ps
   Hold at SS, TT, FF           +19.4, +10.2, +4.5 ps       +16.7, +12.0, +1.2 ps
   Worst hold at FF             scan link between the       scan link into
                                frame input's skid entries  skid_count[1]
   Static drop, VDD and VSS     2.64%, 2.38%                2.65%, 2.38%
   Power on the workload        156.7 mW                    156.3 mW
   Bench, workload              2.00 cycles, 400.0 Gb/s     2.00 cycles, 400.0 Gb/s
   Stall lead and recovery      171 words, 1,333 cycles     171 words, 1,333 cycles
   Mutants                      30 of 30, control 20/20     30 of 30, control 20/20
   ===========================  ==========================  ==========================

K5's worst setup path at SS is the frame input port frm_data[467] into a
skid entry. Its worst FF hold is the scan link into skid_count[1], one of
the three registers behind the port clock buffer: the flow read +2.4 ps and
the sign-off timer +1.2 ps. The closure session repairs hold only below 0,
so the link keeps what the buffer left it, as on K4b.

The early run E8, ``signoff run signoff/celestine_tre_compact.toml --early
build/compact/layout/final.def``, timed K5 with ideal clocks and no
parasitics in 5 minutes:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 285 s
   PASS  exceptions   3 of 3 items passed, 286 s
   PASS  sdc          23 of 23 items passed, 286 s
   figures: timed_endpoints=1.4151e+05 exceptions=33 excepted_endpoints=434
     max_delays_ns=17.021

7 Hand-off
==========

Run H8 on K5 is ``make compact-handoff`` and ``make compact-handoff-check``.
It read every view back in 29 minutes, with the routed netlist equivalent to
the patched RTL. The hold reports time their own extraction of the final
DEF. The following table gives them beside H7 on K4.

.. table:: Hold reports of K4 (H7) and K5 (H8)

   ==========================  ========================  ========================
   Figure                      K4 (H7)                   K5 (H8)
   ==========================  ========================  ========================
   Hold at SS, TT, FF          +19.77, +10.40, +2.72 ps  +17.04, +10.97, +3.90 ps
   Ends below 0 ps             none                      none
   Hold and delay cells        792.7 um2, 4.68%          826.3 um2, 4.87%
   on scan links               405.6 um2                 468.5 um2
   on SRAM inputs              248.9 um2                 190.2 um2
   on ports                    131.6 um2                 161.6 um2
   ==========================  ========================  ========================

The worst FF end of H8 is the scan link into skid_count[1], which S26 reads
at +1.2 ps. With the SRAM clock pins back near the aimed 18 ps advance, the
hold cells on SRAM inputs fell by 58.7 um2, and those on scan links and
ports rose.

8 Not run
=========

The constraint audit was not run on K5, so clocks, sdc, constrained and
exceptions stand in signoff/pending as 'tool:' rows with the figures of S21
on K3, and the early run E8 and the clock tree check on K5 stand in for
them. ``make signoff`` was not run whole: S26 is its sign-off part without
the audit, and the own checks of section 5 its scripts. No test reaches a
pick in the cycle in which ENABLE falls, nor a pick cycle whose stream's
queue is empty while an intake write waits and a fill is planned; the
store's address select for that cycle was written by reasoning. The
three-cycle take interval of section 3 is not in the test.

9 Continuous integration
========================

``.ci/run`` was rehearsed in a clean clone with an empty HOME at commit
0fca526. It passed 23 steps and failed none, with no listed miss, in 14.1
minutes, among them the four-state bench and its bad case, and rebuilt K5
with the final DEF md5 sum f060076c....
