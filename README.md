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
Release 1.1 keeps this layout and changes the frame buffer's write queue by
a functional ECO that adds 68 cells and removes 47; runs/eco_layout.png
marks the new cells (drawn by `make eco-picture`).

## Targets

The following table holds the block's targets against the measured results of
release 1.1: the ECO database EC1 on layout F6, its whole sign-off run S8 and
the own checks on it, all from commit 51c6f79, and its release run S10 from
commit cf5b198, which changed only the configuration's patience. Figures on
SRAM paths rest on the macros' typical-only timing views and are estimates.

| Target                                   | Limit                              | Measured                                  | Run               |
|------------------------------------------|------------------------------------|-------------------------------------------|-------------------|
| Setup at SS (0.63 V, 100 C), 5% OCV      | no negative slack, func and shift  | +24.0 ps func, +5,201.8 ps shift; 42 of 42 slack items | S8 on EC1 |
| Hold at SS, TT and FF, func and shift (capture pulse included) | no negative slack | +9.1 / +8.8 / +4.3 ps (SS/TT/FF), both modes | S8 on EC1 |
| Uncertainty                              | setup 3% of period, hold 10 ps     | in the constraints; sdc check passed (23 of 23) | S10 on EC1 |
| Port budgets                             | 300/330 ps core, 640 ps line, 2.5 ns register | in the constraints; slack above; port registers within 17.0 ps of the mean arrival (at most 37.0) | S8, S10 on EC1 |
| Clock skew within each domain            | 60 ps                              | core 53.7 / 42.1 / 38.9 ps (SS/TT/FF), tx 23.6, cfg 3.1 at SS | EC1, clock tree check |
| Insertion delay, core_clk and tx_clk     | 380 ps                             | core 339.6 ps, tx 201.9 ps at SS          | EC1, clock tree check |
| SLVT cells                               | 25% of cells                       | 10.0%                                     | EC1, target check |
| Hold buffers and delay cells             | under 7% of standard-cell area     | 4.36% (747.8 of 17,143.0 um2)             | EC1, target check |
| Static IR drop                           | 3% per rail                        | 2.68% VDD (18.8 mV), 2.41% VSS; 156.2 mW workload | S8 on EC1 |
| Frame-buffer read to line FIFO write     | 7 core cycles                      | 5, or 6 for the first word of a pair, in every bench run | aligner assertion, S8 bench |
| Release interval                         | 2.0 core cycles                    | 2.00                                      | S8 bench, workload |
| Line rate, 64-byte frames                | 400 Gb/s                           | 400.0                                     | S8 bench, workload |
| Lead after a 200-cycle fetch stall, 65-byte frames at line rate | back within 1,356 core cycles (Celestine-TRE Interface Datasheet, section 3.3) | lowest 171 words, back in 1,327 cycles, no frame late | S8 bench |
| Cell count                               | about 80,000                       | 80,764 in F6's netlist, 68 added and 47 removed by the ECO | synthesis of F6, S8 frozen |
| Die                                      | 2:1, at most 48,373 um2            | 311.04 x 155.52 um (48,372.9 um2), goal passed | S8 on EC1 |

## Status

Release 1.1 is the ECO database EC1: release 1.0's routed layout F6 with the
frame buffer's write queue changed by a functional ECO, so that the buffer's
lead returns after a fetch stall (Celestine-TRE Design Review, row S7; run
records fetch_stall and eco_stage). `make eco-layout` builds it from a clean
checkout: it copies the frozen RTL and bench, applies the patches of eco/,
synthesizes the copy and builds the changed cones into F6's routed database
by a scripted stage. The RTL, bench, constraints and scripts of release 1.0
stay as released, and `make final` still builds F6 byte for byte. The ECO
keeps F6's ports, pins, outline, clock trees and every other cell's place,
and its sign-off configuration (signoff/celestine_tre_eco.toml) checks that
against F6 with a frozen table and its own goals.

