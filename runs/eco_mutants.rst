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
are outside the frame buffer, but for one, and are not answered here (section
4).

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

4 Not run
=========

The default draw, which the ECO's whole run makes, was not run here. Seeds 3
to 6 were stopped once their draws were known and were not run. Their places
are the structural guess only, with one to four mutants near the frame buffer
each, among them a slot flag of bank 1 (seed 3), the skid buffer's read side
(seed 4) and the dequeue path (seed 6). The coverage and gate simulation
checks were not run. The survivors outside the frame buffer were not traced: 16 over
all modules and 7 in control logic in seeds 1, 2 and 8, and 3 and 2 in seed
7, in the scheduler, descriptor store, intake, aligner, line FIFO, registers,
synchronizers and clock muxes. The bench was not changed.
