.. ============================================================================
.. integration.rst    Notes for placing the block in the chip
.. ============================================================================

===============================
Celestine-TRE Integration Notes
===============================

Celestine-TRE is placed once in each 400GbE test port, between the port's
frame fetch block and its MAC/PCS. It is a flat hard block with 19 SRAM macros.
The current release, 1.5, is the layout K5 on a die of 298.08 x 149.04 um
(section 15); releases 1.0 and 1.1 used the die of 311.04 x 155.52 um fixed
at RTL freeze (Celestine-TRE Specification, section 8). Its ports and
registers are specified in the Celestine-TRE Interface Datasheet. These notes
give what the chip must supply and what it receives.

Every figure below names the run that produced it. Sections 1 to 10 give
the figures of release 1.0 unless they say otherwise, and sections 11 to 15
what each later release changes. F6 is the routed layout that ``make final``
built from the frozen RTL, in which the aligner reads
its frame words at fixed offsets (Celestine-TRE Specification, section 4.6),
S6 the sign-off's slack and electrical checks on F6, and S7 the whole
sign-off run on F6. Figures not yet taken on F6 are those of the previous
layout F5, with S4 the whole sign-off run on F5 and S5 the sign-off timing of
F5 with the shift constraints that include the capture pulse. Figures that pass an SRAM pin rest on the macros'
typical-only views and are estimates.

1 Pins
======

The signal pins are placed by interface on the edge nearest the logic that
they serve, and each edge alternates its two pin layers from pin to pin
(Celestine-TRE Specification, section 8.4). The following table gives the
pins of F6 by edge, as read from its routed DEF. Exact positions are in the
abstract.

.. table:: Pins by edge (F6)

   =====  ====================================================  ======  =====
   Edge   Ports                                                 Layer   Count
   =====  ====================================================  ======  =====
   North  desc_*, fetch_* and frm_*, core_clk, core_rst_n       M5      356
                                                                M7      356
   South  line_data, line_ctrl, tx_clk, tx_rst_n                M5      289
                                                                M7      289
   West   cfg_*, cfg_clk, cfg_rst_n                             M4      43
                                                                M6      42
   East   scan_clk, scan_mode, scan_en, scan_in, scan_out       M4      34
                                                                M6      33
   Area   VDD, VSS (14 straps each)                             M9      28
   =====  ====================================================  ======  =====

The 1,442 signal pins are 712 on the north edge, 578 on the south edge, 85 on
the west edge and 67 on the east edge. On the north edge desc_* and fetch_*
lie over the west column, and frm_* over the frame buffer with a pitch of
0.34 um.
The line_* pins lie under the line FIFO with a pitch of 0.30 um.
The register port takes the west edge beside the south-west corner, and the
test pins are spread over the east edge. The supply straps are described in
section 7.

F6 keeps the pin counts and layers of F5. The 80 address and data pins of
the register port and cfg_rst_n moved along the west edge by up to 0.51 um,
so their positions must be taken from the abstract of F6.

2 Clocks
========

The block takes four clocks, each on its own port, and contains no clock
divider. A clock that the chip derives by division must reach the block as the
divided clock, or its phase, at the boundary. The clocks are listed in the
following table.

.. table:: Clock sources

   =========  ===========  ======================  ==============================
   Port       Frequency    Source                  Relation
   =========  ===========  ======================  ==============================
   core_clk   1.35 GHz     chip PLL                asynchronous to the others
   tx_clk     781.25 MHz   PCS reference clock     asynchronous to the others
   cfg_clk    200 MHz      management clock        asynchronous to the others
   scan_clk   100 MHz      tester                  shift mode only
   =========  ===========  ======================  ==============================

Each functional clock passes a clock mux that selects scan_clk while
scan_mode is 1, and then drives its own tree. The trees must keep their skew
within 60 ps at every corner, and the core_clk and tx_clk trees their
insertion delay within 380 ps. The following table gives the rising-edge
arrival at every register and SRAM clock pin of F6, without derates. The SS
and FF rows come from the flow's final report on its extraction of the routed
wires, and the TT rows from the project's clock tree check on the same
wires. The mean is that of the register clock pins. The clock tree check
gives no mean, so the TT rows have none for F6.

.. table:: Routed clock trees (F6)

   =========  ======  =============  ============  =========  =========  ====
   Clock      Corner  Earliest (ps)  Latest (ps)   Skew (ps)  Mean (ps)  Run
   =========  ======  =============  ============  =========  =========  ====
   core_clk   SS      285.7          339.4         53.7       322.7      F6
   core_clk   TT      219.5          261.4         41.9       n/a        F6
   core_clk   FF      173.1          207.6         34.5       197.1      F6
   tx_clk     SS      178.2          201.9         23.6       199.8      F6
   tx_clk     TT      136.6          153.5         16.9       n/a        F6
   tx_clk     FF      107.5          119.7         12.2       118.0      F6
   cfg_clk    SS      149.3          152.4         3.1        150.8      F6
   cfg_clk    TT      109.9          113.9         3.9        n/a        F6
   cfg_clk    FF      80.2           85.7          5.5        81.9       F6
   =========  ======  =============  ============  =========  =========  ====

