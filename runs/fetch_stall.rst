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

4 Bench debts of release 1.0
============================

Two checks were added to the bench itself and pass on release 1.0's RTL in
all twelve runs. Every start is held to the 11 core cycles after the transfer
of its frame's last word (datasheet section 5.5). The ports do not show when
a line word is written into the FIFO, so the check takes the latest write
that the port timing allows, and it would miss a start up to about 3 core
cycles early; it was seen to fail only on a copy whose latency figure was
overstated by 4 cycles. The late_frame run now loads LINE_TIME with ENABLE at
1 while a released frame waits: forward (the frame starts at the loaded time
and FRAMES_LATE rises from 32 to 33) and back (the frame waits for its planned
block against the new time). That check has not been seen to fail on a bad
input.

5 Not checked
=============

The bench does not check the upper figure of section 5.5 (12 cycles), since
its start check is not exact to the cycle. Stalls closer together than the
recovery time were not run; the datasheet allows late frames then.
