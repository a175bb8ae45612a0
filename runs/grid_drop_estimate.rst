.. ============================================================================
.. grid_drop_estimate.rst    Static drop of the power grid, first estimate
.. ============================================================================

====================================================
Celestine-TRE Run Record: Power Grid Drop Estimate
====================================================

1 Run
=====

Run G1 analysed the static drop of the grid on the C1 database (P7 outline
with the stock clock trees), with the router's own drop analysis fed over
all M9 straps, which are the block's supply pins. Cell power came from the
typical views at a default activity of 0.1 on every net, and each macro
drew the specification's power (3 mW for each 256x128, 2 mW for each 256x64
and 1.5 mW for each 64x64 two-clock macro), 125 mW in all. M8 and M9 took the
extraction rules' resistance.

2 Result
========

The following table gives the drop of each rail against the specification's
limit of 3% (21 mV at 0.70 V).

.. table:: Static drop, estimate

   =====  ============  ============  =========
   Rail   Average (mV)  Worst (mV)    Worst
   =====  ============  ============  =========
   VDD    3.3           10.5          1.49%
   VSS    3.0           10.2          1.46%
   =====  ============  ============  =========

The worst point lies under a group of clock buffers and gap control's clock
gates at (119, 17.6) um. The same analysis on the placed design before any
clock tree read 13.9%, all of it at the core clock mux, which drove every
clock pin of the domain, so drop is judged only with a clock tree in place.

3 Not run
=========

The activity is not the workload's, the macro views are typical only, and
the clock trees are the stock ones, so these figures are estimates. The
sign-off drop analysis, with the workload's activity, was not run.
