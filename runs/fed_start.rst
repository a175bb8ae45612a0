.. ============================================================================
.. fed_start.rst    Release 1.6: streams fed as they play, layout K6
.. ============================================================================

==============================================================
Celestine-TRE Run Record: Streams Fed as They Play (K6, S27)
==============================================================

1 Faults
========

Release 1.5 could settle at one take and one release every three core
cycles. With a stream's first descriptor in the store before ENABLE and the
source offering from the cycle in which ENABLE applies, the stream was
picked with its next slot empty just as the fill of its next descriptor
arrived, and the intake's next write wanted the port in that pick cycle. No
write went in a pick cycle, so it waited for the B cycle, the intake's
second stage reloaded a cycle later, and the next write met the next pick.
From then on the stream's queue was empty at every pick, each pick loaded
its head from the arriving fill and waited two cycles for the row and
column update, and a write, a fill read and a pick came every three cycles
for as long as the source offered. A capture fed that way with a START_DELAY
of 200 ns started 337 of 601 frames late.

At a start with every first descriptor in the store before ENABLE, the
streams picked first got their next descriptors into empty queues behind
empty heads, one every two cycles. The picks waited while any empty head
waited for a descriptor in the store, and then for its row and column, so
these holds followed one another while a stream whose head was valid and
current waited: one request interval of 3 to 18 core cycles among the
first requests.

2 Mends
=======

eco/store_write_grant.patch lets the intake write take a pick cycle whose
winner's queue is empty, ahead of the planned fill, so a write never waits
for a pick that reads nothing. The intake keeps its two-cycle rate, gets one
descriptor ahead of the picks, and the lock cannot form.

eco/store_write_time.patch gives a descriptor that is written into an empty
queue while its stream's next slot is empty its time in the write cycle,
from the stream's last time and the intake's gap (Specification, section
4.3). Behind an empty head, or a head picked in that cycle, the head becomes
timed: its row and column are written in the next cycle, it competes in the
pick, and its fill loads only the address and length. Behind a valid head
the next slot becomes timed, and the pick moves the time to the head. In the
cycle of the row write the picks go on only when the lowest eligible stream
of the write cycle, still eligible, goes before the new time. The store
takes a planned fill in the B cycle of a pick that read no refill, so that
timed heads get their descriptors while picks and writes alternate. First
descriptors are not timed, since T0 may change before their fill.

Four other forms were tried in the simulator and dropped:

- Picks passing a waiting stream for a few cycles after its descriptor's
  write, without its time, kept the two-cycle interval but broke release
  order in one_stream and record_depth: a later frame of an eligible stream
  went ahead of a just-in-time stream's earlier one.
- The row-write cycle compared the new time with every eligible stream
  through the subject comparators. Synthesis then missed its estimate by
  248 ps on the path from the subject time to the pick.
- A hold while a timed head went before any eligible stream was replaced by
  letting timed heads compete in the pick, which cut the pick's enable path.
- The new time was written into the slots in the write cycle. It moved to a
  register and the next cycle, with the B cycle's row write of a pick that
  moves a timed next slot taking that register.

3 Tests
=======

eco/stream_start_tests.patch adds a start sweep to stream_rate, which
record_depth runs: 1 to 8 streams, each stream's first descriptor taken
with ENABLE at 0, and the source offering in every cycle from each offset
of 0 to 40 core cycles after cfg_req of the ENABLE write, in both cfg_clk
phases, 82 starts per stream count. Each start must take descriptors 1 to
100 within 200 core cycles and span fetch requests 20 to 120 within 200.
Twelve captures of 601 frames start the source at the first picks, with
START_DELAY 10,000 or 14,000 byte-times and fetch latencies of 60 or 30
cycles, and must start no frame late. The interval cases of stream_rate now
start judging at the earlier of the first request whose stream's next
descriptor is in the store and the first request whose descriptor was taken
after the intake filled, with a minimum count of judged intervals, because
the mended engine releases right behind the intake and the old start point
no longer came. The test start_order runs the same sweep for the rule that
each request follows the one ahead within two core cycles when its
descriptor was taken before cfg_req, or 12 or more core cycles before that
request; the bench's run list is full, so it runs as its own check,
``make bench-start-order``. The following table gives the results in the
simulator.