The latest arrival is the insertion delay, so core_clk has 40.6 ps of margin
at SS and tx_clk 178.1 ps (F6). The flow's report takes the early arrival at
FF, and the clock tree check, which takes the late one at every corner, reads
38.7 ps of core_clk skew and 13.0 ps of tx_clk skew at FF on F6. The TT means
of F5 were 258.3 ps on core_clk, 164.3 ps on tx_clk and 109.5 ps on cfg_clk.
In shift mode scan_clk reaches the three trees through the muxes, and its
tree is balanced across them. Before routing its register arrivals lay
between 494.4 and 523.2 ps at SS (clock tree stage of F6).

3 Resets
========

The block has three active-low reset inputs (core_rst_n, tx_rst_n and
cfg_rst_n), one for each domain. Each is asserted asynchronously and needs no
synchronizer outside the block. A reset acts on its domain's logic from the
third rising edge of the domain's clock after the pin falls, and the logic
runs normally from the fifth rising edge after the pin rises (Celestine-TRE
Interface Datasheet, section 7). A reset therefore acts only while its clock
runs. A core or tx reset also acts in the other of those two domains, so
core_clk and tx_clk must both run during either reset.

At power-up all three resets must be asserted together, with every clock
running, and held until each domain's reset has acted, which takes three edges
of cfg_clk, the slowest clock. A core domain released earlier could read the
register port's request level before the cfg domain has cleared it, and
perform an access with an unknown address and data. The datasheet sets no
order for the release.

After power-up each reset can be asserted alone. No port accepts a transfer
while the logic behind it is in reset. The following table summarizes what
each reset alone does at the ports, as the Celestine-TRE Interface Datasheet,
sections 7.1 to 7.3, specifies it.

.. table:: One domain's reset at the ports

   ==========  ======================================  ============================================
   Reset       Held during the reset                   Effect at the ports
   ==========  ======================================  ============================================
   core_rst_n  desc_ready, frm_ready and fetch_valid   Every descriptor, release, buffered word,
               at 0, line port idle from the third     register and counter is cleared and the line
               tx_clk edge until line words follow     time restarts at 0. A frame on the line is
               the release                             cut without a terminate. A register access
                                                       pending when the reset asserts completes,
                                                       with a read's value from before the reset
                                                       or after it.
   tx_rst_n    line port idle from the third tx_clk    The frame in progress is dropped and counted
               edge until line words follow the        in FRAMES_DROPPED, and the words in the line
               release                                 FIFO are lost. Descriptors and releases go
                                                       on, and the frames not yet started follow in
                                                       order after the reset, on time or late.
   cfg_rst_n   cfg_ack at 0                            An access in progress is abandoned and may or
                                                       may not take effect. The registers keep
                                                       their values.
   ==========  ======================================  ============================================

The frame fetch block must be reset with core_rst_n. After a core reset the
block expects no frame word for any request made before it, and a fetch block
that kept such words would shift all later frames.

4 Port timing
=============

Every output is driven directly by a register. The budgets in the following
table are the time allowed outside the block in functional mode. The chip's
logic must deliver inputs and take outputs within them.

.. table:: Port budgets outside the block, functional mode

   =============================  =========  ==========  ===========
   Ports                          Clock      Input (ps)  Output (ps)
   =============================  =========  ==========  ===========
   desc_*, fetch_*, frm_*         core_clk   300         330
   line_data, line_ctrl           tx_clk                 640
   cfg_*                          cfg_clk    2,500       2,500
   scan_in, scan_out 0 to 28      core_clk   296.3       296.3
   scan_in, scan_out 29, 30       tx_clk     512         512
   scan_in, scan_out 31           cfg_clk    2,000       2,000
   =============================  =========  ==========  ===========

The scan ports carry no data in functional mode, but they reach the scan
inputs of the flip-flops, so they are timed against the clock of their chain
at 40% of its period. In shift mode every data input and output, the
functional ports and scan_en included, has a budget of 3,000 ps against
scan_clk. The minimum input and output delay is 0 ps in both modes. The
budgets assume a BUFx4 driver on each input and a load of 4 fF on each
output. fetch_ready drives the load enable of the fetch output register
inside the block, and has the same input budget as the other core_clk inputs.
The reset inputs are asynchronous, and scan_mode is static within each mode.

Each budget counts from the mean arrival of the port's clock at the block's
registers, not from the clock pin. The block's constraints set every port
delay against the register clock pin whose arrival lies nearest that mean at
every corner, so the insertion delay of the tree cancels out of the budgets,
and only the spread of the port registers around the mean counts against the
block. The chip must time its side of each port from the same point. Its
launching or capturing register must see the clock edge at the block's clock
pin arrival plus the mean in the table of section 2 (322.7 ps on core_clk at
SS, F6). Where its register sees the edge later, the difference comes out of
the chip's budget. A chip timing session with the hand-off timing models does
this by itself, because the models carry each port register's clock tree in
their arcs.

