.. ============================================================================
.. eco_stage.rst    Release 1.1 ECO on F6's routed database
.. ============================================================================

====================
ECO Stage on F6
====================

1 Run
=====

Release 1.1 changes the frame buffer's write queue (run record fetch_stall)
without a new layout. ``make eco-layout`` copies the frozen RTL and bench,
applies the patches of eco/, synthesizes the copy, finds the changed cones
and builds them into F6's routed database. The ECO database is EC1. The
figures below come from the build of commit 51c6f79 on a new machine, whose
build folder started empty: ``make final`` rebuilt F6 byte for byte (final
DEF md5 7c434adf4dd82752076a5052eaa3b75b, the same as release 1.0's) in
about four minutes, and ``make eco-layout`` then built EC1 in about three,
on 8 threads (EC1's final DEF md5 828b2a4e8d45933b6f64a7a4afaa9885). The
first build of the stage, from commit 1fcba6e, gave the same cells and slack.

A rehearsal of continuous integration in a clean clone of commit 17f3cf1,
``.ci/run`` with HOME empty and no locked files beside the clone, passed 27
steps and failed none in about 10 minutes, the ECO's bench, synthesis,
stage, equivalence and target checks among them (the ECO's steps took about
2 minutes). It rebuilt F6 and EC1 with the same final DEFs as above.

2 Changed cones
===============

The synthesis of the patched copy differs from F6's netlist far beyond the
change, because the synthesis tool chose another effort for the whole design
(76,333 cells against 80,764) and restructured the frame buffer too, so the
two netlists cannot be compared gate by gate. scripts/eco_cones.py therefore
compares the function of every end point of the frame buffer's logic (each
register's data pin, each clock gate's enable and each macro input, 3,764 in
all) under 1,536 random vectors, with the cells' functions read from Liberty
and every cone input seeded by its name, so that both netlists see the same
values. A first trial with 256 unbiased vectors found 14 end points and
missed the four top bits of the enqueue pointer, whose carry needs its low
bits all ones. Vectors that lean towards ones or zeros by up to 511 to 1
found all 18::

    module tre_frame_buffer (u_frame_buffer)
    end points       3764
    changed          18
    cone cells       64
    cone inputs      20

They are enqueue_pointer[9:0], skid_count[1:0], pending[1:0], frm_ready_q,
skid_read_index and the enables of the two slot clock gates, exactly the
registers that the dequeue condition reaches. A signature that matched by
chance would still be found by the equivalence checks below.

3 Edits
=======

flow/eco_patch.tcl builds the 64 cells of the new cones under u_frame_buffer,
moves the 18 end points to them and removes every gate that then drives
nothing. Three cone inputs (read_valid, read_address[0] and core_reset) exist
in F6 only as their complements, because the router folded their inverters
into the gates that read them, so the script traces each back to its register
and adds an inverter. The router's session then places the new cells next to
their pins with every start cell held, routes the changed nets, and repairs
timing on extracted parasitics in both modes with only the new cells and
their nets free. The flow's report of the stage::

    patch routed: overflow 0.0 edges 0 violations 0 setup 15.49 hold 6.20 tns 0.0
    patched, shift           hold_wns_fast_ps   -3.3   (u_frame_buffer/skid_count[0] D)
    patched, shift, after repair   hold_wns_fast_ps    6.2
    markers left after the last route: 0
    summary    67 cells added, 47 removed, 18 end points

The patch added 67 cells and removed 47, two of them hold cells on the old
cones' nets. The repair in functional mode resized one new cell for a slew
limit, and in shift mode added one hold buffer, on a new path into the skid
count, so EC1 has 68 new cells; the frozen check counts no old cell resized.

4 Before and after
==================

The following table compares F6 (run S7) with EC1 (run S8). The cell and
net counts of the ECO come from the sign-off command's frozen check against
F6's final DEF, the hold cells from the project's target check, and the rest
from the whole runs.

.. table:: F6 and the ECO

   ====================================  ==================  ==================
   Figure                                F6 (S7)             EC1 (S8)
   ====================================  ==================  ==================
   cells added / removed                 n/a                 68 / 47
   cells resized / moved                 n/a                 0 / 0
   nets rerouted                         n/a                 161
   placed cells                          102,442             102,463
   standard-cell area                    17,141.2 um2        17,143.0 um2
   wire length                           796,595 um          797,162 um
   setup slack at SS, func               +24.0 ps            +24.0 ps
   setup slack at SS, shift              +5,204.9 ps         +5,201.8 ps
   hold slack SS / TT / FF, both modes   +9.1 / +8.8 / +4.2  +9.1 / +8.8 / +4.3
   hold and delay cells                  4.36% (747.9 um2)   4.36% (747.8 um2)
   static drop VDD / VSS                 2.68% / 2.41%       2.68% / 2.41%
   power, workload at TT                 156.2 mW            156.2 mW
   bench release interval, line rate     2.00, 400.0 Gb/s    2.00, 400.0 Gb/s
   lead after a fetch stall (lowest)     never recovers      171 words, back
                                                             in 1,327 cycles
   ====================================  ==================  ==================

The worst setup path at SS lies outside the frame buffer, so the figure does
not move; the flow's own report puts the worst slack among the new cells'
paths above the design's worst (+15.5 ps against +15.4 ps before the patch,
flow extraction). The one added hold cell and the one resize come from the
stage's repair, the rest from the patch.

