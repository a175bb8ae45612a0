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
marks the new cells (drawn by `make eco-picture`). Release 1.2 lays release
1.1's netlist out again in a die of 298.08 x 149.04 um, 8% smaller
(runs/compact_layout.png, section Release 1.2).

## Targets

The following table holds the block's targets against the measured results of
release 1.1: the ECO database EC1 on layout F6, its whole sign-off run S8 and
the own checks on it, all from commit 51c6f79, and its release run S10 from
commit cf5b198, which changed only the configuration's patience. EC1 and F6
were rebuilt byte for byte on the current build machine (final DEF md5
7c434adf... and 828b2a4e...), and the release run S13 at commit 5855766
passed slack (42 of 42), electrical, ir and the bench again, but printed no
figures, since it was stopped before its end.
Figures on SRAM paths rest on the macros' typical-only timing views and are
estimates.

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
by a scripted stage. The RTL, constraints and scripts of release 1.0 stay as
released, and `make final` still builds F6 byte for byte (final DEF md5
7c434adf..., rebuilt on a fresh machine this release, with EC1's final DEF
also unchanged). The ECO keeps F6's ports, pins, outline, clock trees and
every other cell's place, and its sign-off configuration
(signoff/celestine_tre_eco.toml) checks that against F6 with a frozen table
and its own goals.

No release is signed off; release 1.2 has its own section below. The last
verdicts are S10 for release 1.1 (SIGNOFF FAIL on record alone, commit
cf5b198) and R1 for release 1.0 (SIGNOFF FAIL on the four audit checks,
commit f1c0c87). No release run
has ended since. The release runs S13 (EC1) and S14 (F6) at commit 5855766
passed every check that ended (24 and 17) and were stopped before their
constraint audits could end (run record release, section 6).

The constraint audit that clocks, sdc, constrained and exceptions share is
what keeps both releases open, and it is a limit of the sign-off command on
the build machines at hand. It makes one search of the whole block for each
port bit and pass, 2,884 a mode. It ended on EC1 once, in S10 on the first
build machine, where its shift audit took 108 minutes at 2.2 s a search and
the four checks passed, with only record failing on the audit's four
figures, which runs/signoff.csv does not hold yet. On the three build
machines since, the shift audit searched at 10 to 17 s a search, alone or
shared and in small or large pages, so it needs 8 to 11 hours, longer than
any run can last here (run record constraint_audit, sections 7 to 11).

Both configurations give the audit four times the time-outs (patience 4),
240 minutes a mode. On the current build machine the ECO's record run S19,
alone on the machine at commit e0d60e0, searched 165 of the shift audit's
2,884 ports in 52 minutes, at 13.7 s a search, and was stopped after 30
minutes of searching (run record constraint_audit, section 11). The ECO's
release run and F6's record and release runs were therefore not started.
The four audit rows of both configurations and the ECO's record row stand
in signoff/pending as 'tool:' rows with these figures, and the early runs E2
(F6) and E3 (EC1) and the project's clock tree check stand in for them.

The bench was strengthened for this release. Every survivor of the mutant
draws with seeds 1, 2, 7 and 8 on the ECO's configuration is now caught by a
new bench check or argued equivalent in writing, and all draws meet the
mutant check's bars on the merged bench: seed 1 27 of 30 and 20 of 20, seed 2
29 of 30 and 20 of 20, seed 7 29 of 30 and 19 of 20, seed 8 28 of 30 and 19 of
20, and the default draws 30 of 30 and 20 of 20 on both configurations (run
record eco_mutants, section 7, commit a62814b). The bench now checks the
start rule of datasheet section 5.5 exactly (11 cycles after the last word,
and 12 for a frame held back by its words when a credit is in hand), the
LINE_TIME load with a frame waiting in both directions, and two fetch stalls
1,250 cycles apart against the derivation of specification section 4.5; each
of these checks was seen to fail on a bad copy (run record fetch_stall). Gate
simulation of the merged bench passes 24 of 24 on both configurations.

