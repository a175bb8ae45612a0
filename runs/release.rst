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