In run S6 the worst output (fetch_valid) met setup at SS by 144.2 ps, and the
worst hold at an output was +50.3 ps (fetch_data[63], FF). S6 times each end
by its worst path. Of those that start at an input, the worst runs from
fetch_ready into the gap control and met setup at SS by 33.5 ps inside its
300 ps budget.

5 Register port
===============

The register port is a four-phase handshake on cfg_clk with a 16-bit byte
address and 32-bit data. The host raises cfg_req with cfg_we, cfg_addr and
cfg_wdata and holds them until cfg_ack rises. For a read, cfg_rdata is valid
while cfg_ack is 1. The host then lowers cfg_req and may raise the next request
only after cfg_ack has fallen. The handshake's timing and the register map
are given in the Celestine-TRE Interface Datasheet, section 6.

6 Crossings
===========

Only three kinds of crossing exist inside the block: the Gray-coded pointers
of the line FIFO, whose words cross inside its two-clock macros, the register
port's request and acknowledge levels with the fields that they qualify, and
the reset synchronizers (Celestine-TRE Specification, section 9.3). The
following table lists each crossing by instance with its scheme and the bound
that the functional constraints set on it.

.. table:: Crossings

   ===================================  ================  ==========================  ==========  ========================================
   Instance                             Clocks            Scheme                      Bound (ps)  Reason
   ===================================  ================  ==========================  ==========  ========================================
   u_line_fifo.u_write_pointer_sync     core_clk to       Gray pointer, 7 bits,       740.74      one bit changes at each step, so the
                                        tx_clk            two-flop synchronizer                   reader takes the old or the new pointer
   u_line_fifo.u_read_pointer_sync      tx_clk to         Gray pointer, 7 bits,       740.74      as above
                                        core_clk          two-flop synchronizer
   u_line_fifo.gen_ram[0..8].u_ram      core_clk to       two-clock macro             none        words are read only below the
                                        tx_clk                                                    synchronized write pointer
   u_regs.u_request_sync                cfg_clk to        request level, two-flop     740.74      the level holds until the acknowledge
                                        core_clk          synchronizer                            returns
   u_cfg_port.u_acknowledge_sync        core_clk to       acknowledge level,          740.74      the level holds until the request falls
                                        cfg_clk           two-flop synchronizer
   u_cfg_port.write_q, address_q and    cfg_clk to        held fields, qualified by   740.74      loaded before the request rises and held
   write_data_q                         core_clk          the request level                       until the acknowledge returns
   u_regs.read_data_q                   core_clk to       held data, qualified by     740.74      loaded before the acknowledge rises and
                                        cfg_clk           the acknowledge level                   held until the next request
   u_core_rst_sync                      core_rst_n to     reset synchronizer          740.74      asserted asynchronously, released
                                        core_clk                                                  through two flip-flops
   u_core_rst_tx_sync                   core_rst_n to     reset synchronizer          1,280       as above
                                        tx_clk
   u_tx_rst_sync                        tx_rst_n to       reset synchronizer          1,280       as above
                                        tx_clk
   u_tx_rst_core_sync                   tx_rst_n to       reset synchronizer          740.74      as above
                                        core_clk
   u_cfg_rst_sync                       cfg_rst_n to      reset synchronizer          5,000       as above
                                        cfg_clk
   ===================================  ================  ==========================  ==========  ========================================

Each bound is a maximum delay with the clock latencies ignored, paired with a
false path for hold, and no clock groups or multicycle paths are used. The
bound between clocks is one core_clk period, so the bits of a pointer, or a
level and the data that it qualifies, arrive within one capture cycle of each
other. A reset path is bounded by one period of the synchronizer's clock. In
shift mode the reset paths are bounded by one scan_clk period (10,000 ps), and
every other path between the trees is an ordinary scan_clk path (section 8).
The sign-off crossing check found no crossing outside this list in run S7
(12 of 12 items).

The hand-off folder carries crossings.rst, which ``make handoff`` generates
from the sign-off configuration and both modes' constraints, with the
flip-flops of each crossing counted in the hand-off netlist. Its generator
fails when an exception of the constraints belongs to no listed crossing, or a
crossing has no bound.

7 Power
=======

The block's supplies are VDD and VSS at 0.70 V typical. Its supply pins are
the M9 straps of its power mesh, 14 for each net. They are 1.6 um wide and run
north to south over the core from y = 2.15 to 153.37 um. Each VDD strap has a
VSS strap 3.2 um to its west, and the pairs repeat every 21.6 um (F6). The
chip's grid must connect to every strap. Inside the block the grid runs from
the M1 and M2 rails through straps on M5, M6 and M7 to the M8 and M9 mesh
(Celestine-TRE Specification, section 8.6). The block uses M1 to M7 for
signals and M8 and M9 for its grid over its whole area, so the chip cannot
route across it.

