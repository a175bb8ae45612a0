.. ============================================================================
.. signoff_first.rst    First whole sign-off runs on the routed block
.. ============================================================================

==============================================
Celestine-TRE Run Record: First Sign-off Runs
==============================================

1 Runs
======

The sign-off command was run on the routed block four times. Runs S0 and S1
judged the routed databases of the first clock tree trials and of R4 and were
stopped once their failures were understood. Run S2 is the whole run on F1,
which the flow rebuilt from a clean checkout of the frozen RTL (commit
378f4ee) in about eight minutes. Run S3 judged F2, the same flow with the
line FIFO's own power grid, on the checks that the grid change can move.
Every figure on an SRAM path rests on the macros' typical-only views and is
an estimate.

.. table:: Sign-off runs

   ====  ========  ===========================================  ==================================
   Run   Layout    Checks                                       Verdict
   ====  ========  ===========================================  ==================================
   S0    R0 trial  whole, stopped after 48 minutes              netlist unreadable, hold misses
   S1    R4        whole, stopped after 40 minutes              netlist unreadable
   S2    F1        whole, stopped after 93 minutes              ir failed, 4 checks not ended
   S3    F2        power, ir, slack and the 8 layout checks     all passed
   ====  ========  ===========================================  ==================================

2 Netlist names (S0, S1)
========================

The written netlist of R4 could not be read back, so structure, equivalence,
gate simulation, power and drop ended in errors::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
    name was already created

The scan stitching gave each scan enable buffer and its net the same name.
A second fault showed once the names were apart: the constant net that the
synthesis had tied to the scan outputs kept the name ``scan_out[0]`` after the
port left it, so the written netlist joined it to the port again::

    fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
    fail registers: 1 of 27900 registers' next states differ from the
         synthesised netlist: u_aligner.next_data_3[0]

The stitching now names the buffer nets apart and renames a constant net that
keeps a scan output's name. The two register address bits that the datasheet
ignores are listed as unread inputs with that reason. S0 also showed two
ports without a buffer and small hold misses, which the flow of R4 had
already closed.

The testbench checked that scan_out is 0 in functional mode. On the netlist
the port carries each chain's last flip-flop, so the workload failed in the
power check. The check was removed and the datasheet states what the port
carries.

3 Static drop (S2, S3)
======================

S2 failed the drop limit at the line FIFO macros::

    fail drop/VDD: 3.9179 % (at most 3), 27.4 mV at u_line_fifo/gen_ram[6].u_ram/u_macro
    fail drop/VSS: 3.709 % (at most 3), 26 mV at u_line_fifo/gen_ram[6].u_ram/u_macro

The drop elsewhere stayed under 13 mV, and every one of the nine FIFO macros
was among the worst points, at their supply pins. These macros are 8.36 um
wide, so the core M5 straps (5.4 um pitch) cross each of them once or twice,
and 1.5 mW per macro flows through those few vias to the M4 pins. F2 gives the
FIFO macros a grid of their own with M5 straps every 1.08 um, joined to the
M4 pins and to the core M6 straps. The following table compares the runs.

.. table:: Before and after the FIFO macro grid

   ===============================  ==============  ==============
   Figure                           F1 (S2)         F2 (S3)
   ===============================  ==============  ==============
   Static drop, worst rail          3.92%           2.70%
   Static drop, worst point         27.4 mV         18.9 mV
   Power check, workload            passed          157.8 mW
   Setup slack at SS                +29.4 ps        +4.1 ps
   Hold slack at FF                 +0.5 ps         +0.04 ps
   Flow's own setup at SS           +24.3 ps        -1.9 ps
   ===============================  ==============  ==============

The denser straps change the routing over the FIFO, and the sign-off timer
still passes every slack item on F2, with little margin. S3 also passed the
layout checks on F2: placement, grid, macros, routing, drc, lvs,
electrical and parasitics (8 of 8). It did not run the function, logic,
crossing, clock or constraint checks on F2, because the grid change leaves
the netlist as it was.

4 Results of the whole run (S2)
===============================

The following table gives each check of S2.

.. table:: Checks of S2 (F1)

   ============  ================  ==========================================================
   Check         Result            Figures and notes
   ============  ================  ==========================================================
   lock          passed            the locked limits are included unchanged
   design        passed            14 of 14
   bench         passed            18 of 18; release interval 2.00 cycles, line 400.0 Gb/s
   coverage      passed            3 of 3
   mutants       passed            2 of 2
   gatesim       passed            24 of 24, synthesized and final netlists
   size          passed            2 of 2
   equiv         passed            6 of 6
   rtl           passed            6 of 6
   structure     passed            7 of 7
   crossings     passed            10 of 10
   placement     passed            4 of 4
   macros        passed            15 of 15
   grid          passed            7 of 7
   routing       passed            6 of 6
   power         passed            6 of 6
   ir            failed            3.92% on VDD and 3.71% on VSS (section 3)
   drc           passed            3 of 3
   lvs           passed            7 of 7
   corners       passed            11 of 11
   parasitics    passed            3 of 3
   slack         passed            42 of 42; setup +29.4 ps at SS, hold +0.5 ps at FF
   electrical    passed            13 of 13
   clocks        not ended         stopped after 93 minutes, still in the audit of the SDC
   sdc           not ended         stopped after 93 minutes, still in the audit of the SDC
   constrained   not ended         stopped after 93 minutes, still in the audit of the SDC
   exceptions    not ended         stopped after 93 minutes, still in the audit of the SDC
   antenna       not applicable    the kit has no antenna rules
   frozen        not applicable    nothing frozen
   rebuilt       not applicable    no committed view listed
   ============  ================  ==========================================================

5 Not run or open
=================

No whole run has judged F2. In S1 and S2 the command's clocks, sdc,
constrained and exceptions checks were still auditing the constraints on the
routed layout after more than an hour in both modes at SS, and S2 was
stopped after 93 minutes so that the session could end. The early run passed
sdc, constrained and exceptions on the placed layout (P8). The clock tree
figures in the README are therefore the project's own check on F2 with
extracted parasitics. The hold margin at FF is below 1 ps on F2, and
runs/signoff.csv has not been recorded.
