.. ============================================================================
.. fetch_stall.rst    Fetch stalls at line rate on release 1.0 and the ECO
.. ============================================================================

===========================
Fetch Stalls at Line Rate
===========================

1 Failing case
==============

The ECO's bench patch continues the bank_stress run with a gap-free capture
of 3,400 frames of 65 bytes, each recorded 85 byte-times after the previous,
and two fetch stalls of exactly 200 core cycles in which the fetch model holds
frm_valid low. The second stall begins 2,500 core cycles after the end of the
first, above the 1,356 cycles that the datasheet (section 3.3) gives for the
lead to return. The lead is measured at the ports: words taken at frm_* less
the words of every frame whose start has appeared on the line port. It also
counts the words read but not yet seen at the port (about 145 at line rate),
so its level reads 346 words rather than the buffer's 201, and the fall and
the recovery are not changed by that.

The test part alone (the bench patch without the RTL patch) was applied to
release 1.0's RTL and run with the sign-off command's design and bench
checks. Eleven runs passed and bank_stress failed::

    bank_stress: lead 345.7 words before the stalls, lowest 170 and 0 words after the first and second, back within 2 words after -1 and -1 cycles (-1: not within 2500)
    FIGURE stall_lead_min_words 0
    FIGURE stall_recovery_cycles 2500
    BENCH FAIL fetch stall 1: the lead stayed below 343.7 words for the 2500 cycles after the stall, lowest 170 (core cycle 22562, 16712.9 ns)
    bank_stress: 3400 frames of 65 bytes across the fetch stalls, 393.5 Gb/s, 1426 late
    bank_stress: FRAMES_LATE 1426

The recovery figure of 2500 is only the length searched: the lead never came
back. The monitor's message for the late frames ("with its words in time")
describes them wrongly, since their words came late. The message is the
monitor's existing one and was not changed.

2 Cause
=======

A copy of the bench printed the write queue's signals every cycle after a
single stall (a trace made for this record, not committed). Release 1.0 at
line rate, with fv and fr the frame port's valid and ready, deq the skid
buffer's dequeue, q the words counted in the queue, pend and bw the slots'
pending and write flags (bank 1 on the left), rv and ra0 the read request and
its bank::

    CY 5003 fv=1 fr=1 skid=1 deq=1 q=1 pend=10 bw=10 rv=1 ra0=0 wp=715 enq=716
    CY 5004 fv=1 fr=1 skid=1 deq=1 q=1 pend=01 bw=01 rv=0 ra0=0 wp=716 enq=717
    CY 5005 fv=1 fr=1 skid=1 deq=1 q=1 pend=10 bw=00 rv=1 ra0=1 wp=717 enq=718
    CY 5006 fv=1 fr=1 skid=1 deq=0 q=2 pend=11 bw=10 rv=1 ra0=0 wp=717 enq=719
    CY 5007 fv=1 fr=0 skid=2 deq=1 q=1 pend=01 bw=01 rv=1 ra0=1 wp=718 enq=719

The queue decided the refill from the registered write count, so a slot was
refilled only in the cycle after its write and at most one word waited at a
time. In cycle 5004 the aligner read nothing, the only waiting word was
written, and the next word became the oldest. In cycle 5005 the read fell in
that word's bank, the other slot was still being filled, and nothing was
written. The slip repeated after every cycle without a read, so the writes
kept pace with the reads exactly (0.871 words a cycle), the skid buffer
filled and frm_ready fell (cycle 5007). Neither the skid buffer's registered
ready nor a conflict of reads with writes alone was the cause: both follow
from the one-word depth.

3 Fix
=====

