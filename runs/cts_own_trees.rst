.. ============================================================================
.. cts_own_trees.rst    First clock trees of the project's own hooks
.. ============================================================================

===================================================
Celestine-TRE Run Record: Clock Trees and SRAM Taps
===================================================

1 Runs
======

Runs C2 and C3 built the clock trees of the P8 placement with the project's
hooks (``make cts``) in place of the stock step of C1. The trees are built
with M5 values for clock wires and SLVT buffers from BUFx4 to BUFx24, a bound
of 30 ps on skew and a slew aim of 65 ps at the register clock pins. The 28
SRAM clock pins are taken off the nets before the tree is built, and each is
hung on the register tree afterwards through its own pair of buffers, aimed
25 ps ahead of the mean register arrival at SS. Setup is then repaired, and
hold at SS and FF with a margin of 2 ps and HB1xp67 as the hold cell. Figures
below are placement estimates at SS with the constraints' derates, unless a
table says otherwise, and those on macro paths rest on typical views.

2 Clock entry (C2 trials)
=========================

The first trial tree reached 509 ps of insertion on core_clk. The worst
register clock path showed why: placement had pulled the three clock muxes
to the south edge next to the tester clock, so core_clk crossed the die from
its north pin to the mux and back to the centre::

    clkbuf_0_core_clk/Y                BUFx12f   arr=  31.8
    clkbuf_1_0__f_core_clk/Y           BUFx12f   arr=  85.3
    clkbuf_leaf_0_core_clk/Y           BUFx12f   arr= 102.8
    u_core_clk_mux/_03_/Y              OA222x2   arr= 168.0
    clkbuf_0__0637_/Y                  BUFx24    arr= 231.2

Each mux is now moved next to the pin of its functional clock before the tree
is built. That, and SLVT in place of LVT buffers, took the core tree from
462.8 to 491.8 ps down to 302.8 to 330.8 ps.

3 SRAM taps (C2, C3)
====================

In C2 each macro pin was hung on the tree net whose arrival best matched the
aim, with one buffer. The taps also took the buffers of earlier taps as tree
nets, and the tx taps loaded the net of the weak clock mux, so the macro pins
landed 80 ps early to 30 ps late and the tx tree moved 90 ps later. C3 lists
the candidate nets once, before any tap, leaves out the mux net and tries on
each of four nearby nets every size of a pair of buffers, keeping the pair
that lands nearest the aim. The following table compares the two trees with
their taps.

.. table:: Trees with SRAM taps at SS

   =====================  ===================  ===================
   Figure                 C2                   C3
   =====================  ===================  ===================
   core_clk arrivals      240.9 to 349.2 ps    290.2 to 336.1 ps
   core_clk skew          108.4 ps             45.9 ps
   core_clk advance       20.9 ps              20.2 ps
   tx_clk arrivals        193.4 to 240.1 ps    210.3 to 244.3 ps
   tx_clk advance         27.0 ps              23.0 ps
   =====================  ===================  ===================

4 Hold
======

Before repair, 7,541 ends missed hold in C2, most of them data inputs of the
port registers. Their input delays count from the mean register arrival with
no reconvergence credit, so each carries about 10 % of the tree latency as
on-chip variation, so they missed by up to 55 ps at FF and 70 ps at SS. In C2 the repair reached
the limit on inserted buffers with ends still failing, and C3 closed hold at
both corners within the budget. The following table gives the results.

.. table:: Setup and hold after repair

   =====================  ============  ============
   Figure                 C2            C3
   =====================  ============  ============
   Setup WNS, SS          +14.6 ps      +14.8 ps
   Hold WNS, SS           -38.9 ps      +15.6 ps
   Hold WNS, FF           -26.7 ps      +6.0 ps
   Hold cells             19,491        15,186
   Hold cell share        6.9 %         5.5 %
   =====================  ============  ============

5 Not checked
=============

Shift mode was not repaired or timed in C2 and C3. ``make check-targets``
measured C3 at 340.0 to 440.3 ps on core_clk at SS, 100.3 ps of skew, against
296.3 to 343.5 ps with the same script and M5 values for clock wires. The
script estimates clock wires with the platform's 51 ohm/um, so its figures
stand well above those of the tree's own estimate and, later, of extraction
(route_closure).
