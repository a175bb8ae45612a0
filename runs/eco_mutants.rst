.. ============================================================================
.. eco_mutants.rst    Mutants in the ECO's frame buffer
.. ============================================================================

==================================================
Celestine-TRE Run Record: Mutants in the ECO
==================================================

1 Draws
=======

The ECO changes only the frame buffer, so the bench must be seen to catch
mutants drawn in that module. The default draw of the mutant check takes 30
mutants over all modules and 20 in control logic, and may place few of them in
the frame buffer. Other draws were therefore taken with ``--seed``.

The check writes mutants/mutants.csv, with each mutant's place, change and
verdict, only when the whole check ends (13 to 16 minutes here). Its draw is
fixed earlier, once it has written its mutated netlist (mutants/mutated.v,
about 80 s after the start). Mutants runs for seeds 3 to 8 were stopped at
that point. For these and seed 2 the place of every drawn mutant was guessed
from the netlist's structure, by the nearest named macro, clock gate, memory or port
around the mutated net. The guess was checked against the csv of every seed
that ran to the end: it found all 15 frame buffer mutants and named two
aligner mutants of seed 8 wrongly. Seeds 1, 7 and 8 were then run in full
from the project's root:

.. code-block:: text

   signoff run signoff/celestine_tre_eco.toml --only design,bench,mutants --seed N -j 2 --out build/s9mut/seedN

Seed 2 was first started to see when the draw is known and ran to the end
with ``--only mutants``, so its design and bench checks were not run in that
folder. The design and bench checks passed in the other three runs (14 of 14
and 18 of 18 items), with the bench's stall figures unchanged (lowest lead
171 words, recovery 1,327 cycles). The following table gives the results of
the four draws.

.. table:: Mutant draws on the ECO configuration

   ====  =============  ============  ============  ==========  =====
   Seed  Frame buffer   All modules,  Control,      Check       Time
         mutants        caught        caught
   ====  =============  ============  ============  ==========  =====
   1     5              24 of 30      19 of 20      FAIL        795 s
   2     3              24 of 30      17 of 20      FAIL        980 s
   7     4              27 of 30      18 of 20      PASS        789 s
   8     3              25 of 30      17 of 20      FAIL        914 s
   ====  =============  ============  ============  ==========  =====

Seeds 1, 2 and 8 fail the bar of 26 of 30 over all modules. Their survivors
are outside the frame buffer, but for one. Those of seeds 1 and 2 are
answered in section 4, and those of seeds 7 and 8 in section 5.

2 Frame buffer mutants
======================

The 15 mutants drawn in the frame buffer are listed in the following table.
Lines are those of the patched copy of the RTL, and the run named is the one
that failed.

.. table:: Frame buffer mutants and their verdicts

   ====  ======  ===================================  ======================================  ====================
   Seed  Number  Place                                Change                                  Verdict
   ====  ======  ===================================  ======================================  ====================
   1     1       tre_frame_buffer.sv:151, slot 0      data_q[108] stuck at 1                  caught, cfg_reset
   1     15      tre_sram_256x128.sv:14, bank 1       enable inverted at ce_in of slice 1     caught, cfg_reset
   1     93      tre_frame_buffer.sv:69, skid buffer  reset value of skid_write_index         caught, cfg_reset
                                                      stuck at 1
   1     101     tre_frame_buffer.sv:127, dequeue     pending[enqueue_bank] inverted          caught, cfg_reset
   1     104     tre_frame_buffer.sv:163, pending     bank_write[1] inverted in               caught, cfg_reset
                                                      ~bank_write[b]
   2     7       tre_frame_buffer.sv:163, pending     bank_write[0] inverted in               caught, cfg_reset
                                                      ~bank_write[b]
   2     13      tre_sram_256x128.sv:14, bank 0       slot 0 data_q[85] stuck at 1 at wd_in   caught, cfg_reset
                                                      of slice 0
   2     101     tre_frame_buffer.sv:127, dequeue     skid_count != 2'd0 stuck at 0           caught, cfg_reset
   7     2       tre_frame_buffer.sv:159, pending     pending[0] stuck at 0                   caught, smoke
   7     14      tre_sram_256x128.sv:14, bank 0       write inverted at we_in of slice 2      caught, smoke
   7     19      tre_frame_buffer.sv:89, skid buffer  enable of entry 1's clock gate stuck    caught, smoke
                                                      at 0
   7     105     tre_frame_buffer.sv:163, pending     bank_write[1] stuck at 0 in             caught, bank_stress
                                                      ~bank_write[b]
   8     6       tre_frame_buffer.sv:97, skid buffer  entry 1 entry_q[500] stuck at 1         caught, cfg_reset
   8     11      tre_sram_256x128.sv:14, bank 0       write stuck at 1 at we_in of slice 3    survived
   8     104     tre_frame_buffer.sv:68, skid buffer  frm_ready_q stuck at 0                  caught, cfg_reset
   ====  ======  ===================================  ======================================  ====================

