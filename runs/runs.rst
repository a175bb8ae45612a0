.. ============================================================================
.. runs.rst    Table of layout runs
.. ============================================================================

=======================
Celestine-TRE Run Table
=======================

1 Runs
======

Each run below is described in the record named beside it. Slacks are at SS
(0.63 V, 100 C) for setup and at FF for hold, and rest on the macros' typical
views, so they are estimates. Placement runs are timed with ideal clocks and
placement wire estimates, clock tree runs with their propagated trees and
placement estimates, and routed runs from the flow's extraction of the routed
wires. Hold is not timed before the clock tree, and DRC is not counted before
detailed routing. Overflow is in gcell edges over the global router's
capacity, from a trial global route for placement runs. Area is the
standard-cell area, taps and fill excluded. The following table lists the
runs.

.. table:: Runs

   ===  ==========  =======  ========  ==========  =========  ========  ===  ==========  ===================
   Run  Stage       Netlist  WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC  Area (um2)  Record
   ===  ==========  =======  ========  ==========  =========  ========  ===  ==========  ===================
   P1   placement   medium   -245.3    -70,263.8   n/a        n/a       n/a  16,809.8    place_bringup
   P2   placement   medium   -63.9     -6,353.8    n/a        n/a       n/a  16,889.7    place_bringup
   P3   placement   medium   -62.4     -11,471.6   n/a        9         n/a  16,871.4    place_bringup
   P4   placement   medium   -474.4    -136,421.1  n/a        n/a       n/a  16,922.7    place_region_fences
   P5   placement   medium   -104.8    -199,989.6  n/a        n/a       n/a  16,874.3    place_region_fences
   P6   placement   medium   +27.6     0           n/a        n/a       n/a  16,674.5    place_setup_repair
   P7   placement   high     +36.0     0           n/a        18        n/a  16,386.4    place_setup_repair
   C1   clock tree  high     -246.0    -19,625.1   -546.6     n/a       n/a  n/a         cts_stock_trial
   P8   placement   high     +17.0     0           n/a        22        n/a  16,383.6    place_setup_repair
   G1   clock tree  high     n/a       n/a         n/a        n/a       n/a  n/a         grid_drop_estimate
   C2   clock tree  high     +14.6     0           -26.7      n/a       n/a  17,987.5    cts_own_trees
   C3   clock tree  high     +14.8     0           +6.0       n/a       n/a  17,712.5    cts_own_trees
   R1   routing     high     +14.6     0           -0.6       44        1    17,984.8    route_first
   C4   clock tree  high     +18.2     0           +1.9       n/a       n/a  17,406.4    cts_shift_hold
   R2   routing     high     +20.9     0           -2.4       0         0    17,417.0    route_closure
   R3   routing     high     -2.2      -2.2        +2.2       0         0    17,509.0    route_closure
   R4   routing     high     +24.3     0           +2.0       0         0    17,527.2    route_closure
   F1   routing     high     +24.3     0           +2.0       0         0    17,501.2    signoff_first
   F2   routing     high     -1.9      -1.9        +2.0       0         0    17,630.3    signoff_first
   F3   routing     high     +15.8     0           +6.2       0         0    17,802.9    route_hold_margin
   F4   routing     high     -9.3      -23.9       +6.1       0         0    17,799.8    route_hold_margin
   F5   routing     high     +12.8     0           +6.0       0         0    17,871.9    route_hold_margin
   F6   routing     high     +15.4     0           +6.2       0         0    17,115.2    final_layout
   EC1  ECO         high     +15.5     0           +6.2       0         0    17,117.1    eco_stage
   K1   routing     ECO      +15.7     0           +6.1       3         0    16,931.3    compact_layout
   K2   routing     ECO      +16.5     0           +6.1       1         0    16,876.7    compact_layout
   K3a  routing     1.3      -13.2     -23.8       +6.1       1         0    17,092.2    reset_mends
   K3b  routing     Gray     -14.6     -29.0       +6.1       n/a       0    17,175.8    reset_mends
   K3   routing     1.3      +7.1      0           +6.1       1         0    17,092.1    reset_mends
   K4a  routing     1.4a     +5.3      0           +6.0       1         0    17,265.7    store_schedule
   K4b  routing     1.4a     +5.3      0           +4.6       1         0    17,265.8    store_schedule
   K4   routing     1.4      +22.6     0           +6.0       1         0    16,927.6    store_schedule
   K5   routing     1.5      +24.2     0           +2.4       1         0    16,930.8    start_rate
   K6a  routing     1.6a     +10.6     0           +4.8       0         0    16,750.3    fed_start
   K6   routing     1.6      +4.8      0           +6.1       0         0    17,960.5    fed_start
   ===  ==========  =======  ========  ==========  =========  ========  ===  ==========  ===================

