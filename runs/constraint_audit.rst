.. ============================================================================
.. constraint_audit.rst    Cost of the sign-off constraint audit
.. ============================================================================

=============================================
Celestine-TRE Run Record: Constraint Audit
=============================================

1 Problem
=========

The sign-off checks clocks, sdc, constrained and exceptions share one audit of
each mode's constraints on the routed layout. The audit searches the paths
from or to each of the 1,442 port bits, once before the path exceptions are
applied and once after, so each mode takes 2,884 searches. In run S4 one
search took 4 to 8 s in functional mode and 6 to 16 s in shift mode, the
functional audit ended after 206 minutes, and the shift audit reached its
240-minute time-out after 1,612 searches.

2 Measurement
=============

The search was timed in a timing session of the project's own, with the
inputs of run S4: the routed F5 database, the sign-off's extracted parasitics
and its Liberty views at SS, the mode's constraints read after the clock tree
is built, propagated clocks and on-chip variation. Each session ran on one
thread, with 8 to 15 such sessions and other jobs sharing the 15 cores, and
timed one find_timing_paths -path_delay min_max -from a port for eight
input ports (two bits each of desc_data and frm_data, cfg_wdata[2],
scan_in[4], fetch_ready and desc_valid). One ingredient was removed or
changed in each session. The following table gives the range of the eight
search times.

.. table:: One port search in shift mode at SS

   ========================================================  ===============
   Session                                                   Search (s)
   ========================================================  ===============
   all ingredients, as in S4                                 13.0 to 21.1
   without parasitics                                        0.7 to 1.2
   one path for each group in place of every path            14.5 to 19.7
   ideal clocks in place of propagated clocks                15.6 to 20.4
   port delays against the clock, not the mean arrival pin   15.1 to 17.0
   without derates                                           3.3 to 5.3
   SRAM derates only                                         3.0 to 3.3
   net and SRAM derates, no cell derate                      3.7 to 4.5
   cell and SRAM derates, no net derate                      13.0 to 16.3
   cell derate given on every library cell, not globally     14.7 to 18.8
   capture-cycle shift constraints, all ingredients          16.9 to 21.3
   ========================================================  ===============

The same port searched three times in one session took 11.2, 13.5 and 17.0
s, so nothing is reused between searches. In functional mode the search took
6.6 to 9.3 s in the same conditions.

Two ingredients set the cost. The extracted parasitics make a search about
15 times slower than placement-free timing, and the 5% cell delay derate makes
it about four times slower again, whether it is given globally or on each
library cell. The exceptions, the reference pins of the port delays, the
propagated clocks and the number of paths asked for change little. Both
costly ingredients are required by the sign-off itself: it extracts the
parasitics, and its sdc check requires 5% derates on cells and nets, early
and late. Neither the constraints nor the netlist nor the clock structure of
the block can remove them without loosening the analysis.

3 Projection
============

At the 8.5 s average search time of the S4 shift audit, 2,884 searches
take 6.8 hours, and at 12 s they take 9.6 hours. The capture-cycle shift
constraints (run record capture_cycle) search at least as slowly. The shift
audit therefore cannot end within about five hours on this block, and the
four checks stand in signoff/pending with a reason that starts with 'tool:'.

4 Whole run on F6
=================

In the whole run S7 on F6 (run record final_layout) the audit had 60 minutes.
The functional audit searched all 1,442 ports once in that time, at about
2.3 s a search, and the shift audit with the capture-cycle constraints
searched 347 ports, at about 8.1 s a search. At that rate the shift audit's
2,884 searches take 6.5 hours.

5 Stand-in
==========

The command's early run audits the same constraints at bus granularity, with
ideal clocks and without parasitics. Run E2 on F6's final DEF passed lock,
placement, sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3) in
5.7 minutes on 4 threads. Run E1 is the same early run on the routed F5 design (its final DEF, since the sign-off timer cannot read the router's
newer database format) with the capture-cycle shift constraints, on 4 threads
in 8.3 minutes. It printed::

    PASS  placement    2 of 2 items passed, 39 s
    PASS  constrained  19 of 19 items passed, 495 s
    PASS  exceptions   3 of 3 items passed, 495 s
    PASS  sdc          23 of 23 items passed, 496 s
    figures: timed_endpoints=1.4633e+05 exceptions=33 excepted_endpoints=436 max_delays_ns=17.021