The draws reach the write queue's dequeue condition twice, the slot flags
five times and the skid buffer four times. None of them fell on
enqueue_pointer, write_pointer_q or younger_left. Four more mutants name
frame buffer nets but lie at clock gates of the descriptor store, because the
clock, reset and scan enable nets take their names from the frame buffer's
macros and gates (seed 1, numbers 10 and 98, seed 2, number 23, and seed 8,
number 17). Number 10 of seed 1 survived and is counted with the other
modules.

Mutant 105 of seed 7 keeps slot 1 pending after its write, so bank 1 takes a
new word only in a cycle without a read. Its data stay right and it runs the
first phase of bank_stress at line rate with no late frame. Only the fetch
stall phase of the ECO's bench fails it, with the figures of release 1.0::

    BENCH FAIL fetch stall 1: the lead stayed below 342.8 words for the 2500 cycles after the stall, lowest 169 (core cycle 22562, 16712.9 ns)
    bank_stress: 5577 frames of 65, 70 and 74 bytes, 400.0 Gb/s, 0 late
    bank_stress: 3400 frames of 65 bytes across the fetch stalls, 393.9 Gb/s, 1427 late

3 Survivor
==========

Mutant 11 of seed 8 holds the write pin of one macro of bank 0 (slice 3, bits
511 to 384) at 1, so that macro also writes when the aligner reads the bank.
It then writes slot 0's stale data into the row being read. The macro returns
the word from before the write, so the read is right. That row holds exactly
one buffer word, the one being read, and the aligner reads every word once in
buffer order and frees it when its read is presented. A tx reset moves the
read pointer forward to the next frame not started, never back. The row is
therefore written again from the queue before any later read, and no input
at the ports shows the mutant. No test was added.

The check could not set this mutant aside, since it changes the macro's pins
in an active read. Its proof cuts the macros out, so the extra write looks
like a change. The Design Review rows S7a and S7b describe write queue logic
that the fixed queue never uses (frm_ready falling, the younger word writing
first), but no mutant of these four draws fell there. Number 104 of seed 8
holds frm_ready low, so the frame port takes no word and no frame reaches the
line ("cfg reset: 0 of 200 frames seen on the line by the deadline").

4 Survivors of seeds 1 and 2
============================

Seeds 1 and 2 were run again on commit 6537839 from a separate checkout,
with the command of section 1 and ``--only design,bench,mutants``. Each drew
the same mutants as before and failed the bar over all modules with the same
figures: seed 1 caught 24 of 30 (number 20 proved equivalent) and 19 of 20,
seed 2 caught 24 of 30 and 17 of 20 (number 107 proved equivalent). Their 16
survivors were traced from mutants/mutants.csv and from the mutated netlist
that the check writes. Lines below are those of the patched copy, which
differ from rtl/ only in the frame buffer. Twelve of them are now caught by
checks added to the bench, and four are argued in section 4.4, three as
equivalent and one on the reset pin's timing.

4.1 Where the checks can look
-----------------------------

The mutant check simulates the RTL flattened into one module, with every
assertion removed, and the sign-off's rules forbid a bench that reaches
inside the design (the design check counts such places, item bench/inside).
An assertion bound into a submodule or written on a hierarchical name would
therefore see no mutant, or break those rules. Every check added here works
at the ports, in a run that already exists, so the bench keeps its twelve
runs.

Each check was seen to fail on its mutant. For this the bench was built in
the build folder against the mutated netlist of the seed, with the
simulator's command of the check's bench0/build.log.cmd and the netlist in
place of the top-level RTL file, and the mutant's run was repeated with the
plusargs of its .log.cmd (``+signoff_mutant=N``). The same build with no
mutant (N = 150) passes all twelve runs on both seeds' netlists. These builds
and the mutated netlists stay in the build folder and are not committed. The
failing lines are quoted in section 4.3.

4.2 Survivors
-------------

The following table lists the survivors of both seeds and what answers each.

