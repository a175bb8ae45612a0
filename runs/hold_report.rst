.. ============================================================================
.. hold_report.rst    Hold reports per corner and the hold-cell share
.. ============================================================================

======================================================
Celestine-TRE Run Record: Hold Reports per Corner
======================================================

1 Report
========

The hold report times the routed layout in the open timer (OpenROAD 26Q2),
in one session for each corner (SS, TT, FF) and mode (func, shift). Each
session loads only its corner's Liberty views (RVT, LVT and SLVT of every
cell family, and the three SRAM views), reads the layout and its extracted
parasitics, and then the mode's committed constraints after
``set ::clock_tree_built 1``, so that every clock is propagated. The timer
cannot read the flow's database (6_final.odb is of a newer schema), so it
reads 6_final.def, which the flow's final report writes from that database.

scripts/hold_report.tcl runs the sessions and scripts/hold_classes.py
classes the hold cells and writes the summary. The following commands give
the whole report, here into build/handoff/hold. The six sessions are
independent of each other and need only the parasitics of the first step.

::

    HOLD_STEP=extract HOLD_DIR=build/handoff/hold openroad -no_init -exit -threads 1 scripts/hold_report.tcl
    HOLD_DIR=build/handoff/hold HOLD_CORNER=SS HOLD_MODE=func openroad -no_init -exit -threads 1 scripts/hold_report.tcl
    (the same for SS shift, TT func, TT shift, FF func and FF shift)
    python3 scripts/hold_classes.py summary build/handoff/hold

The sessions take their settings from the environment, as the following
table lists.

.. table:: Session settings

   ==============  ==========================================  =================================================
   Variable        Meaning                                     Default
   ==============  ==========================================  =================================================
   HOLD_DIR        output folder                               none, must be set
   HOLD_STEP       ``extract`` or ``report``                   report
   HOLD_CORNER     SS, TT or FF                                none, must be set for a report
   HOLD_MODE       func or shift                               none, must be set for a report
   LAYOUT_DEF      routed DEF                                  build/layout/results/.../base/6_final.def
   HOLD_SPEF       parasitics, written by the extraction step  HOLD_DIR/parasitics.spef
   HOLD_SDC        constraints of the mode                     constraints/func.sdc or constraints/shift.sdc
   PLATFORM_DIR    ASAP7 platform                              $FLOW_HOME/platforms/asap7
   ==============  ==========================================  =================================================

Each session writes the following files, named by corner and mode (for
example FF_shift_hold_paths.rpt).

.. table:: Files of a session

   ======================  ==================================================================
   File                    Content
   ======================  ==================================================================
   _hold_paths.rpt         the ten worst hold paths of each path group, in full
   _hold_ends.rpt          every hold endpoint below 20 ps, with its slack
   _cells.tsv              each hold and delay cell with the path ends traced from it
   _classes.tsv            the class of each cell
   _class_paths.rpt        the worst hold path through each class, at SS also the worst setup
   .dump                   the session's figures, which the summary reads back
   ======================  ==================================================================

The summary (summary.txt) gives the worst hold and the hold endpoints below
0, 10 and 20 ps for each corner and mode, and for each class its cells,
area, share of the standard-cell area and the worst setup slack left at SS
through its cells in both modes, with the total against the 7% limit.

Hold and delay cells are counted as the target check counts them: every
instance that hold repair named hold<N>, and every HB cell. The standard-cell
area leaves out macros, taps, fill and decaps. On F5 both give the target
check's figures, 913.7 of 17,897.9 um2 (5.11%).

2 Parasitics
============

The flow's final report extracts the routed wires with the platform's one
set of extraction rules (rcx_patterns.rules) and times every corner on that
one file. Its file (6_final.spef) cannot be read by the open timer. The flat
netlist's instance names hold a '/' (u_scheduler/_42237_), which the file
also declares as its hierarchy divider, and the timer left 82,011 of the
106,972 drivers without parasitics.

