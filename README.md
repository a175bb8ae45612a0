<!-- ======================================================================
README.md    Block summary, targets and build
======================================================================= -->

# Celestine-TRE

Celestine-TRE is the frame release engine of one 400GbE test port. It replays
a recorded capture by fetching each frame in release order and laying it on the
line at its recorded time, with every start within one 8-byte block (160 ps)
and no drift. It is one flat ASAP7 block at 1.35 GHz, of 76,494 synthesized
cells and 19 SRAM macros, with 32 streams.

<img src="runs/release_layout.png" alt="Routed layout K5 of release 1.5" width="480">

The picture shows the routed layout K5 of release 1.5 (298.08 x 149.04 um):
the descriptor store at the west edge, the frame buffer pairs in the
north-east, the line FIFO along the south edge and the scan ports on the
east edge. `make compact-picture` draws it.

## Targets

The following table holds the block's targets against the results of
release 1.5, layout K5, which `make compact` built at commit 9446405 and
continuous integration rebuilt unchanged from a clean clone of commit 0fca526
(final DEF md5 f060076c...). S26 is its sign-off run with every check but the
constraint audit, and K5 names the project's own checks on it (run record
start_rate). Figures on SRAM paths rest on the macros' typical-only timing
views and are estimates.

| Target                                   | Limit                              | Measured                                  | Run               |
|------------------------------------------|------------------------------------|-------------------------------------------|-------------------|
| Setup at SS (0.63 V, 100 C), 5% OCV      | no negative slack, func and shift  | +30.4 ps func, +5,031.9 ps shift; 42 of 42 slack items | S26 on K5 |
| Hold at SS, TT and FF, func and shift (capture pulse included) | no negative slack | +16.7 / +12.0 / +1.2 ps (SS/TT/FF), both modes | S26 on K5 |
| Uncertainty                              | setup 3% of period, hold 10 ps     | in the constraints, unchanged; the early run passed sdc (the audit did not run) | E8 on K5 |
| Port budgets                             | 300/330 ps core, 640 ps line, 2.5 ns register | in the constraints; slack above; port registers within 20.3 ps of the mean arrival at SS | S26, K5 clock tree check |
| Clock skew within each domain            | 60 ps                              | core 46.9 / 39.4 / 36.5 ps (SS/TT/FF), tx 6.2, cfg 3.5 at SS | K5 clock tree check |
| Insertion delay, core_clk and tx_clk     | 380 ps                             | latest arrival core 361.2 ps, tx 211.5 ps at SS | K5 clock tree check |
| SLVT cells                               | 25% of cells                       | 12.4%                                     | K5 target check   |
| Hold buffers and delay cells             | under 7% of standard-cell area     | 4.87% (826.3 of 16,956.8 um2)             | K5 target check   |
| Static IR drop                           | 3% per rail                        | 2.65% VDD (18.6 mV), 2.38% VSS (16.7 mV); 156.3 mW workload | S26 on K5 |
| Frame-buffer read to line FIFO write     | 7 core cycles                      | 5, or 6 for the first word of a pair, in every bench run, in two and four states | aligner assertion, S26 bench, four-state bench |
| Release interval                         | 2.0 core cycles                    | 2.00 on the workload; exactly 2 from the first request whose stream's next descriptor is in the store, with 1 to 32 streams fed at the intake's rate | S26 bench, workload and record_depth |
| Line rate, 64-byte frames                | 400 Gb/s                           | 400.0                                     | S26 bench, workload |
| Lead after a 200-cycle fetch stall, 65-byte frames at line rate | back within 1,356 core cycles (Celestine-TRE Interface Datasheet, section 3.3) | lowest 171 words, back in 1,333 cycles | S26 bench |
| Cell count                               | about 80,000                       | 76,494 synthesized (76,475 as the size check counts) | synthesis, S26 |
| Die                                      | 2:1, at most 44,500 um2 (frozen outline 48,373 um2) | 298.08 x 149.04 um (44,425.8 um2), goal passed | S26 goals |
| Outline                                  | starting utilization within one point of the 70.4% derived from the scan netlist laid out | 70.4% | K5 outline check |

## Status