.. table:: Survivors of seeds 1 and 2

   ====  ======  ==========================================  =========================================  ===============================
   Seed  Number  Place                                       Change                                     Outcome
   ====  ======  ==========================================  =========================================  ===============================
   1     7       tre_line_fifo.sv:62, credit_hold            bit 2 of reserve_pointer -                 argued equivalent
                                                             read_pointer_core stuck at 0
   1     10      tre_clock_gate.sv:15, clock pin of          core clock inverted                        argued equivalent
                 u_store.gen_link[102].u_link_gate
   1     12      tre_sram_256x64.sv:14, ce_in of             enable stuck at 1                          argued equivalent
                 u_store.u_ram_low
   1     14      tre_clock_mux.sv:13, u_tx_clk_mux           tx_clk inverted                            caught, any run, output edges
   1     21      tre_scheduler.sv:410, update_time           bit 27 stuck at 0                          caught, cfg_reset, stream time
                                                                                                        edges
   1     23      tre_scheduler.sv:234, head_time_q of        line_time_q[22] stuck at 1 in the          caught, long_gap, stale rule
                 stream 6                                    stale move                                 phase
   1     90      tre_desc_store.sv:232, queue_head_q of      pop_last inverted in                       caught, one_stream, streams in
                 stream 14 (control)                         'pop_here && pop_last'                     turn
   2     3       tre_scheduler.sv:195, head_take_entry of    next_valid_q[29] stuck at 1 in             caught, random, streams just
                 stream 29                                   ~next_valid_q                              in time
   2     10      tre_reset_sync.sv:15,                       async_q[0] stuck at 1                      argued, on reset pin timing
                 u_tx_rst_core_sync
   2     12      tre_sync.sv:18,                             reset value of sync_q 1 instead of 0       caught, cfg_reset, access
                 u_cfg_port.u_acknowledge_sync                                                          after a cfg reset
   2     14      tre_clock_mux.sv:13, u_core_clk_mux         scan_clk stuck at 0                        caught, smoke, scan mode
   2     22      tre_scheduler.sv:228, head_time_q of        bit 6 inverted                             caught, cfg_reset, stream time
                 stream 21                                                                              edges
   2     24      tre_scheduler.sv:320, subject_above of      subject_q[13] inverted                     caught, cfg_reset, stream time
                 gen_compare[10]                                                                        edges
   2     96      tre_scheduler.sv:366, pick_enable           'enable_q & ~b_cycle_q' stuck at 1         caught, cfg_reset, stream time
                 (control)                                                                              edges
   2     97      tre_desc_store.sv:293, found of node 9 of   found[2][18] stuck at 0                    caught, fetch_toggle, even
                 level 3 (control)                                                                      groups
   2     109     tre_desc_store.sv:290, found of leaf pair   free_map_q[206] stuck at 0                 caught, fetch_toggle, single
                 103 (control)                                                                          leaves
   ====  ======  ==========================================  =========================================  ===============================

Seed 1's number 10 carries the name of the frame buffer's bank 0 clock, like
the other descriptor store clock gates of section 2, because the clock net
takes the name of a macro pin on it.

4.3 Checks added
----------------

Number 14 of seed 1 runs the whole tx side on the falling edge of tx_clk. The
line words come in the same order, half a cycle early, and the monitor, which
samples at rising edges, saw the same sequence. A new checker
(tb/tre_output_edges.sv) samples every output at each falling edge of its
clock and requires the same value at the next rising edge, where the sample
is taken before the registers load. It is off in scan mode, where the
outputs follow scan_clk.

Number 23 of seed 1 sets bit 22 of stream 6's time when the stale rule moves
it. After the move in long_gap only streams 0 and 3 were given frames. The
jump now clears bits 22:0 of the loaded time, so every moved time has them
near 0, and every other moved stream gets one frame, 3,000 byte-times apart,
which is more than the spread of the moves (one stream a cycle). A wrong high
bit puts that stream's frame far outside the window.

Number 21 of seed 1 and numbers 22, 24 and 96 of seed 2 are caught by one
phase at the end of cfg_reset (stream time edges). The line time is loaded
with bit 27 set, and every stream gets four frames whose times lie, in turn,
just above (fraction below 50 units of 2^-16) and just below (fraction above
65,485 units) a block's rounding edge, 200 byte-times apart, then one frame at
a time that all streams share. ENABLE is cleared for 100 cycles once the
second round has been released.

- Number 21 clears bit 27 of the time that the update path compares, which
  is used for a head that has just entered the window or just been filled.
  The only times with bit 27 set were those near 2^32 in long_gap, with one
  stream in the window. The shared time enters the window for all streams
  at once, and the last stream updated then goes first.
- Number 22 flips a fraction bit of stream 21's time. The bench's times had
  fractions far from a carry, so no integer bit moved. Here the error is
  carried into the next time and moves its planned block by one block.
- Number 24 breaks the tie order of streams 10 and 13, and no run gave
  those two streams equal times.
- Number 96 lets picks go on with ENABLE at 0. Every run cleared ENABLE only
  once its frames had been released.

Number 14 of seed 2 stops the core clock tree in scan mode, which no run
used. smoke now ends in scan mode: every reset is asserted, scan_mode rises
while they are held, and after the release a register read needs the cfg and
core trees, while the line time must advance by one word per scan_clk cycle,
which needs the core and tx trees. The run measured 14,464 byte-times in
2,260 ns against 14,464 expected.

Number 12 of seed 2 resets the cfg side's acknowledge synchronizer to 1, so
the request in the first cycle after a cfg reset starts one cfg_clk cycle
later. The core answers a request level within three core_clk edges
(2.2 ns), which is less than one cfg_clk period at the specified clocks, so
every access waits the same number of cfg_clk cycles for cfg_ack. cfg_reset
now requires the access in the first cycle after each cfg reset to wait as
long as the accesses before the reset (4 cycles of the host).

Control number 90 of seed 1 takes a new descriptor as the head of stream 14's
queue when the intake writes to that queue in the cycle in which a release
pops it. That happens only while a stream is released at line rate with a
few of its descriptors in the store, and only stream 0 was run that way.
one_stream now ends with each stream in turn, 24 frames each at line rate,
with descriptors offered only while fewer than 16 are ahead of the releases
(at 8 and 12 some frames started late for want of descriptors).

