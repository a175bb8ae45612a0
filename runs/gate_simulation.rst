.. ============================================================================
.. gate_simulation.rst    Testbench runs on the gate-level netlists
.. ============================================================================

===========================================
Celestine-TRE Run Record: Gate Simulation
===========================================

1 Runs
======

The sign-off gate simulation check runs all twelve bench runs on the
synthesized netlist (80,591 cells) and on the netlist of the final layout,
each from three random starts and from all ones, in Verilator on 4 threads.
It was run twice with ``--only gatesim -j 4``, on the bench before and after
the tests of the mutant survivors were added. The following table gives the
verdicts.

.. table:: Gate simulation verdicts

   ======================  ================  ==================  ========
   Bench                   Synthesized       Final layout        Time
   ======================  ================  ==================  ========
   before the new tests    12 of 12 pass     not built           287 s
   after the new tests     12 of 12 pass     not built           330 s
   ======================  ================  ==================  ========

On the synthesized netlist every run passes from all four starts, so no run
relies on an unknown value or on reset timing that the netlist does not
share. The longest run, fetch_toggle, simulates 36 us in 17 s.

2 Final layout netlist
======================

The netlist written from the final layout could not be read, and the check
ends with an error on it:

.. code-block:: text

   error final/build: yosys exited with 1: .../layout/final.v:121314: ERROR: Cannot add cell
   `\scan_en_tree_0_0' because a signal with the same name was already created at
   .../layout/final.v:16668.7-16668.23!

The scan enable tree of flow/scan_stitch.tcl gives each buffer and the net
that it drives the same name (scan_en_tree_LEVEL_INDEX). The database
accepts that, but a Verilog module cannot hold an instance and a net of one
name. The scan shift simulation of the C1 netlist warned of the same names.
This is the layout's netlist and not the bench: the tree's nets need names of
their own, for example scan_en_net_LEVEL_INDEX. The bench was not run on the
layout netlist, and that half of the check is still open.
