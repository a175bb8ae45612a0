.. ============================================================================
.. compact_layout.rst    Release 1.2 in a smaller die
.. ============================================================================

================================================
Celestine-TRE Run Record: Compact Layout (K1-K2)
================================================

1 Outline
=========

Release 1.2 lays release 1.1's function out again in a die of at most
44,500 um2, about 8% under the released 48,373 um2. The netlist is the one
that ``make eco-synth`` builds from the frozen RTL with the patches of eco/,
so the function, ports, clocks and macros are those of EC1. The layout is
new from the floorplan on and is built by ``make compact`` into
build/compact.

The die keeps the 2:1 shape and the margin of 2.16 um on every side, and the
core height comes in steps of 2.16 um (eight rows and an M4 track period),
as in the released outline. The largest such die under 44,500 um2 has a
core height of 67 steps:

.. table:: Outline of release 1.2

   ==========================  ====================  ====================
   Figure                      Release 1.2           Release 1.0 and 1.1
   ==========================  ====================  ====================
   Core height                 144.72 um (67 steps)  151.20 um (70 steps)
   Core width                  293.76 um             306.72 um
   Die                         298.08 x 149.04 um    311.04 x 155.52 um
   Die area                    44,425.8 um2          48,372.9 um2
   Core area                   42,512.9 um2          46,376.1 um2
   Cells after the scan swap   15,096.2 um2          15,484.3 um2
   Macros                      14,747.0 um2          14,747.0 um2
   Starting utilization        70.2%                 65.2%
   ==========================  ====================  ====================

The cell area is the one that the floorplan stage counts on the netlist
with every flip-flop in its scan form. The ECO's netlist, synthesized whole
from the patched RTL, holds 388 um2 less than F6's; where synthesis saved it
was not traced. One step more of core height (146.88 um) gives a die of
302.40 x 151.20 um (45,722.9 um2), over the goal. The
project's outline check reads 70.4% on the floorplan, whose rows end 0.27
um short of the core's top edge.

2 Floorplan
===========

The floorplan scripts of the released flow place every macro group, pin
and region from the core's edges by query, so the same scripts lay out the
smaller core. The following table gives each macro group's place in K2.

.. table:: Macro groups of K2

   ==================  =====  ==========================  ===================================
   Group               Count  Place (lower left, um)      Reason
   ==================  =====  ==========================  ===================================
   Frame buffer        8      x 129.76 to 295.92,         north-east corner, under the frame
                              y 62.88                     word pins; four pairs of banks 0
                                                          (MY) and 1 (R0) of one slice, pins
                                                          facing an 8.1 um channel
   Descriptor store    2      x 2.16, y 104.88 and 61.92  west edge under the descriptor and
                                                          fetch pins, facing east, 0.96 um
                                                          apart
   Line FIFO           9      x 154.97 to 270.71,         south edge under the line pins,
                              y 12.96                     centred below the frame buffer;
                                                          four mirrored pairs and the control
                                                          column with its own channel
   ==================  =====  ==========================  ===================================

The halos stay at 1.08 um, and the channels at 8.1 um between the banks of
a frame pair and between the FIFO pairs, because the pin access into them
routed clean at that width in the released layout and their width does not
change with the die. The frame buffer keeps its width (166.16 um), so the
west column, which holds the scheduler, loses 12.96 um of width, and the
centre band between the FIFO and the frame buffer loses 6.48 um of height
(21.92 um against 28.40). The strip of 10.8 um under the FIFO macros for the
line output register is kept.

The pins keep their edges and order: descriptors and fetch requests on the
north edge over the west column, the frame words over their frame pair, the
line port under its FIFO pair, the register port on the west edge beside
the south-west corner, and the scan ports spread over the east edge. The
spans follow the macro groups, so the frame and line pins keep their pitch,
and the north pins over the west column move closer together.

The power grid keeps the released pitches and widths: M5 straps of 0.12 um
and M6 straps of 0.288 um every 5.4 um, M7 straps of 0.544 um every 10.8 um,
and the M8 and M9 mesh of 1.6 um straps every 21.6 um, with the line FIFO
macros' own M5 straps every 1.08 um. The cells' power density rises by the
die's ratio, about 9%, so the drop of K1 was measured before any change
(section 4). It read 2.65% on VDD, worst at a line FIFO macro as in F6
(2.68%). The drop there thus follows mostly the macro's own current and its
strap grid, which did not change, so no grid change was made.

The following table gives the standard-cell density of each floorplan region
after detailed placement.