Control number 97 of seed 2 hides the left half of level-3 node 9 (entries
144 to 151) from its parent, so a free entry there is found only while one
of entries 152 to 159 is free too. The three-streams phase of fetch_toggle
frees entries beside a full group only in group 28 (entries 224 to 231),
which covers that one node. A new phase has 16 streams fill the empty store
in turn with ENABLE at 0, so each stream's first two descriptors sit at the
start of an even group of eight entries.
Their slot fills free two entries of every even group while every odd group
stays full, and STORE_FREE must read 0 once the intake has refilled them.

Control number 109 of seed 2 hides entry 206 from the free search while
entry 207 is in use, which stalls the intake once entry 206 is the last free
entry. The same phase runs a second time with each stream's run of 16
entries starting at entry 13, so the slot fills free entries 13 and 14 of
every aligned group of 16, and entry 14 of each (206 among them) is free
beside a full entry 15.

Number 3 of seed 2 loses a fill that lands in the cycle in which its stream
is picked with an empty next slot. A fill is launched only in a cycle that
follows a cycle without a pick and has none itself, so the stream must be
held back for those two cycles (while its head, just in the window, is
compared, or while a release waits for fetch_ready) and picked in the third,
with its descriptor reaching the store just then. A copy of the scheduler
with a counter, built in the build folder, found the case on no stream in
any of the twelve runs. random now
ends with each stream in turn, 24 frames each, with at most four descriptors
taken and not yet released and fetch_ready at random (50%). The counter found
the case 4 to 11 times on every stream with the seeds 1, 2 and 3 of the run.
Frames start late there for want of descriptors, which that run allows.

The repeated runs failed as follows::

    seed 1 mutant 14 smoke:         BENCH FAIL line_data or line_ctrl changed between a falling and a rising edge of tx_clk
    seed 1 mutant 23 long_gap:      BENCH FAIL fetch request 0100013b7a40 (stream 7), expected 0100013b3a00 (stream 6) next
    seed 1 mutant 21 cfg_reset:     BENCH FAIL fetch request 01000046c680 (stream 17), expected 010000434300 (stream 3) next
    seed 1 mutant 90 one_stream:    BENCH FAIL fetch request 010013f39fc0 (stream 14), expected 010013f11d40 (stream 14) next
    seed 2 mutant 12 cfg_reset:     BENCH FAIL the access in the first cycle after a cfg reset waited 5 cfg_clk cycles for cfg_ack, others 4
    seed 2 mutant 14 smoke:         BENCH FAIL no cfg_ack for the  read of 000c after 2000 cfg_clk cycles
    seed 2 mutant 22 cfg_reset:     BENCH FAIL frame 0100003fbf80 (stream 21) starts 8 bytes after its planned block with its words in time and the gap rule met earlier
    seed 2 mutant 24 cfg_reset:     BENCH FAIL fetch request for address 000000000000, which no accepted descriptor holds
    seed 2 mutant 96 cfg_reset:     BENCH FAIL stream time edges: 19 frames released with ENABLE at 0
    seed 2 mutant 3 random:         BENCH FAIL fetch request 010000fe7d80 (stream 29), expected 010000fe3d40 (stream 29) next
    seed 2 mutant 97 fetch_toggle:  BENCH FAIL STORE_FREE once the slot fills are refilled, even groups (003c) reads 00000002, expected 00000000
    seed 2 mutant 109 fetch_toggle: BENCH FAIL STORE_FREE once the slot fills are refilled, single leaves (003c) reads 00000001, expected 00000000

4.4 Arguments
-------------

Number 7 of seed 1 is equivalent. A seven-bit difference is below 64 exactly
when its bit 6 is 0, so bit 2 takes no part in the comparison. The check's
proof did not end within its minute on this design.

Number 10 of seed 1 is equivalent. With its clock pin inverted, the gate of
link row 102 holds its latch open while core_clk is high and gives its edge
at the falling edge. The row then loads alloc_entry_q half a cycle early, in
the same cycle and with the same value, since alloc_entry_q changes only at
rising edges. A link row is read only as pop_link, at a rising edge, when its
entry is popped. In a cycle that writes row 102, entry 102 is the tail of the
stream being pushed, so a pop of entry 102 in that cycle is a pop of the last
entry of that stream, and the head then takes alloc_entry_q, not pop_link
(line 232). No edge reads the early value, and at every rising edge the row
holds what it holds in the frozen design.

Number 12 of seed 1 is equivalent. With ce_in held at 1 the low macro also
reads in cycles without a pick, a write or a planned fill, and its output
changes in those cycles. Writes still need we_in, which is the intake's
grant. The scheduler uses read_entry only through data_owner, whose bits are
set in the cycle after a fill read (fill_stream) or a pick (refill_owner_q),
and both of those cycles enable the macros. The low half is therefore the
word of the same enabled read in every cycle that uses it. The check sets
such extra reads aside, but its analysis did not end on this design.