The block's static drop must stay within 3% of the supply on each rail
(21 mV), measured from its own M9 pins. The following table gives the drop of
F6 in run S7, with the workload's activity at TT.

.. table:: Static drop (S7 on F6)

   =====  ============  ==========  =====  ====================================================
   Rail   Average (mV)  Worst (mV)  Worst  Worst point
   =====  ============  ==========  =====  ====================================================
   VDD    2.3           18.8        2.68%  u_line_fifo.gen_ram[5].u_ram at (238.21, 26.88) um
   VSS    1.9           16.9        2.41%  u_line_fifo.gen_ram[5].u_ram at (238.21, 26.88) um
   =====  ============  ==========  =====  ====================================================

The block drew 156.2 mW on the workload in S7, about 223 mA at 0.70 V. The
sign-off configuration gives the SRAM macros the specification's powers for IR
analysis, and the sign-off's power report of S7 lists the macros' power at
the workload's activity from their typical-only views. The following table
gives both. The sign-off notes that the SRAM power is only what those views
and the configured powers state, so the drop is an estimate.

.. table:: SRAM power in the drop analysis

   ==================  =====  ====================  ======================
   Macro               Count  Specification (mW)    S7 power report (mW)
   ==================  =====  ====================  ======================
   fakeram_256x128     8      3.0 each              3.78 each
   fakeram_256x64      2      2.0 each              3.79 each
   fakeregfile_64x64   9      1.5 each              5.88 each
   Total               19     41.5                  90.7
   ==================  =====  ====================  ======================

The drop of the chip's grid up to the block's M9 pins adds to the block's own.
The block takes 3% of the chip's drop limit, so the chip's grid must keep its
own drop at the block's pins within the chip's total limit less 3%. S7 leaves
2.2 mV of the block's share unused on VDD and 4.1 mV on VSS. The chip must not
count on that margin, since the block is allowed the whole 3%.

8 Test
======

Every flip-flop except the asynchronously cleared stages of the reset
synchronizers is on one of 32 scan chains, from scan_in[i] to scan_out[i].
Each chain stays inside one clock domain, so no chain crosses between trees.
The following table gives the chains of F6.

.. table:: Scan chains (F6)

   ========  ========  ======  ==========  ==============
   Chains    Domain    Count   Flip-flops  Length
   ========  ========  ======  ==========  ==============
   0 to 28   core_clk  29      26,200      903 to 904
   29, 30    tx_clk    2       609         304 to 305
   31        cfg_clk   1       85          85
   ========  ========  ======  ==========  ==============

The scan flip-flop has only an inverted output, so a chain inverts once at
each flip-flop. A bit at scan_in[i] appears at scan_out[i] after exactly the
chain's length in shift cycles, complemented when the length is odd, and test
patterns must take the parity of each position from the chain order of the
hand-off netlist.

The two modes are set on the test pins as the following table shows.

.. table:: Test modes

   ======  =========  =======  ==============================================
   Mode    scan_mode  scan_en  Clocking
   ======  =========  =======  ==============================================
   func    0          0        core_clk, tx_clk and cfg_clk on their trees
   shift   1          0 or 1   scan_clk on all three trees, at 100 MHz at most
   ======  =========  =======  ==============================================

A test is applied in shift mode as the following table shows. scan_mode
stays at 1 after the set-up, and the reset inputs are held high.

.. table:: Test sequence

   ========  =========  =======  =====================================================
   Step      scan_mode  scan_en  scan_clk
   ========  =========  =======  =====================================================
   set-up    0 to 1     1        held low, with core_clk, tx_clk and cfg_clk stopped
                                 low before scan_mode rises
   shift     1          1        904 pulses load every chain (9.04 us at 100 MHz)
   capture   1          0        one pulse
   unload    1          1        904 pulses, while the next pattern shifts in
   ========  =========  =======  =====================================================

The chip's clock control must hold core_clk, tx_clk and cfg_clk low while
scan_mode is 1. The shift constraints time the block with them held, and the
clock muxes are not timed against a functional clock that runs in shift mode.

The shift mode's timing includes the capture pulse. scan_en is timed as a
tester input with the 3,000 ps budget of the scan ports, and every path
between the core, tx and cfg trees, the crossings included, is timed on
scan_clk with setup and hold (run record capture_cycle). A capture edge may
therefore follow a shift edge directly at 100 MHz. The following table gives
the worst slack of shift mode in run S6, with the crossing hold taken as the
worst hold at a synchronizer input. The worst setup end is scan_en at the
test enable of a clock gate, and the worst crossing is the register port's
acknowledge level, launched on the core tree and captured on the cfg tree.

.. table:: Shift mode slack (S6 on F6)

   ======  ==========  =========  ====================
   Corner  Setup (ps)  Hold (ps)  Crossing hold (ps)
   ======  ==========  =========  ====================
   SS      +5,204.9    +9.1       +40.8
   TT      +5,684.2    +8.8       +24.0
   FF      +5,945.7    +4.2       +15.8
   ======  ==========  =========  ====================