5 Frozen
========

The ECO's configuration keeps ports, pins, pin order, outline, clock trees
and placement against F6's final DEF, and S8's frozen check found no change
in any of them (7 of 7). Placement excepts the frame buffer's cells, since
the gates of the old cones are removed, and one hold cell on one of their
nets (hold26282); the goal on cells moved (at most 0) keeps every other start
cell in place. A first frozen check without the exception listed exactly
the 47 removed cells. The goals of the configuration all passed in S8::

    cells_added 68 (at most 80)         cells_removed 47 (at most 60)
    cells_resized 0 (at most 5)         cells_moved 0 (at most 0)
    nets_rerouted 161 (at most 200)     bench_stall_recovery_cycles 1327 (at most 1356)

6 Sign-off runs
===============

Run S8 is ``make signoff-eco SIGNOFF_FLAGS='--record -j 12'`` at commit
51c6f79, which ran the ECO's whole sign-off run and then the project's own
checks on the ECO. The sign-off run took about 69 minutes. 25 checks passed, frozen, goals,
bench (18 of 18, all twelve runs), mutants, coverage, equiv, rtl, slack
(42 of 42), electrical, ir, drc and lvs among them. clocks, sdc, constrained
and exceptions ended in the constraint audit's 60-minute time-out, as on F6.
Its verdict was::

    SIGNOFF FAIL celestine_tre-eco (not signed off): 25 passed; failed: clocks,
    sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels,
    faults, record

The verdict is FAIL and not OPEN because signoff/pending then held rows for
F6's configuration name only, which do not cover the ECO's name
(celestine_tre-eco). The rows were added for the ECO with S8's audit figures
(commit 19b479c). S8 wrote the ECO's 13 figures into runs/signoff.csv::

    figures: bench_release_interval_cycles=2 bench_line_gbps=400
    bench_stall_lead_min_words=171 bench_stall_recovery_cycles=1327
    synth_cells=76314 die_area_um2=48373 core_area_um2=46376 cell_area_um2=17143
    wire_length_um=7.9716e+05 power_mw=156.2 period_ns=0.74074
    setup_slack_ns=0.024012 hold_slack_ns=0.004276

The constraint audit was tried again in S8. The functional audit searched
1,431 ports once and 672 a second time in its 60 minutes (about 1.7 s a
search), and the shift audit 765 ports once (about 4.7 s a search, against
8.1 s in S7), so the shift audit's 2,884 searches still project to about
3.8 hours.