Release 1.1 is not signed off yet: its release run failed on one check,
record. The release run S10 (`signoff run signoff/celestine_tre_eco.toml
--release`, commit cf5b198) passed 29 checks, and, for the first time in this
project, among them the four that share the constraint audit: clocks (16 of
16, the clock pin slew and each port register's distance from the mean arrival
included), sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3). The
audit ended 113 minutes into the run once the ECO's configuration gave the run
three times the time-outs (patience = 3). Record failed because the audit's
four figures had never been measured before, so runs/signoff.csv does not hold
them. A whole run with `--record` (about two hours) writes them; that run and
a new release run remain to be made (signoff/pending).

The whole runs at patience 1 came first. S8 (`make signoff-eco` with
`--record`, commit 51c6f79) passed 25 checks, among them frozen, goals, the
bench with the fetch-stall run, mutants, coverage, equivalence, slack in both
modes at every corner, electrical, static drop, DRC and LVS, while the four
audit checks ended in the audit's 60-minute time-out. Its verdict was SIGNOFF
FAIL, because signoff/pending then named only F6's configuration. S9, the same
run with rows for the ECO's name, ended in SIGNOFF OPEN with 26 checks passed
(record among them) and the four audit checks open. The early run E3 on EC1
passes sdc, constrained and exceptions in both modes. The project's own checks
(equivalence, power-up, scan shift through all 32 chains and the targets) pass
on F6 and on EC1, and the ECO's hand-off views were built and read back (H3).
All of these runs are described in the run record eco_stage.

Release 1.0 was layout F6 from commit f1c0c87, with its whole run S7 (SIGNOFF
OPEN on the four audit checks, then 'tool:' rows) and its release run R1
(SIGNOFF FAIL on the same four), both described in the run record release. Its
write queue did not recover after a long fetch stall (Design Review, row S6).
F6's configuration keeps patience 1 and has not been run at patience 3, so its
four audit rows stay open in signoff/pending, with the early run E2 standing
in. Runs and their records are in runs/, with the run table in runs/runs.rst.

Known weaknesses and checks not made:

- The write queue keeps logic that the fix makes unreachable: the skid
  buffer never holds two words, so frm_ready stays high, and the younger
  word never writes first. Both are kept to keep the ECO small, and two
  assertions show in every run that they are unused (Design Review, rows
  S7a and S7b).
- Mutant draws with seeds 1, 2 and 8 on the ECO's RTL fail the all-modules
  bar on survivors outside the frame buffer, which were not traced; in the
  frame buffer 14 of 15 mutants were caught and the survivor is argued
  unobservable (run record eco_mutants). The sign-off's own draw passes.
- The bench checks the 11-cycle start rule of datasheet section 5.5 as a
  lower bound that would miss a start up to about 3 cycles early, and does
  not check the 12-cycle upper figure. The LINE_TIME load with a frame
  waiting has not been seen to fail on a bad input (run record fetch_stall).
- Fetch stalls closer together than the recovery time were not run.

## RTL freeze

The RTL was frozen at commit 5d9f69b, with NUM_STREAMS = 32. After the
freeze the aligner's read path was changed, because a check of the
read-to-write bound failed in every bench run (run record aligner_read_path).
The outline was computed from the scan netlist at 66% starting utilization
and a 2:1 die with 2.16 um margins, and is fixed in flow/config.mk: die
311.04 x 155.52 um (48,373 um2), core 306.72 x 151.20 um.
Release 1.1 changes the RTL and bench only through the patches in eco/,
which `make eco-source` applies to a copy in build/eco/src.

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
| `make signoff`          | builds F6 and the ECO, runs both whole sign-off runs, then both sets of own checks (`SIGNOFF_FLAGS='--record -j 12'` records the figures) |
| `make eco-layout`       | release 1.1: patched copy, its synthesis, the changed cones and the ECO stage on F6's routed database, in build/eco/ |
| `make eco-checks`       | equivalence, power-up, scan shift and the targets on the ECO      |
| `make eco-handoff`      | the hand-off views of the ECO in build/eco/handoff/ (`make eco-handoff-check` reads them back) |
| `make eco-picture`      | runs/eco_layout.png, the ECO's layout with its new cells marked   |
| `make signoff-eco`      | the ECO's whole sign-off run, then its own checks                 |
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
