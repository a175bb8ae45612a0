.. ============================================================================
.. release.rst    Releases 1.0 and 1.1 and their release runs
.. ============================================================================

=============================================
Celestine-TRE Run Record: Releases 1.0, 1.1
=============================================

1 Release
=========

Release 1.0 is layout F6, which ``make final`` builds from a clean checkout,
with its hand-off views (run H2) and the sign-off runs S7 and R1 below. The
RTL, constraints, flow scripts and sign-off configuration of the release are
those of commit f1c0c87, from which both runs were made. Later commits of the
release change only documents and records.

2 Whole run
===========

Run S7, ``make signoff SIGNOFF_FLAGS='--record -j 12'`` in a clean checkout of
f1c0c87, ended in SIGNOFF OPEN after 76 minutes: 23 checks passed and clocks,
sdc, constrained and exceptions stand open as 'tool:' rows (run record
final_layout). Its figures agree with the README's table of targets, from
which they were taken. The project's own checks passed after it.

3 Release run
=============

Run R1 is ``signoff run signoff/celestine_tre.toml --release -j 12`` in the
same checkout, with the locked files beside it. It took 74 minutes. At a
release no pending row covers a failure, so its verdict line was::

    SIGNOFF FAIL celestine_tre (not signed off): 25 passed; failed: clocks, sdc,
    constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels,
    faults

Beside the 23 checks that passed in S7, R1 passed lock (2 of 2) and record
(13 of 13, the figures within the bars of runs/signoff.csv). The four failed
checks ended in the constraint audit's 60-minute time-out, as in S7::

    ERROR clocks       0 of 1 items passed, 4431 s
            error run: openroad had not finished after 60 minutes

Its figures were the same as those of S7::

    figures: bench_release_interval_cycles=2 bench_line_gbps=400 synth_cells=80745
    die_area_um2=48373 core_area_um2=46376 cell_area_um2=17141 wire_length_um=7.966e+05
    power_mw=156.18 period_ns=0.74074 setup_slack_ns=0.024012 hold_slack_ns=0.004241

4 Open items
============

The release is not signed off. The four audit checks are open for the reason
in the run record constraint_audit, with the early run E2 on F6 standing in.
The frame buffer's write queue has no margin after a long fetch stall at line
rate with 65-byte frames, a known weakness listed in the Celestine-TRE Design
Review, row S6.

5 Release 1.1
=============

Release 1.1 is the ECO database EC1 on F6, which ``make eco-layout`` builds
from a clean checkout, with its hand-off views (run H3). Its whole runs S8
and S9 and its release run S10 are described in the run record eco_stage.
S10, ``signoff run signoff/celestine_tre_eco.toml --release -j 12`` at
commit cf5b198, took 113 minutes and ended with::

    SIGNOFF FAIL celestine_tre-eco (not signed off): 29 passed; failed:
    record; not applicable: antenna, rebuilt, levels, faults

With three times the time-outs the constraint audit ended, and clocks, sdc,
constrained and exceptions passed. Only record failed, on the four figures
that the audit gave for the first time and that runs/signoff.csv does not
hold yet. Release 1.1 is therefore not signed off; a whole run with
``--record`` and a new release run remain.

6 Release runs S13 and S14
==========================

Both release runs were made at commit 5855766, which holds the merged bench
of run record eco_mutants (section 7) and run record fetch_stall, with both
configurations at three times the time-outs (patience 3). They ran side by
side on this machine (15 cores, 47 GiB), each from a checkout of that commit
with the locked files beside it and with the layouts that ``make final`` and
``make eco-layout`` had built there (final DEFs unchanged from F6 and EC1):

- S13, ``signoff run signoff/celestine_tre_eco.toml --release -j 6``,
  started at 22:27;
- S14, ``signoff run signoff/celestine_tre.toml --release -j 4``, started at
  22:43, once S13's memory had passed its first peak, so that the two stayed
  within the machine's memory (at most 36.9 GB of 47 used together, sampled
  every 30 s).

S14 ran in a second worktree held at 5855766. S13 ran in the main checkout,
in which the run record constraint_audit and signoff/pending were committed
while it ran; a release run counts no pending row, and no other file that a
check reads changed.

6.1 S14 on F6, stopped
----------------------

S14 was stopped at 23:37, 54 minutes in, without a verdict. Its functional
audit had started at 23:14, but its shift audit had not: on 4 threads it
waited for a free thread behind the gate simulation, which takes about an
hour. With the audit's 180 minutes counted from its start, S14 could not end
before about 03:00, past the end of the session. Stopping it also left the
machine to S13's audit. The checks that had ended all passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 74 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 100 s
    PASS  structure    7 of 7 items passed, 131 s
    PASS  placement    4 of 4 items passed, 155 s
    PASS  grid         7 of 7 items passed, 253 s
    PASS  lvs          7 of 7 items passed, 647 s
    PASS  coverage     3 of 3 items passed, 1541 s
    PASS  rtl          6 of 6 items passed, 1606 s
    PASS  electrical   13 of 13 items passed, 1722 s
    PASS  parasitics   3 of 3 items passed, 1727 s
    PASS  slack        42 of 42 items passed, 1740 s
    PASS  corners      11 of 11 items passed, 1742 s
    PASS  crossings    12 of 12 items passed, 1768 s
    PASS  bench        18 of 18 items passed, 2210 s
    PASS  equiv        6 of 6 items passed, 2221 s
    PASS  power        6 of 6 items passed, 2898 s