The early run leaves out what only the whole run judges: slack, legal
placement, clock latencies, reference pins and what a port delay counts from.
The clock figures of the clocks check (clock pin slew, registers on port paths
near the mean arrival) are therefore not judged by the stand-in. The
project's own clock tree check measures skew and insertion delay on the
routed trees at SS, TT and FF, but not those two figures.

6 Not run
=========

No audit of the whole run was repeated on an idle machine, and the search
times above were taken with the cores fully loaded, so an idle search may be
faster. Neither the cause inside the timer nor a way to make a search
cheaper without parasitics or derates was pursued.

7 Record runs at patience 3
===========================

Both configurations now give the audit three times the default time-outs
(patience 3), so that each mode's audit has 180 minutes. Two runs were made
to write the audit's figures into runs/signoff.csv, side by side on 4
threads each, on a machine replaced since S10 (15 cores, 47 GiB):

- S11 on F6, ``signoff run signoff/celestine_tre.toml --only
  clocks,sdc,constrained,exceptions --record -j 4``, at commit 6537839,
  started at 20:08;
- S12 on the ECO, the same run of signoff/celestine_tre_eco.toml at commit
  a62814b, started at 20:13.

Each run first extracts the parasitics and times both modes at three
corners. The four audit sessions (one a mode and run, each on one thread)
began to search at 20:43 to 20:47. Until 22:11 the gate simulation checks
of both configurations and six mutant draws (run record eco_mutants, section
7) ran beside them, one or two at a time on 2 threads each. The following
table gives the searches made, counted from the audits' own listings, with
the functional audit's first pass of 1,431 ports complete in both runs, and
each audit session's time from its start at 20:37 (S11) or 20:39 (S12).

.. table:: Audit searches at patience 3

   ====  ==========  ====================  =====================  ===============
   Run   Stopped at  Functional searches   Shift searches         Session time
   ====  ==========  ====================  =====================  ===============
   S11   22:17       1,431 + 125           488 of the first pass  100 min
   S12   22:27       1,431 + 170           517 of the first pass  108 min
   ====  ==========  ====================  =====================  ===============

Both audits searched far more slowly than the earlier runs on the ECO. S12's
shift audit made its 517 searches at about 11.6 s a search, where S9, alone
on the machine, made 1,507 in 60 minutes (2.4 s) and S8, beside other
sign-off runs, 765 (4.7 s). The shift audit's first pass reached only the
frame port's data bits (frm_data, ports 300 to about 800 in the audit's
order), which both passes must search.

S11 was stopped at 22:17 to let S12 end alone. S12 did not speed up: in the
next 9 minutes its functional audit searched 72 ports (7.5 s a search) and
its shift audit 36 frm_data bits (10 to 15 s a search). At that rate the
shift audit's remaining 2,367 searches, with about 760 more frm_data bits
among them, could not end in the 72 minutes left of its 180, so S12 was
stopped too, at 22:27, and neither run wrote a figure. S10 had ended its
shift audit in about 108 minutes with nothing else running once its other
checks had ended. Section 8 shows that on this machine the audit searches
as slowly alone as it did here beside other runs.

The four audit rows of F6 and the ECO's record row stay open in
signoff/pending with these figures. A record run needs the machine to
itself: about two hours for each configuration if it searches as fast as in
S10, one configuration at a time.

8 Record run alone
==================

S15 repeated S12 on the ECO at commit 0421842, with nothing else running
on the machine while its audit searched (a rehearsal of continuous
integration ended at 00:23, during its extraction) (``signoff run signoff/celestine_tre_eco.toml --only
clocks,sdc,constrained,exceptions --record -j 4``, from 00:04). Its audit
sessions started at 00:27 and began to search at 00:34 (functional) and
00:37 (shift). The following table gives the searches of S15 alone and of
the release run S13, whose audit shared the machine with S14 and with its
own checks (run record release, section 6), in searches made, with the time
each mode had searched.

