.. ============================================================================
.. place_setup_repair.rst    Setup repair at placement and the placed figures
.. ============================================================================

===============================================
Celestine-TRE Run Record: Placement at 1.35 GHz
===============================================

1 Setup repair (P6)
===================

The stock placement stage runs no timing repair, and its slack after detailed
placement moved by 40 ps between placements with equal settings (P3, P5).
The failing paths were broadcast nets of 32 to 64 loads in the scheduler and
the descriptor store, such as the refill sum into every stream's head time::

    64   47.24   30.67   19.47  681.53 v u_scheduler/rebuffer10262/Y (BUFx12f_ASAP7_75t_SL)
     1    0.72   21.70  117.47  799.00 v u_scheduler/_57845_/Y (AO222x2_ASAP7_75t_L)
                                -104.82   slack (VIOLATED)

The placement stage now repairs setup after detailed placement and places
again. Hold is not repaired there, because hold cells added under ideal
clocks would spend the hold budget on paths that the clock tree changes. On
P5, repair took the slack from -104.8 ps to +27.6 ps at an SLVT share of
9.1%, with 1.2% less standard-cell area.

2 Current netlist (P7)
======================

P7 placed the high-effort synthesis (80,591 cells, NUM_STREAMS = 32). The
outline is 306.72 x 153.36 um, and 65.3% of it is taken by the 15,958 um2 of
scan-inserted cells and the 14,747 um2 of macros at the floorplan. The
following table gives the placed figures at SS.

.. table:: Placed figures (P7)

   ==============================  ==============
   Figure                          Value
   ==============================  ==============
   WNS before repair               -28.8 ps
   TNS before repair               -3,007.0 ps
   WNS after repair                +36.0 ps
   TNS after repair                0
   Standard cells                  87,481, 16,386 um2
   Utilization                     66.6%
   SLVT share                      8.4%
   Global route overflow           18 gcell edges by one track
   ==============================  ==============

The worst path after repair runs from the scheduler's allocation register to
the frame buffer's free-word count, across the floorplan from the west column
to the north-east. Utilization counts cells, taps and macros over the core.
The global route was a trial on the placed database, and its tightest area
lies at the east end of the centre band (105% of what detailed routing can
fill on 0.1% of the die).

The following table gives the density of each region after detailed
placement.

.. table:: Density per region (P7)

   ============  ===============  ==============  ========
   Region        Cells (um2)      Rows (um2)      Density
   ============  ===============  ==============  ========
   West column   10,795.4         19,387.1        55.7%
   North-east    1,070.9          1,977.7         54.1%
   Centre band   3,047.1          4,786.9         63.7%
   South band    1,560.9          3,871.7         40.3%
   South-west    111.7            552.2           20.2%
   ============  ===============  ==============  ========

The south-west corner is sized for the register file and register port at
the mean density, but most of their cells are placed just east of it, next
to the units that they read. The following table gives the scan chains.

.. table:: Scan chains (P7)

   ========  ======  ==============
   Domain    Chains  Length
   ========  ======  ==============
   core_clk  29      937 to 938
   tx_clk    2       304 to 305
   cfg_clk   1       85
   ========  ======  ==============

``make check-floorplan`` passed on P7, including the wiring of every chain
through the repair buffers. The early sign-off run on the placed DEF
(``make early``) gave SIGNOFF PARTIAL in 6.5 minutes, with lock, placement
(taps of all 87,481 cells), sdc (23 items), constrained (19) and exceptions
(3) passed::

    PASS  exceptions   3 of 3 items passed, 379 s
    PASS  constrained  19 of 19 items passed, 379 s
    PASS  sdc          23 of 23 items passed, 380 s
    SIGNOFF PARTIAL celestine_tre (not signed off): 5 passed; ...

Hold, the clock tree, routing and the IR drop were not run on P7.

3 Die at 2:1 (P8)
=================

The target check of the verification runs measured a die aspect of 1.973 on
P7: the core was exactly 2:1, and the 2.16 um margin on each side made the
die 311.04 x 157.68 um. The outline script now solves for a die that is
twice as wide as it is tall, with the same margin on every side, so the core
is two margins wider than twice its height. At the current netlist the core
height falls from 153.36 to 151.2 um. The following table compares the two
runs.

.. table:: Outline before and after

   ===========================  ===================  ===================
   Figure                       P7                   P8
   ===========================  ===================  ===================
   Die (um)                     311.04 x 157.68      311.04 x 155.52
   Die aspect                   1.973                2.000
   Core (um)                    306.72 x 153.36      306.72 x 151.20
   Starting utilization         65.3%                66.2%
   Placed utilization           66.6%                67.6%
   WNS before / after repair    -28.8 / +36.0 ps     -0.7 / +17.0 ps
   TNS after repair             0                    0
   SLVT share                   8.4%                 8.4%
   Global route overflow        18 edges             22 edges
   West column density          55.7%                56.7%
   North-east density           54.1%                55.3%
   Centre band density          63.7%                63.7%
   South band density           40.3%                44.2%
   South-west density           20.2%                23.2%
   ===========================  ===================  ===================

The chains are unchanged in length, and ``make check-floorplan``, which now
holds the die rather than the core to 2:1, passed on P8. The worst path after
repair runs inside the aligner (+17.0 ps), followed by the store macro read
into a stream's head time (+20.8 ps), which the plan budgets at 440 ps after
the SRAM access. The picture in runs/layout.png is drawn from P8 by
``make picture``. The early sign-off run on P8 gave SIGNOFF PARTIAL again,
with the same five checks passed and the taps of all 87,675 cells judged.