The report therefore extracts F5's DEF in the same way, with the same rules,
in a step of its own (70 s on one thread), and declares '|' as the divider
of its file, which no name holds. The same file serves all three corners, as
in the flow. Every session then leaves 56 drivers without parasitics, each
the driver of a net with no load. A session stops when more than one driver
in a thousand, or any driver in part, is left without parasitics.

3 Class rules
=============

Each cell's output is traced forward through the combinational arcs of the
Liberty views to the pins with a setup or hold check and to output ports,
and its input backward to the clock-launched outputs of registers and
macros and to input ports. Each net is traced once for all cells, which
took about 5 s for the 12,435 cells of F5. A register's tree is that of the
clock mux found by tracing its clock pin back through buffers, inverters and
clock gates (u_core_clk_mux, u_tx_clk_mux or u_cfg_clk_mux). The first rule
of the following table that matches takes the cell.

.. table:: Class rules

   ==============  ===========================================================================
   Class           Rule
   ==============  ===========================================================================
   scan_link       an endpoint is the scan input (SI) of a scan flip-flop
   sram_input      an endpoint is a macro input pin
   sram_output     a startpoint is a macro output
   cross_tree      start and end registers lie on different trees (core, tx, cfg)
   aligner_select  a startpoint is a rotation select register of u_aligner (a_select_1,
                   b_select_1, a_half_1, b_half_1, a_quarter_2, b_quarter_2)
   port            a startpoint or endpoint is a top port
   other           every startpoint and endpoint is a register of one tree
   ==============  ===========================================================================

A cell whose fanout or fanin ends at a pin of no known role, at an open pin
or with no load or driver, or whose registers have no clock mux behind them,
is untraced, and a cell that no rule takes (a constant startpoint, say) is
unclassed. Either fails the classification and so the session. The class of
each cell is the same in every session, which the summary checks.

4 Results on F5
===============

Every figure below comes from database F5 (6_final.def of the layout run
F5), the report's own extraction and the constraints of commit 8288e55, in
which shift mode times the capture cycle with scan_en left free. The scripts
are those of commit 508c3e5. Figures on SRAM paths rest on the macros'
typical-only views and are estimates.

The following table gives the worst hold slack of each mode and corner and
the hold endpoints below each slack.

.. table:: Hold on F5

   =====  ======  =========  ====  =====  ======  =======================================================
   Mode   Corner  Worst      < 0   < 10   < 20    Worst endpoint
   =====  ======  =========  ====  =====  ======  =======================================================
   func   SS      +10.62 ps  0     0      3       u_frame_buffer/gen_queue[0].row_q[4], scan input
   func   TT      +9.15 ps   0     1      382     u_frame_buffer/gen_queue[0].row_q[4], scan input
   func   FF      +3.54 ps   0     1,590  14,617  u_scheduler/gen_stream[17].head_time_q[3], scan input
   shift  SS      +10.62 ps  0     0      3       u_frame_buffer/gen_queue[0].row_q[4], scan input
   shift  TT      +9.15 ps   0     1      382     u_frame_buffer/gen_queue[0].row_q[4], scan input
   shift  FF      +3.54 ps   0     1,590  14,652  u_scheduler/gen_stream[17].head_time_q[3], scan input
   =====  ======  =========  ====  =====  ======  =======================================================