A slot is refilled in the cycle in which it writes (dequeue when the next
word's slot is free or writing). The queue then runs two words deep after the
first conflict, and the next cycle without a read writes both slots. The
trace of the patched RTL after the same stall::

    CY 3803 fv=1 fr=1 skid=1 deq=1 q=1 pend=10 bw=10 rv=0 ra0=1 wp=743 enq=744
    CY 3804 fv=1 fr=1 skid=1 deq=1 q=1 pend=01 bw=00 rv=1 ra0=0 wp=744 enq=745
    CY 3805 fv=1 fr=1 skid=1 deq=1 q=2 pend=11 bw=01 rv=1 ra0=1 wp=744 enq=746
    CY 3810 fv=1 fr=1 skid=1 deq=1 q=2 pend=11 bw=11 rv=0 ra0=1 wp=749 enq=751
    CY 3811 fv=1 fr=1 skid=1 deq=1 q=1 pend=10 bw=10 rv=1 ra0=0 wp=751 enq=752

The Specification (section 4.5) derives the three states of the queue and the
lead's growth of 1 - r words a cycle. The RTL change is one line of the
dequeue condition, with two assertions (refill_every_cycle, oldest_first).

.. table:: Fetch stall run, release 1.0 against the ECO's RTL

   =============================  ===========  ===========
   Figure                         1.0          ECO
   =============================  ===========  ===========
   lead before the stalls         345.7 words  345.7 words
   lowest lead                    0            171
   recovery after stall 1         never        1,327 cycles
   FRAMES_LATE                    1,426        0
   line rate over the stalls      393.5 Gb/s   400.0 Gb/s
   =============================  ===========  ===========

The ECO figures come from the design and bench checks on a copy with both
patches (all twelve runs pass, 34 s). The recovery of 1,327 cycles is under
the 1,356 of the derivation because the bench counts the lead as recovered
within 2 words.

4 Start against the last word
=============================

The bench held every start to the 11 core cycles after the transfer of its
frame's last word (Interface Datasheet, section 5.5), but it took the latest
FIFO write that the port timing allowed and could miss a start up to about 3
cycles early. The line monitor now rebuilds the core edge of every line
word's FIFO write from the tx edges on which it samples and the bench's own
core clock. With the FIFO full, each tx edge reads one word, which is sampled
two tx edges later, and the word 64 ahead of it may be decided from the third
core edge after the first core edge past that read (the two synchronizer
flops and the registered credit). A line word that needs a pair waits one
cycle after a decision that read a word (Specification, section 4.6), and
each word is written 8 core edges after its decision. The model restarts
after a reset of either domain and around each LINE_TIME load, and checks
nothing in the 16 words after a restart.

A copy of the bench in the build folder read the line FIFO's write enable
and pointers and compared the rebuilt edge with the real write of every line
word. All twelve runs matched on every word compared, 102,739 words on
release 1.0 and 107,290 on the ECO, and late_frame again after its new
phases (14,958 words on each). The copy was not committed, since the bench
may not reach inside the design.

Two checks follow from the rebuilt edges. Every start is written at least 11
cycles after the last word (both configurations). A late start that the gap
rule did not push was held back by its words, and the line word before it
must then be written at most 11 cycles after the last word, so the start
falls in the first word decided once the word counts, at 12 cycles whenever a
credit is in hand. Release 1.0 could hold a word longer, so that check is
switched on by the ECO's bench patch only.

late_frame gains two phases of frames held back by their words, and fails
when fewer than 96 such starts are checked. In the first, 96 sparse frames
are each fetched 600 cycles late. In the second, 96 pairs of a 280- to
360-byte frame and a one-word frame are offered with WINDOW at 0x1000, and
the one-word frame is fetched 86 to 101 cycles late, so that its word can be
written while the frame before it is read. Only this second phase reaches
the case in which a read holds the word's bank and the word counts after
five cycles. The held starts of both configurations were written 11 to 13
cycles after their last word::

    start after the last word: 381 starts checked, least margin 0 core cycles; 184 held back by their words, written 11 to 13 cycles after their last word
    start after the last word: 300 starts checked, least margin 0 core cycles; 1 held back by their words, written 11 to 11 cycles after their last word

The second line is the ECO's random run. On release 1.0 the same run's
least margin is 31 cycles and none of its starts is held back. A copy of
release 1.0's bench with the upper check switched on also passed all twelve
runs, so these runs do not show the longer waits of release 1.0's writes.

The 184 held starts of late_frame fall as follows, by the write of the start
word and of the line word before it after the last word's transfer. The
rows with the word before at 11 cycles are those in which a read held the
bank, and the start at 13 cycles is allowed there because no credit was in
hand at 12.

.. table:: Held starts of late_frame on the ECO

   ==============  ====================  ======
   Start (cycles)  Word before (cycles)  Starts
   ==============  ====================  ======
   11              9                     66
   11              10                    41
   12              10                    74
   12              11                    1
   13              11                    2
   ==============  ====================  ======

The checks were seen to fail on these copies in the build folder:

.. table:: Start checks on bad inputs

   ======================================  ===================  ==============================
   Copy                                    Runs that failed     First failure
   ======================================  ===================  ==============================
   ECO bench with 12 cycles as the lower   late_frame (109      random: frame 0100004504c0
   figure                                  errors), random      starts in a line word written
                                                                11 core cycles after its last
                                                                word
   ECO bench with 11 cycles as the upper   late_frame (3        frame 0100003f3f00 starts in a
   figure                                  errors)              line word written 12 cycles
                                                                after its last word, the word
                                                                before it after 11
   ECO RTL with the buffer's write count   late_frame (4        frame 010000323200 starts in a
   taken one cycle late in the aligner     errors)              line word written 14 cycles
                                                                after its last word, the word
                                                                before it after 12
   ECO RTL with the write count two        late_frame (103      late_frame: frame 01000002c2c0
   cycles late                             errors), random      starts 14 cycles after its
                                                                last word, the word before it
                                                                after 12
   ======================================  ===================  ==============================

