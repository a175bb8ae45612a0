.. ============================================================================
.. cts_shift_hold.rst    Tester clock tree and hold in both modes
.. ============================================================================

==========================================================
Celestine-TRE Run Record: Shift Mode Trees and Hold Budget
==========================================================

1 Runs
======

Run C4 is the clock tree stage as it now stands. It follows R1
(route_first), whose sign-off timing failed shift hold on 917 ends and
output hold on 611 ports. The trials between them changed one thing each,
and the figures below are placement estimates at SS and FF with the
constraints' derates.

2 Tester clock tree
===================

After the three functional trees are built, they are held as they stand, the
tester clock is made a clock with the muxes selecting it, and the tree
builder is run on the tester clock net alone. It balances the register
arrivals through the three muxes and leaves the functional trees unchanged.
The tester clock tree is then held, so that later repairs in functional
mode, where its net is constant, leave it alone. The following table gives
the register arrivals in shift mode before and after it.

.. table:: Shift mode register arrivals at SS

   ==========  =====================  =====================
   Tree        Tester net unbuffered  With its own tree
   ==========  =====================  =====================
   core_clk    906.3 to 943.3 ps      509.9 to 546.9 ps
   tx_clk      661.8 to 663.2 ps      528.2 to 529.6 ps
   cfg_clk     748.4 to 752.1 ps      522.0 to 525.7 ps
   ==========  =====================  =====================

3 Hold in shift mode
====================

Hold is repaired with the functional constraints first, then with the shift
constraints read in their place, and the functional constraints are read
again at the end. The first shift repair added 12,562 HB1xp67 cells for about
2,000 failing ends and took the hold cell share to 9.4 %. The cells went to
6,598 chain links that met hold by under 2 ps, because the repair pads ends
that meet the margin narrowly unless told otherwise. That setting is now
given (tools/layout.mk). The other delay cells, HB2xp67 to HB4xp67, are freed
as well, because HB4xp67 gives about 1.6 times the delay per area of HB1xp67
at FF, where hold binds. The following table gives the cells that each repair
inserted.

.. table:: Hold cells inserted at the clock tree stage

   ==================================  ==========  ==========  ==========
   Repair                              Functional  Shift       Share
   ==================================  ==========  ==========  ==========
   HB1xp67 alone                       14,856      12,562      9.4 %
   HB1xp67 to HB4xp67                  10,164      8,532       7.0 %
   Same, ends that meet left alone     6,359       919         3.5 %
   ==================================  ==========  ==========  ==========

The three ends that stay in shift mode are clock gating checks on the clock
muxes (``u_core_clk_mux/_03_/C2`` and its twins), where the idle functional
clock ports, constrained as tester data inputs, meet the tester clock. They
miss by about 4,970 ps against the falling tester edge, no buffer can mend
them, and the sign-off timer did not count them in R1.

4 Port buffers
==============

Sign-off wants a buffer at every input that meets logic. Buffering all 665
such inputs before the tree moved 665 cells at the pins, and the tree came
out 40 ps later (core_clk 322.9 to 362.9 ps before the SRAM taps). The
buffers are now added after global routing, to the inputs that still meet
logic once hold repair has put delay cells at the others, which left ten
(the three clock ports with BUFx12f, the others with BUFx4). The mux select
inverter now moves with its mux.

5 Result
========

The following table gives C4 after repair, against C3.

.. table:: Clock tree stage after repair

   =====================  ============  ============
   Figure                 C3            C4
   =====================  ============  ============
   Setup WNS, SS          +14.8 ps      +18.2 ps
   Hold WNS, SS / FF      +15.6 / +6.0  +3.4 / +1.9
   Shift hold repaired    no            yes
   Hold cell share        5.5 %         3.5 %
   core_clk skew, SS      45.9 ps       59.9 ps
   core_clk advance, SS   20.2 ps       19.4 ps
   tx_clk advance, SS     23.0 ps       -4.0 ps
   =====================  ============  ============

The core skew rose because three frame buffer macros in the north-east
corner, far from any tree net early enough, were tapped 20 to 45 ps late,
and because the taps of several macros on one leaf net delayed its
registers. Each net now takes two taps while others are left. The only tx
net early enough is the first of its tree, next to the tx pin, and the wire
from there to the line FIFO takes up the advance, so the tx macros arrive
about 4 ps after the register mean.
