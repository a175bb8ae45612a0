<!-- ======================================================================
README.md    Block summary, targets and build
======================================================================= -->

# Celestine-TRE

Celestine-TRE is the frame release engine of one 400GbE test port. It replays
a recorded capture by fetching each frame in release order and laying it on the
line at its recorded time, with every start within one 8-byte block (160 ps)
and no drift. It is one flat ASAP7 block at 1.35 GHz, of 83,435 synthesized
cells and 19 SRAM macros, with 32 streams.

<img src="runs/release_layout.png" alt="Routed layout K6 of release 1.6" width="480">

The picture shows the routed layout K6 of release 1.6 (298.08 x 149.04 um):
the descriptor store at the west edge, the frame buffer pairs in the
north-east, the line FIFO along the south edge and the scan ports on the
east edge. `make compact-picture` draws it.

## Targets

The following table holds the block's targets against the results of
release 1.6, layout K6, which `make compact` built at commit fcc7901 and
continuous integration rebuilt unchanged from a clean clone of commit 3070069
(final DEF md5 c4f3066f...). S27 is its sign-off run with every check but the
constraint audit, S28 and S29 ran its bench, coverage, mutants and gate
simulation again on the final bench, and K6 names the project's own checks
on it (run record fed_start). Figures on SRAM paths rest on the macros'
typical-only timing views and are estimates.

| Target                                   | Limit                              | Measured                                  | Run               |
|------------------------------------------|------------------------------------|-------------------------------------------|-------------------|
| Setup at SS (0.63 V, 100 C), 5% OCV      | no negative slack, func and shift  | +15.3 ps func, +4,701.6 ps shift; 42 of 42 slack items | S27 on K6 |
| Hold at SS, TT and FF, func and shift (capture pulse included) | no negative slack | +13.7 / +11.3 / +4.1 ps (SS/TT/FF), both modes | S27 on K6 |
| Uncertainty                              | setup 3% of period, hold 10 ps     | in the constraints, unchanged; the early run passed sdc (the audit did not run) | E9 on K6 |
| Port budgets                             | 300/330 ps core, 640 ps line, 2.5 ns register | in the constraints; slack above; port registers within 22.6 ps of the mean arrival at SS | S27, K6 clock tree check |
| Clock skew within each domain            | 60 ps                              | core 53.5 / 38.4 / 34.9 ps (SS/TT/FF), tx 6.9, cfg 2.4 at SS | K6 clock tree check |
| Insertion delay, core_clk and tx_clk     | 380 ps                             | latest arrival core 339.1 ps, tx 192.1 ps at SS | K6 clock tree check |
| SLVT cells                               | 25% of cells                       | 18.9%                                     | K6 target check   |
| Hold buffers and delay cells             | under 7% of standard-cell area     | 4.05% (729.2 of 17,986.5 um2)             | K6 target check   |
| Static IR drop                           | 3% per rail                        | 2.64% VDD (18.5 mV), 2.66% VSS (18.6 mV); 157.0 mW workload | S27 on K6 |
| Frame-buffer read to line FIFO write     | 7 core cycles                      | 5, or 6 for the first word of a pair, in every bench run, in two and four states | aligner assertion, S28 bench, four-state bench |
| Release interval                         | 2.0 core cycles                    | 2.00 on the workload; exactly 2 from the first request whose stream's next descriptor is in the store or whose descriptor was taken after the intake filled, with 1 to 32 streams fed at the intake's rate; **missed** in 4 of 82 starts of two streams with their first descriptors in the store before ENABLE: one request 4 cycles after the one ahead (1 and 3 to 8 streams: none) | S28 bench, workload and record_depth; start_order |
| Line rate, 64-byte frames                | 400 Gb/s                           | 400.0                                     | S28 bench, workload |
| Lead after a 200-cycle fetch stall, 65-byte frames at line rate | back within 1,356 core cycles (Celestine-TRE Interface Datasheet, section 3.3) | lowest 171 words, back in 1,333 cycles | S28 bench |
| Cell count                               | about 80,000                       | 83,435 synthesized (82,881 as the size check counts, buffers and ties aside) | synthesis, S27 |
| Die                                      | 2:1, at most 44,500 um2 (frozen outline 48,373 um2) | 298.08 x 149.04 um (44,425.8 um2), goal passed | S27 goals |
| Outline                                  | starting utilization within one point of the 72.6% derived from the scan netlist laid out | 72.6% | K6 outline check |

## Status