9 Hand-off views
================

``make handoff`` builds the views in the following table from a clean
checkout, in build/handoff.

.. table:: Hand-off views

   ========================  ===================================================
   View                      Content
   ========================  ===================================================
   celestine_tre.odb         routed database of the layout
   celestine_tre.def         routed layout in DEF, for tools that cannot read
                             the database
   celestine_tre.gds         merged layout, top cell celestine_tre
   celestine_tre.lef         abstract with pins, obstructions and the M9 straps
   celestine_tre.v           routed netlist, without taps, fill and decaps
   celestine_tre.spef        parasitics of the routed block
   celestine_tre_SS.lib      timing model at SS, and likewise at TT and FF
   func.sdc, shift.sdc       constraints of the two modes, with the crossings
   crossings.rst             crossing list (section 6)
   hold/                     hold reports of SS, TT and FF in both modes
   README.txt                one line for each view
   ========================  ===================================================

The timing models are written from the functional constraints, one corner
to a session, without the port driving cells, so that the chip's own drivers
are not counted twice. The router's model writer leaves out the exceptions
that end on a pin (the crossings and the reset synchronizers), so the models
time those paths more tightly than the block's constraints do, and the reset
inputs carry setup and hold checks. Shift mode has no model. The SRAM views
are typical only, so every arc that passes an SRAM is an estimate. The kit has
one set of extraction rules, so one SPEF serves every corner.

The hold reports come from scripts/hold_report.tcl, one timing session for
each corner and mode on the routed layout and its extraction. Each gives the
worst hold paths, every end within 20 ps of a miss and the worst path through
each class of hold cell, and a summary gives the hold cells' share of the
standard-cell area against its limit of 7%. On F6 hold and delay cells take
4.36% (747.9 of 17,141.2 um2). The worst hold of F6 in these reports is at
SS +5.90 ps, at TT +5.98 ps and at FF +3.50 ps in both modes, with no end
below 0 ps, and at FF 1,502 ends in functional mode and 1,504 in shift mode
lie below 10 ps.

``make handoff-check`` reads each view back with a tool that uses it. The
database, DEF, GDS, parasitics and constraints are compared byte for byte
with the layout's own files, the GDS is read against the die and the
abstract's pins, the abstract and each timing model are linked in a top timing
session at their corner, and the netlist is proved equal to the RTL. In run
H1 every view of F5 read back, and in run H2 every view of F6, whose crossing
list holds 15 rows (run record handoff_views). The hold reports are not read
back, and no session read the SPEF against the netlist.

10 Sign-off status
==================

No release is signed off. The views handed off are those of release 1.6
(K6, ``make compact-handoff``). Release 1.5 (K5) builds at commit 0848978,
release 1.4 (K4) at commit 6eb3079,
release 1.3 (K3) at commit 75863f5,
and releases 1.2 (K2), 1.1 (EC1, ``make eco-handoff``) and 1.0 (F6, ``make
handoff``) at commit 0caf001. Their sign-off status is as follows.

.. table:: Sign-off status of the views handed off

   =============  =======================================  ==================================
   Release        Last release run                         What is open
   =============  =======================================  ==================================
   1.1 (EC1)      S10 at commit cf5b198: SIGNOFF FAIL on   record (four audit figures not
                  record alone; S13 at commit 5855766      recorded); clocks, sdc,
                  stopped before its audit ended, 24       constrained and exceptions in
                  checks passed                            runs after S10
   1.0 (F6)       R1 at commit f1c0c87: SIGNOFF FAIL on    clocks, sdc, constrained,
                  the four audit checks; S14 at commit     exceptions; record of the four
                  5855766 stopped after 54 minutes, 17     audit figures
                  checks passed
   1.2 (K2)       none; the whole run S20 at commit        clocks, sdc, constrained,
                  215ad19 stopped at its audit's gauge,    exceptions, goals and record
                  23 checks passed
   1.3 (K3)       none; the whole run S21 at commit        clocks, sdc, constrained and
                  df1f057 stopped at its audit's gauge,    exceptions; the project's
                  23 checks passed; S22 with every other   outline check
                  check passed 24
   1.4 (K4)       none; S25 with every check but the       clocks, sdc, constrained and
                  audit passed 24; the audit was not run   exceptions
   1.5 (K5)       none; S26 with every check but the       clocks, sdc, constrained and
                  audit passed 24; the audit was not run   exceptions
   1.6 (K6)       none; S27 with every check but the       clocks, sdc, constrained and
                  audit passed 20 and failed its bench,    exceptions; the start rule of
                  coverage, mutants and gate simulation    start_order for 4 starts of
                  on the start rule, which S28 and S29     two streams; the floorplan
                  passed with it moved to its own test;    check's utilization (74.7%,
                  the audit was not run                    bound 74%)
   =============  =======================================  ==================================

