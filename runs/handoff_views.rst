.. ============================================================================
.. handoff_views.rst    Hand-off views of F5 and their read-back
.. ============================================================================

==========================================
Celestine-TRE Run Record: Hand-off Views
==========================================

1 Run
=====

``make handoff`` writes the views of the routed layout into the hand-off
folder (build/handoff by default), and ``make handoff-check`` reads each of
them back with a tool that uses it. Run H1 built both from a clean checkout
of commit 3a64967 on 4 threads, with the routed F5 layout copied into its
build folder, so that no layout stage ran. A first run from commit 9842849
gave the same views byte for byte. The goals were run as::

    make -o build/layout/results/asap7/celestine_tre/base/6_final.odb handoff HANDOFF_THREADS=4
    make -o build/layout/results/asap7/celestine_tre/base/6_final.odb handoff-check HANDOFF_THREADS=4
    make -o build/layout/results/asap7/celestine_tre/base/6_final.odb handoff-check-case HANDOFF_THREADS=4

The ``-o`` option keeps make from checking the layout stages against the
synthesized netlist, which a fresh checkout does not have. Without it make
would first synthesize and then compare the stage keys.

Every timing figure of the block that passes an SRAM pin rests on the macros'
typical-only views and is an estimate, at every corner. This holds for the
Liberty models below and for the top session's figures in section 4, and the
README.txt of the hand-off folder says so.

2 Views
=======

Besides the GDS, abstract, netlist, parasitics, timing models and constraints
of the first hand-off rules, the folder now holds the routed database, its
DEF, the crossing list and a README.txt with one line for each view. The
following table lists every view of H1 with its size, the reader that took it
back and the result.

.. table:: Views of H1 and their read-back

   ====================  ==========  ===========================================  ===========================
   File                  Size        Reader                                       Result
   ====================  ==========  ===========================================  ===========================
   celestine_tre.odb     244.7 MB    byte comparison with the layout's database   equal
   celestine_tre.def     141.6 MB    byte comparison with the layout's DEF        equal
   celestine_tre.gds     166.2 MB    KLayout's Python module                      read, outline and pins
                                                                                  match
   celestine_tre.lef     227 kB      OpenROAD top session, one per corner         read, size and pins match
   celestine_tre.v       20.5 MB     equivalence check against the RTL            proved equal
   celestine_tre.spef    143.0 MB    byte comparison with the layout's SPEF       equal
   celestine_tre_SS.lib  4.2 MB      OpenROAD top session                         read, arcs as expected
   celestine_tre_TT.lib  4.3 MB      OpenROAD top session                         read, arcs as expected
   celestine_tre_FF.lib  4.3 MB      OpenROAD top session                         read, arcs as expected
   func.sdc              10.0 kB     byte comparison with constraints/            equal
   shift.sdc             4.4 kB      byte comparison with constraints/            equal
   crossings.rst         9.7 kB      generated, checked against the constraints   15 rows
   README.txt            1.6 kB      none                                         written
   ====================  ==========  ===========================================  ===========================

The database, the DEF and the parasitics were not opened by a tool. They are
exact copies of the files that the sign-off command and the layout checks
read, and the timing models were written from the same database and SPEF.

3 Crossing list
===============

scripts/crossing_list.py writes crossings.rst from the [[crossing]] entries
of the sign-off configuration and the exceptions of both modes' constraints,
and counts the flip-flops of each crossing in the hand-off netlist. It lists
seven crossings between clocks (two Gray pointers, the request and acknowledge
levels, the held request fields, the held read data and the line FIFO's nine
two-clock macros) and eight reset paths, five in functional mode and three in
shift mode. Each row gives the instances, the scheme, the bound and the
reason. Every set_max_delay and set_false_path -hold of the constraints must
belong to one entry, and every entry must have its bound, or the script
fails. It failed as intended on two edited copies of the functional
constraints, one with an added set_false_path between tx_clk and core_clk and
one without the read data bounds::

    crossing_list: FAIL, func: line 148 is an exception of no listed crossing: set_false_path -from [get_clocks tx_clk] -to [get_clocks core_clk]
    crossing_list: FAIL, func: no set_max_delay bounds the crossing from u_regs.read_data_q