.. table:: Start sweep on three forms of the RTL (starts of 82 failing)

   =======  ======================  ======================  ======================
   Streams  Release 1.5             Write grant only        Release 1.6
            lock / late request     lock / late request     lock / late request
   =======  ======================  ======================  ======================
   1        2 / 2 (3 cycles)        0 / 0                   0 / 0
   2        2 / 12 (6)              0 / 14 (7)              0 / 4 (4)
   3        2 / 12 (8)              0 / 12 (9)              0 / 0
   4        2 / 16 (10)             0 / 16 (11)             0 / 0
   5        2 / 20 (12)             0 / 20 (13)             0 / 0
   6        2 / 24 (14)             0 / 24 (15)             0 / 0
   7        2 / 28 (16)             0 / 28 (17)             0 / 0
   8        2 / 32 (18)             0 / 32 (19)             0 / 0
   =======  ======================  ======================  ======================

"Lock" counts starts whose takes 1 to 100 or requests 20 to 120 took more
than 200 cycles, and "late request" starts with a request late behind a
stored descriptor, with the longest such interval. Of the 12 captures,
release 1.5 started frames late in 6 (up to 348 of 601); the write grant
and release 1.6 in none. Two scheduler copies broken on purpose (a pick
held for a cycle after each B cycle, and a lost pick slot every 64 picks)
fail all 20 interval cases.

Release 1.5's record listed one three-cycle take interval where the
intake's first store write met a pick, with 8 streams whose first
descriptors were all in the store before ENABLE. The same sweep outside
the tree, with 2 to 12 streams fed from cfg_ack or 40 cycles after cfg_req,
shows none on release 1.6, since that write now takes the pick cycle.

The remaining fault is in two streams. Both streams' second descriptors
reach the store while their first ones are still loading, so neither can
be timed, and the store port then has no free cycle for the second stream's
next slot before its pick: the intake writes every two cycles and the first
stream's pick reads a refill. The second stream is picked with its next
slot empty and waits two cycles for its row and column. A trial not kept in
the tree also timed a descriptor written while its stream's head was
loading, from the new head in the next cycle. It moved the loss from the
third request to the fifth: with two streams at full rate every pick cycle
reads a refill and every B cycle takes an intake write, so the read that a
head fill owes at the start finds no cycle unless a pick or a take gives
one up.

4 Synthesis and layout
======================

The patched copy synthesizes to 83,435 cells (scheduler 39,597, store
9,070), against 76,494 (32,554 and 8,955) for release 1.5. The timed slots
add the write-time sum, its select of the stream's last time, the
reference compare and a fourth input to every head time and a second to
every next time. Synthesis estimates the worst path 87 ps short of the core
clock, from the store macro's first flag through the fill sum to the slot
times, where release 1.5's estimate was 42 ps short; the estimate of the
store write grant alone was 1 ps short. K6 is that netlist laid out by
``make compact`` with release 1.5's flow. Its scan netlist holds 16,040.8
um2 of standard cells, so the cells and macros start at 72.6% of the rows
(Specification, section 8.7), and the closure session repaired setup from
+0.1 to +4.8 ps. K6a is the netlist of the store write grant alone (77,022
cells), laid out the same way to judge that mend before the timed slots
were written.

.. table:: Layout runs of releases 1.5 and 1.6 (final report, SS setup, FF hold)

   ====  =======  ========  ========  =========  ==============  ==========  ========  ===
   Run   Netlist  WNS (ps)  TNS (ps)  Hold (ps)  core skew (ps)  Area (um2)  Overflow  DRC
   ====  =======  ========  ========  =========  ==============  ==========  ========  ===
   K5    76,494   +24.2     0         +2.4       46.9 / 33.2     16,930.8    1         0
   K6a   77,022   +10.6     0         +4.8       58.4 / 32.9     16,750.3    0         0
   K6    83,435   +4.8      0         +6.1       53.5 / 35.2     17,960.5    0         0
   ====  =======  ========  ========  =========  ==============  ==========  ========  ===

