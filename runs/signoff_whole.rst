.. ============================================================================
.. signoff_whole.rst    Whole sign-off run on the final layout
.. ============================================================================

==============================================
Celestine-TRE Run Record: Whole Sign-off Run
==============================================

1 Run
=====

Run S4 is the whole sign-off run on F5, the database that ``make final``
builds from the frozen RTL (commit 090a73e), started with ``--record`` on
12 cores. A build of the same commit from a clean checkout gave a final
DEF identical to F5's. Every figure on an SRAM path rests on the macros'
typical-only views and is an estimate.

2 Results
=========

The following table gives each check of S4 as the command printed it.

.. table:: Checks of S4 (F5)

   ============  ================  ==========================================================
   Check         Result            Figures and notes
   ============  ================  ==========================================================
   lock          passed            the locked limits are included unchanged
   design        passed            14 of 14
   bench         passed            18 of 18; release interval 2.00 cycles, line 400.0 Gb/s
   coverage      passed            3 of 3
   mutants       passed            2 of 2; 49 of 50 caught, the survivor as in S2
   gatesim       passed            24 of 24, synthesized and final netlists
   size          passed            2 of 2
   equiv         passed            6 of 6, compared with scan_en at 0
   rtl           passed            6 of 6
   structure     passed            7 of 7
   crossings     passed            10 of 10
   placement     passed            4 of 4
   macros        passed            15 of 15
   grid          passed            7 of 7
   routing       passed            6 of 6
   power         passed            6 of 6; 158.1 mW on the workload
   ir            passed            2 of 2; 2.70% on VDD (18.9 mV), 2.43% on VSS
   drc           passed            3 of 3, on 103 of the die's 512 windows
   lvs           passed            7 of 7, metal and vias traced to the cell pins
   corners       passed            11 of 11
   parasitics    passed            3 of 3
   slack         passed            42 of 42
   electrical    passed            13 of 13
   clocks        time-out          the shift-mode audit did not end in 240 minutes
   sdc           time-out          the same audit
   constrained   time-out          the same audit
   exceptions    time-out          the same audit
   goals         passed            2 of 2
   ============  ================  ==========================================================

The verdict line was::

    SIGNOFF FAIL celestine_tre (not signed off): 24 passed; failed: clocks, sdc,
    constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The antenna check does not apply, since the kit has no antenna rules, and
frozen, rebuilt, levels and faults had nothing to judge. With ``--record``
the command wrote its 11 figures to runs/signoff.csv, which is committed as
the command wrote it. The run took 255 minutes.

3 Timing by mode and corner
===========================

The following table gives the worst setup and hold slack of each mode and
corner, from the command's timing sessions on extracted parasitics with 5%
OCV. Hold and delay cells take 5.11% of the standard-cell area (913.7 of
17,897.9 um2, target check on F5).

.. table:: Worst slack of S4

   =====  ======  ==========  =========  ==================================================
   Mode   Corner  Setup (ps)  Hold (ps)  Worst hold end
   =====  ======  ==========  =========  ==================================================
   func   SS      +20.7       +11.5      u_frame_buffer/gen_queue[0].row_q[4], scan input
   func   TT      +152.3      +10.8      u_frame_buffer/gen_queue[0].row_q[4], scan input
   func   FF      +206.8      +4.4       u_scheduler/gen_stream[20].head_time_q[54], scan input
   shift  SS      +6,225.4    +11.5      u_frame_buffer/gen_queue[0].row_q[4], scan input
   shift  TT      +6,371.2    +10.8      u_frame_buffer/gen_queue[0].row_q[4], scan input
   shift  FF      +6,444.5    +4.4       u_scheduler/gen_stream[20].head_time_q[54], scan input
   =====  ======  ==========  =========  ==================================================

The worst setup end at SS is u_frame_buffer/gen_skid[0].entry_q[347], and
every worst hold end is a scan chain link.

4 Constraint audit
==================

The clocks, sdc, constrained and exceptions checks share one audit of the
constraints for each mode, which searches the paths from and to every one of
the 1,442 ports, once before the path exceptions are applied and once after.
The audit runs on one core for each mode, with a limit of 240 minutes
(patience 4).

The functional audit ended after 206 minutes. The shift-mode audit had
searched all 1,442 ports once and 170 of them a second time when it reached
the limit::

    ERROR sdc          0 of 1 items passed, 15270 s
            error run: openroad had not finished after 240 minutes (patience =
            3 triples every time-out)

A search from one input port took 4 to 8 s in the functional audit and 6 to
16 s in the shift audit. The same search in a plain timing session on the
same layout and constraints took about 1.4 s (functional) and 0.8 s (shift).
What makes the audit's searches slower was not found. The early run on the
placed F5 layout, which searches each bus once, passes sdc, constrained and
exceptions in both modes. The four checks stand in signoff/pending, and
patience is raised to 8 (480 minutes) for the next whole run, which then
needs a window of about eight hours.