Run S9 is ``signoff run signoff/celestine_tre_eco.toml -j 12`` at commit
19b479c, on the same build, with the ECO's pending rows. It repeated S8's
results and figures, and compared them with runs/signoff.csv (record, 15 of
15). It took 66 minutes, and its verdict was::

    SIGNOFF OPEN celestine_tre-eco (not signed off): 26 passed; open: clocks,
    sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels,
    faults

In S9 the machine ran nothing else for most of the audit, and the audit went
about twice as fast as in S8, whose audit shared the machine with the own
checks and the hand-off run: the functional audit ended within its 60
minutes, and the shift audit searched 1,432 ports once and 75 a second time
(1,507 of 2,884 searches, about 2.3 s a search). The shift audit thus needs
about two hours, and the ECO's configuration now gives the run three times
the time-outs (patience = 3, commit cf5b198).

Run S10 is the release run, ``signoff run signoff/celestine_tre_eco.toml
--release -j 12 --out build/signoff-eco-release`` at commit cf5b198, on the
same build and with the locked files beside the checkout. At a release no
pending row counts. The constraint audit ended this time: the functional
audit after about 60 minutes and the shift audit after about 108, and the
four checks that share it passed 6,771 s into the run::

    PASS  exceptions   3 of 3 items passed, 6771 s
    PASS  constrained  19 of 19 items passed, 6771 s
    PASS  clocks       16 of 16 items passed, 6771 s
    PASS  sdc          23 of 23 items passed, 6772 s

clocks judged the clock trees of both modes, the clock pin slew at TT (45.5
ps, at most 60, at the registers' clock pins) and each port register's
distance from its tree's mean arrival at every corner (core_clk 17.0 ps at
SS, at most 37.0; tx_clk 1.8 ps, at most 64; cfg_clk 2.5 ps, at most 250;
scan_clk 17.2 ps, at most 500). constrained found no input, output, clock
pin or end point without a constraint and every crossing timed or bounded,
and exceptions found a reason and a path for each of the 33 exceptions. The
run's verdict was::

    SIGNOFF FAIL celestine_tre-eco (not signed off): 29 passed; failed:
    record; not applicable: antenna, rebuilt, levels, faults

    fail listed: 4 figures are not in runs/signoff.csv (--record writes
    them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

The four figures come from the audit, which had never ended before, so no
run had recorded them (timed_endpoints 141,348, exceptions 33,
excepted_endpoints 436, max_delays_ns 17.02). Every other figure agreed with
runs/signoff.csv. A whole run with ``--record`` at patience 3 writes them;
with the audit it takes about two hours and was not started in this
session. Until then signoff/pending holds a row for the ECO's record check,
and the ECO's rows for the four audit checks were removed, since they pass.

Run E3 is ``signoff run signoff/celestine_tre_eco.toml --early
build/eco/layout/final.def -j 2`` on the same build, which judges the
constraints on the routed ECO with ideal clocks and no parasitics. It passed
lock, placement (2 of 2, taps), sdc (23 of 23), constrained (19 of 19) and
exceptions (3 of 3) in both modes in 5 minutes, and ended in SIGNOFF PARTIAL
as an early run does. It stands in for the four audit checks, as E2 does on
F6.

7 Own checks
============

``make eco-checks`` ran after S8 on the same build and passed:

* equivalence: the patched RTL against the ECO's synthesized netlist (12 s)
  and against EC1's routed netlist without the scan outputs (17 s), both
  EQUIVALENT, exit 0;
* power-up: all three resets and each reset alone, 1,021 output checks and
  514 clock gates, no failure;
* scan shift: 968 cycles through all 32 chains, none failed;
* targets: SLVT 10,246 of 102,463 cells (10.0%), hold and delay cells 747.8
  of 17,143.0 um2 (4.36%), die 311.040 x 155.520 um.

The clock tree check on EC1, with the routed parasitics:

.. table:: Clock trees of EC1

   ======  ================  ==================  ===============  ================
   Corner  core_clk skew     core_clk insertion  tx_clk skew /    clock pin slew /
                                                 insertion        core port regs
   ======  ================  ==================  ===============  ================
   SS      53.7 ps           339.6 ps            23.6 / 201.9 ps  84.7 / 18.2 ps
   TT      42.1 ps           261.6 ps            16.9 / 153.5 ps  56.5 / 13.6 ps
   FF      38.9 ps           221.4 ps            13.0 / 128.4 ps  41.5 / 14.6 ps
   ======  ================  ==================  ===============  ================

The clock pin slew is judged at TT against 60 ps, and the port registers'
distance from their tree's mean arrival against 30 ps (run record
clock_tree_figures). The same checks on F6, run on the same machine before
S8, passed with the figures of release 1.0 and the same slew and distances
within 0.1 ps.