The netlist column names the synthesis effort: medium is the first full
synthesis (84,297 cells) and high the current one (80,591 cells). ECO is
the netlist of release 1.1's patched RTL, synthesized whole at high effort,
which release 1.2 lays out. 1.3 is the netlist of release 1.3's patched
RTL (83,236 cells), and Gray its variant with the line FIFO's start
test on the Gray pointer bits (80,318 cells). 1.4 is the netlist of
release 1.4's patched RTL (77,615 cells), and 1.4a that of the first form
of its mend, without the ENABLE term (80,533 cells). P6 to P8
include the setup repair after detailed placement, and P1 to P5 do not. P8
has a die of exactly 2:1, and the runs before it a core of 2:1. C1
is timed with its propagated stock trees after the stage's own repair.

C2, C3 and R1 repair functional mode alone, and C4 and the routed runs after
it repair hold in both modes. R1 is timed on its global routes, with the hold figure
from the sign-off timer at FF, because the routed timing report came later.
F1 is R4 rebuilt from a clean checkout with the scan stitching's net names
corrected, and F2 adds the line FIFO macros' own power grid. The sign-off
timer reads +4.1 ps of setup slack on F2 where the flow's own report reads
-1.9 ps (run record signoff_first). F3 to F5 redo F2 from the clock tree on
with the functional clocks held low in shift mode, a hold margin of 6 ps and
a buffer at every input (run record route_hold_margin). F5 is the database
that ``make final`` built from the frozen RTL. F6 is built from a clean
checkout after the aligner's read path changed (run record aligner_read_path)
and is the database that ``make final`` builds now. The sign-off runs S0 to S3
are described in the record signoff_first, the whole run S4 on F5 in the
record signoff_whole, S5 in the record capture_cycle, and S6 and the whole run
S7 on F6 in the record final_layout. EC1 is the functional ECO of release
1.1 on F6's routed database, timed by the flow's extraction after its repair.
Its whole sign-off runs S8 and S9, its early run E3, its hand-off run H3 and
its release run S10 are in the record eco_stage, and the fetch stall run that
it answers in the record fetch_stall.

The record runs S11 (F6) and S12 (EC1) at three times the time-outs, which were
stopped before their constraint audits ended, are described in the record
constraint_audit (section 7), with S15, the ECO's record run alone on the
machine (section 8), the record runs S16 (EC1) and S17 (F6) with the timer's
memory in large pages and the memory probe runs M1 and M2 (section 9), and the
release runs S13 (EC1) and S14 (F6), both at commit 5855766, in the record
release (section 6). The ECO's record run S18 at four times the time-outs and
the probe run M3, both on the third build machine, are in the record
constraint_audit (section 10), and the release runs that were not started after
it in the record release (section 7). The ECO's record run S19 and the probe run
M4 on the fourth build machine are in the record constraint_audit (section
11), and the release runs that were not started after it in the record
release (section 8). K1 and K2 are the layouts of release 1.2 in the
smaller die, each built whole by ``make compact``; their overflow is the
global route's last count before repair. The partial run K1S on K1, the whole
run S20 on K2, stopped at its audit's gauge, the early run E4 and the
hand-off run H4 on K2 are in the record compact_layout. K3a, K3b and K3
are the layouts of release 1.3, each built by ``make compact``, K3 with the
closure session after routing; their area is the final report's cell area.
The partial run K3aS on K3a, the whole run S21 on K3, stopped at its
audit's gauge, the partial run S22 with every check but the audit, the
partial run S23 after the read data check, the early run E5 and the
hand-off run H5 on K3 are in the record reset_mends. K4a, K4b and K4 are
the layouts of release 1.4, each built by ``make compact``, K4b and K4 with
the closure session's clock buffer for early port registers. The partial
runs S24 on K4b and S25 on K4 with every check but the audit, the early
runs E6 and E7 and the hand-off runs H6 and H7 on them are in the record
store_schedule. K5 is the layout of release 1.5, built by ``make compact``;
the partial run S26 with every check but the audit, the early run E8 and
the hand-off run H8 on K5 are in the record start_rate. K6a and K6 are the
layouts of release 1.6, each built by ``make compact``, K6a from the netlist
of its first mend alone (1.6a, 77,022 cells) and K6 from release 1.6's
(83,435 cells); the partial runs S27 and S28, the early run E9 and the
hand-off run H9 on K6 are in the record fed_start.
The mutant draws and gate simulation of
the merged bench are in the record eco_mutants (section 7). None of the
sign-off runs changed a layout.