.. table:: Region density after placement (K2 against F6)

   ============  ===========  ===========
   Region        K2           F6
   ============  ===========  ===========
   South-west    55.4%        18.2%
   West column   61.8%        55.5%
   North-east    57.0%        55.8%
   Centre band   63.1%        59.0%
   South band    57.4%        45.3%
   ============  ===========  ===========

The placer fills the south-west corner and the south band, which F6 left
half empty, and the west column and the centre band rise by 4 to 6 points.
Placement reaches 71.9% of the core with cells, taps and macros.

3 Runs
======

K1 is the released flow on the new outline with no other change. It routed
with no router violation and met setup and hold, but the project's clock
tree check failed core_clk's skew at SS: 60.7 ps against the limit of 60.
The earliest sinks were the frame buffer's macro clock pins (287.9 to 305.8
ps), aimed 25 ps ahead of the mean register arrival, and the latest a group
of the aligner's last stage at (240 to 260, 25 to 42) um in the south band,
at 346.3 to 348.6 ps, 5 ps behind every other register::

    SS  core_clk  26223  19  287.9  348.6  60.7  23.8  FAIL skew above 60

    346.3  clkbuf_leaf_222  BUFx12f  fanout 13 at (243.27, 29.43)
    326.2  clkbuf_7_2       BUFx8    fanout  1 at (242.19, 26.19)
    294.6  clkbuf_6_11      BUFx12f  fanout  9 at (272.54, 18.90)
    238.5  clkbuf_leaf_23   BUFx12f  fanout  5 at (183.44, 11.61)

The trunk to that group runs along the narrower south band between the FIFO
macros, from (133, 36) to (183, 12) to (272, 19) and back to (242, 26), and
arrives 9 ps later than F6's latest register (339.4 ps). The window of 60 ps
holds the macro advance and the register tree's spread together, so K2
aims the SRAM clock pins 18 ps ahead in place of 25 (setting
SRAM_CLOCK_ADVANCE of the compact configuration). The advance serves hold
at the macro inputs and the macros' read paths. Neither binds here: K1's
worst setup paths are between registers (scheduler to frame buffer free
count, +15.7 ps), and the macro inputs that miss hold are repaired with
delay cells at every stage. Nothing else changed.

The following table gives each stage of K2 in the flow's own timing, at SS
for setup and at FF for hold, with the functional constraints. Placement is
timed with ideal clocks, the tree stage on placement estimates and the
routed stage on extracted wires.

.. table:: K2 by stage

   ================================  =========  ==========  ==============  =========
   Figure                            Placement  Clock tree  Global route    Routed
   ================================  =========  ==========  ==============  =========
   Setup WNS at SS (ps)              +27.0      +17.4       +12.9           +16.5
   Setup TNS at SS (ps)              0          0           0               0
   Hold WNS at FF (ps)               n/a        +6.0        +6.4            +6.1
   Hold and delay cells              n/a        9,862       10,551          10,778
   Hold cell share of cell area      n/a        4.3%        4.6%            4.6%
   Cell area (um2)                   15,649.5   16,666.3    16,863.4        16,876.7
   core_clk skew at SS (ps)          n/a        41.2        51.5            43.2
   Overflow (gcell edges)            n/a        n/a         1               n/a
   Router violations                 n/a        n/a         n/a             0
   ================================  =========  ==========  ==============  =========

The global route began with 8,162 tracks over capacity on 5,185 gcell edges
and ended with one, against 6,451 and 8 for F6; detailed routing cleared it
with no violation left. Placement before its own setup repair read -27.6
ps, against -41.5 ps for F6.

The following table compares the routed layouts K1 and K2 with F6.

.. table:: K1, K2 and F6, routed

   ================================  ============  ============  ============
   Figure                            K1            K2            F6
   ================================  ============  ============  ============
   Setup WNS at SS, flow (ps)        +15.7         +16.5         +15.4
   Hold WNS at FF, flow (ps)         +6.1          +6.1          +6.2
   Hold and delay cells              10,812        10,778        10,275
   Hold cell share of cell area      4.6%          4.6%          4.36%
   Standard-cell area (um2)          16,931.3      16,876.7      17,115.2
   SRAM clock advance at SS (ps)     23.8          15.8          27.1
   core_clk skew SS / TT / FF (ps)   60.7 / 51.0   43.2 / 32.4   53.7 / 41.9
                                     / 51.0        / 31.9        / 38.7
   core_clk insertion at SS (ps)     348.6         342.1         339.4
   tx_clk skew / insertion SS (ps)   25.5 / 222.9  37.0 / 233.4  23.6 / 201.9
   Router violations                 0             0             0
   ================================  ============  ============  ============