A write count one cycle late makes a word count five cycles after its
transfer, which section 5.5 allows, or six when a read holds its bank, which
it does not. Only 3 of the 184 held starts meet a held bank, so the failures
on the upper figure rest on those few starts. The first version of the new
phase, with the sparse frames alone, never met a held bank and passed both
the upper figure set one cycle low and the write count one cycle late.

5 LINE_TIME load with a frame waiting
=====================================

late_frame loads LINE_TIME with ENABLE at 1 while a released frame waits. A
copy of the design whose aligner loads the line time but not the decision's
block counter failed the forward load at once::

    BENCH FAIL line time load forward: the late frame starts at line time 338240, not at once at 348288
      also: line time load forward: FRAMES_LATE went from 128 to 128, expected one more

The load back passed on that copy. Its check placed the waiting frame by the
anchor frame offered after the load, and the anchor moves with it. The check
now also takes the waiting frame's start from the line port position at the
time of the load, which must lie 0 to 8,192 bytes (two FIFO depths) past the
distance from the loaded time to the planned block. The good design gives
6,848 bytes on both configurations, and the bad copy fails::

      also: line time load back: the waiting frame starts 39296 bytes off the load's line time at the port, beyond 0 to 8192

6 Two stalls closer than the recovery time
==========================================

The Specification (section 4.5) derives the outcome of two stalls closer
together than the recovery time. The ECO's bench now runs 3,700 frames
across the stalls: one stall alone with a spacing of 2,500 cycles as before,
then a pair 1,250 cycles apart. The pair's lowest lead and recovery are held
to the derivation within 4 words (the lead's steps of a frame at the port)
and 60 cycles (the recovery's cut-off within 2 words and those steps)::

    bank_stress: lead 345.8 words before the stalls, lowest 171 after a stall alone, back within 2 words after 1327 cycles (-1: not within 2500)
    bank_stress: pair of stalls 1250 cycles apart, lead 334 at the second, lowest 158 (expected 157.8), back within 2 words after 1436 cycles (expected 1463)
    bank_stress: 3700 frames of 65 bytes across the fetch stalls, 400.0 Gb/s, 0 late

The following table compares the pair with the derivation.

.. table:: Pair of 200-cycle stalls 1,250 cycles apart on the ECO

   ===============================  ==========  ========
   Figure                           Derived     Run
   ===============================  ==========  ========
   lead at the second stall         332.1       334
   lowest lead                      157.8       158
   recovery after the second stall  1,463       1,436
   frames late                      0           0
   ===============================  ==========  ========

The lead at the port holds about 145 words beyond the buffer's, so the buffer
came down to about 13 words and no frame started late. The check failed on a
bench copy whose derivation left out the refill between the stalls ("lowest
lead 158 words, the derivation gives -2.8 within 4"). Release 1.0's RTL with
the new bench fails the stall alone as before, and the pair with it::

      also: fetch stall pair: lowest lead 0 words, the derivation gives 157.7 within 4
      also: fetch stall pair: the lead came back after -1 cycles (-1: not within 1800), the derivation gives 1463 within 60

7 Bench time
============

The design and bench checks were run on both configurations before and
after these changes with ``--only design,bench -j 2``, and the twelve runs
were also timed one after another on one thread. Every run passed.

.. table:: Bench time

   =====================  ===========  ==========  ===========  ==========
   Figure                 F6 before    F6 after    ECO before   ECO after
   =====================  ===========  ==========  ===========  ==========
   design check           3.2 s        2.8 s       3.3 s        3.0 s
   bench check            18.7 s       16.9 s      18.8 s       16.9 s
   twelve runs in turn    2.42 s       2.51 s      2.45 s       2.62 s
   =====================  ===========  ==========  ===========  ==========

The bench check's time, which includes the build, moves by about 2 s with
the load of the machine, so the after figures are lower than the before
ones. The runs together grew by 0.09 s on F6 and 0.17 s on the ECO.
late_frame alone went from 0.09 s to 0.31 s, and the other runs vary by a
few hundredths of a second from one timing to the next.

8 Not checked
=============

The upper start figure meets a held bank in only 3 starts (section 4).
Spacings below about 1,150 cycles, at which the derivation makes frames
late, were not run. Coverage and the gate-level runs were not repeated with
the new checks, and the rebuilt write edges were compared with the design's
only on RTL.