Number 10 of seed 2 is argued on the reset pin's timing. Both flip-flops of
the core side's copy of the tx reset are still cleared while tx_rst_n is low,
so the reset acts as before, but the release takes three core_clk edges
instead of four. The aligner's flush and the line FIFO's write side then end
one core_clk cycle earlier, while the tx side keeps its own synchronizer.
tx_rst_n is asynchronous to both clocks, and the two domains see it through
separate synchronizers. The ports then show what the frozen design shows for
a rise of tx_rst_n one core_clk period (0.74 ns) earlier with no tx_clk edge
in between, which the 1.28 ns tx_clk period allows at some phase of the two
clocks. The datasheet gives each release in edges of the domain's own clock
and ties no port event to the core side's release of the tx reset, so no
check taken from it can tell the two apart.

4.5 Weaknesses
--------------

The new phases reach the cases of these mutants, and the like on other
streams and entries, but not every case of their kind. The single leaves
phase frees one even entry of every 16 beside a full neighbour, so the other
left leaves of the free search, and the nodes of level 1, are still not
covered. The streams just in time phase reaches a fill in the cycle of its
stream's pick by chance, 4 to 11 times a stream with the seeds tried. The
output edges check is off in scan mode, and the scan mode phase ends the
smoke run, so no run returns to functional mode after it.

4.6 Runtime and draws
---------------------

The bench's time was measured with ``signoff run CONFIG --only design,bench
-j 2`` before and after the changes, on the ECO's configuration and on
F6's (release 1.0's RTL with tb/ unpatched). Both pass all twelve runs. The
following table gives the bench check's time and the runs' simulation time
as the check reports them.

.. table:: Bench time before and after

   ==================  ============  ===========  ==============  =============
   Configuration       Check,        Check,       Simulation,     Simulation,
                       before        after        before          after
   ==================  ============  ===========  ==============  =============
   ECO                 19.0 s        18.2 s       2.51 s          3.02 s
   F6                  18.6 s        17.8 s       2.37 s          3.21 s
   ==================  ============  ===========  ==============  =============

The check's time is mostly the bench's build. Of the runs, one_stream is the
longest, at 0.74 s of processor time on the ECO (0.63 s before).

Seeds 1 and 2 and the default draw were then run on this branch, one at a
time, each after ``make eco-source``, with the command of section 1 and
``--out build/seedN`` (``build/default`` for the default draw). The
following table gives the draws before and after.

.. table:: Mutant draws on the ECO configuration before and after

   =======  ===========  ===========  ======  ===========  ===========  ======  =====
   Draw     All,         Control,     Check,  All,         Control,     Check,  Time,
            before       before       before  after        after        after   after
   =======  ===========  ===========  ======  ===========  ===========  ======  =====
   Seed 1   24 of 30     19 of 20     FAIL    27 of 30     20 of 20     PASS    231 s
   Seed 2   24 of 30     17 of 20     FAIL    29 of 30     20 of 20     PASS    182 s
   Default  passed (S8)  passed (S8)  PASS    30 of 30     20 of 20     PASS    158 s
   =======  ===========  ===========  ======  ===========  ===========  ======  =====

Seed 1 keeps the three survivors argued equivalent in section 4.4, and seed 2
keeps number 10, argued on timing. Every other survivor of section 4.2 was
caught, by the run named there. The default draw had no survivor, and its
control number 97, in the aligner, was proved equivalent. The reports
read::

    PASS  mutants      2 of 2 items passed, 231 s      (seed 1: 27 of 30, 20 of 20)
    PASS  mutants      2 of 2 items passed, 182 s      (seed 2: 29 of 30, 20 of 20)
    PASS  mutants      2 of 2 items passed, 158 s      (default: 30 of 30, 20 of 20)

The bench check took 24 to 38 s in these runs, against 18.2 s alone, because
the mutant check's proofs started beside it.

5 Survivors of seeds 7 and 8
============================

The draws of seeds 7 and 8 were run again on the current commit before the
bench was changed, with the command of section 1 and ``--out build/seedN``.
Seed 8 left five survivors over all modules and three in control logic, and
seed 7 three and two. Each was traced from the csv's place to the behaviour
at the ports that it changes. Lines are those of the patched copy of the RTL.
The following table lists them with their outcome on the changed bench.