Every worst hold path is a scan chain link with no hold cell on it, a flop's
QN straight into the next flop's SI::

     38.00  222.71 v u_scheduler/gen_stream[28].next_time_q[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.04  222.75 v u_scheduler/gen_stream[17].head_time_q[3]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
            222.75   data arrival time
              3.54   slack (MET)

Of the 1,590 endpoints below 10 ps at FF, 1,562 are scan inputs and 28 are
write data inputs of the macros. Sign-off run S4 read +11.5, +10.8 and
+4.4 ps at SS, TT and FF on its own extraction, with the same worst
endpoint at SS and TT.

The following table gives the hold and delay cells of each class, their
share of the 17,897.9 um2 of standard cells, and the worst setup slack at SS
left on the paths through them.

.. table:: Hold and delay cells by class on F5

   ==============  ======  ==========  =====  ===============  ================
   Class           Cells   Area (um2)  Share  SS setup, func   SS setup, shift
   ==============  ======  ==========  =====  ===============  ================
   scan_link       7,628   497.1       2.78%  +43.1 ps         +6,292.4 ps
   sram_input      2,691   243.4       1.36%  +143.5 ps        +9,125.0 ps
   sram_output     8       0.5         0.00%  +55.9 ps         +9,037.4 ps
   cross_tree      84      6.0         0.03%  +177.3 ps        +9,158.8 ps
   aligner_select  0       0.0         0.00%  none             none
   port            1,975   163.9       0.92%  +21.2 ps         +5,460.2 ps
   other           49      2.9         0.02%  +56.4 ps         +9,037.9 ps
   total           12,435  913.7       5.11%
   ==============  ======  ==========  =====  ===============  ================

The total is within the 7% limit by 1.89 points (339 um2). Hold repair named
12,371 of the cells (910.0 um2), and 64 HB cells carry other names
(3.7 um2). Against the hold-cell estimate (Celestine-TRE Specification,
section 11.3), the scan links take 497.1 um2 where 230 um2 was estimated,
the macro inputs 243.4 um2 against 230 um2 and the input ports 163.9 um2
against 90 um2, while the functional and cross-tree paths take 9.4 um2 of
the 220 um2 left for them.

The worst setup path of F5 at SS (+21.2 ps, to
u_frame_buffer/gen_skid[0].entry_q[347], the same end as sign-off's
+20.7 ps) passes three port hold cells on frm_data[347], which add 270 ps::

      4.93  643.33 v frm_data[347] (in)
     42.83  686.16 v port_buffer28640/Y (BUFx4_ASAP7_75t_R)
    109.24  795.40 v hold18999/Y (HB4xp67_ASAP7_75t_R)
     89.52  884.92 v hold26455/Y (HB3xp67_ASAP7_75t_R)
     71.04  955.96 v hold19000/Y (HB2xp67_ASAP7_75t_R)
      0.19  956.14 v u_frame_buffer/gen_skid[0].entry_q[347]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)

No hold cell lies after an aligner rotation select. Three cells have a
select register in their fanin, but each ends at a scan input, so scan_link
takes them. Of the 84 cross-tree cells, 72 lie between the core and cfg
trees and 12 between the core and tx trees. In shift mode, whose constraints
time those paths with scan_clk, the worst hold through them is +17.1 ps at
FF (u_regs/read_data_q[30] to u_cfg_port/read_data_q[30]).

The following table gives the worst hold slack through the cells of each
class.

.. table:: Worst hold through each class on F5 (ps)

   ==============  =======  =======  =======  ========  ========  ========
   Class           SS func  TT func  FF func  SS shift  TT shift  FF shift
   ==============  =======  =======  =======  ========  ========  ========
   scan_link       +35.37   +19.31   +9.72    +35.37    +19.31    +9.72
   sram_input      +83.72   +40.80   +16.56   +83.72    +40.80    +16.56
   sram_output     +48.67   +25.92   +13.61   +48.67    +25.92    +13.61
   cross_tree      +171.95  +108.23  +73.37   +57.87    +31.58    +17.09
   port            +85.84   +54.01   +30.67   +57.50    +31.69    +13.18
   other           +71.41   +42.79   +25.07   +71.41    +42.79    +25.07
   ==============  =======  =======  =======  ========  ========  ========

5 Run time
==========