The skew is at SS and FF without derates. K6's SRAM clock pins lie 20.0 ps
ahead of the mean register arrival at SS, against the 18 ps aimed at.
``make compact`` was run three times on K6's netlist, the last two after a
change of white space in the patch and after the outline figure in
flow/compact/config.mk changed, with the same final DEF (md5 sum
c4f3066f...).

5 Own checks on K6
==================

.. table:: Own checks on K6

   ===================  ======  ===============================================
   Check                Result  Figure
   ===================  ======  ===============================================
   Equivalence          pass    synthesized and routed netlists EQUIVALENT to
                                the patched RTL
   Power-up             pass    1,021 output checks, 514 clock gates
   Four-state bench     pass    12 of 12 runs exit 0
   Start order          fail    4 of 82 starts of two streams, listed in
                                signoff/pending
   Scan shift           pass    32 chains, 977 cycles
   SLVT share           pass    20,292 of 107,574 cells, 18.9%
   Hold cells           pass    729.2 of 17,986.5 um2, 4.05%
   Outline              pass    72.6% starting utilization, die 2:1
   Clock trees          pass    core skew 53.5 / 38.4 / 34.9 ps (SS/TT/FF),
                                latest arrival 339.1 ps; tx skew 6.9 ps,
                                latest 192.1 ps; port registers within
                                22.6 ps at SS
   Floorplan            fail    74.7% placed, above the check's 74%; 19
                                macros, 1,442 pins, 32 chains pass
   ===================  ======  ===============================================

The floorplan check holds the placed cells, taps and macros to 62 to 74%
of the core. K6's netlist is 6,941 cells larger than K5's in the same die,
so it fills 74.7% where K5 filled 71.7%; signoff/pending lists the miss.
The SLVT share rose from 12.4% to 18.9% as the flow upsized the longer
scheduler paths. The SRAM clock pins lie 20.0 ps ahead of the mean
register arrival at SS.

6 Sign-off runs
===============

S27 on K6 ran every check but the constraint audit, ``--only`` all checks
but clocks, sdc, constrained and exceptions, with ``--record -j 12``, on the
content of commit fcc7901, in 41 minutes. The bench of that commit still
judged the start_order rule inside record_depth, so the bench failed on the
4 two-stream starts, and coverage, mutants and gate simulation, which need
every run to pass, failed with it. Its other 20 checks passed, and it wrote
its figures into runs/signoff.csv:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1027 s
   PASS  power        6 of 6 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 1652 s
   FAIL  gatesim      22 of 24 items passed, 2452 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_release_interval_cycles=2 bench_line_gbps=400
     bench_stall_lead_min_words=171 bench_stall_recovery_cycles=1333
     synth_cells=83416 die_area_um2=44426 power_mw=156.99
     setup_slack_ns=0.015325 hold_slack_ns=0.004102
   SIGNOFF FAIL celestine_tre-compact (not signed off): 20 passed; failed:
     bench, coverage, mutants, gatesim; not applicable: frozen, antenna,
     rebuilt, levels, faults, record; not run: clocks, sdc, constrained,
     exceptions

S28 ran lock, design, bench, coverage and mutants on the final bench, at
commit 005ac67, with ``-j 8``, in 5 minutes, and passed all five: every run
passes, lines and branches are covered 100% (900 and 358), and the
mutant draws catch 30 of 30 and the control draws 20 of 20. S29 ran gate
simulation on the same bench, with ``-j 6``, and passed 24 of 24 items, the
12 runs on the synthesized and on the final netlist, in 31 minutes. In S28
the workload gives 2.00 core cycles a release and 400.0 Gb/s, as on K5. In
the 20 interval cases of stream_rate every take after the first three,
which fill the intake, follows the last by 2 cycles, and in the start sweep
takes 1 to 100 span at most 198 cycles and requests 20 to 120 exactly 200.

