.. ============================================================================
.. reset_mends.rst    Release 1.3: reset faults, shift constraints, layout K3
.. ============================================================================

=================================================
Celestine-TRE Run Record: Reset Mends (K3, S21)
=================================================

1 Faults
========

Release 1.2 had two faults at its ports and one in its flow.

A register read that meets a core reset returned 0. tre_regs cleared its held
read data by the synchronous core reset while the acknowledge level still
crossed to the register port, which then took the cleared data. After a
short reset the core also performed a read that was still pending a second
time, reloading the held data while the port could take the first one's.

After a tx reset an idle word could go out inside the first frame. The line
FIFO restarts empty and its read side read the first word written at once.
Where the second line word needs a pair of frame words it is written a
cycle later, and the write pointer's synchronizer showed it too late, so the
line register sent an idle word between the two.

The flow's shift-mode sessions read the shift constraints over the
functional ones, whose set_case_analysis 0 on scan_en stayed. The scan
enable tree to the SE pins and the clock gates' test enables was therefore
neither repaired nor reported in shift mode. A session with one scan
flip-flop found no hold path from scan_en after that sequence, and the SE
hold check once the case analysis was removed.

2 Mends and tests
=================

The RTL changes are patches to the frozen RTL in eco/, applied to the copy
that make synthesizes. eco/read_data_hold.patch takes the reset off the core
side of the handshake (u_request_sync and the acknowledge level) and off the
held read data, and holds off accesses during a core reset. The acknowledge
then survives the reset, so the port takes the data of the access performed
before it, and a pending access is performed once, after it. The held data
loads at every access, and its clock gate stays closed in reset.
eco/line_fifo_start.patch starts the read side after any reset only once
the synchronized write pointer shows eight words.

eco/reset_tests.patch adds two tests to the bench, which the existing runs
core_reset and tx_reset call at their end, since the bench list is at the
sign-off command's limit of 12 runs. The following table gives their
results on release 1.2's RTL and on the mended RTL.

.. table:: New tests before and after the mends

   ================  ==========================================  ===================  ===================
   Test              Case                                        Release 1.2 RTL      Mended RTL
   ================  ==========================================  ===================  ===================
   core_reset_read   START_DELAY read, core_rst_n falling 0 to   14 of 40 read 0      0 of 40 wrong
                     39 core cycles after cfg_req, 12 cycles     (falls 11 to 24)
                     low
   core_reset_read   WINDOW read, 0x3FFF_FFFF before the reset,  14 of 40 neither     32 before, 8 after,
                     0x0000_4000 after it                        value                0 neither
   tx_reset_restart  40 tx resets of 60 to 600 core cycles,      5 to 11 of 40        0 of 40 in each of
                     frames of 65 to 127 bytes, six due frames   broken, in each of   12 seeds
                     offered during each reset                   12 seeds
   ================  ==========================================  ===================  ===================

The whole bench (12 runs) passes on the mended RTL in 11.0 s of simulation.
Its stall recovery figure moved from 1,327 to 1,333 core cycles (goal 1,356);
which mend moved it was not traced.

The four-state power-up check requires every clock gate to open in its
domain's reset, and it failed the held read data's gate on every edge of
the core reset. That gate is now checked the other way round (closed from
the third edge of the core reset), and a bad case that opens it fails as
expected, beside the two earlier bad cases. The check passes on K3 with
1,021 output checks and 514 gates.

The second hazard of the read, a second performance after a short reset,
cannot be seen at the ports in a zero-delay simulation, since the data
reloaded is a value that the register held. eco/read_data_check.patch adds
the assertion read_data_held to tre_cfg_port: at the edge that takes the
read data, the data must equal its values at the two edges before, from the
one at which the acknowledge's first stage sampled the level. On release
1.2's RTL the sweep fails it at the first bad read:

.. code-block:: text

   %Error: tre_cfg_port.sv:126: Assertion failed in
     celestine_tre_tb.dut.u_cfg_port.read_data_held: read data 00000000
     taken, after 00000000 and 00010000 at the two edges before it