Every check of S13 that ended passed: among them slack in both modes at
every corner (worst setup +24.0 ps at SS and worst hold +4.3 ps at FF in S8,
on the same layout), electrical, static drop, DRC, LVS, equivalence, frozen,
the bench, gate simulation and mutants. S14 passed slack, electrical, LVS,
equivalence and the bench on F6 (worst hold +4.2 ps at FF in S7) before it
was stopped. The audit that clocks, sdc, constrained and exceptions share
has ended once on EC1, in the release run S10 at three times the time-outs,
where all four checks passed, among them the slew at the clock pins (45.5 ps
at TT, limit 60) and each port register's distance from its tree's mean
arrival (core_clk 17.0 ps at SS, limit 37.0). It has not ended on F6, whose
ports and constraints EC1 keeps, nor in any of the runs S11 to S19, made on
three build machines on which it searched four to seven times more slowly
than in S10, S18 and S19 at four times the time-outs (run record
constraint_audit, sections 7 to 11). The audit rows of every configuration
now stand in signoff/pending as 'tool:' rows. The early runs E2 (F6) and
E3 (EC1) on the routed design passed sdc (23 of 23), constrained (19 of 19)
and exceptions (3 of 3) in both modes.

The SRAM views are typical only, so every timing figure through an SRAM pin,
the SRAM clock advance and the SRAM power in the drop analysis are
estimates. The project's own checks (equivalence, power-up, scan shift
through all 32 chains and the targets) pass on F6 and EC1.

11 Release 1.1
==============

Release 1.1 changes the frame buffer's write queue by a functional ECO on
F6's routed database (Celestine-TRE Design Review, row S7). The engine now
takes a frame word in every cycle in which frm_valid is high after reset, so
frm_ready stays high, and the lead lost in a fetch stall returns at the fetch
block's full rate (Celestine-TRE Interface Datasheet, section 3.3). The ports,
their protocol and the register map do not change.

The ECO database EC1 keeps F6's ports, pin shapes, pin order, outline, clock
trees and every other cell's place, which its sign-off run S8 checked
against F6's final DEF with no change found. Its 68 new cells lie inside the
frame buffer's logic, most of them in the channel between its west macros,
and 47 cells of the old logic are removed. For the chip this means:

* The abstract (LEF) of release 1.1 equals release 1.0's byte for byte, so
  the floorplan, the pin access and the power connection stay as they are.
* The port budgets of section 4 and the constraints are unchanged, and S8
  meets them with the same worst setup slack at SS as F6 (+24.0 ps).
* The timing models change at the frame port (``make eco-view-diff``). At SS
  frm_valid's setup requirement rises by up to 20.6 ps and its hold
  requirement by up to 7.8 ps, and frm_ready's clock-to-output rises by 9.3
  to 10.5 ps. At TT these changes are at most 6.9 ps and at FF at most 4.9
  ps. A few frm_data bits move by up to 3.0 ps, and no other arc moves by
  1 ps or more. The chip must time its frame port paths again with the new
  models. frm_ready is now high in every cycle after reset, as section 3.3
  of the datasheet states, so logic that waits on it never waits.
* The clock trees are those of F6. The own clock tree check on EC1 gives the
  same skew and insertion within 0.4 ps (core_clk 53.7 / 42.1 / 38.9 ps skew
  at SS / TT / FF, 339.6 ps insertion at SS).
* Power and drop are those of F6 within 0.1 mW: 156.2 mW on the workload,
  2.68% drop on VDD and 2.41% on VSS (S8).

``make eco-handoff`` builds the views of section 9 from EC1 in
build/eco/handoff, and ``make eco-handoff-check`` reads them back; run H3
read every view back and proved the routed netlist equal to the patched RTL.
The hold reports of EC1 give +5.90, +5.98 and +3.48 ps at SS, TT and FF in
both modes, with no end below 0 ps, and hold and delay cells take 4.36% of
the standard-cell area. The chip must take the release 1.1 views as a whole,
since the netlist, the GDS, the parasitics and the timing models change with
the ECO.

Release 1.1 is not signed off; section 10 gives its status.


12 Release 1.2
==============

Release 1.2 has release 1.1's function, ports, clocks, constraints and
register map in a smaller die, for the chip's eight ports. It is a new
layout of release 1.1's netlist (K2, ``make compact``), not an ECO, so every
view changes and the chip must take the release 1.2 views as a whole.

The die is 298.08 x 149.04 um (44,425.8 um2), 12.96 um narrower and 6.48
um lower than release 1.1's, with the core 2.16 um inside it on every side
(run record compact_layout). The following table gives the pins of K2 by
interface, as read from its routed DEF. Exact positions are in the abstract.

