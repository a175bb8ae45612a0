.. ============================================================================
.. route_closure.rst    Routing without overflow or markers, final figures
.. ============================================================================

===============================================
Celestine-TRE Run Record: Routing and Closure
===============================================

1 Runs
======

Runs R2 to R4 route the C4 clock tree stage (cts_shift_hold) with the repair
on global routes and, from R3 on, a repair on extracted parasitics after
detailed routing, both in functional and shift mode (``make final``). R4 is
the database in build/layout/final.def and final.gds. A whole run from
placement to GDS takes about seven minutes on 8 threads.

2 Global route overflow
=======================

With the platform's reserve of a quarter of every layer's tracks, the global
route ended 21 to 70 gcell edges one track over capacity, on M6, M4 and M2,
with the tightest gcells at the east end of the centre band (104 to 112 %).
Detailed routing needed far less reserve than that, so the reserve was
lowered step by step, each step checked with a global route alone. The
following table gives the edges over capacity after the last incremental
route of each step.

.. table:: Reserve and overflow

   ======================================  ================
   Reserve                                 Edges over
   ======================================  ================
   25 % on every layer                     21
   25 % on M2 and M3, 15 % above           3
   20 % on M2 and M3, 10 % above           1
   Same, M6 with none                      0
   ======================================  ================

The last edge lay over the aligner, where the M6 straps leave eight tracks in
a gcell. A second global route of every net after the repairs did not clear
it, so M6 keeps no reserve.

3 Routing marker
================

R1 left one M4 spacing marker at the pin ``rd_out[0]`` of the upper store
half, 0.048 um above its bottom edge and so against the abutted lower half.
The two halves now stand 0.96 um apart, and detailed routing of R2 ended
without markers (214, 65, 22, then 0 over its rounds).

4 Repair on extracted parasitics
================================

R2 still failed hold on 32 ends at FF by up to 2.4 ps, and in shift mode on
50 port inputs by up to 19.2 ps, once extracted. R3 repairs both modes after
detailed routing, on extracted parasitics, and closed both. The sign-off
timer then failed one setup end of R3 by 1.5 ps::

    fail setup/func/SS: -0.001477 ns (at least 0), fetch_ready to
         u_gap_control/u_input_gate/u_cell/ENA; 1 of 58246 endpoints miss

The path carried three hold cells at the fetch_ready pin, 118 ps of delay,
and ends at a clock gate, whose clock arrives about 120 ps before the mean
register arrival that the input delay counts from. The routed repair kept
5 ps of setup margin by its own extraction, and the final one read 16 ps
less. R4 keeps 15 ps. R4 also buffers the outputs that logic drives, such as
``scan_out[10]``, since the sign-off timer found 28 ports without a buffer in
R3, and holds every port buffer against later repairs.

5 Final figures (R4)
====================

The following table gives R4 from the flow's own extraction at SS and FF,
with the trees measured without derates.

.. table:: R4 against the targets

   ==============================  ====================  ==================
   Figure                          R4                    Target
   ==============================  ====================  ==================
   Setup WNS, SS, functional       +24.3 ps              0 or more
   Hold WNS, SS / FF, functional   +10.4 / +2.0 ps       0 or more
   Hold, shift, SS and FF          met, but 3 gates      0 or more
   core_clk insertion, SS          276.4 to 329.8 ps     380 ps at most
   core_clk skew, SS / FF          53.4 / 29.9 ps        60 ps at most
   core_clk macro advance, SS/FF   22.7 / 6.1 ps         about 25 ps at SS
   tx_clk insertion, SS            182.6 to 190.1 ps     380 ps at most
   tx_clk skew, SS / FF            7.5 / 10.4 ps         60 ps at most
   tx_clk macro advance, SS        -3.5 ps               about 25 ps at SS
   cfg_clk skew, SS / FF           4.3 / 5.5 ps          60 ps at most
   Hold and delay cells            692.4 um2, 3.95 %     below 7 %
   SLVT share                      8.9 %                 25 % at most
   Global route overflow           0                     0
   Router markers                  0                     0
   ==============================  ====================  ==================

The three shift mode ends are the clock gating checks on the clock muxes of
cts_shift_hold, which miss by about 4,970 ps. The sign-off timer's slack and
electrical groups passed on R4 (``signoff run signoff/celestine_tre.toml
--only slack,electrical``)::

    PASS  electrical   13 of 13 items passed, 792 s
    PASS  slack        42 of 42 items passed, 796 s
    figures: period_ns=0.74074 setup_slack_ns=0.029413 hold_slack_ns=0.000503

The same extraction of R3, timed with the typical views, gave core_clk
216.6 to 253.4 ps with 36.8 ps of skew and 13.2 ps of advance. On R4,
``make scan-shift`` shifted all 32 chains of the routed netlist, and
``make equivalence`` proved it equal to the RTL with scan_en held at 0.

6 Not checked or failed
=======================

``make check-targets`` passes the SLVT, hold cell and outline targets and
fails the clock tree on R3: 339.4 to 479.8 ps on core_clk at SS, 140.4 ps of
skew and -12.2 ps of advance. That script estimates every clock wire from
placement at the platform's 51 ohm/um, also on a routed layout, and the SRAM
taps with their long wires suffer most from it. The routed wires, extracted,
give the figures of section 5. The script is not changed here.

The sign-off timer's clock group (clock-pin slew at TT and port skew) had not
finished on R3 after an hour and was stopped, and it was not run on R4. The worst hold slack at sign-off is 0.5 ps, so little is left for
any later change.

Static drop was not judged. The flow's own analysis at SS with its default
activity reads 20.8 mV on VDD and 18.8 mV on VSS, 3.3 % and 3.0 % of 0.63 V,
against the specification's 3 %.
The macro clock pins of tx_clk miss the intended advance, since the only tx
net early enough is the first of its tree, near the tx pin.