.. table:: Survivors of seeds 7 and 8

   ====  ======  =========================================  ========================================  ===========================
   Seed  Number  Place                                      Change                                    Outcome
   ====  ======  =========================================  ========================================  ===========================
   8     7       tre_desc_intake.sv:206, intake_idle        skid and stage 1 terms stuck at 1         caught, smoke
   8     11      tre_sram_256x128.sv:14, bank 0 slice 3     write stuck at 1 at we_in                 argued, section 3
   8     19      tre_scheduler.sv:353, beats of stream 26   eligible[22] stuck at 0 in ~eligible[j]   caught, fetch_toggle
   8     26      tre_scheduler.sv:284, current_q[15]        head_take_entry stuck at 0                argued equivalent
   8     28      tre_regs.sv:209, line_time_capture_q[14]   line_time_q[46] stuck at 0                caught, smoke
   8     100     tre_aligner.sv:576, decided_1 to 3         flush stuck at 0 in their reset           caught, tx_reset
   8     103     tre_scheduler.sv:195, head_take_entry[13]  ~next_valid_q[13] inverted                caught, one_stream
   8     107     tre_desc_store.sv:105, ram_enable          pick_valid | write_wanted stuck at 1      argued equivalent
   7     9       tre_clock_mux.sv:13, u_cfg_clk_mux         scan_clk stuck at 1                       caught, smoke
   7     17      tre_aligner.sv:791, a_pop_3                stuck at 1                                argued equivalent
   7     24      tre_scheduler.sv:320, subject_above of 15  subject_q[24] stuck at 1                  caught, fetch_toggle
   7     100     tre_desc_store.sv:232, queue_head_q[1]     pop_here && pop_last stuck at 0           caught, one_stream
   7     106     tre_scheduler.sv:366, pick_enable          ~b_cycle_q stuck at 1                     argued equivalent
   ====  ======  =========================================  ========================================  ===========================

5.1 Caught
----------

Every check below is made at the ports. The mutant runs simulate the draw's
flattened netlist in place of the RTL, in which neither a bind nor a
hierarchical reference into the design finds its target, so no internal
assertion was added.

Mutant 7 of seed 8 leaves the skid buffer and the first gap stage out of the
intake's idle term. It shows only in STATUS.IDLE, and only while a
descriptor sits in those stages with the second stage empty. A run of
rejected descriptors keeps one in the skid buffer in every cycle and never
fills the second stage. smoke now sends 400 of them back to back and reads
STATUS while they are taken. The Interface Datasheet, section 6, now says
that a descriptor is held until it is stored or rejected.

Mutant 28 of seed 8 reads line time bit 46 as 0 in LINE_TIME_HIGH. No run
loaded a line time above 2^42. smoke now loads 0xFFFF_FFF0_0000 and reads it
back whole.

Mutant 9 of seed 7 holds the cfg clock tree at 1 when scan_mode is 1. No run
set scan_mode. smoke now sets it at an instant when all four clocks are low,
writes and reads WINDOW, and reads the line time twice 1.5 us apart. The
access needs the cfg and core trees, and the line time runs at one word per
scan_clk cycle only if the tx tree reads the line FIFO. The run measured one
word per cycle (1.000).

Mutant 19 of seed 8 lets stream 26 beat stream 22 whatever their order. It
shows when 22 holds the earliest time and 26 the next, and both win the
pick. The workload case takes its streams in turn, so 26 never followed 22.
fetch_toggle now sends 993 minimum-gap frames whose streams follow an Euler
circuit of the complete directed graph of 32 streams, so every ordered pair
of streams is first and second at some pick.

Mutant 24 of seed 7 takes the subject of a row and column write as above
stream 15 even when it is a lower stream, so on equal times the lower stream
loses its place to 15. No run wrote a lower stream after stream 15 with
equal times. fetch_toggle now holds fetch_ready at 0 behind two frames that
fill the fetch and release registers, and then takes one descriptor of equal
time on every stream, one every 8 cycles, in descending and then in
ascending order of stream. The frames must be fetched lowest stream first.

Mutant 103 of seed 8 loses a fill of stream 13 that arrives in the cycle in
which the stream's only frame is picked, and mutant 100 of seed 7 loses the
head of stream 1's store queue when a store write meets the pop of its last
entry. The write waits in the pick cycle and is taken in the B cycle, with
the refill's pop. Both need descriptors that arrive close to their release,
which no run sent. one_stream now gives each stream in turn 100 frames 123
byte-times apart whose descriptors are offered every 3 cycles, from 10 cycles
after the first frame enters the window. Each frame's descriptor arrives 0.32
cycles earlier against its window than the one before, so the queue runs from
empty through one entry to several and its fills and writes meet the picks at
every phase.

Mutant 100 of seed 8 leaves decided_1 to decided_3 out of the tx reset's
flush. A flush lasts at least two cycles, and in two cycles the word decided
just before it reaches decided_3, which launches it after the reset. With
three or more the registers empty, so every tx reset of the bench, held for
tens of cycles, missed it. tx_reset now gives four tx_rst_n pulses of 0.2 ns,
each over one tx_clk edge and between two core_clk edges, in the middle of
9,216-byte frames. The datasheet gives no shortest pulse. Each pulse must cut
one frame, and nothing of it may follow on the line. Whether a word was
decided in the cycle before the flush depends on the credit, so the pulses
are placed at four phases.

The phase first failed without any mutant:

.. code-block:: text

   BENCH FAIL line byte 542400 is 25 (control 0) between frames (core cycle 15996, 11848.6 ns)

The line port turns to idles only from the third tx_clk edge after the pin
falls, and the line monitor read the two words after the pin rose, which
still carry the cut frame. The monitor now treats those two words as part of
the reset. This was a weakness of the bench, not of the RTL.