The whole report took 17 min 10 s on four threads: the extraction (70 s),
then SS func and SS shift with two threads each (379 s and 560 s), then the
four TT and FF sessions with one thread each (306 to 398 s), and the summary
(2 s). A session took up to 4.3 GB. Reading the constraints takes 132 to
212 s of each session, because they place the port delays at the mean clock
arrival, which times every register clock pin. The trace takes about 5 s,
the worst paths and the endpoint count 59 to 109 s, and the queries through
the classes 57 to 187 s in all, one for each class and check.

6 Failure test
==============

``sh tests/cases/hold_report_bad/run.sh [FOLDER]`` runs the summary on a
small good case, which must pass, and then lays each bad input over a copy
of it. Every bad input must exit with 1 and the message in expected.txt.
The messages of the run were::

    missing_corner: hold_classes: ERROR missing_corner has no FF_func.dump, FF_shift.dump
    no_hold_section: hold_classes: ERROR no_hold_section/TT_shift.dump has no hold section
    unparsed_line: hold_classes: ERROR unparsed_line/FF_func.dump line 20 not understood:   hold_margin_ps 6
    unknown_class: hold_classes: ERROR unknown_class/SS_shift_classes.tsv line 11 not understood: misc	hold107
    untraced_cell: hold_classes: ERROR hold109: fanin not traced to startpoints (u_intake/_2086_/A, open input)
    untraced_cell: hold_classes: ERROR 1 of 9 hold cells in untraced_cells.tsv not classified
    unclassed_cell: hold_classes: ERROR hold110: no class takes it (ends register on core, starts constant on -)
    unclassed_cell: hold_classes: ERROR 1 of 9 hold cells in unclassed_cells.tsv not classified
    pass  every bad input failed with its expected message

A session on F5 given the flow's own parasitics stopped with exit 1::

    hold_report: ERROR build/layout/results/asap7/celestine_tre/base/6_final.spef leaves 82011 drivers without parasitics and 20802 partly, which points to unmatched names

7 Results on F6
===============

Run H2 is the same report on F6, built by ``make -j 6 handoff`` in a clean
checkout of commit f1c0c87 (8.3 minutes for every view, the hold report
included). The following table gives its hold by mode and corner.

.. table:: Hold on F6

   =====  ======  ==========  ========  =========  =========
   Mode   Corner  Worst (ps)  Below 0   Below 10   Below 20
   =====  ======  ==========  ========  =========  =========
   func   SS      +5.90       0         1          2
   func   TT      +5.98       0         1          279
   func   FF      +3.50       0         1,502      14,926
   shift  SS      +5.90       0         1          2
   shift  TT      +5.98       0         1          282
   shift  FF      +3.50       0         1,504      14,966
   =====  ======  ==========  ========  =========  =========

The following table gives the hold and delay cells of F6 by class, against
17,141.2 um2 of standard cells, with the worst setup slack left at SS through
each class in functional mode.

.. table:: Hold and delay cells by class on F6

   ==============  ======  ==========  ======  ===============
   Class           Cells   Area (um2)  Share   Setup SS (ps)
   ==============  ======  ==========  ======  ===============
   scan_link       6,528   440.1       2.57%   +37.0
   sram_input      1,634   139.3       0.81%   +248.5
   sram_output     60      4.0         0.02%   +40.0
   cross_tree      75      4.7         0.03%   +169.2
   aligner_select  1       0.1         0.00%   +308.6
   port            1,924   156.4       0.91%   +37.8
   other           53      3.3         0.02%   +60.1
   Total           10,275  747.9       4.36%
   ==============  ======  ==========  ======  ===============

The worst hold through the cross_tree class in shift mode, which holds the
capture paths between the trees, is +15.2 ps at FF.

8 Not run
=========

No session was run on a database with an untraced or unclassed cell, so
the session's stop on a failed classification was seen only through the
classifier's exit code. The session's own read-back of the class list was
not given a bad file. The previous shift constraints, with scan_en held at
1, were not run, so no figure compares the two. Setup was read at SS only.
The report checks no limit: a total at or above 7% is printed as over the
limit, but the summary still exits with 0.