.. table:: Pins by interface (K2)

   ===========================  =====  ======  ========================  =====
   Ports                        Edge   Layers  Span (um)                 Count
   ===========================  =====  ======  ========================  =====
   desc_valid, desc_ready,      North  M5, M7  x 21.13 to 84.43          130
   desc_data
   fetch_valid, fetch_ready,    North  M5, M7  x 84.97 to 123.47         66
   fetch_data
   core_clk, core_rst_n         North  M5, M7  x 125.24 and 128.27       2
   frm_valid, frm_ready,        North  M5, M7  x 129.90 to 295.76        514
   frm_data
   tx_clk, tx_rst_n             South  M5, M7  x 151.98 and 154.00       2
   line_data                    South  M5, M7  x 155.05 to 254.16        512
   line_ctrl                    South  M5, M7  x 254.36 to 270.61        64
   cfg_*, cfg_clk, cfg_rst_n    West   M4, M6  y 3.28 to 24.97           85
   scan_clk, scan_mode,         East   M4, M6  y 4.24 to 144.83          67
   scan_en, scan_in, scan_out
   VDD, VSS                     Area   M9      14 straps each            28
   ===========================  =====  ======  ========================  =====

The pin order on each edge and the pin layers are those of release 1.1, and
the frame and line pins keep their pitch over their macro pairs. Every span
moves with the outline, so no pin of release 1.2 lies where it lay in
release 1.1. The M9 straps keep their width and pitch (1.6 um, pairs every
21.6 um) and run over the new core's height.

``make compact-handoff`` builds the views of section 9 from K2 in
build/compact/handoff, and ``make compact-handoff-check`` reads them back;
run H4 read every view back and proved the routed netlist equal to the
patched RTL. The hold reports of K2 give +20.87, +13.06 and +4.30 ps at SS,
TT and FF in functional mode and +3.71 ps at FF in shift mode, with no end
below 0 ps, and hold and delay cells take 4.62% of the standard-cell area.
The port budgets and constraints are those of release 1.1. The clock trees
are new: core_clk has 43.2 ps of skew and 342.1 ps of insertion at SS, and
the SRAM clock pins are aimed 18 ps ahead of the registers in place of 25.
The block drew 156.2 mW on the workload in the first layout K1, and K2's
static drop is 2.65% on VDD and 2.39% on VSS.

Release 1.2 is not signed off; section 10 gives its status.


13 Release 1.3
==============

Release 1.3 mends two faults at the ports of release 1.2 and is laid out
anew from its netlist in release 1.2's outline (K3, ``make compact``). Its
ports, clocks, constraints, register map, die, pin placement scripts and
power grid are those of release 1.2. Every view changes, so the chip must
take the release 1.3 views as a whole.

The chip sees the following changes.

* A register access pending when a core reset asserts completes. A read
  returns the register's value from before the reset or from after it, and
  cfg_ack may rise while the core is still in reset for an access that the
  core performed before it (Celestine-TRE Interface Datasheet, section 7.1).
* After a core or tx reset, and at power-up, the line port carries idle
  words until the line FIFO holds eight words, and from then on takes a
  word in every tx_clk cycle, so no idle word falls inside a frame
  (datasheet, section 4). The aligner fills the FIFO within about 64 core
  cycles after the reset, during which the line would carry idles anyway.
* The netlist holds 83,236 cells against 76,333, from a different course of
  synthesis's timing repair (run record reset_mends), and the cells start
  at 71.6% of the core against 70.2%.

``make compact-handoff`` builds the views of section 9 from K3 in
build/compact/handoff, and ``make compact-handoff-check`` reads them back;
run H5 read every view back and proved the routed netlist equal to the
patched RTL. The hold reports of K3 give +16.60, +11.33 and +4.80 ps at SS,
TT and FF in both modes, with no end below 0 ps, and hold and delay cells
take 4.28% of the standard-cell area. The sign-off run S22 gives +11.8 ps of
setup at SS, 156.4 mW on the workload and a static drop of 2.64% on VDD and
2.68% on VSS. The clock trees are new: core_clk has 43.2 ps of skew and
327.7 ps of insertion at SS, tx_clk 9.4 ps and 192.4 ps.

Release 1.3 is not signed off; section 10 gives its status.


14 Release 1.4
==============

Release 1.4 mends the release rate of a stream fed while it plays and is
laid out anew from its netlist in the same outline (K4, ``make compact``).
Its ports, clocks, constraints, register map, die, pin placement scripts and
power grid are those of release 1.3. Every view changes, so the chip must
take the release 1.4 views as a whole.

The chip sees the following changes.

* A stream fed at the intake's rate is released every two core cycles,
  where release 1.3 released it every four, and one pick in each round of
  the streams took four cycles with more streams (Celestine-TRE
  Interface Datasheet, section 9). The fetch port can therefore see a
  request every two cycles from a single stream.
* The netlist holds 77,615 cells against 83,236, and the cells start at
  70.6% of the core.
* After routing, the flow gives a port register that its tree reaches more
  than 25 ps ahead of its clock's mean arrival a clock buffer. K4 needed
  none: its port registers lie within 12.3 ps of the mean at SS.