Skew, insertion and advance are the project's clock tree check on the
routed layout with its extracted parasitics and without derates. The tx_clk
skew of K2 is 37.0 ps against 25.5 ps in K1, with its latest register 10.5
ps later; the cause was not traced, and the skew stays within its limit. K1
was built twice and gave the same final DEF (md5 5954805d...) both times.
K2 (md5 97f92eb0...) is what ``make compact`` builds from commit 215ad19,
and a rehearsal of continuous integration in a clean clone of commit 22bf656
built it again with the same md5 in 411 s, with F6 and EC1 also unchanged.

4 Sign-off runs
===============

Run K1S is ``signoff run signoff/celestine_tre_compact.toml --only
slack,electrical,power,ir -j 8`` on K1. It passed all four checks: setup
+20.4 ps at SS, hold +4.65 ps at FF, power 156.2 mW on the workload, and a
static drop of 2.65% on VDD (18.6 mV at u_line_fifo/gen_ram[2]) and 2.46% on
VSS (17.2 mV). These figures decided the grid (section 2).

The congestion map (runs/compact_congestion.png, ``make
compact-congestion``) is a second global route of K2's clock-tree layout
with the flow's layers and reserves, drawn as the router's heat map. No
gcell is over capacity. Of its 136,242 gcells of 0.57 um, 6,768 are above
90% of their tracks, most of them over the macros, whose lower layers are
blocked. The scheduler in the west column averages 54.1% (worst 94.4%, 11
gcells above 90%), and the band between the FIFO and the frame buffer, which
holds the aligner, averages 57.0% (worst 97.2%, 39 above 90%). Both hot
spots show as the darker areas of the map.

5 Whole sign-off run S20
========================

Run S20 is ``signoff run signoff/celestine_tre_compact.toml --record -j 12
--out build/signoff-k2`` on K2 at commit 215ad19, started at 15:11 with
nothing else running on the machine. Its constraint audit was gauged as in
the sign-off runs of releases 1.0 and 1.1 (run record constraint_audit,
section 11). The audit sessions started at about 15:24, and the first shift
searches were listed by 15:53. The following table gives the listings.

.. table:: Audit progress in S20

   ======  ==========  =====
   Time    Functional  Shift
   ======  ==========  =====
   15:55   167         63
   16:07   342         98
   16:15   448         133
   16:21   519         169
   ======  ==========  =====

From 15:55 to 16:21 the shift audit made 106 searches in 26 minutes, 14.7 s
a search, which projects its 2,884 searches to about 12 hours. S20 was
stopped at 16:22 after 30 minutes of searching. By then every other check
had ended and passed, so the following table gives those checks with the
figures read from their reports. S20 wrote no report and no figure, and
runs/signoff.csv is unchanged.

.. table:: Checks of S20 (K2)

   ============  ========  ===========  ==========================================
   Check         Result    Items        Figures and notes
   ============  ========  ===========  ==========================================
   lock          pass      2 of 2
   design        pass      14 of 14
   bench         pass      18 of 18     2.00 cycles, 400.0 Gb/s, stall recovery
                                        1,327 cycles
   coverage      pass      3 of 3
   mutants       pass      2 of 2
   gatesim       pass      24 of 24
   size          pass      2 of 2       76,159 cells as the command counts
   equiv         pass      6 of 6
   rtl           pass      6 of 6
   structure     pass      7 of 7
   crossings     pass      12 of 12
   placement     pass      4 of 4
   macros        pass      15 of 15
   grid          pass      7 of 7
   routing       pass      6 of 6
   drc           pass      3 of 3
   lvs           pass      7 of 7
   parasitics    pass      3 of 3
   corners       pass      11 of 11
   electrical    pass      13 of 13
   slack         pass      42 of 42     setup +24.4 ps at SS, hold +4.7 ps at FF
   power         pass      6 of 6
   ir            pass      2 of 2       VDD 2.65% (18.6 mV), VSS 2.39% (16.7 mV)
   clocks, sdc,  stopped   n/a          the audit, stopped by the gauge
   constrained,
   exceptions
   goals,        stopped   n/a          not reached before the stop
   record
   ============  ========  ===========  ==========================================

