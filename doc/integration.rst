.. ============================================================================
.. integration.rst    Notes for placing the block in the chip
.. ============================================================================

===============================
Celestine-TRE Integration Notes
===============================

Celestine-TRE is placed once in each 400GbE test port, between the port's
frame fetch block and its MAC/PCS. It is a flat hard block with 19 SRAM macros,
on a die of 311.04 x 155.52 um, fixed at RTL freeze (Celestine-TRE
Specification, section 8). Its ports and registers are specified in the
Celestine-TRE Interface Datasheet. These notes give what the chip must supply
and what it receives.

1 Clocks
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

Inside the block each clock tree has up to 380 ps of insertion delay on
core_clk and tx_clk. The block's Liberty views carry that delay in their port
arcs, so the chip's timing with those views needs no separate allowance.

2 Resets
========

The block has three active-low reset inputs (core_rst_n, tx_rst_n and
cfg_rst_n), one for each domain. Each is asserted asynchronously and needs no
synchronizer outside the block. A reset takes effect and is released on clock
edges, as the Celestine-TRE Interface Datasheet, section 7, states. Every
clock must therefore run while any reset is asserted. A core or tx reset also
acts in the other of those two domains, so core_clk and tx_clk must both run
during either reset.

The frame fetch block must be reset with core_rst_n. After a core reset the
block expects no frame word for any request made before it, and a fetch block
that kept such words would shift all later frames.

Each reset can be asserted alone. What a reset of one domain does to the
other interfaces is given in the Celestine-TRE Interface Datasheet, sections
7.1 to 7.3.

3 Port timing
=============

Every output is driven directly by a register. The budgets in the following
table are the time allowed outside the block, counted from the mean clock
arrival at the block's registers of the port's clock. The chip's logic must
deliver inputs and take outputs within them.

.. table:: Port budgets outside the block

   =============================  =========  ==========  ===========
   Ports                          Clock      Input (ps)  Output (ps)
   =============================  =========  ==========  ===========
   desc_*, fetch_*, frm_*         core_clk   300         330
   line_data, line_ctrl           tx_clk                 640
   cfg_*                          cfg_clk    2,500       2,500
   scan_in, scan_out, scan_en     scan_clk   3,000       3,000
   =============================  =========  ==========  ===========

The minimum input and output delay is 0 ps. The budgets assume a BUFx4 driver
on each input and a load of 4 fF on each output. fetch_ready drives the load
enable of the fetch output register inside the block, and has the same input
budget as the other core_clk inputs.

The reset inputs are asynchronous, and scan_mode is static within each mode.
In shift mode scan_en has the budget of the scan ports.

4 Register port
===============

The register port is a four-phase handshake on cfg_clk with a 16-bit byte
address and 32-bit data. The host raises cfg_req with cfg_we, cfg_addr and
cfg_wdata and holds them until cfg_ack rises. For a read, cfg_rdata is valid
while cfg_ack is 1. The host then lowers cfg_req and may raise the next request
only after cfg_ack has fallen. The handshake's timing and the register map
are given in the Celestine-TRE Interface Datasheet, section 6.

5 Scan
======

Every flip-flop except the asynchronously cleared stages of the reset
synchronizers is on one of 32 scan chains, from scan_in[i] to scan_out[i]. Each
chain inverts once at each flip-flop. The chains and their lengths by domain
are given in the Celestine-TRE Specification, section 10. The two modes are
set on the test pins as the following table shows.

.. table:: Test modes

   ======  =========  =======  ==============================================
   Mode    scan_mode  scan_en  Clocking
   ======  =========  =======  ==============================================
   func    0          0        core_clk, tx_clk and cfg_clk on their trees
   shift   1          0 or 1   scan_clk on all three trees, at 100 MHz at most
   ======  =========  =======  ==============================================

The shift mode's timing includes the capture pulse. scan_en is timed in that
mode as a tester input with the scan ports' budget, and every path between the
core, tx and cfg trees is timed on scan_clk with setup and hold, so a capture
edge may follow a shift edge directly at 100 MHz.

The chip's clock control must hold core_clk, tx_clk and cfg_clk low while
scan_mode is 1. The shift constraints time the block with them held, and the
clock muxes are not timed against a functional clock that runs in shift mode.

6 Hand-off views
================

make handoff builds the views in the following table from a clean checkout,
in build/handoff.

.. table:: Hand-off views

   ========================  ================================================
   View                      Content
   ========================  ================================================
   func.sdc, shift.sdc       constraints of the two modes, with the crossings
   celestine_tre.v           routed netlist, without taps, fill and decaps
   celestine_tre.lef         abstract with pins and obstructions
   celestine_tre_SS.lib      timing model at SS, and likewise at TT and FF
   celestine_tre.spef        parasitics of the routed block
   celestine_tre.gds         merged layout
   ========================  ================================================

The timing models are written from the functional constraints, one corner
to a session, without the port driving cells, so that the chip's own drivers
are not counted twice. The router's model writer leaves out the exceptions
that end on a pin (the crossings and the reset synchronizers), so the models
time those paths more tightly than the block's constraints do. The SRAM
views are typical only, so every arc that passes an SRAM is an estimate.
The kit has one set of extraction rules, so one SPEF serves every corner.

7 Power
=======

The block's supplies are VDD and VSS. Its supply pins are the M9 straps of its
power mesh, and the chip's grid must connect to every one of them. The block
uses M1 to M7 for signals and M8 and M9 for its grid over its whole area, so
the chip cannot route across it.

The block is signed off with a static drop of at most 3% of the supply on each
rail, measured from its own M9 pins. The chip's drop up to those pins adds to
the block's, so the chip's grid must keep its own drop at the block's pins
within the chip's total limit less 3%. The SRAM macros alone draw 41.5 mW, of
which 24 mW is in the frame buffer in the north-east of the block.