Gate simulation, mutants, macros, routing, drc, ir, record and the four
audit checks had not ended, so S14 makes no statement on them.

6.2 S13 on EC1
--------------

S13 passed every check that ended and was stopped at 00:03, 96 minutes in,
without a verdict::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  placement    4 of 4 items passed, 103 s
    PASS  size         2 of 2 items passed, 110 s
    PASS  grid         7 of 7 items passed, 138 s
    PASS  structure    7 of 7 items passed, 150 s
    PASS  design       14 of 14 items passed, 254 s
    PASS  crossings    12 of 12 items passed, 528 s
    PASS  frozen       7 of 7 items passed, 635 s
    PASS  lvs          7 of 7 items passed, 888 s
    PASS  equiv        6 of 6 items passed, 1026 s
    PASS  rtl          6 of 6 items passed, 1211 s
    PASS  bench        18 of 18 items passed, 1292 s
    PASS  macros       15 of 15 items passed, 1494 s
    PASS  parasitics   3 of 3 items passed, 1954 s
    PASS  electrical   13 of 13 items passed, 1954 s
    PASS  slack        42 of 42 items passed, 1966 s
    PASS  corners      11 of 11 items passed, 1969 s
    PASS  power        6 of 6 items passed, 2195 s
    PASS  ir           2 of 2 items passed, 2439 s
    PASS  routing      6 of 6 items passed, 4557 s
    PASS  gatesim      24 of 24 items passed, 4850 s
    PASS  drc          3 of 3 items passed, 5029 s
    PASS  mutants      2 of 2 items passed, 5220 s

goals, record and the four audit checks had not ended. The two audit
sessions had started at 22:59, shared the machine with S14 until 23:37 and
with S13's own gate simulation, mutants and DRC until about 00:00. In 64
minutes the functional audit searched 647 ports of its first pass and the
shift audit 200, at 5.7 and 8.5 s a search in the quietest ten minutes
(23:37 to 23:47). At that rate the shift audit's 2,884 searches need about
seven hours, so the four checks could only have failed in the audit's
time-out at 01:59. S13 was stopped to leave the session time to land.

The gate simulation and the default mutant draw in S13 ran on the commit's
bench. The draw caught 30 of 30 over all modules and 20 of 20 in control
logic, with control number 97 proved equivalent by the check, as in run
record eco_mutants, section 7, and the bench's stall run gave the lowest
lead of 171 words and the recovery of 1,327 cycles of release 1.1, with the
pair of stalls at 158 words and 1,436 cycles.

6.3 Verdicts
------------

Neither run gave a verdict line, so the last verdicts stand: S10 for release
1.1 (SIGNOFF FAIL on record alone, commit cf5b198, section 5) and R1 for
release 1.0 (SIGNOFF FAIL on the four audit checks, commit f1c0c87, section
3). Neither release is signed off. For both, the audit needs a record run
and then a release run in which the audit ends; on this machine the audit
searched four to seven times more slowly than in S9, alone as well as
beside other runs (run record constraint_audit, section 8), and did not
end within its 180 minutes.


7 Release runs on the third build machine
=========================================

The plan for this round was four runs, one at a time and alone on the
machine, at four times the time-outs (patience 4, commit 9b4341e): the
ECO's record run, its release run, and then F6's record and release runs.
Before them, ``make final`` and ``make eco-layout`` rebuilt F6 and EC1 with
unchanged final DEFs.

The first of them, the ECO's record run S18 (``--only
clocks,sdc,constrained,exceptions --record -j 12``), was started at 05:36
and stopped at 07:06, 71 minutes after its audit sessions started. Its
shift audit had made 269 of its 2,884 searches at 10.4 s a search, which
projects to about 8.3 hours against the 240 minutes that patience 4 gives
(run record constraint_audit, section 10). The plan stops a run at that
point and makes no further run on the same machine, so the ECO's release
run and both runs of F6 were not started, and this round has no check
table or verdict line. S18 wrote no figure.

The last verdicts therefore stand: S10 for release 1.1 (SIGNOFF FAIL on
record alone, commit cf5b198, section 5) and R1 for release 1.0 (SIGNOFF
FAIL on the four audit checks, commit f1c0c87, section 3). Neither release
is signed off.


8 Release runs on the fourth build machine
==========================================

The plan was the same four runs, one at a time and alone on the machine, at
patience 4. ``make final`` and ``make eco-layout`` rebuilt F6 and EC1 first,
with unchanged final DEFs.

The ECO's record run S19 (``--only clocks,sdc,constrained,exceptions
--record -j 12``) started at 13:29 on the files of commit e0d60e0 and was
stopped at 14:36, after 30 minutes of port searches. Its shift audit had
made 165 of 2,884 searches, at 13.7 s a search over its last two blocks,
which projects to about 11 hours (run record constraint_audit, section 11).
The plan stops a run at that point and makes no further run on the same
machine, so the ECO's release run and both runs of F6 were not started, and
this round has no check table or verdict line. S19 wrote no figure.

This is the third machine in a row on which the audit cannot end, so the
four audit rows of both configurations and the ECO's record row in
signoff/pending now start with 'tool:' and give these figures. The last
verdicts stand: S10 for release 1.1 (SIGNOFF FAIL on record alone, commit
cf5b198, section 5) and R1 for release 1.0 (SIGNOFF FAIL on the four audit
checks, commit f1c0c87, section 3). Neither release is signed off.