.. table:: Audit progress alone and shared

   ====  =======================  ================  ===================  ==============
   Run   Machine                  Time searching    Functional           Shift
   ====  =======================  ================  ===================  ==============
   S13   this one, shared         56 and 54 min     647                  200
   S15   this one, alone          59 and 56 min     647                  200
   S9    earlier one, alone       60 min            all of them          1,507
   ====  =======================  ================  ===================  ==============

The same counts are the audits' listings as written out in blocks, so both
runs stood within one block of each other. Alone, the audit searched no
faster than beside other runs: about 5.5 s a search in functional mode and
17 s in shift mode over the first ports, against under 1.3 and 2.4 s in S9.
On this machine the sharing is therefore not what slows the audit, and at
these rates the shift audit needs well over the 180 minutes that patience 3
gives. S15 was stopped at 01:33 without a figure.


9 Record runs in large pages
============================

Sections 7 and 8 left open why the audit searches four to seven times more
slowly on this machine than on the earlier one, alone or shared. A search
follows the timing graph and the parasitic networks of the whole block, and
section 2 found that the extracted parasitics alone make it about 15 times
slower. So the machine's memory was measured, and the record runs were
repeated with the timer's memory in large pages.

9.1 Memory probe
----------------

``make machine-probe`` follows one random cycle through buffers of 4 MiB,
64 MiB and 1 GiB, each in 4 KiB pages and in 2 MiB pages, and prints the
mean time of one load. It exits 1 where a buffer is refused or the kernel
grants under half the 2 MiB pages asked for; both were seen once, under a
1 GiB address space limit and with large pages turned off for the process.
Run M1 was made twice beside S16 and S17 (03:29 to 03:31), and M2 three
times on the machine with nothing else running (04:16 to 04:20). The
following table gives the ranges.

.. table:: Mean time of one dependent load (ns)

   ======  ============  ============  ============  ============
   Buffer  M1, 4 KiB     M1, 2 MiB     M2, 4 KiB     M2, 2 MiB
   ======  ============  ============  ============  ============
   4 MiB   139 to 198    62 to 90      200 to 248    88 to 202
   64 MiB  280 to 293    132 to 140    408 to 473    137 to 142
   1 GiB   591 to 785    249 to 325    613 to 831    306 to 369
   ======  ============  ============  ============  ============

Even the 4 MiB buffer, half the size of the last-level cache that the
processor reports (8 MiB), takes 140 to 250 ns a load in small pages, and
the figures are no better on the idle machine than beside two record runs.
The machine's memory is slow, and that the idle figures are no better
suggests that it is shared with load from outside the machine; the audit,
too, searched as slowly alone as beside other runs (section 8). The probe has no
figure from the earlier machine, so it can only compare this machine with
the next one. Large pages cut the probe's load time by about two to three
times.

9.2 Record runs S16 and S17
---------------------------

S16 (the ECO) and S17 (F6) repeated S12 and S11 at commit 2a0a364, with the
C library told to give the heap large pages
(``GLIBC_TUNABLES=glibc.malloc.hugetlb=1`` in the environment of
``signoff run``, which its timing sessions inherit), side by side on 4
threads each, from 02:12 and 02:15. Nothing else in the command, the
configurations or the inputs changed. From 03:32 a rehearsal of continuous
integration ran beside them. Up to 25.7 GB of the runs' memory stood in
2 MiB pages, with 26.2 GB used in all at the peak.

The setting changed no figure: the timing summaries, the setup and hold
reports and the effective constraints of S16 at every corner in both modes
equal those of S15 byte for byte, and so do the first 58,994 lines of its
functional audit listing and the first 85,137 of its shift listing, all
that both runs wrote. Nor did it speed the audit. The following table gives
the searches made, counted from the listings, in minutes from the start of
each run's audit sessions (00:27 for S15, 02:36:51 for S16 and 02:40:26 for
S17).

.. table:: Audit progress with and without large pages

   ====  =============  =============================  ===========================
   Run   Pages          Functional searches            Shift searches
   ====  =============  =============================  ===========================
   S15   small, alone   647 at 64 min                  200 at 64 min
   S16   large, shared  647 at 69 min, 753 at 81 min   165 at 58, 305 at 78 min
   S17   large, shared  709 at 78 min                  276 at 70 min
   ====  =============  =============================  ===========================

