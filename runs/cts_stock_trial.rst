.. ============================================================================
.. cts_stock_trial.rst    Stock clock tree on the placed design
.. ============================================================================

=================================================
Celestine-TRE Run Record: Stock Clock Tree Trial
=================================================

1 Run
=====

Run C1 built the clock trees of the P7 placement with the stock clock tree
step of the flow (``make layout-cts``, no settings of the project's own),
followed by its setup and hold repair at SS and FF. It took 4 minutes on 6
threads. The run checks that the stage runs on this design, and measures how
far the stock tree is from the specification's clock targets.

2 Result
========

The following table gives the tree figures that the tree builder reported,
against the specification's limits.

.. table:: Stock trees against the limits

   =========  ======  ===============  =========  ==========  ==========
   Clock      Sinks   Latency (ps)     Skew (ps)  Insertion   Skew
                                                  limit (ps)  limit (ps)
   =========  ======  ===============  =========  ==========  ==========
   core_clk   27,220  92.5 to 531.8    439.3      380         60
   tx_clk     623     3.7 to 235.3     231.6      380         60
   cfg_clk    88      9.6 to 143.2     133.6                  60
   =========  ======  ===============  =========  ==========  ==========

With this skew the repair left -246 ps of setup slack on the core port paths
(frm_ready, fetch_data, scan_out) and -547 ps of hold slack after inserting
13,173 hold buffers, most of them on scan inputs between neighbouring flops
of a chain that sit on different branches of the tree. The stock tree is
therefore not used: the clock tree needs the plan's own structure (macro
clock pins hung on the register tree, clock wires estimated on M5, a bound
on skew) before hold can be judged. The routing stage was not run.
