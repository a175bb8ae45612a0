.. ============================================================================
.. route_hold_margin.rst    Shift clock muxes, hold margin and port buffers
.. ============================================================================

=======================================================================
Celestine-TRE Run Record: Shift Clock Muxes, Hold Margin, Port Buffers
=======================================================================

1 Runs
======

Runs F3 to F5 keep the netlist, floorplan and placement of F2 and redo the
stages from the clock tree on, with new shift constraints and repair
scripts. Each took 3 to 5 minutes to GDS on 8 threads. The sign-off figures below come from
runs of the command's slack and electrical checks alone, each in about 14
minutes. Every figure on an SRAM path rests on the macros' typical-only views
and is an estimate.

.. table:: Runs F3 to F5

   ===  ===================================================================
   Run  Change from the run before
   ===  ===================================================================
   F3   shift constraints hold the functional clocks low; hold margin 6 ps
   F4   data port nets held after the port buffers are placed
   F5   every input buffered at its pin, with its net held
   ===  ===================================================================

2 Clock mux gating checks in shift mode
=======================================

The flow's final report of F2 failed three hold checks in shift mode by
about 5 ns, one at each clock mux::

    Startpoint: cfg_clk (input port clocked by scan_clk)
    Endpoint: u_cfg_clk_mux/_03_
              (rising clock gating-check end-point clocked by scan_clk)
       0.11  298.72 ^ u_cfg_clk_mux/_03_/C2 (OA222x2_ASAP7_75t_SL)
          -4964.70   slack (VIOLATED)

The shift constraints timed the idle functional clock ports as tester data,
so each reached the deselected input of its mux, which synthesis maps to an
OA222 cell. With scan_mode held at 1 the timer still finds a path from that
input through the cell, and it inferred a gating check against scan_clk on
the other input. No edge of a clock that the mux deselects can pass, so the
check was false. The shift constraints now hold core_clk, tx_clk and cfg_clk
low, which the integration notes ask of the chip's clock control, and the
flow's shift report of F3 to F5 has no miss.

3 Hold margin
=============

On F2 the sign-off timer read the worst hold slack as +0.04 ps at FF, on a
scan chain link inside the aligner (previous_word[200] to b_word_2[206], the
scan input). The flow had repaired hold to 2 ps, and the sign-off timer reads
these links about 2 ps worse. F2 had 228 hold ends under 3 ps and 1,173
under 5 ps at FF. F3 repairs hold to 6 ps at the clock tree stage and after
detailed routing, in both modes. The sign-off timer then read +3.6 ps (F3)
and +4.4 ps (F5). The hold cells grew from 9,532 to 12,435 (F5), and their
share of the standard-cell area from 4.3 to 5.1%, against a limit of 7%.

4 Port buffers
==============

F3 failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: fetch_ready

At the clock tree stage fetch_ready drove one hold buffer alone, so the
global route hook saw no logic on the pin and placed no port buffer. Setup
repair on the global routes then removed that hold buffer and joined the OR
gate behind it to the pin. F4 held every data port net once the port buffers
were placed. The hold buffer stayed, but the fetch_ready path kept two hold
cells behind the OR gate as well, and the flow's report read -9.3 ps of setup
at SS on fetch_ready to u_gap_control/held_q[7]::

      3.56  655.95 ^ fetch_ready (in)
     19.99  675.94 ^ u_scheduler/hold18610/Y (BUFx2_ASAP7_75t_SL)
     34.12  710.06 ^ u_scheduler/_32214_/Y (OR2x2_ASAP7_75t_SL)
     40.62  750.68 ^ u_scheduler/hold30426/Y (BUFx2_ASAP7_75t_R)
     29.63  780.31 ^ u_scheduler/hold30530/Y (HB1xp67_ASAP7_75t_R)

F5 places a buffer at every input pin, so repair can no longer reach the pin
by removing a buffer, and holds the data port nets. 1,425 ports were
buffered, against 520 in F2. The flow's setup slack returned to +12.8 ps and
the sign-off timer read +20.7 ps, with every electrical item passed.

5 Results
=========

The following table compares the runs. The flow's figures come from its
final report on its own extraction, and the sign-off figures from the
command's slack and electrical checks.

.. table:: Before and after

   ===================================  =========  =========  =========  =========
   Figure                               F2         F3         F4         F5
   ===================================  =========  =========  =========  =========
   Setup at SS, flow (ps)               -1.9       +15.8      -9.3       +12.8
   Hold at FF, flow (ps)                +2.0       +6.2       +6.1       +6.0
   Shift hold misses, flow              3          0          0          0
   Setup at SS, sign-off (ps)           +4.1       +25.3      not run    +20.7
   Hold, sign-off worst (ps)            +0.04      +3.6       not run    +4.4
   Electrical items passed              13 of 13   12 of 13   not run    13 of 13
   Hold cells                           9,532      12,692     12,690     12,435
   Hold cell area (um2)                 766.6      928.9      928.9      913.7
   Standard-cell area (um2)             17,630.3   17,802.9   17,799.8   17,871.9
   Router DRC markers                   0          0          0          0
   ===================================  =========  =========  =========  =========

F5 is the database that ``make final`` builds now. On F5 the project's own
checks pass: SLVT 10.8% of cells, hold and delay cells 5.11% of the
standard-cell area, core skew 47.9, 39.6 and 46.7 ps at SS, TT and FF with
351.8 ps of insertion, equivalence of both netlists with the RTL, the
power-up simulation and the scan shift through all 32 chains.
