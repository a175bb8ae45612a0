.. ============================================================================
.. clock_tree_figures.rst    Clock pin slew and port registers of F6
.. ============================================================================

===========================================================
Celestine-TRE Run Record: Clock Pin Slew and Port Registers
===========================================================

1 Check
=======

The sign-off command's clocks check also judges the clock pin slew and the
spread of the registers on port paths around the mean clock arrival. Both
figures stay unjudged while the constraint audit that the clocks check shares
cannot end (run record constraint_audit, section 5), because the early run
that stands in leaves them out. The project's clock tree check now measures
both on the routed layout, in func mode, beside skew, insertion and macro
advance. Like the rest of that check, it times the late rising edge without
the on-chip variation derates.

The clock pin slew is the worst slew, rising or falling, over every register
and macro clock pin of core_clk, tx_clk and cfg_clk. It is bounded at 60 ps at
TT, and its SS and FF figures are printed without a bar.

A register is on a port path when a data input reaches it through logic, or
when it reaches an output. The clock and reset pins are left out, because the
resets are bounded without clock latency. The heads and tails of the scan
chains count, since the functional constraints time scan_in and scan_out
against the mean arrival. The clock gates that the frame and register inputs
enable are not registers and are not counted. For each clock the check
prints the largest distance between such a register's clock arrival and the
mean arrival over all registers of that clock. The bar reads "within 5% of
the period or 30 ps", and both bounds are applied, so the bar is 30 ps for
every clock. Under the looser reading it would be 37.0 ps on core_clk,
64.0 ps on tx_clk and 250 ps on cfg_clk.

2 Run on F6
===========

The check ran on the final DEF of F6 from the clean checkout of commit
f1c0c87 (MD5 7c434adf...), on the router's extracted parasitics and 4
threads, in 20 s for the three corners::

    make check-clock-tree CHECKS_THREADS=4 CLOCK_TREE_DEF=build/layout/final.def \
      CLOCK_TREE_SPEF=build/layout/results/asap7/celestine_tre/base/6_final.spef

It printed at TT::

    TT     clock_pin_slew all        26932      56.5      60.0  pass   u_line_fifo/gen_ram[2].u_ram/u_macro/wclk
    TT     port_distance  core_clk    1424      13.5      30.0  pass   u_frame_buffer/gen_skid[1].entry_q[455]$_DFF_P_
    TT     port_distance  tx_clk       576       1.7      30.0  pass   u_line_fifo/line_ctrl_q[1]$_SDFF_PP1_
    TT     port_distance  cfg_clk       81       1.7      30.0  pass   u_cfg_port/ack_q$_SDFFE_PP0P_
    clock_tree_check TT: met

The following table gives both figures at each corner. Skew, insertion and
advance are unchanged from the run record final_layout.

.. table:: Clock pin slew and port registers of F6

   ==================================  ========  ========  ========  ========
   Figure                              SS        TT        FF        Bar
   ==================================  ========  ========  ========  ========
   Clock pin slew, worst (ps)          84.7      56.5      41.5      60 at TT
   core_clk port registers (1,424)     18.2      13.5      14.5      30
   tx_clk port registers (576)         1.9       1.7       1.6       30
   cfg_clk port registers (81)         1.6       1.7       1.7       30
   ==================================  ========  ========  ========  ========

The worst slew falls at every corner on the write clock pin of a line FIFO
macro, whose 25 fF input comes from the macro's typical-only view, so that
figure is an estimate. It leaves 3.5 ps of margin at TT. A separate query with
the same setup over the register clock pins alone found at most 47.8 ps at TT
(u_scheduler/gen_stream[27].next_time_q[40]). The port registers of core_clk
lie at most 18.2 ps from their mean, inside both readings of the bar, and
those of tx_clk and cfg_clk within 2 ps.

A second run without CLOCK_TREE_SPEF extracted the DEF's wires itself, as it
will for another routed layout such as the ECO's, and printed the same
figures to the tenth of a picosecond in 38 s. The check also ran through
the layout views of the clean build (``make check-clock-tree`` with the
build's LAYOUT_WORK), with the same result.

3 Failing case
==============

The bad layout of tests/cases/clock_tree_bad now also routes tx_clk through
one hold buffer to two distant flip-flops, and feeds the early core_clk
flip-flop from desc_valid. ``make check-targets-case`` runs it at SS and TT
on the placement estimate and compares every result and FAIL line, with the
measured values masked, against the list beside it. At TT it printed::

    TT     clock_pin_slew all            7     268.2      60.0  FAIL   tx_flop_1/CLK
    FAIL  tx_flop_1/CLK (tx_clk) clock pin slew 268.2 ps above 60 at TT
    FAIL  tx_flop_0/CLK (tx_clk) clock pin slew 268.2 ps above 60 at TT
    TT     port_distance  core_clk       1     429.4      30.0  FAIL   core_near
    FAIL  core_near (core_clk, input) -429.4 ps from the mean arrival 431.7, above 30 at TT
    clock_tree_check TT: 4 failures

4 Not run
=========

Shift mode was not measured. The sign-off command's own clocks check was not
run, since its audit still cannot end, so these figures are the project's
measurement and not the command's verdict. No ECO layout exists yet, so the
check has not run on one.