Release 1.5 is layout K5: the frozen RTL with the patches of eco/ (release
1.1's write queue, release 1.3's register handshake across a core reset,
read data check and line FIFO start after a reset, the store port schedule
of releases 1.4 and 1.5, and release 1.5's reset of the aligner's check
counters), synthesized whole and laid out anew in release 1.2's outline by
the flow of flow/compact/config.mk. The flow reads the shift constraints
with scan_en free in every shift session, and after routing a session of
its own buffers the clocks of port registers far ahead of their clock's
mean arrival and closes the last setup misses (run records reset_mends,
store_schedule and start_rate). Its configuration is
signoff/celestine_tre_compact.toml.

Release 1.5 is not signed off. S26 passed every check that it ran (24),
among them the bench with the extended stream_rate test, mutants, gate
simulation, equivalence, crossings, slack in both modes at every corner,
electrical, power, IR, DRC, LVS and the goals. The constraint audit that
clocks, sdc, constrained and exceptions share was not run for this release.
On release 1.3's layout it did not end on this kind of machine: the shift
audit searched at 8.1 s a search, which projects its 2,884 searches to
about 6.5 hours against the 240 minutes of patience 4 (run record
reset_mends). Those four checks stand in signoff/pending as 'tool:' rows,
and the early run E8 on K5's routed layout and the project's clock tree
check stand in for them. The project's own checks pass on K5 (equivalence
of the synthesized and routed netlists, power-up, the bench's 12 runs in
four states, scan shift through all 32 chains, SLVT, hold cells, outline,
clock trees, floorplan). The hand-off views are built by `make
compact-handoff` and read back by `make compact-handoff-check` (run H8).

Earlier releases stay in the tree as they were built, outside the build and
CI. Release 1.4 (K4, `make compact`) builds at commit 6eb3079, where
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
S21 of release 1.3 were stopped at their audits, and release 1.4's S25 did
not run the audit (run records release, compact_layout, reset_mends and
store_schedule).

Known weaknesses and checks not made:

- K5's worst FF hold, +1.2 ps in S26, is the scan link into
  skid_count[1], one of the three frame input registers behind the closure
  session's port clock buffer. The closure session repairs hold only below
  0 ps, so the link keeps what the buffer left it.
- The intake's take interval is 3 cycles once where its first store write
  meets a pick: seen with 8 streams whose first descriptors are all taken
  before ENABLE, fed from cfg_ack or 40 cycles after cfg_req, on release
  1.4's RTL as on release 1.5's. Its average stays one take every two
  cycles, and the stream_rate test has no such case (run record
  start_rate, section 3).
- No test reaches a pick cycle whose stream's queue is empty while an
  intake write waits and a fill is planned; the store's address select
  for that cycle (the fill's entry, since the write cannot go in a pick
  cycle) was written by reasoning.
- The ENABLE term of the B-cycle fill plan was added by reasoning: no test
  reaches a pick in the cycle in which ENABLE falls.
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
- `make signoff` was not run whole: S26 is its sign-off part without the
  audit and the own checks its scripts. On this machine `make compact` took
  about 4.5 minutes from the synthesized netlist on 8 threads and S26 21
  minutes; a whole run lasts until its audit ends or reaches its 240-minute
  time-out.

## RTL freeze

The RTL was frozen at commit 5d9f69b, with NUM_STREAMS = 32. After the
freeze the aligner's read path was changed, because a check of the
read-to-write bound failed in every bench run (run record aligner_read_path).
Every later change to the RTL and bench is a patch in eco/, which `make
eco-source` applies to a copy in build/eco/src: write_queue.patch (release
1.1), read_data_hold.patch, line_fifo_start.patch and read_data_check.patch
(release 1.3), store_schedule.patch (releases 1.4 and 1.5),
aligner_check_reset.patch (release 1.5), and the bench's
bench.patch, reset_tests.patch and stream_rate_tests.patch. The frozen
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
| `make eco-synth`        | synthesis of the patched copy into build/eco/synth/                |
| `make compact`          | floorplan to GDS of release 1.5 in build/compact/ (also `make compact-place` and the other stages) |
| `make compact-checks`   | equivalence, power-up, the four-state bench, scan shift and the targets on the release layout, every one run (`make compact-check-floorplan` and `make compact-early` for its placement, `make compact-power-up-case` for the power-up check's bad cases) |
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