``make compact-handoff`` builds the views of section 9 from K4 in
build/compact/handoff, and ``make compact-handoff-check`` reads them back;
run H7 read every view back and proved the routed netlist equal to the
patched RTL. The hold reports of K4 give +19.77, +10.40 and +2.72 ps at SS,
TT and FF in both modes, with no end below 0 ps, and hold and delay cells
take 4.68% of the standard-cell area. The sign-off run S25 gives +25.6 ps
of setup at SS, hold of +19.4, +10.2 and +4.5 ps at SS, TT and FF,
156.7 mW on the workload and a static drop of 2.64% on VDD and 2.38% on
VSS. core_clk has 54.9 ps of skew and 347.4 ps of insertion at SS, with the
SRAM clock pins 5.0 ps ahead of the mean register arrival, and tx_clk
32.5 ps and 205.0 ps.

Release 1.4 is not signed off; section 10 gives its status.


15 Release 1.5
==============

Release 1.5 mends the release intervals at a start fed at the intake's rate
and the aligner's check counters, and is laid out anew from its netlist in
the same outline (K5, ``make compact``). Its ports, clocks, constraints,
register map, die, pin placement scripts and power grid are those of
release 1.4. Every view changes, so the chip must take the release 1.5 views
as a whole.

The chip sees the following changes.

* Streams fed at the intake's rate from cfg_ack of the ENABLE write, or 40
  cycles after cfg_req, are released every two core cycles once their next
  descriptors are in the store, where release 1.4 lost up to 52 of the
  first 129 intervals to four-cycle ones (Celestine-TRE Interface
  Datasheet, section 9). Release 1.5 can still settle at one release every
  three core cycles when the source starts in the cycle in which ENABLE
  applies, and loses up to 18 cycles once at some starts; release 1.6
  mends both (section 16).
* An integrator's four-state simulation of the RTL no longer fails the
  aligner's read-to-write assertions.
* The netlist holds 76,494 cells against 77,615, and the cells start at
  70.4% of the core.
* The flow put its clock buffer for port registers far ahead of the mean
  arrival in front of frm_ready_q, skid_count[1] and skid_write_index. K5's
  port registers lie within 20.3 ps of core_clk's mean arrival at SS.

``make compact-handoff`` builds the views of section 9 from K5 in
build/compact/handoff, and ``make compact-handoff-check`` reads them back;
run H8 read every view back and proved the routed netlist equal to the
patched RTL. The hold reports of K5 give +17.04, +10.97 and +3.90 ps at SS,
TT and FF in both modes, with no end below 0 ps, and hold and delay cells
take 4.87% of the standard-cell area. The sign-off run S26 gives +30.4 ps of setup at SS, hold of
+16.7, +12.0 and +1.2 ps at SS, TT and FF, 156.3 mW on the workload and a
static drop of 2.65% on VDD and 2.38% on VSS. core_clk has 46.9 ps of skew
and 361.2 ps of latest arrival at SS, with the SRAM clock pins 17.4 ps
ahead of the mean register arrival, and tx_clk 6.2 ps and 211.5 ps.

Release 1.5 is not signed off; section 10 gives its status.

16 Release 1.6
==============

Release 1.6 mends two faults of the store port's schedule and the pick at a
start, and is laid out anew from its netlist in the same outline (K6,
``make compact``). Its ports, clocks, constraints, register map, die, pin
placement scripts and power grid are those of release 1.5. Every view
changes, so the chip must take the release 1.6 views as a whole.

The chip sees the following changes.

* A stream fed as it plays no longer settles at one take and one release
  every three core cycles when the source starts in the cycle in which
  ENABLE applies: an intake write takes a pick cycle whose winner's queue
  is empty (Celestine-TRE Interface Datasheet, section 9). A capture fed
  that way started up to 348 of 601 frames late on release 1.5, and none on
  release 1.6.
* A descriptor written behind a just-picked stream gets its time in the
  write cycle, so the picks no longer wait several cycles for each such
  descriptor at a start. Two streams still lose two cycles once in 4 of 82
  starts of the bench's sweep (section 10).
* The netlist holds 83,435 cells against 76,494, and the cells start at
  72.6% of the core.

``make compact-handoff`` builds the views of section 9 from K6 in
build/compact/handoff, and ``make compact-handoff-check`` reads them back;
run H9 read every view back and proved the routed netlist equal to the
patched RTL. The hold reports of K6 give +13.22, +11.74 and +4.12 ps at SS,
TT and FF in both modes, with no end below 0 ps, and hold and delay cells
take 4.05% of the standard-cell area. The sign-off runs S27 to S29 give
+15.3 ps of setup at SS, hold of +13.7, +11.3 and +4.1 ps at SS, TT and FF,
157.0 mW on the workload and a static drop of 2.64% on VDD and 2.66% on
VSS. core_clk has 53.5 ps of skew and 339.1 ps of latest arrival at SS,
with the SRAM clock pins 20.0 ps ahead of the mean register arrival, and
tx_clk 6.9 ps and 192.1 ps.

Release 1.6 is not signed off; section 10 gives its status.