With the mends core_reset_read passes it. No test makes a reset short
enough for a pending read to be performed twice; the mend removes that case
by construction, because no access is performed during a reset and the
acknowledge is not cleared. Synthesis removes the check's registers, and
the netlist is unchanged by the patch (md5 fcf2904b...).

3 Shift constraints in the flow
===============================

flow/shift_constraints.tcl deletes the functional clocks, removes the case
analysis of scan_clk, scan_mode and scan_en, reads the shift constraints
and fails when no hold path from scan_en is timed. It was seen to fail on
shift constraints that hold scan_en at 0. The hold repair after the tree and
after global routing, the routed repair, the closure session (section 5),
the final report and the ECO stage of release 1.1 use it. The final report
adds scan_en's worst hold slack at both corners, and the routed timing
check fails when either figure is missing or negative; a bad report without
them fails as expected. On K3 scan_en's hold slack is +192.1 ps at SS and
+86.7 ps at FF, so the scan enable tree needed no repair.

4 Synthesis
===========

The mended copy synthesizes to 83,236 cells, 6,903 more than release 1.1's
copy, almost all in the scheduler, and synthesis's own estimate misses the
clock by 13 ps on a path from the descriptor store's macro to the
scheduler. Each patch alone and a second form of the FIFO mend were
synthesized to find the cause.

