.. ============================================================================
.. runs.rst    Table of layout runs
.. ============================================================================

=======================
Celestine-TRE Run Table
=======================

1 Runs
======

Each run below is described in the record named beside it. Slacks are at SS
(0.63 V, 100 C) with ideal clocks and placement wire estimates, and rest on
the macros' typical views, so they are estimates. Hold is not timed before the
clock tree, and DRC is not counted before detailed routing. Overflow is that of
a trial global route on the placed database, in gcell edges over capacity.
Area is the standard-cell area, taps excluded. The following table lists the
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
   ===  ==========  =======  ========  ==========  =========  ========  ===  ==========  ===================

The netlist column names the synthesis effort: medium is the first full
synthesis (84,297 cells) and high the current one (80,591 cells). P6 to P8
include the setup repair after detailed placement, and P1 to P5 do not. P8
has a die of exactly 2:1, and the runs before it a core of 2:1. C1
is timed with its propagated stock trees after the stage's own repair.