Release 1.0 was layout F6 from commit f1c0c87, with its whole run S7 and its
release run R1 (SIGNOFF FAIL on the four audit checks), both described in the
run record release. Its write queue did not recover after a long fetch stall
(Design Review, row S6). Runs and their records are in runs/, with the run
table in runs/runs.rst.

Known weaknesses and checks not made:

- The write queue keeps logic that the fix makes unreachable: the skid
  buffer never holds two words, so frm_ready stays high, and the younger
  word never writes first. Both are kept to keep the ECO small, and two
  assertions show in every run that they are unused (Design Review, rows
  S7a and S7b).
- Nine survivors of the seeded draws are argued equivalent or unobservable
  in writing and not proved (run record eco_mutants, sections 3, 4.4 and
  5.2). One of them, a frame buffer write pin held high during reads, is
  harmless only because the macro model returns the old word on a read
  during a write; a single-port macro that returns the new word would send a
  stale word to the line (Design Review, row S7).
- The 12-cycle upper start figure is checked in the ECO's bench only, and its
  case of a read holding the word's bank occurs in 3 of 184 held starts. The
  rebuilt write edges behind the start check were compared with the design's
  writes on RTL only.
- Stall pairs closer than about 1,150 cycles, at which the derivation makes
  frames start late, were not run.
- Release 1.2's whole run S20 printed no power figure before it was
  stopped; the 156.2 mW of the partial run K1S on K1 stands for it. K2's
  tx_clk skew rose from 25.5 to 37.0 ps against K1, within its limit, and
  the cause was not traced.
- `make signoff` was not run whole. On the current build machine `make
  final` took 8.3 minutes and `make eco-layout` 3.2 from an empty build
  folder, on 8 threads, and the own checks on both layouts took about 4
  minutes on an earlier one. Each whole sign-off run lasts until
  its constraint audit ends or reaches its 240-minute time-out, and the
  audit starts 13 to 32 minutes into the run (S19, S13). At S19's rates the
  audit runs into that time-out, so each run takes a little over four hours
  and the whole command, with its three runs, about thirteen, longer than a
  working session. On the first build machine, where S10 ended its audit in
  108 minutes, each run took about two hours.

## Release 1.2

Release 1.2 is layout K2, release 1.1's function in a die of 298.08 x
149.04 um (44,425.8 um2, goal 44,500), built by `make compact` from commit
215ad19 into build/compact. It is a new layout of the ECO's netlist from the
floorplan on, with the released flow, floorplan scripts and grid on the
smaller core (70.2% starting utilization) and one change: the SRAM clock
pins are aimed 18 ps ahead of the registers in place of 25, which took
core_clk's skew at SS from 60.7 ps in the first run K1 to 43.2 ps (run
record compact_layout). Its configuration is signoff/celestine_tre_compact.toml.

The following table holds release 1.2's targets against K2's results. S20
is its whole sign-off run at patience 4 with `--record` at commit 215ad19,
alone on the machine, stopped by the audit gauge after 23 checks had passed
and none had failed; K2 checks are the project's own checks on K2 at the
same commit. Figures on SRAM paths are estimates.

