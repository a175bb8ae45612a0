.. ============================================================================
.. capture_cycle.rst    Shift mode timing with the capture pulse
.. ============================================================================

===================================================
Celestine-TRE Run Record: Capture Cycle Timing
===================================================

1 Cause
=======

Up to F5 the shift constraints held scan_en at 1 by case analysis. Every scan
flip-flop then took its scan input, so the timer cut each functional D path
in shift mode, and the functional constraints declare the crossings false for
hold. A capture edge of scan_clk, which reaches the core, tx and cfg trees
through the three clock muxes, was therefore timed nowhere on the paths
between the trees: the Gray pointers into their synchronizers, the register
port's request and acknowledge levels with the held fields, and the reset
synchronizer outputs.

2 Change
========

The shift constraints leave scan_en free and time it as a tester input with
the scan ports' budget (3,000 ps at the mean arrival of scan_clk). Every path
of the block is then a scan_clk path in shift mode, with setup and hold at
every corner. Nothing else changed.

The clock tree and later stages were redone with the new constraints on 8
threads (5.6 minutes). Hold repair in shift mode found no miss beyond those
of F5, and the final DEF is byte for byte that of F5 (MD5 660705b9...). The
tester clock tree is balanced through the three muxes, and the flow's tree
report gives the register arrivals of scan_clk at SS before routing as
follows::

    cts: shift, with the tester clock tree:   core_clk   27200  548.8  577.1  28.3
    cts: shift, with the tester clock tree:   cfg_clk       87  561.3  562.0   0.7
    cts: shift, with the tester clock tree:   tx_clk       613  562.0  563.4   1.4

3 Results
=========

Run S5 is the sign-off command's slack and electrical checks alone on F5
with the new shift constraints (23.5 minutes on 4 threads). Both passed, with
42 of 42 and 13 of 13 items. The shift mode now times 87,360 hold ends at FF,
against 58,954 in run S4. The following table gives the worst slack of shift
mode in S4 and S5, and the worst hold slack of a synchronizer input in S5.

.. table:: Shift mode slack before and after

   ======  ===============  ===============  =============  ==============
   Corner  Setup S4 (ps)    Setup S5 (ps)    Hold S5 (ps)   Crossing hold
                                                            S5 (ps)
   ======  ===============  ===============  =============  ==============
   SS      +6,225.4         +5,135.8         +11.5          +60.6
   TT      +6,371.2         +5,627.0         +10.8          +31.6
   FF      +6,444.5         +5,893.2         +4.4           +13.0
   ======  ===============  ===============  =============  ==============

The worst setup end in shift mode is now scan_en at the test enable of a
clock gate (u_scheduler/gen_stream[2].u_next_gate). The worst hold end is
the scan link of S4 in both modes. The worst crossing is the line FIFO read
pointer, read_gray[3] into u_read_pointer_sync/meta_q[3], launched on the tx
tree and captured on the core tree. Hold cells are unchanged at 5.11% of the
standard-cell area. Every figure on an SRAM path rests on the macros'
typical-only views and is an estimate.

4 Not run
=========

The constraint audit (clocks, sdc, constrained, exceptions) was not run on
the new shift constraints in S5.