Release 1.6 is layout K6: the frozen RTL with the patches of eco/ (release
1.1's write queue, release 1.3's register handshake across a core reset,
read data check and line FIFO start after a reset, the store port schedule
of releases 1.4 and 1.5, release 1.5's reset of the aligner's check
counters, and release 1.6's store write grant and timed slots), synthesized
whole and laid out anew in release 1.2's outline by the flow of
flow/compact/config.mk. The flow reads the shift constraints with scan_en
free in every shift session, and after routing a session of its own buffers
the clocks of port registers far ahead of their clock's mean arrival and
closes the last setup misses (run records reset_mends, store_schedule and
fed_start). Its configuration is signoff/celestine_tre_compact.toml.

Release 1.6 is not signed off, and one target is missed. With two streams
whose first descriptors are in the store before ENABLE, 4 of the 82 starts
of the bench's start sweep release one request 4 core cycles after the one
ahead although its descriptor was in the store: both streams' second
descriptors reach the store while their first ones are still loading, so
neither gets its time at its write, and the store port has no free cycle
for the second stream's next slot before its pick. The bench's start_order
test, run by `make bench-start-order`, fails on exactly those starts, and
signoff/pending lists it (run record fed_start, section 3). With 1 and 3 to
8 streams every start passes, and no stream fed as it plays settles at
three-cycle intervals any more.

S27 passed every check that it ran but four on K6, among them slack in both
modes at every corner, electrical, power, IR, DRC, LVS, equivalence,
crossings and the goals. It ran with an earlier form of the bench in which
the start_order rule sat inside record_depth, so its bench, coverage,
mutants and gate simulation failed on that rule; S28 (bench, coverage,
mutants) and S29 (gate simulation) ran them again on the final bench and
passed all four, with 30 of 30 mutants caught and lines and branches
covered 100%.
The constraint audit that clocks, sdc, constrained and exceptions share was
not run for this release. On release 1.3's layout it did not end on this
kind of machine: the shift audit searched at 8.1 s a search, which projects
its 2,884 searches to about 6.5 hours against the 240 minutes of patience 4
(run record reset_mends). Those four checks stand in signoff/pending as
'tool:' rows, and the early run E9 on K6's routed layout and the project's
clock tree check stand in for them.

The project's own checks pass on K6 but two (equivalence of the synthesized
and routed netlists, power-up, the bench's 12 runs in four states, scan
shift through all 32 chains, SLVT, hold cells, outline, clock trees):
start_order fails as above, and the floorplan check finds the placed cells,
taps and macros at 74.7% of the core, above its 74% bound, because the
netlist grew by 6,941 cells in the same die; signoff/pending lists both.
The hand-off views are built by `make compact-handoff` and read back by
`make compact-handoff-check` (run H9).

Earlier releases stay in the tree as they were built, outside the build and
CI. Release 1.5 (K5, `make compact`) builds at commit 0848978, where
continuous integration rebuilt K5 with the final DEF md5 sum f060076c....
Release 1.4 (K4, `make compact`) builds at commit 6eb3079, where
continuous integration rebuilt K4 with the final DEF md5 sum 404343a7....
Release 1.3 (K3, `make compact`) builds at commit 75863f5, where `make
compact` rebuilt K3 with the final DEF md5 sum bcaa164a.... Release 1.0 (F6, `make
final`), release 1.1 (EC1, the ECO stage on F6 by `make eco-layout`, with
flow/eco_patch.tcl, tools/eco.mk, tools/hooks/eco_stage.tcl and
scripts/eco_cones.py) and release 1.2 (K2, `make compact` of release 1.1's
netlist) build at commit 0caf001, where CI rebuilt F6, EC1 and K2 with the
final DEF md5 sums 7c434adf..., 828b2a4e... and 97f92eb0.... None of them is
signed off: release 1.0's release run R1 failed on the four audit checks,
release 1.1's S10 on record alone, the whole runs S20 of release 1.2 and
S21 of release 1.3 were stopped at their audits, and release 1.4's S25 and
release 1.5's S26 did not run the audit (run records release,
compact_layout, reset_mends, store_schedule and start_rate).

Known weaknesses and checks not made:

- K6's setup margin is thin: +4.8 ps in the flow's final report and +15.3
  ps in S27 at SS, on the frame input port frm_data[507] into a skid entry.
  Synthesis estimates the path from the store macro's read data through the
  fill sum to the slot times 87 ps short of the core clock; the layout
  closes it.
- No bench run was seen to reach a stale move of a timed head, nor ENABLE
  falling while a head or next slot is timed; those paths were written by
  reasoning. A probe outside the tree counted the other new cases in the
  bench's runs: timed heads and next slots, the row-write cycle with and
  without a pick, the B cycle's fill and the pick cycle's write.
- The ENABLE term of the B-cycle fill plan was added by reasoning: no test
  reaches a pick in the cycle in which ENABLE falls.
- smoke and workload read their cases from tests/cases relative to the
  folder they run in; run from another folder they find no case and pass
  with no frame. `make` and the sign-off command run them from the
  checkout, where they check 2,016 frames on the workload.
- The routed repair's own session read setup up to 35 ps better than a
  fresh session on K3; the closure session closes from the fresh figure,
  and the difference was not traced.
