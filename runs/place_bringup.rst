.. ============================================================================
.. place_bringup.rst    First placements of the full netlist
.. ============================================================================

============================================
Celestine-TRE Run Record: Placement Bring-Up
============================================

1 Runs
======

Runs P1 to P3 placed the first full synthesis (84,297 cells at medium effort,
NUM_STREAMS = 32) with ``make place`` against constraints/func.sdc, at SS with
ideal clocks and placement wire estimates. The core came out at
306.72 x 153.36 um from 15,958 to 16,254 um2 of scan-inserted cells and the
14,747 um2 of macros. Every figure on a macro path is an estimate, because
the macro views are typical only.

2 Exceptions lost in the scan swap (P1)
=======================================

P1 reached -245 ps of setup slack, and every failing path was a crossing that
the constraints bound by ``set_max_delay``, such as::

    Startpoint: u_regs/acknowledge_q$_SDFF_PP0_ (clocked by core_clk)
    Endpoint: u_cfg_port/u_acknowledge_sync/meta_q$_SDFF_PP0_ (clocked by cfg_clk)
                               -245.27   slack (VIOLATED)

The swap replaces each plain flip-flop by a new scan instance of the same
name, because the database refuses a master swap between cells with
different pin counts. Deleting the old instance also deleted every exception
that named it, so the floorplan's constraints kept 8 of the 19 exceptions,
those on the reset synchronizers. The swap now reads the stage's constraints again after the
last replacement, and the floorplan's constraints hold all 19 exceptions
(P2). The tool still warns of the dropped copies, which name the removed
instances.

3 Scan ports far from their chains (P2)
=======================================

With the exceptions back, the worst path was a scan output::

    Startpoint: u_scheduler/order_q[363]$_DFFE_PP_
    Endpoint: scan_out[21] (output port clocked by core_clk)
                 860.74  282.23  486.14 ^ scan_out[21] (out)
                                -63.92   slack (VIOLATED)

The constraints hold the scan ports to 40% of the core period in functional
mode, and the chains were cut from one serpentine over the die, so a chain
could end 300 um from its port. Each domain's flops are now cut by height
into one stripe for each chain, and each chain runs west along the upper half
of its stripe and back east along the lower half, so that both ends lie near
the east edge. The scan pins were spread over the whole east edge, and each
domain's stripes take its chains in the order of their pins. In P3 no scan
port is among the failing paths.

4 Results
=========

The following table gives the figures of the three runs after detailed
placement, before any timing repair.

.. table:: Placement bring-up

   ===  ======================================  =========  ==========  ===========
   Run  Change                                  WNS (ps)   TNS (ps)    Cells (um2)
   ===  ======================================  =========  ==========  ===========
   P1   first placement                         -245.3     -70,263.8   16,809.8
   P2   constraints read again after the swap   -63.9      -6,353.8    16,889.7
   P3   chain loops by stripe, pins spread      -62.4      -11,471.6   16,871.4
   ===  ======================================  =========  ==========  ===========

The failing paths of P3 are inside the descriptor store (252 endpoints, worst
-62 ps) and the scheduler (375 endpoints, worst -28 ps), on broadcast nets of
32 to 64 loads. A trial of the stock post-placement repair on P3 met setup
with +35 ps, so these paths are within reach of sizing and buffering
(see the setup repair record). A global route of P3 ended with 9 gcell edges
over capacity by one track each, all with free tracks, and a total use of
23.5% of the routing resources.

Hold was not timed, because the clocks are ideal until the clock tree is
built.