The list does not show that nothing else crosses. Its last section says what
the project relies on for that: the sign-off command's ``crossings`` check on
the final netlist in each mode (10 of 10 in run S4), and the constraints,
which hold no clock groups, multicycle paths or other false paths.

4 Abstract and timing models
============================

scripts/readback_views.tcl runs one OpenROAD session for each corner. It reads
the platform's technology LEF and the LVT, RVT and SLVT cell LEFs, the
abstract and that corner's model, and links a top netlist, written at run time
from the abstract's pins, that passes every pin to a port of its own name. The
functional clocks are created on the top's clock ports with their periods from
the functional constraints. Each data port gets a delay of 0 ps against the
clock of its arcs, so the slack is what the block leaves to the chip. The
clocks are asynchronous to each other, and the reset inputs are exempt from
hold as in the block's constraints.

The session fails unless the abstract is a BLOCK of the die's size, its pins
equal the netlist's ports and the model's pins, the model's voltage and
temperature equal those of the platform's cells at the corner, every output
has a clock-to-output arc, and the only inputs without setup and hold checks
are those that the functional constraints hold by case analysis or the
sign-off configuration allows as unread. At every corner the abstract read as
a BLOCK of 311.040 x 155.520 um with 1,442 signal pins and the VDD and VSS
straps, and each model held the following arcs:

.. table:: Arcs of each timing model

   ================  =====  ==================================================
   Kind              Arcs   Pins
   ================  =====  ==================================================
   clock to output   1,416  708 outputs, one early and one late group each
   setup             728    every other input
   hold              728    every other input
   clock checks      12     period, pulse width, early and late clock tree
                            path on each of core_clk, tx_clk and cfg_clk
   none              0      scan_clk, scan_en, scan_mode, cfg_addr[1:0]
   ================  =====  ==================================================

core_rst_n and tx_rst_n are checked against both core_clk and tx_clk, since
the model writer leaves out the exceptions that end on a pin and so times the
reset inputs as data. The following table gives the top session's results at
each corner.

.. table:: Top session with zero budgets outside the block

   ======  ===============  ==============  =============  =======================
   Corner  Conditions       Setup (ps)      Hold (ps)      core_clk minimum period
   ======  ===============  ==============  =============  =======================
   SS      0.63 V, 100 C    +413.7          +137.8         724.96 ps
   TT      0.70 V, 25 C     +525.5          +98.9          579.65 ps
   FF      0.77 V, 0 C      +572.4          +71.6          525.48 ps
   ======  ===============  ==============  =============  =======================

The worst setup path at SS runs from frm_data[332] to its register, where the
model gives the clock tree and the setup time::

    Startpoint: frm_data[332] (input port clocked by core_clk)
             0.0    0.0 v frm_data[332] (in)
      740.7 ^ u_block/core_clk (celestine_tre)
     -275.3  465.4   macro clock tree delay
      -51.7  413.7   library setup time
      413.7   slack (MET)

With the input budget of 300 ps this leaves 113.7 ps, before the setup
uncertainty of 22.2 ps. The worst hold end at FF is the clock-to-output of
cfg_rdata[21] at 71.6 ps. Without the hold exemption the reset inputs missed
hold by up to 10.6 ps at SS with a zero input delay, which the block's own
constraints do not ask for.

5 Netlist
=========

``handoff-check-netlist`` gives the hand-off netlist to tools/equivalence.sh,
the project's equivalence step, with scan_out removed and scan_en held at 0.
In H1 it proved the netlist equal to the RTL in 49 s, with its 19 macros
compared at their pins::

    Verdict: EQUIVALENT (exit 0)
    equivalence handoff: exit 0 after 49 s

