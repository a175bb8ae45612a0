<!-- ======================================================================
README.md    Block summary, targets and build
======================================================================= -->

# Celestine-TRE

Celestine-TRE is the frame release engine of one 400GbE test port. It replays
a recorded capture by fetching each frame in release order and laying it on the
line at its recorded time, with every start within one 8-byte block (160 ps)
and no drift. It is one flat ASAP7 block at 1.35 GHz, of 80,591 synthesized
cells and 19 SRAM macros, with 32 streams.

<img src="runs/layout.png" alt="Routed layout, run F5" width="480">

The picture shows the routed layout of run F5 (311.04 x 155.52 um): the
descriptor store at the west edge, the frame buffer pairs in the north-east,
the line FIFO along the south edge and the scan ports on the east edge.

## Targets

The following table holds the block's targets against the measured results.
Figures on SRAM paths rest on the macros' typical-only timing views and are
estimates.

| Target                                   | Limit                              | Measured                                  | Run               |
|------------------------------------------|------------------------------------|-------------------------------------------|-------------------|
| Setup at SS (0.63 V, 100 C), 5% OCV      | no negative slack                  | +20.7 ps, all 42 slack items pass         | S4 on F5          |
| Hold at SS, TT and FF, func and shift    | no negative slack                  | +4.4 ps at FF, +10.9 at TT, +11.5 at SS   | S4 on F5          |
| Uncertainty                              | setup 3% of period, hold 10 ps     | in the constraints; sdc check passed      | early run on P8   |
| Port budgets                             | 300/330 ps core, 640 ps line, 2.5 ns register | in the constraints; slack above | S4 on F5 |
| Clock skew within each domain            | 60 ps                              | core 47.9 / 39.6 / 46.7 ps (SS/TT/FF), tx 42.1, cfg 3.3 | F5, clock tree check |
| Insertion delay, core_clk and tx_clk     | 380 ps                             | core 351.8 ps, tx 219.2 ps at SS          | F5, clock tree check |
| SLVT cells                               | 25% of cells                       | 10.8%                                     | F5, target check  |
| Hold buffers and delay cells             | under 7% of standard-cell area     | 5.11% (914 of 17,898 um2)                 | F5, target check  |
| Static IR drop                           | 3% per rail                        | 2.70% (18.9 mV), 158.1 mW workload        | S4 on F5          |
| Release interval                         | 2.0 core cycles                    | 2.00                                      | bench, workload   |
| Line rate, 64-byte frames                | 400 Gb/s                           | 400.0                                     | bench, workload   |
| Cell count                               | about 80,000                       | 80,591 (NUM_STREAMS = 32)                 | first synthesis   |
| Die                                      | 2:1, 66% starting utilization      | 311.04 x 155.52 um, 66.4%                 | F5, target check  |

## Status

The design is not signed off. The whole sign-off run S4 on F5, the database
that `make final` builds, passed 24 checks, among them the bench, coverage,
mutants, gate simulation, equivalence, crossings, slack in both modes at
every corner, electrical, power, static drop, DRC and LVS. Its clocks, sdc,
constrained and exceptions checks share one audit of the constraints for
each mode, and the shift-mode audit reached its 240-minute limit, so those
four checks failed with a time-out. The early run passes sdc, constrained and
exceptions in both modes on the placed layout. The four items stand in
signoff/pending, and the next whole run has patience 8. The project's own
checks (equivalence, power-up, scan shift and the targets) pass on F5. Runs
and their records are in runs/, with the run table in runs/runs.rst and the
whole run in runs/signoff_whole.rst.

## RTL freeze

The RTL is frozen at commit 5d9f69b, with NUM_STREAMS = 32. The outline was
computed from the scan netlist (15,958 um2 of standard cells and 14,747 um2 of
macros) at 66% starting utilization and a 2:1 die with 2.16 um margins, and is
now fixed in flow/config.mk: die 311.04 x 155.52 um (48,373 um2), core
306.72 x 151.20 um, 66.2% starting utilization. An RTL change from here needs
a reason from a report, a review or a failing test.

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
| `make handoff`          | GDS, LEF, netlist, SPEF, Liberty at three corners and SDC in build/handoff/ |
| `make signoff`          | the whole sign-off run on the finished layout, then the own checks |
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