Both runs were stopped at 03:59 without a figure, since neither audit could
end in its 180 minutes. The probe's loads in large pages are two to three
times faster, yet the audit is not, so its time does not go into walking
page tables. Where it does go inside the timer was not measured.

9.3 What the audit needs here
-----------------------------

Three attempts at patience 3 have now missed on this machine: the record runs
side by side with other work (S11, S12), the ECO's record run alone (S15),
and both record runs in large pages (S16, S17). The shift audit's first 305
searches took 78 minutes in S16, about 15 s a search over its first ports,
against 2.4 s over the first 1,507 in S9 and 2.2 s over all 2,884 in S10 on
the earlier machine, where the whole shift audit took 108 minutes. At six
to seven times S10's time, the shift audit needs about 11 to 13 hours here,
that is patience 11 to 13, and one record or release run would last as
long. The four audit rows of F6 and the ECO's record and audit rows stay in
signoff/pending with these figures. Either a machine on which the audit
searches as in S10 or a patience with its reason in both configurations is
needed, and neither is decided here.


10 Record run on a new build machine
====================================

The build machine was replaced after S17, again with 15 cores and 47 GiB.
Both configurations now give the audit four times the default time-outs
(patience 4, commit 9b4341e), so that each mode's audit has 240 minutes.
Nothing else in the configurations, the RTL, the bench, the constraints or
the layouts changed.

10.1 Rebuild and probe
----------------------

``make final`` and ``make eco-layout`` rebuilt F6 and EC1 from an empty
build folder in 11.2 and 4.7 minutes, on 8 threads. The final DEFs have the
md5 sums of F6 (7c434adf...) and EC1 (828b2a4e...), so the layouts under
test are those of S10 to S17.

Run M3 is ``make machine-probe`` three times on the idle machine, once at
05:19 before the rebuild and twice at 07:07 after S18 was stopped. The
following table gives its ranges beside those of M2, the idle runs on the
machine of S11 to S17 (section 9.1).

.. table:: Mean time of one dependent load on the idle machines (ns)

   ======  ============  ============  ============  ============
   Buffer  M2, 4 KiB     M2, 2 MiB     M3, 4 KiB     M3, 2 MiB
   ======  ============  ============  ============  ============
   4 MiB   200 to 248    88 to 202     66 to 158     111 to 160
   64 MiB  408 to 473    137 to 142    272 to 361    125 to 141
   1 GiB   613 to 831    306 to 369    425 to 774    198 to 393
   ======  ============  ============  ============  ============

In small pages the new machine loads about a quarter to a half faster than
the old one, and in large pages about as fast. The figures vary by up to
twice between runs a minute apart.

10.2 Record run S18
-------------------

S18 is the ECO's record run, ``signoff run signoff/celestine_tre_eco.toml
--only clocks,sdc,constrained,exceptions --record -j 12 --out
build/signoff-s18``, at commit 9b4341e, started at 05:36 with nothing else
running on the machine. Its two audit sessions (one a mode, each on one
thread) started at 05:53, and their first port searches appeared in the
listings at 06:19 (functional) and 06:21 (shift). The listings were read
every two minutes. They are written in blocks of about 35 searches, so
each count below is good to one block. The following table gives the
searches of the first pass, in minutes from the start of the audit
sessions.

.. table:: Audit progress in S18

   ======  =========  ===================  ==============
   Time    Minutes    Functional           Shift
   ======  =========  ===================  ==============
   06:21   28         118                  24
   06:35   42         364                  95
   06:43   50         434                  130
   06:53   60         505                  165
   07:02   69         611                  200
   07:04   71         647                  269
   ======  =========  ===================  ==============

