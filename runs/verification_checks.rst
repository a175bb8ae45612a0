.. ============================================================================
.. verification_checks.rst    First runs of the equivalence and own checks
.. ============================================================================

==================================================
Celestine-TRE Run Record: Equivalence and Checks
==================================================

1 Runs
======

The checks ran on the synthesized netlist of 80,591 cells and on the layout
of run C1 (stock clock trees on the P7 placement), each on 4 threads. Each
check was also run on its failing case under tests/cases/ and failed there as
listed in section 6. The commands are the make targets named in each section.

2 Equivalence
=============

``make equivalence`` proves the synthesized netlist and the netlist of the
latest layout stage equal to the RTL. Registers may be merged or copied,
scan_en is held at 0, and the scan outputs, which only the layout has, are
taken off both sides. Glitches on clocks and resets are not looked for, so
crossings rest on the crossing check and the bench. The following table
gives the results.

.. table:: Equivalence runs

   ======================================  =========  ======================================
   Netlist                                 Time (s)   Result
   ======================================  =========  ======================================
   synthesized, 80,591 cells               42 to 49   equivalent
   C1 clock tree stage, 103,017 cells      44 to 50   equivalent
   synthesized, one AND turned into OR     131        different at cfg_ack, as expected
   ======================================  =========  ======================================

3 Four-state power-up simulation
================================

``make power-up`` simulates the RTL from an unknown start with unknown data
inputs. The control outputs and scan_out must be known from the third rising
edge after their reset pin falls, and the ready outputs and cfg_ack must be 0
while their domain is in reset. The line must carry idle words throughout,
since nothing is released. A check bound into every clock gate wrapper
requires the enable of the cell to be 1 at every rising edge from the third
after its domain's reset pin falls. The domain of a gate is found from the
period of its input clock.

The first run released each reset pin after the third rising edge of its own
clock. The core pin rose at 2.2 ns, while the cfg domain had not yet been
reset (its third edge comes at 13.6 ns). The core side of the
register handshake took the unknown request level of the cfg port, and from
7.0 ns the register file, the line FIFO credit and the aligner's line word
valid became unknown, with unknown line words from 17.0 ns on.

.. code-block:: text

   power-up: line word not idle: line_ctrl xxxxxxxxxxxxxxxx, ... at 16.950 ns
   power-up: 1021 output checks, 82 failed

In silicon the request level powers up at 0 or 1, so a core released first can
perform a register access with a random address and write data. The bench now
holds all three pins from power-up until every domain's reset has acted and
releases them together. The Celestine-TRE Interface Datasheet, section 7, does
not yet state this rule for power-up and should. The single-domain resets that
follow start from a known state and are applied alone.

.. table:: Power-up simulation before and after the joint release

   ==============================  ==============  ===============
   Figure                          Own release     Joint release
   ==============================  ==============  ===============
   Output checks                   1,021           1,021
   Failed output checks            82              0
   Clock gates enabled in reset    516 of 516      516 of 516
   ==============================  ==============  ===============

4 Scan shift simulation
=======================

``make scan-shift`` simulates the layout netlist in shift mode with cell
models without delays. Random bits enter all 32 chains for the longest chain
plus 64 cycles, and each scan output must follow its input after exactly the
listed chain length, inverted once for each flip-flop. The run took 5 s.

.. table:: Chains of the C1 layout

   =========  ======  ==============
   Domain     Chains  Length (flops)
   =========  ======  ==============
   core_clk   29      937 to 938
   tx_clk     2       304 to 305
   cfg_clk    1       85
   =========  ======  ==============

All 32 chains shifted correctly over 1,002 cycles. The shift is checked for
function only, and its timing is left to the shift mode constraints.

5 Target checks
===============

``make check-targets`` runs the four checks of the targets that sign-off does
not measure. Hold cells are those that hold repair inserted, which it names
hold followed by a number, and every HB cell. Standard-cell counts and areas
leave out taps, fill and decaps. Clock figures are the rising-edge arrivals
at every register and macro clock pin, with placement wire estimates and
without the sign-off derates. The advance is the mean register arrival less
the mean macro clock pin arrival of the domain. Clock gate cells are nodes
of the tree and not sinks, which is why the tree builder's own figure for C1
(439 ps of core skew, from 70 ps at the earliest gate) is larger.

.. table:: Targets on the C1 layout

   ===========================  ============  ==========================  ======
   Target                       Limit         Measured (SS / TT / FF)     Result
   ===========================  ============  ==========================  ======
   SLVT share of cells          25 % at most  8.4 %                       pass
   Hold and delay cell area     below 7 %     6.97 %                      pass
   Die aspect                   2.0, 0.5 %    1.973                       fail
   Starting utilization         66 %, 1 pt    65.4 %                      pass
   core_clk skew (ps)           60            95.6 / 86.5 / 82.7          fail
   core_clk insertion (ps)      380           687.6 / 535.4 / 446.7       fail
   tx_clk skew (ps)             60            12.4 / 12.8 / 13.1          pass
   tx_clk insertion (ps)        380           281.8 / 218.0 / 180.5       pass
   cfg_clk skew (ps)            60            3.3 / 3.4 / 4.7             pass
   core_clk macro advance (ps)                -21.4 / -15.3 / -10.9
   tx_clk macro advance (ps)                  1.3 / 0.5 / 0.2
   ===========================  ============  ==========================  ======

The outline follows a core of 306.72 x 153.36 um at exactly 2:1, and the
2.16 um margin on each side leaves the die at 311.04 x 157.68 um. A die
twice as wide as tall needs the margin taken into the width. The hold share
passes only because C1 stopped with 547 ps of hold slack missing, and the
stock core tree misses both clock limits with its macro pins later than the
registers, so these figures only show that the checks run on a real tree.

6 Failing cases
===============

Each check failed on its bad input as the following table shows.

.. table:: Failing cases

   ======================  ================================================  ======================================
   Check                   Bad input                                         Failure
   ======================  ================================================  ======================================
   equivalence             AND gate of the register port turned into OR      cfg_ack differs
   power-up                reset of the acknowledge register removed         cfg_ack unknown in cfg reset
   power-up                reset taken off the request field clock gate      gate enable 0 in the cfg reset
   scan shift              scan input of the middle flop of chain 5 open     chain 5 alone fails
   SLVT, hold, outline     small layout under tests/cases/targets_bad        each target missed as listed
   clock tree              core_clk through a chain of 40 buffers            skew and insertion above limits
   ======================  ================================================  ======================================

7 Not run
=========

No routed layout exists yet, so the equivalence, scan shift and target checks
ran on the clock tree stage. The clock figures rest on placement wire
estimates and on the SRAMs' typical-only views, and are estimates. The
four-state simulation ran on the RTL only.