| Target                                   | Limit                              | Measured                                  | Run               |
|------------------------------------------|------------------------------------|-------------------------------------------|-------------------|
| Setup at SS (0.63 V, 100 C), 5% OCV      | no negative slack, func and shift  | +24.4 ps func, +5,358.1 ps shift; 42 of 42 slack items | S20 on K2 |
| Hold at SS, TT and FF, both modes        | no negative slack                  | +21.5 / +12.7 / +4.7 ps (SS/TT/FF), both modes | S20 on K2 |
| Uncertainty and port budgets             | setup 3% of period, hold 10 ps; 300/330 ps core, 640 ps line, 2.5 ns register | in the constraints, unchanged; slack above; port registers within 16.1 ps of the mean arrival at SS | S20, K2 clock tree check |
| Clock skew within each domain            | 60 ps                              | core 43.2 / 32.4 / 31.9 ps (SS/TT/FF), tx 37.0, cfg 2.1 at SS | K2 clock tree check |
| Insertion delay, core_clk and tx_clk     | 380 ps                             | core 342.1 ps, tx 233.4 ps at SS          | K2 clock tree check |
| SLVT cells                               | 25% of cells                       | 8.3%                                      | K2 target check   |
| Hold buffers and delay cells             | under 7% of standard-cell area     | 4.62% (781.0 of 16,902.6 um2)             | K2 target check   |
| Static IR drop                           | 3% per rail                        | 2.65% VDD (18.6 mV), 2.39% VSS (16.7 mV)  | S20 on K2         |
| Release interval and line rate           | 2.0 cycles, 400 Gb/s               | 2.00, 400.0                               | S20 bench         |
| Lead after a 200-cycle fetch stall       | back within 1,356 core cycles      | 1,327 cycles                              | S20 bench         |
| Die                                      | 2:1, at most 44,500 um2            | 298.08 x 149.04 um (44,425.8 um2)         | K2 floorplan check |

Release 1.2 is not signed off. S20 passed every check that ended, among
them bench, mutants, gate simulation, equivalence, crossings, slack,
electrical, power, IR, DRC and LVS (23 of 23). Its constraint audit searched
the shift mode at 14.7 s a search and was stopped by the gauge, as on
releases 1.0 and 1.1, so clocks, sdc, constrained, exceptions, goals and
record stand in signoff/pending as 'tool:' rows; the early run E4 on K2's
routed layout and the project's clock tree check stand in for the audit.
The own checks pass on K2: equivalence of the synthesized and routed
netlists, power-up, scan shift through all 32 chains, the targets and the
floorplan. The hand-off views are built by `make compact-handoff` and read
back by `make compact-handoff-check` (run record compact_layout, section 6).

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
| `make signoff`          | builds F6, the ECO and the compact layout, runs their three whole sign-off runs, then their own checks (`SIGNOFF_FLAGS='--record -j 12'` records the figures) |
| `make eco-layout`       | release 1.1: patched copy, its synthesis, the changed cones and the ECO stage on F6's routed database, in build/eco/ |
| `make eco-checks`       | equivalence, power-up, scan shift and the targets on the ECO      |
| `make eco-handoff`      | the hand-off views of the ECO in build/eco/handoff/ (`make eco-handoff-check` reads them back) |
| `make eco-picture`      | runs/eco_layout.png, the ECO's layout with its new cells marked   |
| `make signoff-eco`      | the ECO's whole sign-off run, then its own checks                 |
| `make compact`          | release 1.2: the ECO's netlist laid out in the smaller die, in build/compact/ (also `make compact-place` and the other stages) |
| `make compact-checks`   | equivalence, power-up, scan shift and the targets on the compact layout (`make compact-check-floorplan` and `make compact-early` for its placement) |
| `make compact-handoff`  | the hand-off views of release 1.2 in build/compact/handoff/ (`make compact-handoff-check` reads them back) |
| `make compact-picture`  | runs/compact_layout.png; `make compact-congestion` draws runs/compact_congestion.png |
| `make signoff-compact`  | the compact layout's whole sign-off run, then its own checks       |
| `make machine-probe`    | memory load latency of the build machine, in small and large pages, to read before a long sign-off run |
| `make ci`               | the steps of continuous integration, with a pass and fail count   |

## Required tools

The sign-off command `signoff` is required, with its configuration in
signoff/. The flow is OpenROAD-flow-scripts with its ASAP7 platform, found
through `$FLOW_HOME`, and OpenROAD and KLayout draw the pictures and merge the
GDS. The reference model needs Python 3.11, and the memory probe a C
compiler (gcc). The tools that run synthesis,
place and route, simulation and equivalence checking, with their versions and
the steps each runs, are listed in tools/README.rst.

## Documents

The documents in doc/ are the Celestine-TRE Interface Datasheet, the
Celestine-TRE Specification, the Celestine-TRE Design Review and the
Celestine-TRE Integration Notes.