From 06:21 to 07:02 the shift audit made 176 searches in 40.6 minutes,
13.9 s a search, and to 07:04 it made 245 in 42.6 minutes, 10.4 s a search.
By then it had searched the register port, the descriptor port and 58
bits of fetch_data, and the functional audit the same ports, all of
fetch_data and 370 bits of frm_data, at 5.1 s a search from 06:19 to 07:04. The plan
for these runs stops a record run whose shift audit projects past its 240
minutes (more than about 4.5 s a search) once it has made 200 searches. At
10.4 s the 2,884 searches take about 8.3 hours, so S18 was stopped at 07:06
without a figure, and runs/signoff.csv is unchanged.

The following table compares the rates with the earlier runs of the ECO.

.. table:: Audit rates of the ECO on three machines

   ====  ===================  ================  =====================  ==================
   Run   Machine              Patience, pages   Functional             Shift
   ====  ===================  ================  =====================  ==================
   S10   first, alone         3, small          ended                  2,884 in 108 min,
                                                                       2.2 s a search
   S15   second, alone        3, small          647 at 64 min          200 at 64 min
   S16   second, shared       3, large          647 at 69 min          305 at 78 min
   S18   third, alone         4, small          647 at 71 min          269 at 71 min,
                                                                       10.4 s a search
   ====  ===================  ================  =====================  ==================

S18 searched about as fast as S15 and S16 on the previous machine, and
about 4.6 times more slowly than S10, although the probe reads memory
faster here than on the previous machine.

10.3 Where a search spends its time
-----------------------------------

Each audit session of S18 was sampled for 60 s with ``perf record -e
cpu-clock -F 200``, the shift session at about 06:42 and the functional
session at about 06:44 (12,000 samples each). The timer's binary keeps its
dynamic symbols. Of the samples, 99.9% fell in the timer's own code, and
the following table groups them.

.. table:: Samples of one audit session a mode (%)

   ==========================================================  ==========  =====
   Functions                                                   Functional  Shift
   ==========================================================  ==========  =====
   path end visits (VisitPathEnds)                             27.6        27.2
   lookups between the timing graph and the layout database    38.0        41.1
   gated clock checks (GatedClk::isGatedClkEnable)             5.3         4.9
   ==========================================================  ==========  =====

No delay calculation or parasitic reduction function appears among the
sampled functions. Each port search thus visits the path ends of the whole
block and follows pointers between the timing graph and the database, and
nothing points to work that the block's constraints could remove. How the
parasitics and derates of section 2 raise this cost was not traced.

10.4 What the audit needs here
------------------------------

On the third machine, too, the shift audit searches four to five times more
slowly than in S10. At S18's rate it needs about 8 to 9 hours, that is
patience 9 or more, and one record or release run would last longer than a
working session. By the plan for these runs, no further sign-off run was
made on this machine: the ECO's release run and F6's record and release
runs were not started. The four audit rows of F6 and the ECO's record and
audit rows stay in signoff/pending with these figures.


11 Record run on a fourth build machine
=======================================

The build machine was replaced again after S18. Nothing in the RTL, the
bench, the constraints, the layouts or the configurations changed, and both
configurations keep patience 4.

11.1 Machine and rebuild
------------------------

The following table describes the machine as ``lscpu``, ``free`` and the
tools' own version options report it.

.. table:: Fourth build machine

   ===========================  ================================================
   Item                         Reading
   ===========================  ================================================
   Processor                    AMD EPYC (family 23, model 1), under KVM
   Cores                        15, one thread each, one socket, one NUMA node
   Caches                       L1d 32 KiB and L2 512 KiB a core, L3 8 MiB
   Memory                       47 GiB (48,330 MiB), no swap
   Large pages                  transparent on request (madvise), none reserved
   Sign-off command             signoff 1.6d
   Timer of the sign-off        OpenROAD 26Q2, OpenSTA 3.1.0
   Flow tools                   as listed in tools/README.rst, the same versions
   ===========================  ================================================

Of these, only the core count and the memory size (15 cores and 47 GiB) were
recorded for the earlier machines, and the last-level cache (8 MiB) for the
second. Their processor models, the versions of the sign-off command and of
its timer, and their page settings are not known, so none of them can be
compared with this machine.

``make final`` and ``make eco-layout`` rebuilt F6 and EC1 from an empty build
folder in 8.3 and 3.2 minutes on 8 threads, and the final DEFs have the md5
sums of F6 (7c434adf...) and EC1 (828b2a4e...).

