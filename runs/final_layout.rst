.. ============================================================================
.. final_layout.rst    Layout F6 and its whole sign-off run
.. ============================================================================

===================================================
Celestine-TRE Run Record: Final Layout and Sign-off
===================================================

1 Layout
========

F6 is the layout that ``make final`` builds after the aligner's read path
changed (run record aligner_read_path) and the shift constraints began to
time the capture pulse (run record capture_cycle). It was built from a clean
checkout of commit f1c0c87 on 8 threads: synthesis in 40 s and the layout to
GDS in 5.2 minutes. A second build from commit 063ed76, whose RTL, constraints
and scripts are the same, gave a byte-identical final DEF (MD5 7c434adf...).

The following table compares F6 with F5. The flow's figures come from its
final report on extracted parasitics, and the tree figures from the project's
clock tree check.

.. table:: F5 and F6

   ================================  ==============  ==============
   Figure                            F5              F6
   ================================  ==============  ==============
   Synthesized cells                 80,591          80,764
   Standard-cell area (um2)          17,871.9        17,115.2
   Starting utilization              66.4%           65.3%
   Setup WNS at SS, flow (ps)        +12.8           +15.4
   Hold WNS at FF, flow (ps)         +6.0            +6.2
   Hold and delay cells              5.11%           4.36%
   SLVT share of cells               10.8%           10.0%
   core_clk skew SS / TT / FF (ps)   47.9 / 39.6 /   53.7 / 41.9 /
                                     46.7            38.7
   core_clk insertion at SS (ps)     351.8           339.4
   tx_clk skew / insertion SS (ps)   42.1 / 219.2    23.6 / 201.9
   Routing DRC                       0               0
   ================================  ==============  ==============

The aligner lost about 1,000 flip-flops with its prefetch buffer, and the
hold cells fell from 12,435 to 10,275. The core_clk skew at SS grew by 5.8 ps
and stays under the 60 ps limit.

2 Whole sign-off run
====================

Run S7 is ``make signoff SIGNOFF_FLAGS='--record -j 12'`` in the clean
checkout of F6, which runs the whole sign-off and then the project's own
checks. It took 76 minutes. Its verdict line was::

    SIGNOFF OPEN celestine_tre (not signed off): 23 passed; open: clocks, sdc,
    constrained, exceptions; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

The clean checkout stood in a folder without the locked files beside it, so
the lock check had nothing to compare there. It passes in the project's own
checkout. The four open checks are the 'tool:' rows of signoff/pending (run
record constraint_audit). The following table gives each check.

.. table:: Checks of S7 (F6)

   ============  ========  ===========  =========================================
   Check         Result    Items        Figures and notes
   ============  ========  ===========  =========================================
   design        pass      14 of 14
   bench         pass      18 of 18     2.00 cycles, 400.0 Gb/s
   coverage      pass      3 of 3
   mutants       pass      2 of 2
   gatesim       pass      24 of 24     synthesized and final netlists
   size          pass      2 of 2       80,745 cells as the command counts
   equiv         pass      6 of 6       compared with scan_en at 0
   rtl           pass      6 of 6
   structure     pass      7 of 7
   crossings     pass      12 of 12
   placement     pass      4 of 4
   macros        pass      15 of 15
   grid          pass      7 of 7
   routing       pass      6 of 6
   power         pass      6 of 6       156.2 mW on the workload at TT
   ir            pass      2 of 2       2.68% on VDD (18.8 mV), 2.41% on VSS
   drc           pass      3 of 3       on 103 of the die's 512 windows
   lvs           pass      7 of 7       metal and vias traced to the cell pins
   corners       pass      11 of 11
   parasitics    pass      3 of 3
   slack         pass      42 of 42     setup +24.0 ps, hold +4.24 ps
   electrical    pass      13 of 13
   clocks        open      0 of 1       audit time-out at 60 minutes
   sdc           open      0 of 1       the same audit
   constrained   open      0 of 1       the same audit
   exceptions    open      0 of 1       the same audit
   goals         pass      3 of 3       die area 48,372.9 um2 (at most 48,373)
   ============  ========  ===========  =========================================

The following table gives the worst slack of each mode and corner. Every
figure on an SRAM path rests on the macros' typical-only views and is an
estimate.

.. table:: Worst slack of S7

   =====  ======  ==========  =========  ===========================================
   Mode   Corner  Setup (ps)  Hold (ps)  Worst hold end
   =====  ======  ==========  =========  ===========================================
   func   SS      +24.0       +9.1       u_scheduler/gen_stream[11].head_time_q[26]
   func   TT      +141.2      +8.8       the same scan input
   func   FF      +197.9      +4.2       SRAM write data wd_in[8] of a frame buffer
                                         macro
   shift  SS      +5,204.9    +9.1       as in func
   shift  TT      +5,684.2    +8.8       as in func
   shift  FF      +5,945.7    +4.2       as in func
   =====  ======  ==========  =========  ===========================================

The worst setup end at SS is the 32-bit register counter
u_regs/gen_counter[2].count_q[31]. In shift mode it is scan_en at the test
enable of a clock gate, since scan_en is now timed.

In 60 minutes the functional audit searched all 1,442 ports once, at about
2.3 s a search, and the shift audit searched 347, at about 8.1 s a search. At
that rate the shift audit's 2,884 searches take 6.5 hours.

3 Own checks
============

The project's own checks ran after the command in S7 and all passed:
equivalence of the synthesized and routed netlists with the RTL, the
four-state power-up run (1,021 output checks, 514 clock gates held enabled
through their reset), the scan shift through all 32 chains (core_clk 29
chains of 903 to 904 flip-flops, tx_clk 2 of 304 to 305, cfg_clk 1 of 85)
and the target checks.

Run E2 is the early run on F6's final DEF, which stands in for the four open
checks. It passed lock (2 of 2), placement (2 of 2), sdc (23 of 23),
constrained (19 of 19) and exceptions (3 of 3) in 5.7 minutes on 4 threads.

Run H2 is the hand-off's hold report on F6 (run record hold_report). Its own
timer reads the worst hold at +5.90, +5.98 and +3.50 ps at SS, TT and FF in
both modes, with no end below 0 ps and 1,502 ends below 10 ps at FF in
functional mode. Hold and delay cells take 747.9 of 17,141.2 um2, 4.36%.

4 Not run
=========

The lock check was not compared in S7 (see above). The constraint audit of
the whole run did not finish in either mode.