The proof needs the inner stages that synthesis leaves in build/synth/stages.
A first attempt without them ended with no answer after 13 minutes (exit 2,
"no relation between the registers was found"), so the goal depends on the
synthesized netlist. In the fresh checkout synthesis therefore ran once
(41 s), and gave a netlist identical to the one that the layout started from.

6 GDS
=====

scripts/readback_gds.py reads the GDS with KLayout's Python module and fails
unless its only top cell is celestine_tre, its bounding box is the die of
flow/config.mk and the top cell's pin labels equal the abstract's pins. H1 gave::

    gds: top cells celestine_tre
    gds: bounding box 0.000 0.000 311.040 155.520 um, 311.040 x 155.520 um
    gds: 46 layers
    gds: 365 cells, database unit 0.00025 um
    gds: 1444 pin labels in the top cell, 1444 pins in build/handoff/celestine_tre.lef

The 46 layers are the cell layers up to V0, M1 to M9 with their vias, the pin
and label purposes of M1, M2 and M4 to M9, the threshold layers and the
boundary. The full list stands in the read-back log.

7 Failing case
==============

``make handoff-check-case`` copies the views with two faults from
tests/cases/handoff_bad/make_bad_views.py, a GDS cut after its first
megabyte and an abstract whose SIZE is 311.04 BY 150.00, and runs the GDS and
abstract readers on them. They must fail with exactly the lines of
tests/cases/handoff_bad/expected.txt, and did::

    gds: FAIL, celestine_tre.gds cannot be read
    readback SS: FAIL, abstract size 311.040 x 150.000 um differs from the die 311.040 x 155.520 um
    readback TT: FAIL, abstract size 311.040 x 150.000 um differs from the die 311.040 x 155.520 um
    readback FF: FAIL, abstract size 311.040 x 150.000 um differs from the die 311.040 x 155.520 um
    handoff-check-case: failed as expected

The copy check also failed, as it should, on a hand-off folder that an
earlier ``make handoff`` had written from an earlier layout. Its GDS and
SPEF differ from F5's, it has no database or DEF, and its abstract, netlist
and models are older than F5's database.

8 Time
======

The following table gives the time of each goal in H1, on 4 threads.

.. table:: Time of H1

   ====================  ========  ===============================================
   Goal                  Time (s)  Main steps
   ====================  ========  ===============================================
   handoff               57        abstract and netlist, three timing models
   handoff-check         103       synthesis 41, equivalence 49, the rest 13
   handoff-check-case    4         GDS and abstract readers on the bad copy
   ====================  ========  ===============================================

The three goals took 2 minutes 44 seconds together. Copying the routed
layout (3.0 GB) into the build folder took 7 s more in the first run.

9 Views of F6
=============

Run H2 built the views of F6 with ``make -j 6 handoff`` in a clean checkout of
commit f1c0c87 (8.3 minutes, the hold reports included), and
``make handoff-check`` read every view back in 1.0 minute on 2 threads. Every
reader passed. The copies equal their sources, the GDS has the one top cell
celestine_tre with a bounding box of 311.040 x 155.520 um and 1,444 pin
labels against 1,444 pins in the abstract, each timing model passed its top
session, and the netlist was proved equal to the RTL in 50 s. The following
table gives the top sessions' figures, with no budget outside the block.

.. table:: Timing models of F6 in the top session

   ======  ===============  ==============  ================================
   Corner  Setup (ps)       Hold (ps)       core_clk minimum period (ps)
   ======  ===============  ==============  ================================
   SS      +427.8           +129.2          725.36
   TT      +519.0           +90.7           599.89
   FF      +570.6           +69.3           543.30
   ======  ===============  ==============  ================================

10 Not checked
==============

The hold reports per corner and the hold-buffer share are not part of these
goals. The SPEF was compared only byte for byte, and no session read it
against the netlist. The GDS was not compared shape by shape with the
database here. It equals the final GDS of F5, on which the sign-off
command's drc check, whose first item is that the GDS is the database's,
passed in run S4. The timing models were written from the functional
constraints only, so shift mode has no model. The read-back shows that each
view can be read and agrees with the others. It does not time the chip.