Run M4 is ``make machine-probe`` on the idle machine at 13:10, before the
rebuild. Two further probes ran while synthesis ran beside them and are not
counted. The following table gives M4 beside the idle runs M2 and M3.

.. table:: Mean time of one dependent load on the idle machines (ns)

   ======  ============  ============  ============  ============  ======  ======
   Buffer  M2, 4 KiB     M2, 2 MiB     M3, 4 KiB     M3, 2 MiB     M4,     M4,
                                                                   4 KiB   2 MiB
   ======  ============  ============  ============  ============  ======  ======
   4 MiB   200 to 248    88 to 202     66 to 158     111 to 160    17.9    26.7
   64 MiB  408 to 473    137 to 142    272 to 361    125 to 141    289.3   133.9
   1 GiB   613 to 831    306 to 369    425 to 774    198 to 393    485.5   190.1
   ======  ============  ============  ============  ============  ======  ======

The 4 MiB buffer now stays in the cache, and the larger buffers load about
as fast as on the third machine.

11.2 Record run S19
-------------------

S19 is the ECO's record run, ``signoff run signoff/celestine_tre_eco.toml
--only clocks,sdc,constrained,exceptions --record -j 12 --out
build/signoff-s19``, on the files of commit e0d60e0, started at 13:29 with
nothing else running on the machine. Its six timing sessions ended at 13:42,
when the two audit sessions started, one a mode on one thread each. The
first port searches were in the listings by 14:07. The listings were then
read every two minutes, and the following table gives the searches of the
first pass. Each count is good to one block of about 35 searches.

.. table:: Audit progress in S19

   ======  ========================  ==========  =====
   Time    Minutes from the start    Functional  Shift
           of the audit sessions
   ======  ========================  ==========  =====
   14:07   25                        189         59
   14:18   36                        364         95
   14:26   44                        434         130
   14:34   52                        505         165
   ======  ========================  ==========  =====

From 14:07 to 14:34 the shift audit made 106 searches in 27.8 minutes, 15.7 s
a search, and the last two blocks of 35 came about 8 minutes apart, 13.7 s a
search. The functional audit made 316 searches in the same time, 5.3 s a
search. At 13.7 s the shift audit's 2,884 searches take about 11 hours, far
past its 240 minutes, so S19 was stopped at 14:36 after 30 minutes of
searching, as the plan for these runs asks. It wrote no figure, and
runs/signoff.csv is unchanged.

The following table adds S19 to the rates of the ECO's earlier runs.

.. table:: Shift audit rates of the ECO on four machines

   ====  ===================  ================  ================================
   Run   Machine              Patience, pages   Shift
   ====  ===================  ================  ================================
   S10   first, alone         3, small          2,884 in 108 min, 2.2 s a search
   S15   second, alone        3, small          200 at 64 min
   S18   third, alone         4, small          269 at 71 min, 10.4 s a search
   S19   fourth, alone        4, small          165 at 52 min, 13.7 s a search
   ====  ===================  ================  ================================

The functional audit ran at S18's pace to the search (364 at 36 minutes in
S19 against 364 at 42 in S18), and the shift audit as slowly as on the second
and third machines. The probe reads this machine's memory as fast as the
third machine's or faster, and its 4 MiB buffer is served from the cache, yet
the audit searched no faster. The machine's memory latency as the probe
measures it does not set the audit's pace.

11.3 What follows
-----------------

This is the third build machine in a row on which the audit cannot end in
the time that a run can last. It makes one search of the whole block for
each port bit and pass, 2,884 a mode, and at the shift rates of the machines
since S11 (10 to 17 s a search, 13.7 s here) the shift audit needs 8 to 11
hours. It ended and passed once, in S10 at 2.2 s a search. By the plan for
these runs, no further sign-off run of releases 1.0 and 1.1 was made on this
machine: the ECO's release run and F6's record and release runs were not
started. The four audit rows of both configurations and the ECO's record
row now state the command's limit, with 'tool:' reasons, and the early runs
E2 and E3 and the project's clock tree check stand in for them.