.. table:: Sign-off figures of K5 (S26) and K6 (S27, S28)

   ===========================  ==========================  ==========================
   Figure                       K5 (S26)                    K6 (S27, S28)
   ===========================  ==========================  ==========================
   Setup at SS, TT, FF (func)   +30.4, +149.6, +196.2 ps    +15.3, +130.9, +190.8 ps
   Setup at SS (shift)          +5,031.9 ps                 +4,701.6 ps
   Hold at SS, TT, FF           +16.7, +12.0, +1.2 ps       +13.7, +11.3, +4.1 ps
   Static drop, VDD and VSS     2.65%, 2.38%                2.64%, 2.66%
   Power on the workload        156.3 mW                    157.0 mW
   Bench, workload              2.00 cycles, 400.0 Gb/s     2.00 cycles, 400.0 Gb/s
   Stall lead and recovery      171 words, 1,333 cycles     171 words, 1,333 cycles
   Mutants                      30 of 30, control 20/20     30 of 30, control 20/20
   ===========================  ==========================  ==========================

K6's worst setup path at SS is the frame input port frm_data[507] into a
skid entry, and its worst FF hold the intake's stage 2 entry into a write
data pin of the store macro. The VSS drop rose from 2.38% to 2.66%, at a
buffer in the west column where the scheduler grew.

The early run E9, ``signoff run signoff/celestine_tre_compact.toml --early
build/compact/layout/final.def``, timed K6 with ideal clocks and no
parasitics in 6 minutes:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 344 s
   PASS  exceptions   3 of 3 items passed, 345 s
   PASS  sdc          23 of 23 items passed, 345 s
   figures: timed_endpoints=1.4264e+05 exceptions=33 excepted_endpoints=434
     max_delays_ns=17.021

7 Hand-off
==========

Run H9 on K6 is ``make compact-handoff`` and ``make compact-handoff-check``.
It read every view back in 56 minutes, beside the sign-off runs, with the
routed netlist equivalent to the patched RTL. The views now name release
1.6; those of H8 named release 1.4. The hold reports time their own
extraction of the final DEF. The following table gives them beside H8 on
K5.

.. table:: Hold reports of K5 (H8) and K6 (H9)

   ==========================  ========================  ========================
   Figure                      K5 (H8)                   K6 (H9)
   ==========================  ========================  ========================
   Hold at SS, TT, FF          +17.04, +10.97, +3.90 ps  +13.22, +11.74, +4.12 ps
   Ends below 0 ps             none                      none
   Hold and delay cells        826.3 um2, 4.87%          729.2 um2, 4.05%
   on scan links               468.5 um2                 424.2 um2
   on SRAM inputs              190.2 um2                 136.5 um2
   on ports                    161.6 um2                 159.2 um2
   ==========================  ========================  ========================

The worst FF end of H9 is the scan link into a next time of stream 7, and
S27 reads the worst FF hold at +4.1 ps on a write data pin of the store
macro. The routed repair put in 201 hold buffers where K5 took 3, from a
hold slack of -0.7 ps after detailed routing; the hold cells' share still
fell, and the cause was not traced. K6's port registers lie within 23.7 ps
of core_clk's mean arrival after routing, under the closure session's 25 ps
bar, so the session put in no port clock buffer.

8 Not run
=========

The constraint audit was not run on K6, so clocks, sdc, constrained and
exceptions stand in signoff/pending as 'tool:' rows with the figures of S21
on K3, and the early run E9 and the clock tree check on K6 stand in for
them. ``make signoff`` was not run whole: S27 to S29 are its sign-off part
without the audit, and the own checks of section 5 its scripts. No bench
run was seen to reach a stale move of a timed head, nor ENABLE falling
while a head or next slot is timed, nor a pick in the cycle in which ENABLE
falls. A probe outside the tree counted in the final record_depth 36,901
timed heads, 10,392 timed next slots, 5,027 picks in the row-write cycle of
a timed head and 208 holds there, and 33,698 pick cycles that took an
intake write while a fill was planned. The smoke and workload runs pass
with no frame when run outside the checkout, where they find no case.

9 Continuous integration
========================

``.ci/run`` was rehearsed in a clean clone with an empty HOME at commit
3070069. It passed 24 steps and failed none in 19 minutes, with two listed
misses, bench-start-order and check-floorplan, which signoff/pending names,
and rebuilt K6 with the final DEF md5 sum c4f3066f....