8 Hand-off
==========

Run H3 is ``make eco-handoff`` and ``make eco-handoff-check`` on EC1. Every
view of section 9 of the Celestine-TRE Integration Notes was built into
build/eco/handoff and read back: the database, DEF, GDS, parasitics and both
constraint files equal the layout's own, the GDS matches the die and the
abstract's 1,442 pins, each timing model links in a top session at its
corner, and the routed netlist is EQUIVALENT to the patched RTL (exit 0,
23 s). The hold reports per corner and mode give:

.. table:: Hold of EC1 by corner and mode (H3)

   ======  ======  ===========  ==============  ==============
   Mode    Corner  Worst hold   Ends below 0    Ends below 10
   ======  ======  ===========  ==============  ==============
   func    SS      +5.90 ps     0               1
   func    TT      +5.98 ps     0               1
   func    FF      +3.48 ps     0               1,504
   shift   SS      +5.90 ps     0               1
   shift   TT      +5.98 ps     0               1
   shift   FF      +3.48 ps     0               1,506
   ======  ======  ===========  ==============  ==============

Hold and delay cells take 747.8 of 17,143.0 um2 (4.36%): scan links 2.57%,
SRAM inputs 0.81%, ports 0.91%, the rest 0.07%. These reports time the
layout with the flow's extraction, so their worst figures lie below the
sign-off command's (+4.28 ps at FF in S8).

``make eco-view-diff`` compared EC1's views with F6's, built on the same
machine. The abstracts are equal byte for byte. Of the 5,758 timing tables
in each model, those that moved by 1 ps or more are the frame port's::

    SS: frm_valid  setup_rising  rise_constraint  new - old +20.4 to +20.6
        frm_valid  setup_rising  fall_constraint  new - old +15.6 to +17.0
        frm_ready  rising_edge   cell_fall        new - old +10.4 to +10.5
        frm_ready  rising_edge   cell_rise        new - old +9.3 to +9.3
        frm_valid  hold_rising   fall_constraint  new - old +7.4 to +7.8
        15 tables of frm_valid and frm_data[31], [137], [147], [186]
        within 3.0 ps
    TT: 18 tables, frm_ready's clock-to-output the most (+6.9 ps)
    FF: 16 tables, frm_ready's clock-to-output the most (+4.9 ps)

frm_valid now reaches the new dequeue logic, and frm_ready is driven by a
new inverter after its register (the scan flip-flop has an inverted output
only), which also feeds that logic. The comparison script fails on an arc
or table found in one model only, and was seen to fail on a copy of the SS
model whose related pins were renamed. The abstract comparison (cmp) was not
run on a differing pair.

9 Not checked
=============

The ECO's cones were found by random vectors; the equivalence checks, not
the cone comparison, are what prove the patched netlist. The early run E3
and the own clock tree check stood in for the four audit checks until S10,
and leave out what only the whole audit judges; on EC1 the audit itself
passed in S10. Figures through SRAM pins are estimates, since the SRAM views
are typical only. F6 has not been run at patience 3.