5.2 Argued equivalent
---------------------

Mutant 26 of seed 8 no longer clears stream 15's current flag when its head
takes a descriptor from the store. A head takes one only when it is empty, or
when a fill arrives as the stream is picked with its next slot empty. In the
second case the pick clears the flag at the same edge. In the first case the
flag is already 0. It is set only by a row and column write of the stream,
which is made for a valid head, and that head cannot empty before the write
lands: a stream that waits for its write holds every pick, and a pick's own
write falls in its B cycle, in which no pick is made. A head empties only by
a pick with no next slot, which clears the flag at the same edge.

Mutant 107 of seed 8 enables the descriptor store's macros in every cycle.
The write pin is unchanged, so the macros only read more often. The
scheduler uses the read data only in the cycle after a fill read or a
refill read, and the RTL enables the macros for those reads at the same
address, so every word used is the same.

Mutant 17 of seed 7 loads previous_word also in a launched word that pops no
buffer word, from a_word_2. previous_word gives bytes only to the line word
right after the one that popped them, because the tail of a rotated buffer
word reaches no further. Within a frame every line word but the last pops a
word, since all of its words are in the buffer when its start is decided. A
word that pops nothing is therefore the last word of a frame, an idle word
or a start without data, and the word after it takes nothing from
previous_word: a new frame's first bytes come from the start word's own
pop, and a start in block 7 gives rotation 0.

Mutant 106 of seed 7 drops ~b_cycle_q from the pick enable. b_cycle_q is the
last cycle's pick_valid, and a pick sets release_full_q at the same edge,
with priority over its clear. release_full_q is therefore 1 in every B cycle
and holds the pick alone. Both registers reset to 0.

Mutant 11 of seed 8 is argued in section 3. No new check reaches it.

Each argued mutant was run on every run of the changed bench and passed all
twelve.

5.3 Checks and runs
-------------------

Each new check was seen to fail on its mutant. The draw's mutated netlist
was built with the changed bench in the build folder, with the simulator
command of the check, and the mutant's run was repeated with the arguments
of its .log.cmd. The following lines are from those runs. The reruns of
section 5.4 failed with the same lines, and their .log.cmd files repeat
them.

.. code-block:: text

   8/7    BENCH FAIL STATUS reads 00000002 while rejected descriptors are taken, IDLE must be 0 (core cycle 5668, 4198.6 ns)
   8/28   BENCH FAIL line time reads 0000bffffff00840 after loading 0000fffffff00000 (core cycle 9583, 7098.6 ns)
   8/19   BENCH FAIL fetch request for address 0100026debc0, which no accepted descriptor holds (core cycle 26435, 19581.8 ns)
   8/100  BENCH FAIL line byte 574656 is 69 (control 0) between frames (core cycle 16867, 12493.8 ns)
   8/103  BENCH FAIL fetch request 010014e2ce00 (stream 13), expected 010014e28dc0 (stream 13) next (core cycle 56087, 41546.3 ns)
   7/9    BENCH FAIL no cfg_ack for the write of 000c after 2000 cfg_clk cycles (core cycle 19661, 14563.6 ns)
   7/24   BENCH FAIL fetch request 0100017d3bc0 (stream 15), expected 01000180ff80 (stream 0) next (core cycle 18686, 13841.8 ns)
   7/100  BENCH FAIL fetch request 010013b662c0 (stream 1), expected 010013b6e340 (stream 1) next (core cycle 51142, 37883.3 ns)

With no mutant on, all twelve runs passed on both mutated netlists and on
the RTL of both configurations. The bench's time grew as follows.

.. table:: Bench time

   =============  ==================  ==================  ==================  ==================
   Configuration  Bench check before  Bench check after   Simulation before   Simulation after
   =============  ==================  ==================  ==================  ==================
   ECO            18 s                21 s                2.56 s              4.24 s
   F6             19 s                20 s                2.36 s              3.33 s
   =============  ==================  ==================  ==================  ==================

The bench check's time includes the build and depends on the load of the
machine. In the runs of the default draw, which shared the machine with
other sign-off runs, F6's bench check took 37 s before and 40 s after.
Simulation is the sum of the twelve runs' own times. one_stream now simulates 48 us of its 60 us watchdog
(36 us before), fetch_toggle 20 us of 30 us (13 us), tx_reset 14 us (10 us)
and smoke 7 us (4 us).

5.4 Draws
---------

The draws were run again on the changed bench, one at a time at ``-j 2``,
with the command of section 1 and ``--out build/seedN``. Both drew the same
mutants as before. The following table compares them with the runs on the
unchanged bench. The earlier run of seed 8 was made from another worktree of
the same commit. All four runs shared the machine with other sign-off runs,
so their check times are not comparable. Each draw also has one mutant proved equivalent by the
check (seed 8, number 1, and seed 7, number 18).