.. table:: Synthesis of the patched copy

   ==============================================  =======  =========  ==========  ==========
   Patches beside write_queue and the bench        Cells    Scheduler  SLVT share  Estimate
   ==============================================  =======  =========  ==========  ==========
   none (release 1.2's netlist)                    76,333   32,591     5.2%        met, +2 ps
   read_data_hold                                  77,198   32,951     5.8%        met, +7 ps
   line_fifo_start                                 82,028   37,336     12.1%       -76 ps
   both (K3)                                       83,236   38,392     13.5%       -13 ps
   both, start test on the Gray bits (K3b)         80,318   35,936     9.2%        0 ps
   ==============================================  =======  =========  ==========  ==========

The FIFO patch adds about 30 cells to the line FIFO and changes nothing on
the scheduler's paths, so the rest is the synthesis's timing repair taking
another course on the store-to-scheduler paths, which sit at the edge of
the clock. The cell area after the scan swap is 15,652.2 um2 against
15,096.2 um2 for release 1.2, 71.6% of the compact core.

5 Layout runs
=============

K3a and K3b are the compact layout of the two netlists of section 4, from
the floorplan on, with the flow of release 1.2 and the shift constraints of
section 3. K3 is K3a's netlist with the closure session added after
routing.

.. table:: Layout runs of release 1.3 (final report, SS setup, FF hold)

   ====  =========  ========  ========  =========  ==============  ==========  ========  ===
   Run   Netlist    WNS (ps)  TNS (ps)  Hold (ps)  core skew (ps)  Area (um2)  Overflow  DRC
   ====  =========  ========  ========  =========  ==============  ==========  ========  ===
   K3a   83,236     -13.2     -23.8     +6.1       43.2 / 31.3     17,092.2    1         0
   K3b   80,318     -14.6     -29.0     +6.1       69.0 / 50.1     17,175.8    n/a       0
   K3    83,236     +7.1      0         +6.1       43.2 / 31.3     17,092.1    1         0
   ====  =========  ========  ========  =========  ==============  ==========  ========  ===

K3b misses the 60 ps skew limit at SS, so K3a's netlist was kept. Its three
setup misses all start at fetch_ready. The partial sign-off run K3aS
(``--only slack``) agreed:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 580 s
           fail setup/func/SS: -0.009592 ns (at least 0), fetch_ready to
           u_gap_control/held_q[7]$_SDFF_PP0_/D; 3 of 56254 endpoints miss

The routed repair had put a hold buffer (HB1xp67, 72 ps at SS) on the
fetch_ready port net and reported +21.8 ps of setup after it, also when the
layout was extracted again in its session. A fresh session on the same
routed database, extracting the layout and then reading the constraints,
found -13.0 ps, and the final report -13.2 ps. What differs between the two
sessions was not traced. The routed repair's reports before this release
were taken from an extraction that the timer never received and showed
+45.8 ps; it now hands its extraction to the timer and reads the
constraints after it, because the port delays count from the register
nearest the mean clock arrival, chosen when they are read. Neither change
moved the layout (final DEF unchanged).

The closure session runs between detailed routing and the fill cells in a
session of its own. It extracts the layout, reads the constraints and
repairs only where setup is under 5 ps or hold under 0. On K3 it resized
two cells and swapped one pin, which took setup from -13.0 to +7.3 ps with
hold unchanged. The final DEF of K3 has md5 sum bcaa164a..., and make
rebuilt it unchanged.

6 Own checks on K3
==================

.. table:: Own checks on K3

   ===================  ======  ===============================================
   Check                Result  Figure
   ===================  ======  ===============================================
   Equivalence          pass    synthesized and routed netlists EQUIVALENT to
                                the patched RTL
   Power-up             pass    1,021 output checks, 514 clock gates
   Scan shift           pass    32 chains, 968 cycles
   SLVT share           pass    9,601 of 101,678 cells, 9.4%
   Hold cells           pass    732.4 of 17,118.1 um2, 4.28%
   Outline              FAIL    71.6% starting utilization against the 70.2%
                                that the compact outline was computed from
   Clock trees          pass    core skew 43.2 / 36.3 / 36.5 ps (SS/TT/FF),
                                insertion 327.7 ps, tx 9.4 ps, 192.4 ps
   Floorplan            pass    72.5% placed, 19 macros, 1,442 pins, 32 chains
   ===================  ======  ===============================================

The outline check holds the layout's outline to the starting utilization
that it was computed from, within one point. The compact outline was
computed from release 1.1's netlist, and the larger netlist of section 4
starts at 71.6% in the same die. The die and its goal are unchanged, and
the miss stands in signoff/pending under check-outline.

7 Sign-off runs
===============

The build machine of this release reads memory faster than the last three
(run M5, ``make machine-probe`` on the idle machine before any run: 18.0,
127.5 and 168.3 ns a load in 4 KiB pages for buffers of 4 MiB, 64 MiB and
1 GiB, and 18.0, 120.4 and 138.6 ns in 2 MiB pages), so the constraint
audit was tried again.

S21 is the whole run ``signoff run signoff/celestine_tre_compact.toml
--record -j 12`` on K3 at commit df1f057, from 04:23. Its audit sessions
started at 04:33, and the following table gives the port searches that
their listings held.

.. table:: Audit progress in S21

   ========  ==========  ==========
   Time      Functional  Shift
   ========  ==========  ==========
   04:48:25  27          0
   04:54:44  170         64
   05:00:38  345         100
   05:09:01  486         170
   ========  ==========  ==========

The functional audit searched at 1.8 to 3.6 s a search, and the shift audit
at 8.1 s over its first 106 listed searches, which projects its 2,884
searches to about 6.5 hours, past the 240 minutes that patience 4 gives.
By the gauge of run record constraint_audit, S21 was stopped at 05:09,
after 45 minutes, with 23 checks passed and none failed: lock, placement,
coverage, size, grid, design, structure, bench, macros, crossings, equiv,
lvs, rtl, electrical, parasitics, slack (42 of 42), corners, power, ir,
routing, drc, mutants and gatesim. It printed no figures.

S22 ran every other check, ``--only`` all checks but clocks, sdc,
constrained and exceptions, with ``--record -j 12``, from 05:10 to 05:29 on
the same layout, alone on the machine. It wrote 13 figures into
runs/signoff.csv and ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 508 s
   PASS  power        6 of 6 items passed, 870 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_release_interval_cycles=2 bench_line_gbps=400
     bench_stall_lead_min_words=171 bench_stall_recovery_cycles=1333
     synth_cells=83217 die_area_um2=44426 power_mw=156.39
     setup_slack_ns=0.011782 hold_slack_ns=0.004994
   SIGNOFF PARTIAL celestine_tre-compact (not signed off): 24 passed; not
     applicable: frozen, antenna, rebuilt, levels, faults, record; not run:
     clocks, sdc, constrained, exceptions

.. table:: Sign-off figures of K3 (S22)

   ===========================  ==================================================
   Figure                       Value
   ===========================  ==================================================
   Setup at SS, TT, FF (func)   +11.8, +135.0, +197.9 ps; worst path fetch_ready
                                to u_gap_control/held_q[7]
   Setup at SS (shift)          +5,368.7 ps, scan_en to a clock gate's SE
   Hold at SS, TT, FF           +17.2, +11.2, +5.0 ps in both modes
   Static drop                  2.64% on VDD (18.5 mV), 2.68% on VSS (18.8 mV)
   Power on the workload        156.4 mW
   Bench                        2.00 cycles a release, 400.0 Gb/s, lowest lead
                                171 words, recovery in 1,333 cycles
   ===========================  ==================================================

The early run E5, ``signoff run signoff/celestine_tre_compact.toml --early
build/compact/layout/final.def``, timed K3's routed layout with ideal
clocks and no parasitics, and passed in 4 minutes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 228 s
   PASS  constrained  19 of 19 items passed, 228 s
   PASS  sdc          23 of 23 items passed, 230 s
   figures: timed_endpoints=1.4135e+05 exceptions=33 excepted_endpoints=434
     max_delays_ns=17.021

S23 ran the checks that read the RTL or the bench again, ``--only lock,
design, bench, coverage, mutants, gatesim, equiv, rtl, crossings,
structure``, at commit 2b1bf33, after the read data check of section 2 was
added; the netlist and the layout did not change. It passed all ten in 11
minutes, gate simulation 24 of 24, and the own equivalence, power-up and
power-up bad cases passed again on the same copy.

8 Hand-off
==========

Run H5 is ``make compact-handoff`` and ``make compact-handoff-check`` on K3.
Its first attempt stopped at the hold report, whose trace called five hold
cells' fanout unknown: each reaches a full adder whose inverted carry
drives no load. Such an output now adds no endpoint (scripts/hold_report.tcl),
and the second attempt read every view back, with the routed netlist
equivalent to the patched RTL. The hold reports give +16.60, +11.33 and
+4.80 ps at SS, TT and FF in both modes, with no end below 0 ps, and hold
and delay cells take 732.4 of 17,118.1 um2 (4.28%): 428.3 um2 on scan
links, 159.2 on ports and 136.8 on SRAM inputs.

9 Not run
=========

The constraint audit did not end (section 7), so clocks, sdc, constrained
and exceptions stand in signoff/pending as 'tool:' rows, and the early run
E5 on K3's routed layout stands in for the last three. ``make signoff`` was
not run whole: S21 and S22 are its sign-off part, and the own checks of
section 6 its scripts. The ECO stage of release 1.1 now reads the shift
constraints through flow/shift_constraints.tcl, and it was not run, since
it is outside the build. The second performance of a pending read, and the
empty line FIFO after a core reset or at power-up, are not reached by any
test at the ports. The synthesis's growth of section 4 and the difference
between the routed repair's session and a fresh one (section 5) were not
traced further.

10 Continuous integration
=========================

``.ci/run`` was rehearsed twice in a clean clone with an empty HOME, at
commits a4e016c and d4235d1. Both passed 21 steps and failed none, with
check-outline listed, in 12.6 and 12.3 minutes; CI builds only the release
layout now, against about 46 minutes for the three layouts of release 1.2.
Both rebuilt K3 with the final DEF md5 sum bcaa164a....
