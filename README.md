<!-- ======================================================================
README.md    Block summary, targets and build
======================================================================= -->

# Celestine-TRE

Celestine-TRE is the frame release engine of one 400GbE test port. It replays
a recorded capture by fetching each frame in release order and laying it on the
line at its recorded time, with every start within one 8-byte block (160 ps)
and no drift. It is one flat ASAP7 block at 1.35 GHz, of 80,764 synthesized
cells and 19 SRAM macros, with 32 streams.

<img src="runs/layout.png" alt="Routed layout, run F6" width="480">

The picture shows the routed layout of run F6 (311.04 x 155.52 um): the
descriptor store at the west edge, the frame buffer pairs in the north-east,
the line FIFO along the south edge and the scan ports on the east edge.

## Targets

The following table holds the block's targets against the measured results
of release 1.0, on layout F6 and its whole sign-off run S7, both from commit
f1c0c87. Figures on SRAM paths rest on the macros' typical-only timing views
and are estimates.

| Target                                   | Limit                              | Measured                                  | Run               |
|------------------------------------------|------------------------------------|-------------------------------------------|-------------------|
| Setup at SS (0.63 V, 100 C), 5% OCV      | no negative slack, func and shift  | +24.0 ps func, +5,204.9 ps shift; 42 of 42 slack items | S7 on F6 |
| Hold at SS, TT and FF, func and shift (capture pulse included) | no negative slack | +9.1 / +8.8 / +4.2 ps (SS/TT/FF), both modes | S7 on F6 |
| Uncertainty                              | setup 3% of period, hold 10 ps     | in the constraints; sdc check passed      | E2 on F6 (early run) |
| Port budgets                             | 300/330 ps core, 640 ps line, 2.5 ns register | in the constraints; slack above; audit open ('tool:') | S7, E2 on F6 |
| Clock skew within each domain            | 60 ps                              | core 53.7 / 41.9 / 38.7 ps (SS/TT/FF), tx 23.6, cfg 3.1 | F6, clock tree check |
| Insertion delay, core_clk and tx_clk     | 380 ps                             | core 339.4 ps, tx 201.9 ps at SS          | F6, clock tree check |
| SLVT cells                               | 25% of cells                       | 10.0%                                     | F6, target check  |
| Hold buffers and delay cells             | under 7% of standard-cell area     | 4.36% (748 of 17,141 um2)                 | F6, target check  |
| Static IR drop                           | 3% per rail                        | 2.68% VDD (18.8 mV), 2.41% VSS; 156.2 mW workload | S7 on F6 |
| Frame-buffer read to line FIFO write     | 7 core cycles                      | 5, or 6 for the first word of a pair, in every bench run | aligner assertion, S7 bench |
| Release interval                         | 2.0 core cycles                    | 2.00                                      | S7 bench, workload |
| Line rate, 64-byte frames                | 400 Gb/s                           | 400.0                                     | S7 bench, workload |
| Cell count                               | about 80,000                       | 80,764 (NUM_STREAMS = 32)                 | synthesis of F6   |
| Die                                      | 2:1, at most 48,373 um2            | 311.04 x 155.52 um (48,372.9 um2), goal passed | S7 on F6    |

## Status

Release 1.0 is layout F6, built by `make final` from a clean checkout of
commit f1c0c87, whose RTL, constraints, scripts and sign-off configuration the
release carries unchanged. It is not signed off: its whole sign-off run S7
(`make signoff`) ended with SIGNOFF OPEN, and the release run R1
(`signoff run --release`) with SIGNOFF FAIL on the same four checks, since no
pending row counts at a release. In S7, 23 checks passed, among them the bench, coverage, mutants (no survivor),
gate simulation, equivalence, crossings, slack in both modes at every corner,
electrical, power, static drop, DRC, LVS and the die-area goal. The clocks,
sdc, constrained and exceptions checks stand open as 'tool:' rows in
signoff/pending. They share one audit of the constraints, which searches
each of the 1,442 port bits twice in each mode, and with the extracted
parasitics and the 5% cell derate that the sign-off itself requires one
search in shift mode takes about 8 s (S7), so that audit needs about 6.5
hours and ends in its time-out. The early run of the sign-off command on the
routed layout stands in for them and passes sdc, constrained and exceptions
in both modes (E2), but it does not judge the clock pin slew or whether the
port registers lie near the mean clock arrival. The project's own checks
(equivalence, power-up, scan shift through all 32 chains and the targets)
pass on F6. The release and its two runs are recorded in runs/release.rst.
Runs and their records are in runs/, with the run table in runs/runs.rst and
the final layout in runs/final_layout.rst.

Known weakness: the frame buffer's write queue keeps up with line-rate reads
of 65-byte frames with no margin, so after a long fetch stall the buffer's
lead does not recover (Celestine-TRE Design Review, row S6).

## RTL freeze

The RTL was frozen at commit 5d9f69b, with NUM_STREAMS = 32. After the
freeze the aligner's read path was changed, because a check of the
read-to-write bound failed in every bench run (run record aligner_read_path).
The outline was computed from the scan netlist at 66% starting utilization
and a 2:1 die with 2.16 um margins, and is fixed in flow/config.mk: die
311.04 x 155.52 um (48,373 um2), core 306.72 x 151.20 um.

## Building

The Makefile rebuilds every result from the checkout. Build outputs go under
build/, which starts empty. The test command that continuous integration runs
is `make ci` (through .ci/run).

| Target                  | Step                                                               |
|-------------------------|--------------------------------------------------------------------|
| `make model`            | self-tests of the reference model                                  |
| `make bench`            | testbench runs on the RTL, through the sign-off command            |
| `make synth`            | synthesis into build/synth/                                        |
| `make place`            | floorplan, pins, macros, power grid, scan and placement            |
| `make final`            | clock trees, repair, routing, fill and GDS in build/layout/        |
| `make equivalence`      | synthesized and latest layout netlists proved equal to the RTL     |
| `make power-up`         | four-state power-up simulation                                     |
| `make scan-shift`       | shift simulation through all 32 chains                             |
| `make check-targets`    | SLVT share, hold-cell share, outline, clock skew and insertion     |
| `make check-floorplan`  | floorplan and scan targets of the placed design                    |
| `make early`            | constraints and taps of the placed design, by the sign-off command |
| `make handoff`          | routed database, DEF, GDS, LEF, netlist, SPEF, Liberty at three corners, SDC, crossing list and hold reports per corner in build/handoff/ |
| `make handoff-check`    | each hand-off view read back by a tool that uses it                |
| `make signoff`          | the whole sign-off run on the finished layout, then the own checks (`SIGNOFF_FLAGS='--record -j 12'` records the figures) |
| `make ci`               | the steps of continuous integration, with a pass and fail count   |

## Required tools

The sign-off command `signoff` is required, with its configuration in
signoff/. The flow is OpenROAD-flow-scripts with its ASAP7 platform, found
through `$FLOW_HOME`, and OpenROAD and KLayout draw the pictures and merge the
GDS. The reference model needs Python 3.11. The tools that run synthesis,
place and route, simulation and equivalence checking, with their versions and
the steps each runs, are listed in tools/README.rst.

## Documents

The documents in doc/ are the Celestine-TRE Interface Datasheet, the
Celestine-TRE Specification, the Celestine-TRE Design Review and the
Celestine-TRE Integration Notes.
