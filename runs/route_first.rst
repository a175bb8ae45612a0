.. ============================================================================
.. route_first.rst    First routed database and its sign-off timing
.. ============================================================================

==========================================
Celestine-TRE Run Record: First Routed Run
==========================================

1 Run
=====

Run R1 routed the C3 clock tree stage (cts_own_trees) through the stock
repair on global routes, detailed routing, fill cells and the GDS merge
(``make final``), and wrote build/layout/final.def and final.gds. The whole
route took under five minutes on 8 threads. The sign-off timing groups were
then run on it (``signoff run signoff/celestine_tre.toml --only
slack,electrical,clocks``).

2 Results
=========

The global route ended with 44 gcell edges one track over the capacity that
the router keeps for itself. The stock repair on global routes, whose hold
repair may not use the barred delay cells, added 2,980 buffers for 261
failing ends and raised the hold cell share to 6.64 %. Detailed routing left
one M4 spacing marker between the wire of ``u_store/u_ram_high`` pin
``rd_out[0]``, which lies 0.048 um above the bottom edge of that half, and
the abutted lower half ``u_store/u_ram_low``.

The sign-off timer passed functional setup at every corner and failed the
following items::

    fail hold/func/FF: -0.000586 ns, 1 of 58246 endpoints miss
    fail hold/shift/FF: -0.13672 ns, u_cfg_port/write_data_q[5]$_DFF_P_/QN to
         u_regs/line_time_high_q[5]$_SDFF_PP0_/D; 917 of 58246 endpoints miss
    fail output_hold/shift/FF: -0.085419 ns; 611 of 708 endpoints miss
    fail slew/func/SS: 12 pins over; worst u_core_clk_mux/_03_/A1 0.4178 ns
    fail port_buffers: 35 ports meet logic with no buffer or pad between

3 Diagnosis
===========

The shift failures came from the trees' different latencies behind the
tester clock. With the muxes at their own ports, the tester clock reached
the core mux through two weak buffers that placement had left on its net,
about 250 ps after the tx mux, so register paths between domains and the
line outputs missed hold by up to 216 ps at FF. The slew failures sat on the
mux select inverter, left behind at the old mux place, and on a buffer tree
of a test control, which no repair sees because both modes hold it constant.
Each of these is answered in cts_shift_hold and route_closure.
