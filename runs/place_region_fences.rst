.. ============================================================================
.. place_region_fences.rst    Trial of placement regions for the west column
.. ============================================================================

================================================
Celestine-TRE Run Record: Placement Region Trial
================================================

1 Run
=====

Run P4 held the intake, descriptor store and scheduler to the west column
(x below the frame buffer, 140.5 um) and the register file, register port
and cfg reset synchronizer to the south-west corner, as database regions of
the inclusive kind, on the P3 netlist and floorplan. The regions were meant
to keep each unit in the area that the floorplan gives it, at the density
that the first synthesis sets.

2 Result
========

The placer treated the regions as fences for all cells: no other cell entered
the west column, so gap control, which sits between the scheduler and the
aligner in the free placement, was pushed east of the frame buffer's west
edge and crowded the aligner. The following table compares P4 with the free
placement before it (P3) and after it (P5). P5 differs from P3 only in the
south-west corner's size, which moved the register port pins.

.. table:: Free placement and region fences

   ================  ==========  ==========  ===========
   Figure            P3 free     P4 fences   P5 free
   ================  ==========  ==========  ===========
   WNS (ps)          -62.4       -474.4      -104.8
   TNS (ps)          -11,471.6   -136,421.1  -199,989.6
   West column       57.2%       44.3%       56.8%
   North-east        55.2%       74.9%       55.2%
   Centre band       64.0%       77.4%       63.1%
   South band        44.0%       79.0%       45.8%
   South-west        34.9%       52.9%       31.0%
   ================  ==========  ==========  ===========

Density is the standard-cell area whose centre lies in a region over the row
area inside it, after detailed placement. Without regions the placer already
keeps each unit next to its macros and pins, and the main regions lie within
45% to 64%. The regions were taken out again. The density report per region
stays in the flow, from the same region boxes.

The difference between P3 and P5 with the same settings shows how much the
unrepaired slack moves between placements: its failing paths are broadcast
nets that setup repair closes (see the setup repair record), so unrepaired
slack alone was not used to judge later changes.