- No test at the ports reaches an empty line FIFO after a core reset or at
  power-up, or a second performance of a pending read after a short core
  reset. The mends cover both by construction: the read side waits for
  eight words after every reset, and no access is performed during a core
  reset. The assertion read_data_held checks in every bench run that the
  read data holds over the three cfg edges before the register port takes
  it.
- The bench's run list is at the sign-off command's limit of 12 runs, so
  the newer tests run inside core_reset, tx_reset and record_depth. Frames
  two addresses apart carry the same bytes about half the time, and the
  line monitor skips at most 16 lost frames after a reset, so the restart
  test keeps its frame lengths apart and resets with few frames left; a tx
  reset in dense small-frame traffic is not checked.
- The stall recovery moved from 1,327 to 1,333 cycles with the mends of
  release 1.3, within its goal; which mend moved it was not traced.
- The write queue keeps logic that release 1.1's fix makes unreachable: the
  skid buffer never holds two words, so frm_ready stays high, and the
  younger word never writes first. Two assertions show in every run that
  they are unused (Design Review, rows S7a and S7b).
- Nine survivors of the seeded mutant draws of release 1.1 are argued
  equivalent or unobservable in writing and not proved (run record
  eco_mutants). One of them, a frame buffer write pin held high during
  reads, is harmless only because the macro model returns the old word on a
  read during a write (Design Review, row S7).
- The 12-cycle upper start figure is checked in the patched bench only, and
  stall pairs closer than about 1,150 cycles were not run.
- The ECO stage of release 1.1 reads the shift constraints through the
  same script as the flow and was not run, since it is outside the build.
- `make signoff` was not run whole: S27 to S29 are its sign-off part
  without the audit and the own checks its scripts. On this machine `make
  compact` took about 5 minutes from the synthesized netlist on 8 threads,
  S27 41 minutes, most of them in gate simulation of record_depth's start
  sweep; a whole run lasts until its audit ends or reaches its 240-minute
  time-out.

## RTL freeze

The RTL was frozen at commit 5d9f69b, with NUM_STREAMS = 32. After the
freeze the aligner's read path was changed, because a check of the
read-to-write bound failed in every bench run (run record aligner_read_path).
Every later change to the RTL and bench is a patch in eco/, which `make
eco-source` applies to a copy in build/eco/src: write_queue.patch (release
1.1), read_data_hold.patch, line_fifo_start.patch and read_data_check.patch
(release 1.3), store_schedule.patch (releases 1.4 and 1.5),
aligner_check_reset.patch (release 1.5), store_write_grant.patch and
store_write_time.patch (release 1.6), and the bench's bench.patch,
reset_tests.patch, stream_rate_tests.patch and stream_start_tests.patch. The frozen
outline, computed from the scan netlist at 66% starting utilization, is die
311.04 x 155.52 um (48,373 um2) in flow/config.mk. Release 1.2 moved the
design to 298.08 x 149.04 um in flow/compact/config.mk, which releases
1.3, 1.4 and 1.5 keep.

## Building

The Makefile rebuilds every result from the checkout. Build outputs go under
build/, which starts empty. The test command that continuous integration runs
is `make ci` (through .ci/run).

| Target                  | Step                                                               |
|-------------------------|--------------------------------------------------------------------|
| `make model`            | self-tests of the reference model                                  |
| `make eco-source`       | the patched copy of the RTL and bench in build/eco/src             |
| `make bench`            | testbench runs on the patched copy, through the sign-off command   |
| `make bench-four-state` | the same runs in four states, each passed by its exit status (`make bench-four-state-case` for the bad case) |
| `make bench-start-order` | the bench's start_order test, outside the sign-off bench's full run list; it fails on release 1.6 for 4 starts of two streams (see Status) |
| `make eco-synth`        | synthesis of the patched copy into build/eco/synth/                |
| `make compact`          | floorplan to GDS of release 1.6 in build/compact/ (also `make compact-place` and the other stages) |
| `make compact-checks`   | equivalence, power-up, the four-state bench, the start_order test, scan shift and the targets on the release layout, every one run (`make compact-check-floorplan` and `make compact-early` for its placement, `make compact-power-up-case` for the power-up check's bad cases) |
| `make compact-handoff`  | routed database, DEF, GDS, LEF, netlist, SPEF, Liberty at three corners, SDC, crossing list and hold reports per corner in build/compact/handoff/ |
| `make compact-handoff-check` | each hand-off view read back by a tool that uses it           |
| `make compact-picture`  | runs/release_layout.png                                           |
| `make signoff`          | builds the release layout, runs its whole sign-off run, then its own checks (`SIGNOFF_FLAGS='--record -j 12'` records the figures) |
| `make machine-probe`    | memory load latency of the build machine, in small and large pages, to read before a long sign-off run |
| `make ci`               | the steps of continuous integration, with a pass and fail count   |

The targets of the earlier releases (`make synth`, `make final`, `make
eco-layout`, `make handoff` and their checks) stay in the Makefile for the
commit named in section Status.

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
