.. ============================================================================
.. first_synthesis.rst    First synthesis of the full RTL
.. ============================================================================

=========================================
Celestine-TRE Run Record: First Synthesis
=========================================

1 Run
=====

The first synthesis of the complete RTL (commit c4c3d8c of rtl/) was run with
``make synth`` at the default NUM_STREAMS of 32, against constraints/func.sdc
at SS (0.63 V, 100 C) with the LVT, RVT and SLVT views and the macros'
typical views derated by 10%. The netlist is build/synth/celestine_tre.v. All
timing here is synthesis's own estimate with ideal clocks and estimated wires,
and every figure on a macro path is an estimate because the macro views are
typical only. The log lines behind the figures are kept in
tools/logs/first_synthesis.log.

2 Cells per unit
================

The following table compares the cells of each unit with the plan's figures
(Celestine-TRE Specification, section 7, and the architecture plan's unit
table).

.. table:: Cells per unit at NUM_STREAMS = 32

   ===================  ==============  ========  =======  ========
   Unit                 Instance        Planned   Cells    Share
   ===================  ==============  ========  =======  ========
   Scheduler            u_scheduler     35,000    32,432   40.2%
   Aligner              u_aligner       12,000    19,894   24.7%
   Gap control          u_gap_control   3,000     9,489    11.8%
   Descriptor store     u_store         5,000     8,629    10.7%
   Frame buffer         u_frame_buffer  5,000     4,460    5.5%
   Line FIFO            u_line_fifo     3,000     2,006    2.5%
   Intake               u_intake        6,000     1,891    2.3%
   Registers            u_regs          3,000     1,501    1.9%
   Register port        u_cfg_port                210      0.3%
   Clock muxes, reset                             79       0.1%
   synchronizers, top
   Total                                80,000    80,591
   ===================  ==============  ========  =======  ========

The netlist holds 27,900 flip-flops and 516 clock gates. Its area is
28,372 um2, of which the 19 macros take 14,447 um2 (Liberty areas), which
leaves 13,925 um2 of standard cells before the scan swap. SLVT cells are
3,501 of 80,591, or 4.3% against the specification's 25% limit. Gap control is
three times the plan's figure, which predates its 128-entry record queue of
flip-flops (46 bits an entry). The aligner is 66% over its plan and the intake
less than a third of it, so the region widths of the floorplan should follow
these counts rather than the plan's.

3 Effort
========

The first run at medium effort missed the core clock by 65 ps on the refill
path from the store macro (u_store.u_ram_low) into a stream's head time in
the scheduler, the path that the plan budgets at 440 ps after an SRAM read.
High effort met the clock with 1 ps to spare, and also gave fewer cells, so it
became the default of the make include. The following table compares the two.

.. table:: Medium and high effort at NUM_STREAMS = 32

   ============================  ==========  ==========
   Figure                        Medium      High
   ============================  ==========  ==========
   Cells                         84,297      80,591
   Area (um2)                    28,667.8    28,372.2
   Setup slack, estimate (ps)    -65         +1
   SLVT share                    7.8%        4.3%
   Run time (s, 4 threads)       21          48
   ============================  ==========  ==========

The latest path at high effort runs from the scheduler's pick register
(current_q) to the enable of a stream's next-slot clock gate
(gen_stream[25].u_next_gate), through a fan-out of 99 on the pick decode.
The refill path from the store macro follows it with 1 ps of slack. The
timing report with ideal wires (build/synth/setup.rpt) reads -694 ps, on the
record queue of gap control, whose write data drives 128 entries through one
unbuffered net. Buffering of such nets is left to the layout, and the
estimate counts them as built, so that report does not rank the netlist.

4 Sizing
========

NUM_STREAMS was swept around the default to find the value that brings the
block nearest 80,000 cells. At high effort, the default of 32 is nearest, at
591 cells over. At medium effort the count is about 4,000 higher and 29 would
be nearest. The following table lists the runs. The default was not changed.

.. table:: Cells against NUM_STREAMS

   ============  ========  ========  ===========================
   NUM_STREAMS   Effort    Cells     Setup slack, estimate (ps)
   ============  ========  ========  ===========================
   28            medium    79,101    -10
   29            medium    80,764    -15
   30            medium    81,537    +7
   32            medium    84,297    -65
   31            high      79,270    -45
   32            high      80,591    +1
   33            high      81,668    -32
   ============  ========  ========  ===========================

One stream costs about 1,100 to 1,300 cells. The estimate moves by tens of ps
between neighbouring runs, so the slack of a single run does not rank the
stream counts.

5 Checks
========

The early sign-off run (lock, sdc, constrained and exceptions in both modes)
ended SIGNOFF PARTIAL with no failed item on this netlist, and the crossing
check passed on it (12 of 12 items) before scan stitching. The early run was repeated with the committed design.json and the
committed configuration (``signoff run signoff/celestine_tre.toml --early
build/synth/celestine_tre.v``), with the same verdict. The crossing check
needs a layout, so it was run on an unplaced DEF written from the netlist
under build/, with a copy of the configuration that names it.

The following were not run on this netlist: equivalence against the RTL (the
synthesis self-check proved every step but one adder, which it only
simulated), gate-level simulation of the testbench, and timing after
placement. The crossing check must be repeated after the scan chains are
stitched.