The worst paths of each mode were the following, as the sign-off timer
reports them with extracted parasitics, 5% OCV and the uncertainties::

    func  setup SS  +24.4 ps  u_intake/stage1_gap_q[0] to u_intake/stage2_entry_q[123]
    func  hold  FF   +4.7 ps  u_intake/stage2_entry_q[35] to u_store/u_ram_low (macro input)
    shift setup SS  +5,358 ps scan_en to u_frame_buffer/gen_queue[0].u_gate
    shift hold  FF   +4.7 ps  the same macro input as in functional mode

Run E4 is ``signoff run signoff/celestine_tre_compact.toml --early
build/compact/layout/final.def -j 4``, the early run on K2's routed layout
with ideal clocks and no parasitics, which stands in for the stopped audit
as E2 and E3 do for F6 and EC1. It passed sdc (23 of 23), constrained (19 of
19), exceptions (3 of 3), placement and lock::

    SIGNOFF PARTIAL celestine_tre-compact (not signed off): 5 passed; not run: ...

The power check passed on the workload, but S20 printed no power figure.
K1S gave 156.2 mW on K1, the same as F6's 156.2 mW in S7, and the drop of
K2 (2.65%) equals K1's to the hundredth.

6 Own checks and hand-off
=========================

The project's own checks ran on K2 at commit 215ad19 after S20 was stopped.
The following table gives them.

.. table:: Own checks on K2

   ===========================  ======  ==============================================
   Check                        Result  Figures
   ===========================  ======  ==============================================
   Equivalence, synthesized     pass    41 s
   Equivalence, routed          pass    86 s, scan outputs left out
   Power-up                     pass
   Scan shift                   pass    32 chains, 968 cycles shifted
   SLVT share                   pass    8,179 of 98,219 cells, 8.3%
   Hold and delay cells         pass    781.0 of 16,902.6 um2, 4.62%
   Outline                      pass    2:1, starting utilization 70.4%
   Clock trees                  pass    section 3, every corner
   Floorplan                    pass    71.9%, 19 macros, 1,442 pins, M2 to M7,
                                        32 chains through 26,894 scan flops
   ===========================  ======  ==============================================

The ECO's netlist, resynthesized whole from the patched RTL, holds 76,159
cells as S20's size check counts them, against 80,745 for F6's netlist in
S7, and 15,096 um2 of cells after the scan swap against 15,484 um2. After
the tree, repair and hold repair K2 holds 98,219 standard cells without
taps and fill (F6: 102,442), of which 10,778 are hold and delay cells.

The floorplan check first failed on K2 with one item, the routing layers,
which it read as empty: it did not follow the compact configuration's
include of the released settings. It now reads included settings, and
passes on K2 and on F6, and its bad case still fails as listed.

``make compact-handoff`` wrote release 1.2's hand-off views in
build/compact/handoff, and ``make compact-handoff-check`` read every view
back (run H4): the database, DEF, GDS, parasitics and constraints equal the
layout's own files, the GDS's top cell spans the die, the abstract is a
298.080 x 149.040 um block with 1,442 signal pins and both supplies, each
timing model links at its corner (worst hold on the models 89.7 ps at TT and
63.5 ps at FF with zero budgets outside), and the routed netlist of the
views was proved equal to the patched RTL. The hold reports give the
following worst slack, with no end below 0 ps.

.. table:: Hold reports of K2 (ps)

   ======  ======  ======  ======  ============================
   Mode    SS      TT      FF      Ends below 10 ps at FF
   ======  ======  ======  ======  ============================
   func    +20.87  +13.06  +4.30   1,684
   shift   +20.87  +13.06  +3.71   1,709
   ======  ======  ======  ======  ============================

Hold and delay cells take 781.0 of 16,902.6 um2, 4.62%: 425.9 um2 on scan
links, 199.1 um2 on SRAM inputs, 150.7 um2 on port paths and 5.3 um2
elsewhere.

7 Open and not run
==================

* The constraint audit of clocks, sdc, constrained and exceptions did not
  end, and goals and record were not reached (section 5), so release 1.2 is
  not signed off. These stand in signoff/pending as 'tool:' rows. No release
  run was made, since the audit cannot end on this machine.
* S20 printed no power figure; K1S's 156.2 mW on K1 stands for it.
* K2's tx_clk skew rose to 37.0 ps from K1's 25.5 ps; its cause was not
  traced.
* The first attempt closed every target but the skew, which one change
  fixed, so no smaller die was tried. Whether a die smaller than 44,426 um2
  would close was not tried.