.. table:: Draws of seeds 7 and 8 before and after

   ====  =============  =============  =============  =============  ======  ======  ======  ======
   Seed  All modules,   All modules,   Control,       Control,       Check   Check   Time    Time
         before         after          before         after          before  after   before  after
   ====  =============  =============  =============  =============  ======  ======  ======  ======
   8     25 of 30       28 of 30       17 of 20       19 of 20       FAIL    PASS    475 s   324 s
   7     27 of 30       29 of 30       18 of 20       19 of 20       PASS    PASS    352 s   297 s
   ====  =============  =============  =============  =============  ======  ======  ======  ======

The survivors left are the five argued mutants: numbers 11 and 26 over all
modules and 107 in control logic for seed 8, numbers 17 and 106 for seed 7.
The caught mutants failed in the sign-off's own runs with the lines quoted
in section 5.3.

The default draw was run on F6's configuration with the changed bench
(``signoff run signoff/celestine_tre.toml --only design,bench,mutants -j 2``).
It caught 30 of 30 over all modules and 20 of 20 in control logic, with one
more proved equivalent, and passed in 174 s. The same draw on the unchanged
bench gave the same figures in 156 s.

The coverage check was run on the ECO's configuration before and after the
change. Lines stay at 846 of 846. Branches rise from 331 to 332 of 332,
because the scan branch of the clock mux (tre_clock_mux.sv:13) is now taken.

6 Not run
=========

Seeds 3 to 6 were stopped once their draws were known and were not run.
Their places are the structural guess only, with one to four mutants near the
frame buffer each, among them a slot flag of bank 1 (seed 3), the skid
buffer's read side (seed 4) and the dequeue path (seed 6).

The checks of sections 4 and 5 were written apart and each section's figures
come from its own bench. The merged bench is run in section 7. A short
tx_rst_n pulse shows mutant 100 of seed 8 only when a line word was decided in
the cycle before the flush. Of the four pulses only the third and fourth
showed it, each with one line word of frame bytes (64 errors), in a copy of
the bench in the build folder that printed the error count after each pulse.
The free-entry search phases leave chosen entries free at some leaves of the
search and at none of its level-1 nodes. The case of mutant 3 of seed 2 (a
fill in the cycle in which its stream is picked) is reached by the random
phase 4 to 11 times a stream, not forced.

7 The merged bench
==================

The checks of sections 4 and 5 and those of run record fetch_stall (the
exact start check, the LINE_TIME load back and the pair of fetch stalls)
were merged into one bench at commit a62814b. Every draw was run again on it
from the project's root, one at a time at ``-j 2``, with the command of
section 1 and ``--out build/mut-eco-seedN`` (``build/mut-eco-default`` and
``build/mut-f6-default`` for the default draws, without ``--seed``). Each
draw drew the same mutants as before. The following table gives the
results; each row passed its design (14 of 14), bench (18 of 18) and mutants
(2 of 2) items.

.. table:: Draws on the merged bench

   =============  =======  ===========  ==========  ========================  ==========
   Configuration  Seed     All modules  Control     Survivors, all argued     Check time
                                                    (section)
   =============  =======  ===========  ==========  ========================  ==========
   ECO            1        27 of 30     20 of 20    7, 10, 12 (4.4)           737 s
   ECO            2        29 of 30     20 of 20    10 (4.4)                  726 s
   ECO            7        29 of 30     19 of 20    17, 106 (5.2)             785 s
   ECO            8        28 of 30     19 of 20    11 (3), 26, 107 (5.2)     903 s
   ECO            default  30 of 30     20 of 20    none                      778 s
   F6             default  30 of 30     20 of 20    none                      804 s
   =============  =======  ===========  ==========  ========================  ==========

The counts leave out the mutants that the check itself proved equivalent:
number 20 of seed 1, control number 107 of seed 2, number 18 of seed 7,
number 1 of seed 8 and control number 97 of both default draws. Every draw
meets the check's bars of 26 of 30 over all modules and 14 of 20 in control
logic, and every survivor is one of the mutants argued in sections 3, 4.4
and 5.2. The twelve runs of each bench check simulated for 18 to 20 s in
total.

The runs shared the machine with the two constraint audits of run record
constraint_audit (four single-threaded timing sessions) and with the gate
simulation checks below, so their times are three to five times those of
sections 4.6 and 5.4 and are not a measure of the bench.

The gate simulation check was run on the merged bench with ``--only gatesim
-j 2`` on both configurations, since its new phases (the scan_mode switches,
the short tx_rst_n pulses and the pair of stalls) had not run on netlists
before. Both passed 24 of 24 items, the twelve runs from three random starts
and from all ones on the synthesized and the final netlists: F6 in 3,395 s
and the ECO in 3,445 s. On the final netlist one_stream takes 257 to 332 s a
run, against 33 to 48 s on the synthesized one.

After these runs the two phases that take each stream in turn (streams in
turn of one_stream, from section 4, and streams just in time of random, from
section 5) were made one task with the lead as an argument. The task makes
the same calls in the same order, and the design and bench checks were run
again on both configurations: every line that the twelve runs printed was
the same as in the runs above, save one_stream's summary line, which now
names its lead, and every run ended at the same simulated time. The draws
above were not repeated on that commit.
