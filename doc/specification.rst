.. ============================================================================
.. specification.rst    Micro-architecture, floorplan and clocking
.. ============================================================================

=============================
Celestine-TRE Specification
=============================

Celestine-TRE is the frame release engine of one 400GbE test port. It is one
flat ASAP7 block, clocked at 1.35 GHz, of about 80,000 cells and 19 SRAM
macros. Its behaviour at the ports and registers is given in the Celestine-TRE
Interface Datasheet; this document gives the units that build it, their
pipelines, the memories, and the floorplan, clocking and timing budgets of the
layout.

1 Block diagram
===============

Descriptors enter at the intake, which converts the gap to byte-times and
stores each descriptor in the descriptor store, linked into its stream's
queue. The scheduler keeps the first two descriptors of every stream in
registers, picks the earliest stream, issues its fetch request and hands the
release to gap control. Gap control turns the release time into a planned
block and queues a record for the aligner. Frame words from the fetch block
enter the frame buffer. The aligner reads each frame from the buffer, rotates
it onto its start block, adds the start block, terminate and idles, and writes
line words into the line FIFO, which carries them to tx_clk.

.. table:: Units

   ==================  ===================  =====================================================
   Unit                Module               Function
   ==================  ===================  =====================================================
   Intake              tre_desc_intake      skid buffer, checks, gap x 50, store entry allocation
   Descriptor store    tre_desc_store       two 256x64 macros, link table, free list
   Scheduler           tre_scheduler        stream slots, order matrix, pick, fetch port
   Gap control         tre_gap_control      planned block, 128-entry record queue
   Frame buffer        tre_frame_buffer     skid buffer, write queue, two banks of four macros
   Aligner             tre_aligner          start decision, rotation, merge, line time
   Line FIFO           tre_line_fifo        nine two-clock macros, Gray pointers, line register
   Registers           tre_regs             register file and counters, core side handshake
   Register port       tre_cfg_port         cfg side handshake
   ==================  ===================  =====================================================

The wrappers tre_sram_256x64, tre_sram_256x128, tre_fifo_ram_64x64,
tre_clock_gate, tre_clock_mux, tre_sync and tre_reset_sync hold every macro,
clock gate, clock mux and synchronizer cell.

2 Hierarchy
===========

The top module celestine_tre holds the following instances. Constraints and
floorplan scripts find objects by these names.

.. table:: Instances of celestine_tre

   ======================  ==================  =====================================
   Instance                Module              Clock
   ======================  ==================  =====================================
   u_core_clk_mux          tre_clock_mux       core_clk or scan_clk
   u_tx_clk_mux            tre_clock_mux       tx_clk or scan_clk
   u_cfg_clk_mux           tre_clock_mux       cfg_clk or scan_clk
   u_core_rst_sync         tre_reset_sync      core, from core_rst_n
   u_tx_rst_sync           tre_reset_sync      tx, from tx_rst_n
   u_cfg_rst_sync          tre_reset_sync      cfg, from cfg_rst_n
   u_tx_rst_core_sync      tre_reset_sync      core, from tx_rst_n
   u_core_rst_tx_sync      tre_reset_sync      tx, from core_rst_n
   u_intake                tre_desc_intake     core
   u_store                 tre_desc_store      core
   u_scheduler             tre_scheduler       core
   u_gap_control           tre_gap_control     core
   u_frame_buffer          tre_frame_buffer    core
   u_aligner               tre_aligner         core
   u_line_fifo             tre_line_fifo       core (write), tx (read)
   u_regs                  tre_regs            core
   u_cfg_port              tre_cfg_port        cfg
   ======================  ==================  =====================================

Inside u_line_fifo the macros are gen_ram[0..8].u_ram, and the pointer
synchronizers are u_write_pointer_sync (into tx) and u_read_pointer_sync
(into core). The handshake synchronizers are u_regs.u_request_sync and
u_cfg_port.u_acknowledge_sync. The store macros are u_store.u_ram_low and
u_store.u_ram_high, and the frame buffer macros
u_frame_buffer.gen_bank[0..1].gen_slice[0..3].u_ram.

3 Resets and clock gates
========================

Each reset synchronizer clears two flip-flops asynchronously and releases them
in two clock cycles, and two plain flip-flops follow it. Every synchronous
reset, flush and clock gate enable is driven by the last plain stage, so a
reset asserts and releases on clock edges in every domain.

.. table:: Reset signals

   ==================  ========  ==================================================
   Signal              Clock     Resets
   ==================  ========  ==================================================
   core_reset          core      all core logic
   tx_reset_core       core      with core_reset: line FIFO write side, aligner
   tx_reset            tx        line FIFO read side, line output register
   core_reset_tx       tx        with tx_reset: line FIFO read side, line register
   cfg_reset           cfg       register port
   ==================  ========  ==================================================

Both pointers of the line FIFO restart together. On a core reset the write
side takes its reset two core edges after the pin falls, and the read side two
tx edges after it, while the zeroed write pointer needs two more tx edges
through its synchronizer. The read side is therefore in reset before it can see
the zeroed pointer, and the same holds for a tx reset in the other direction.
After every reset the read side waits for eight words before its first read
(section 4.7).

The core side of the register handshake is the exception to core_reset: the
request synchronizer, the acknowledge level and the held read data take no
reset (section 4.8).

Only the reset synchronizers' first two stages have an asynchronous clear,
because no ASAP7 scan flip-flop has one. Control registers take a synchronous
reset; data registers qualified by a valid bit take none. Every
tre_clock_gate ORs its domain's reset into its enable, so gated registers see
the clock during reset, except the gate of the register file's held read
data, which stays closed so that the data holds through a core reset
(section 4.8). Its test enable is scan_en.

4 Units
=======

4.1 Intake
----------

The intake takes descriptors through a two-entry skid buffer, so desc_ready is
a register. It checks the stream and length, multiplies the gap by 50 as
gap x 32 + gap x 16 + gap x 2 in a pipeline, and writes the entry into the
store: address 48 bits, length 14 bits, first 1 bit and the gap in byte-times
62 bits (46 integer, 16 fraction), 125 of the 128 bits. It then links the
entry to the tail of its stream's queue. desc_ready falls when the skid
buffer fills, which happens when the store has no free entry or the store port
is taken.

4.2 Descriptor store
--------------------

The store holds 256 entries of 128 bits, the low half in u_ram_low and the
high half in u_ram_high, which share address and control. The link table
(256 x 8 bits), the free list and each stream's queue head, tail and count are
flip-flops. The macros have one port, which each cycle gives to one access
as the following table shows.

.. table:: Store port

   ================  ===============================================================
   Cycle             Access
   ================  ===============================================================
   A (pick)          refill read of the winner's queue head; when that queue is
                     empty, the intake write if one waits, else the planned fill read
   B                 intake write if one waits; after a pick whose queue was empty,
                     else the planned fill read
   Any other         intake write if one waits, else the planned fill read
   ================  ===============================================================

A fill read loads the next slot of a stream whose next slot is empty and whose
queue is not, or the head of a stream whose head is empty. The fill is planned
one cycle ahead, and a plan for the stream whose fill was launched in the cycle
before is dropped, because its queue head has moved. A B cycle whose pick read
a refill takes no fill, because its queue bookkeeping serves the refill. A
next slot counts as open
unless a fill arriving in the cycle loads it, so the fill that loads an empty
head is followed at once by the plan of the stream's next slot. Each cycle's
plan takes the first of the following:

#. In a B cycle whose refill loads the head, that stream, from its queue as it
   stands after the refill.
#. The lowest stream whose next slot is open and whose queue holds a
   descriptor.
#. The stream that the intake writes in this cycle, if its queue was empty and
   its next slot is open, so that its fill can go in the next cycle.

With picks every two cycles and the intake writing every two cycles, every
cycle is an A or a B cycle. The refill of a stream whose queue holds a
descriptor loads its next slot, so such a stream needs no fill. A pick whose
queue is empty leaves its A cycle to the intake write, so that a write never
waits for a pick that reads nothing and the intake keeps its two-cycle rate,
and the B cycle of that pick carries the planned fill. Each descriptor is read
once, by a refill or by a fill, and the port keeps up with the intake and the
picks together. A stream picked with an empty next slot while its queue holds
descriptors has its refill loaded into the head, and the picks then wait two
cycles for its row and column update (section 4.3), unless the descriptor's
time was taken at its write. Its fill goes in the first update cycle, which
the intake leaves free after its write in the B cycle.

4.3 Scheduler
-------------

Each stream has two slots, head and next, each holding a valid bit, the
release time (48.16 bits), the address and the length. head is the stream's
next release. While head is empty, its time field keeps the stream's last
time, which the next descriptor's gap counts from. A fill of an empty head
computes T from that time or, for a first descriptor, from T0. A fill of next
computes T from head's time.

The order matrix holds one bit for each ordered pair of streams: bit (a, b) is
1 when a goes before b, from the low 32 integer bits of their head times
compared modulo 2^32, ties to the lower stream. A stream is eligible when its
head is valid, its time lies in the window, the engine is enabled, and its row
and column are current. The pick is the eligible stream whose row is 1 against
every other eligible stream.

The pick is a loop of two cycles, so one release takes two cycles and one
stream alone sustains it.

.. table:: Pick loop

   ======  ===========================================================================
   Cycle   Work
   ======  ===========================================================================
   A       pick the winner; at the edge that ends A, next moves to head and the store
           read of the winner's queue head is launched
   B       compare the winner's new head time with every other stream and write its
           row and column; add the read gap to the new head time and register it as
           next; no pick
   ======  ===========================================================================

When the winner's queue was empty at its pick, the store data of the B cycle
is a fill of another stream, and the sum serves that stream's slot.

A descriptor that is written into an empty queue while its stream's next slot
is empty gets its time in the write cycle, from the stream's last time and the
gap that the intake computed, without waiting for its fill. Behind an empty
head, or a head picked in that cycle, the head becomes timed: its time is
known, its row and column are written in the next cycle, and the fill that
follows loads only the address and length. Behind a valid head the next slot
becomes timed, so that the pick moves the time to the head as from a full
next slot, and the refill or fill then brings the descriptor. A first
descriptor is not timed, because T0 may change before its fill.

A stream whose head is filled from empty, or whose time enters the window, or
whose time is moved by the stale rule, is marked not current and is updated in
a later cycle that no pick's B cycle occupies. The picks wait while a stream in
the window waits for its row and column, or while an empty head that is not
timed waits for a descriptor in the store, so that a later time never goes
first. A timed head that is current competes in the pick, and no stream is
picked while it goes first. In the cycle of its row write the picks go on only
when the lowest eligible stream of the write cycle, still eligible, goes before
the new time. An eligible stream keeps its time until it is picked, and its
pick is followed by a B cycle, so such a stream shows that the next pick goes
first. The window test and the stale
test are made on the full 48-bit difference against the line time, registered,
outside the loop. The stale rule moves at most one stream a cycle.

The winner's release waits in one register until the frame buffer has room for
its words and gap control has room for its record. It then loads the fetch
output register, reserves the words in the frame buffer and passes the release
to gap control. fetch_ready drives the load enable of the fetch output register
directly, because a registered copy would repeat or drop a request. The next
pick waits while the release register is full.

Each stream's slot registers sit behind a clock gate enabled when the stream
is picked, filled, updated or moved.

4.4 Gap control
---------------

Gap control takes releases in release order, computes the planned block
floor((T_int + 4) / 8) modulo 2^32 in a pipeline, and queues a record of the
block and length in a 128-entry queue of flip-flops. It tells the scheduler
when the queue has room. The aligner pops records in order. The deficit idle
count is kept in the aligner, where the actual ends are known.

4.5 Frame buffer
----------------

The buffer holds 512 words in two banks of 256; word n of the circular buffer
is in bank n mod 2 at row n / 2. Each bank is four 256x128 macros side by side.
Frame words enter through a two-entry skid buffer into a write queue of one
slot per bank. The queue holds the two oldest unwritten words, which are
consecutive and so lie in different banks. A slot writes in every cycle in
which the aligner does not read its bank, so both slots write in a cycle
without a read. A slot is refilled from the skid buffer in the same cycle in
which it writes. The queue's logic would let the younger word write first
when a read holds the older word's bank, but with the refill no input reaches
that case (Design Review, row S7b). The aligner reads at most one word a cycle, in buffer
order. The buffer counts words written, and frees each word once its read has
been presented. It reports the number of words neither reserved nor in use.

The write rate follows from the bank of the next read. Because reads follow
buffer order, consecutive reads alternate banks. While the skid buffer holds a
word, the queue is in one of three states, as the following table shows, where
the oldest word is the one the write count points to and the other bank is
the one of the word after it. A read in the oldest word's bank happens only
while one word waits in the queue, and it leaves two waiting, so the next
cycle without a read writes both slots. In every state the slot of the next
word is free or writes in that cycle, so the queue takes a word from the skid
buffer in every cycle, and frm_ready stays high while the fetch block sends
at most one word a cycle, whatever the aligner reads.

.. table:: Write queue states with a word waiting in the skid buffer

   ==========  ==============  ============================  ============================
   Words in    Next read in    Cycle with a read             Cycle without a read
   the queue
   ==========  ==============  ============================  ============================
   2           other bank      oldest writes, its slot       both write, one slot
                               refilled, stays 2             refilled, becomes 1
   1           other bank      oldest writes, other slot     oldest writes, other slot
                               filled, stays 1               filled, next read now in
                                                             the oldest word's bank
   1           oldest's bank   no write, other slot filled,  oldest writes, other slot
                               becomes 2, next read now in   filled, next read now in
                               the other bank                the other bank
   ==========  ==============  ============================  ============================

The lead of the buffer, the words written and not yet read, therefore grows
by 1 - r words a cycle while the fetch block delivers a word every cycle and
the aligner reads r words a cycle. At line rate with back-to-back 65-byte
frames each frame takes 85 byte-times (1.70 ns, 2.295 core cycles) and two
words, so r = 0.8715. A fetch stall of T core cycles costs r x T words of
lead, which return after r x T / (1 - r) cycles at the fetch block's full
rate: 174 words in 1,356 cycles for T = 200. Release 1.0 refilled a slot only
in the cycle after its write, because it decided the refill from the
registered write count (Design Review, row S7).

Two stalls closer together than the recovery time add their losses, less the
words regained between them. Let L be the lead when the first stall begins
and s the number of cycles from its end to the start of the second. The lead
is L - rT after the first stall and L - rT + (1 - r) x s when the second
begins, and falls to L - 2rT + (1 - r) x s after it. It then grows at 1 - r
words a cycle and is back 2rT / (1 - r) - s cycles after the second stall
ends, which is 2rT / (1 - r) + T cycles after the first ends, whatever the
spacing. For T = 200 the pair costs 348.6 - 0.1285 x s words, and the lead
returns 2,712 - s cycles after the second stall.

No frame starts late while the buffer still holds the words of the frame
being decided, so a pair makes frames late only when 2rT - (1 - r) x s
exceeds L, that is for spacings below (2rT - L) / (1 - r). With back-to-back
65-byte frames at line rate the buffer holds about L = 201 words ahead (run
record fetch_stall), which puts that spacing at about 1,150 cycles. Below it
the buffer runs empty (L - rT + (1 - r) x s) / r cycles into the second
stall, and the line carries idle words for the rest of that stall. The next
frame starts late by the rest of the stall, 37 byte-times a core cycle. A
capture at line rate leaves no gap to take up more than the 7 bytes of the
deficit idle count, so every later frame of it starts late by about the same
amount and is counted in FRAMES_LATE, up to the first recorded gap longer
than the slip. The lead then grows from empty and is back L / (1 - r) cycles
after the second stall ends, 1,564 cycles for L = 201.

The following table gives the outcome for T = 200 and L = 201 words.

.. table:: Two fetch stalls of 200 cycles at line rate with 65-byte frames

   ============  ===============  ============  ==============  =================
   Spacing s     Lead at the      Lowest lead   Frames late     Lead back after
   (cycles)      second stall     (words)                       the second stall
                 (words)
   ============  ===============  ============  ==============  =================
   1,356 or      201              27            none            1,356 cycles
   more
   1,250         187              13            none            1,463 cycles
   1,150         174              0             from here down  1,563 cycles
   1,000         155              empty         every later     1,564 cycles
                                  after 178     frame, about
                                  cycles        22 cycles
                                                (810 bytes)
                                                late
   ============  ===============  ============  ==============  =================

4.6 Aligner
-----------

The aligner writes one line word into the line FIFO for every FIFO credit, and
an idle word when no frame is due, so the line time advances with every write.
For each record it computes the frame's first word in the buffer, waits until
all the frame's words are written, and decides the start block by the rule of
the Interface Datasheet (section 5.5), with the deficit idle count and the end
of the last frame. Readiness is taken from the buffer's registered write
count in the cycle before the decision, so a word written into its bank at
the end of cycle c counts for a decision in cycle c + 2.

A line word takes each block from one of: the previous frame's rotated words,
the next frame's first rotated word, the start block, the terminate block or
idles. A frame's data is rotated by (S/8 + 1) mod 8 blocks. The rotation is
split over two pipeline stages, a 2:1 and a 4:1 block select, and the select
is registered for each 64-bit slice.

Each line word is decided in one cycle, and only while its FIFO credit is in
hand. The decision applies the start rule to the line word's own blocks,
reserves its FIFO entry (reserve, section 4.7) and fixes the frame words that
the line word needs.
Those words are read at fixed offsets from the decision, and nothing after the
decision waits, so every read is followed by its FIFO write after a fixed
number of cycles. While no credit arrives, for example while tx_clk is
stopped, no line word is decided and no frame word is read, and the line words
already decided are written into their reserved entries.

A line word needs at most two frame words: the next word of the frame in
progress, and the first word of a frame that starts in it with data after its
start block. Such a pair is the last word of one frame and the first word of
the next. The two are consecutive in the buffer and lie in different banks,
but the buffer still serves one read a cycle, because its write queue relies
on it. A single word is read two cycles after the decision. For a pair, the
first word is read one cycle after the decision and the second two cycles
after it. That first cycle is also the read cycle of a line word decided in
the cycle before, so a line word that needs a pair waits one cycle, with its
credit held, when the decision in the cycle before read a word. The wait moves
the decision but does not change it, because the start rule is applied to the
line word's own line time and a frame whose words are in the buffer stays
ready. Every start block is therefore the one that the rule gives.

A pair occurs at most once a frame, in the line word that holds the end of one
frame and the first data of the next. Over all frame lengths and gaps that the
start rule allows, at most 51.1% of line words need a pair, and back-to-back
65-byte frames give 43 pairs in 85 line words (50.6%). The aligner therefore
needs at most 1.51 cycles a line word, while credits arrive every 1.73 cycles
at line rate, so the one cycle for which a pair holds its credit never slows
the line while the FIFO is full. After a reset the FIFO starts empty, and its
first words can reach the read side at under one a tx_clk cycle, because of a
pair wait and the write pointer's synchronizer. The read side therefore starts
only once eight words are written (section 4.7). Each FIFO entry is reserved seven cycles before its write, so at
line rate about four of the 64 entries are reserved and not yet written.

The decision itself must stay short, because it fans out to the load enables
of the record queue, the frame state and the reads. The flags that it needs
(start allowed, data after the start block, a word of the frame in progress to
read, pair) are therefore registered a cycle ahead, once for a decision in the
cycle before and once for none, as the head record's planned block already
is. The decision is then credit and no hold and no pair wait, about two gate
levels.

The aligner has no prefetch buffer. Every word read is captured from the bank
select in the cycle after its read: the first word of a pair in a 512-bit hold
register, every other word in a 512-bit land register. The hold register
keeps its word until stage 1 has taken it in cycle D+4, so no path runs from
the land register to the hold register. Stage 1 takes the word of the frame
in progress from the hold register for a pair and from the land register
otherwise, and the first word of a starting frame always from the land
register.

A line word is launched three cycles after its decision. At the launch the
line time advances by 64 and the selects of stage 1 are registered for each
64-bit slice, four cycles ahead of the FIFO write as the Interface Datasheet
(section 4) states. The decision compares planned blocks with a block counter
of its own, which leads the line time by the line words decided and not yet
launched, at most three. The following table gives the pipeline of one line
word, where D is the cycle of its decision.

.. table:: Aligner pipeline

   =====  =================================================================
   Cycle  Work
   =====  =================================================================
   D      start rule and pair wait with the credit in hand, FIFO entry
          reserved, read requests and flags registered
   D+1    read request for the first word of a pair
   D+2    read request for a single word or the second word of a pair,
          first word of a pair captured in the hold register
   D+3    launch (line time plus 64, stage 1 selects registered), word read
          in D+2 captured in the land register
   D+4    stage 1: hold or land select, rotation by four blocks
   D+5    stage 2: rotation by zero to three blocks, block flags
   D+6    merge into the line word register
   D+7    line FIFO write
   =====  =================================================================

A frame word is read for exactly one line word, the one that takes its first
byte. From the word's read request at the frame buffer (read_valid) to the
line FIFO write (write_valid) of that line word, 5 core cycles pass, or 6 for
the first word of a pair, and 7 from the decision that requests the read. A
read that a tx reset cancels has no write.

The requirement's bound of 7 core cycles from read request to FIFO write is
taken in this sense, for the line word that takes the word's first byte, which
fixes the word's place on the line as the scheduler's lookahead assumes. A
word straddles two line words unless its frame starts in block 7, and its
last blocks go out in the following line word, written 7 cycles after that
word's own decision. The tail therefore reaches the FIFO 5 + d cycles after
its read, where d is the distance between the two decisions: 6 or 7 cycles at
line rate, 8 or 9 across the hold of a LINE_TIME load, and the whole stop
while tx_clk is stopped. No design that reads each word once can bound the
tail during a stop, and reading the tail a second time would take about 1.16
reads a cycle, more than the one read a cycle that the write queue leaves
(section 4.5). An assertion in the aligner checks every word in every
testbench run: 5 or 6 cycles to its first byte, and at most 7 to its tail
when cycles without credit or under a load hold are not counted.

The line time counter lives here: 48 bits, plus 64 at each launch, loaded
from LINE_TIME. A load stops decisions and waits until the line words decided
before it have launched, at most three cycles. It then loads the line time
and the block counter together, so the loaded time is that of the next word
decided, and decisions stay stopped for one more cycle. In those two cycles
the head record's planned block is compared again with the new time. The end
of the last frame is kept as a distance that counts down by one word at every
decision (the first block allowed for the next start, from the first block of
the word being decided), so a load does not disturb the test S - E >= 5 + D.

A tx reset flushes the aligner, and every part of the flush is defined at the
decision. The line words decided and not yet written are cancelled with their
reads. The line time steps back by the words launched and not yet written,
and the block counter returns to that time. The frame in progress, whose start
has been decided and whose terminate has not, is dropped. The free pointer
jumps to the first word of the next frame not started, which frees the dropped
frame's remaining words and, where a pair's read is cancelled, the last word
of the frame before it. The deficit count and the last end are cleared.
frame_started and frame_late pulse in the cycle after the decision of a
start, and frame_dropped in the cycle after the first cycle of a flush that
finds a frame in progress. A frame whose start was decided therefore counts as started, and
one whose terminate was decided is not dropped, even where the flush loses
some of its line words.

4.7 Line FIFO
-------------

The FIFO is 64 words of 576 bits in nine 64x64 two-clock macros: macro i holds
line bytes 8i to 8i+7 (line_data bits 64i+63:64i), and macro 8 holds line_ctrl.
The write pointer and read pointer are 7-bit binary counters with Gray copies;
each Gray copy crosses through a two-flop synchronizer. The aligner reserves
one entry with reserve for every line word that it decides, seven cycles
before the word's write. A reservation pointer counts the reservations, and
the registered credit is 1 while at least one entry is neither reserved nor
written and unread, with the reservation of the same cycle counted, so a
credit is never granted beyond the free entries. Words are read only below the
synchronized write pointer.

After a reset of either domain, and at power-up, the read side waits until
the synchronized write pointer shows eight words, and from then on reads one
word a tx_clk cycle while the FIFO is not empty. It registers the macro output
in the line output register and drives an idle word in any cycle without a
read. The eight words cover the two or three cycles of the write pointer's
synchronizer and the pair waits among the first line words (Design Review,
row T2). The aligner fills the FIFO in about 64 core cycles after a reset, so
the start costs the line only idle words that it would carry anyway.

4.8 Registers and register port
-------------------------------

tre_cfg_port captures the request in cfg_clk, raises a request level to the
core and waits for the acknowledge level through u_acknowledge_sync. tre_regs
synchronizes the request level through u_request_sync, performs the access,
registers the read data and raises the acknowledge level. Address, write data
and read data are held stable while the levels that qualify them cross.

The core side of the handshake takes no reset. u_request_sync and the
acknowledge level follow the request level, which the cfg reset clears, and a
core reset only holds off new accesses while it lasts. An access performed
before a core reset is therefore acknowledged once, with the read data that
it loaded, and one still pending is performed in the first cycle after the
reset. The read data is loaded at every access and holds until the next one,
so it is stable whenever the register port may take it (Design Review, row
T1). The assertion read_data_held in tre_cfg_port checks in every bench run
that the read data holds over the three cfg edges before the port takes it. At power-up the three registers are
unknown until the request level, cleared by the cfg reset, has passed the
synchronizer. The Interface Datasheet, section 7, holds all resets until the
cfg reset has acted, so no access is performed before then.

5 Internal interfaces
=====================

The front end (intake, store, scheduler, gap control) and the back end (frame
buffer, aligner, line FIFO) meet at these core_clk signals.

.. table:: Front end to back end

   =======================  =====  ======  ==========================================
   Signal                   From   Width   Meaning
   =======================  =====  ======  ==========================================
   alloc_valid              sched  1       a fetch request is issued this cycle
   alloc_words              sched  8       its frame's words, 1 to 144
   free_words               fbuf   10      words neither reserved nor in use
   record_valid             gapc   1       a record waits
   record_ready             align  1       the aligner takes it this cycle
   record_block             gapc   32      planned block modulo 2^32
   record_length            gapc   14      frame length in bytes
   line_time                align  48      line time in byte-times
   =======================  =====  ======  ==========================================

.. table:: Registers to units

   =======================  =====  ======  ==========================================
   Signal                   To     Width   Meaning
   =======================  =====  ======  ==========================================
   enable                   sched  1       CONTROL.ENABLE
   window                   sched  30      WINDOW
   start_delay              sched  32      START_DELAY
   line_time_load           align  1       load the line time this cycle
   line_time_value          align  48      the value loaded
   =======================  =====  ======  ==========================================

The aligner and the line FIFO meet at these core_clk signals.

.. table:: Aligner to line FIFO

   =======================  =====  ======  ==========================================
   Signal                   From   Width   Meaning
   =======================  =====  ======  ==========================================
   credit                   lfifo  1       an entry is neither reserved nor in use
   reserve                  align  1       a line word is decided; its entry is
                                           reserved
   write_valid              align  1       the line word decided seven cycles before
                                           is written
   write_data, write_ctrl   align  576     the line word
   =======================  =====  ======  ==========================================

Each counter of the register map counts a one-cycle event pulse from its unit:
desc_accepted and desc_rejected from the intake, frame_released and
stream_stale from the scheduler, frame_started, frame_late and frame_dropped
from the aligner. store_free (9 bits) comes from the store. STATUS.IDLE is
front_idle from the scheduler (no descriptor held or waiting to be released)
and back_idle from the aligner (no record queued or frame waiting to start).

6 Memories
==========

The block uses the platform's fake SRAMs behind wrappers. Their Liberty views
are typical only, so every figure that rests on them is an estimate. The
project has its own behavioural models of the three macros.

.. table:: Macros

   ==============  ==================  =====  ======================  ====================================
   Use             Macro               Count  Wrapper                 Notes
   ==============  ==================  =====  ======================  ====================================
   Store           fakeram_256x64      2      tre_sram_256x64         low and high half of an entry
   Frame buffer    fakeram_256x128     8      tre_sram_256x128        2 banks x 4 slices
   Line FIFO       fakeregfile_64x64   9      tre_fifo_ram_64x64      8 byte columns, 1 control column
   ==============  ==================  =====  ======================  ====================================

7 Sizing
========

NUM_STREAMS is a parameter of celestine_tre, 32 by default, from 8 to 40. It
is set after the first synthesis to bring the block nearest 80,000 cells.

8 Floorplan
===========

8.1 Outline
-----------

The die is a rectangle twice as wide as it is tall. Its size is set from the
standard cells and macros of the scan-inserted netlist at a starting
utilization of 66% of the core, and it is frozen at RTL freeze. Until the
first scan netlist exists, the standard cells are taken as 11,000 um2 for
80,000 cells. The macro area follows from the LEF sizes in the following
table.

.. table:: Macro area

   ==================  ============  =====  ==========
   Macro               Size (um)     Count  Area (um2)
   ==================  ============  =====  ==========
   fakeram_256x128     16.72 x 84    8      11,235.8
   fakeram_256x64      16.72 x 42    2       1,404.5
   fakeregfile_64x64   8.36 x 28     9       2,106.7
   Total                             19     14,747.0
   ==================  ============  =====  ==========

The plan's first estimate took 11,000 um2 of standard cells, which gives
(11,000 + 14,747) / 0.66 = 39,010 um2 of core, about 280 x 140 um. The scan
netlist of the frozen RTL holds 15,958 um2 of standard cells, mostly because
the design has 27,900 flip-flops (the 128-entry record queue of gap control
alone holds 5,888). With the same rule the core needs
(15,958 + 14,747) / 0.66 = 46,523 um2. The die is 2:1 with a margin of
2.16 um on every side for the pins, and the core height is rounded to whole
steps of 2.16 um, so the core is 306.72 x 151.20 um (46,376 um2, 66.2%
starting utilization) and the die 311.04 x 155.52 um. The outline is frozen
with the RTL. The following table gives it.

.. table:: Frozen outline

   ============================  ====================
   Figure                        Value
   ============================  ====================
   Die                           311.04 x 155.52 um
   Core                          306.72 x 151.20 um
   Macro area                    14,747 um2
   Standard cells, scan netlist  15,958 um2
   Starting utilization          66.2%
   ============================  ====================

8.2 Regions
-----------

The floorplan follows the data flow. Descriptors and frame words enter at the
north edge, and line words leave at the south edge. The following table gives
the regions, in core coordinates with x from the west edge
and y from the south edge.

.. table:: Regions (core 306.72 x 151.20 um)

   ==================  ===============  ============  ================================================
   Region              x (um)           y (um)        Contents
   ==================  ===============  ============  ================================================
   West column         0 to 140.6       0 to 151.2    descriptor store macros, intake, scheduler
                                                      (south-west corner excluded)
   North-east          140.6 to 306.7   upper half    frame buffer macros in four mirrored pairs,
                                                      frame skid buffer and write queue
   Centre band         140.6 to 306.7   under the     bank read mux, aligner, gap control at the
                                        frame buffer  west end
   South band          140.6 to 306.7   lower edge    line FIFO macros as mirrored pairs, line output
                                                      registers in a strip below them
   South-west corner   0 to 23          0 to 23       registers and register port
   ==================  ===============  ============  ================================================

Each frame buffer pair holds bank 0 and bank 1 of one 128-bit slice, with a
channel between them for pin escape and hold cells. The four pairs and their
channels take 166.2 um, which fixes the west column at 140.6 um. The line FIFO
has four pairs for the data bytes and the control column alone at the east
end, centred under the frame buffer above a strip of rows for the line output
register. The south-west corner is sized from the area of the register file
and register port at the mean cell density.

The west column holds intake, store and scheduler, 43,000 of the 80,591
cells. After detailed placement of run P8 the regions' cell densities are
56.7% (west column), 55.3% (north-east), 63.7% (centre band), 44.2% (south
band) and 23.2% (south-west), against 67.6% placed utilization of the whole
core with macros. The register cells are placed just east of their corner,
next to the units that they read. Region fences were tried and removed,
because the placer holds every cell inside a fence, which pushed gap control
away from the aligner and cost 474 ps of setup.

8.3 Macros
----------

The macros are placed in orientation R0 or MY, on the manufacturing grid.
They have all their pins on one side edge on M4, and the orientation turns
the pins of each pair towards its channel. The channels hold pin escape
routing and the hold cells of the macro inputs. Each macro keeps a halo free of
standard cells.

8.4 Pins
--------

The pins are placed by interface, on the edge nearest the logic they serve, as
the following table shows. Pins on the north and south edges are on M5 and
M7, and pins on the west and east edges on M4 and M6.

.. table:: Pin sides

   =====  ======================================================  =====
   Edge   Ports                                                   Pins
   =====  ======================================================  =====
   North  desc_*, fetch_* above the west column, frm_* above the  712
          frame buffer pairs, core_clk, core_rst_n
   South  line_data, line_ctrl, tx_clk, tx_rst_n                  578
   West   cfg_* and cfg_clk, cfg_rst_n beside the south-west      85
          corner
   East   scan_clk, scan_mode, scan_en, scan_in, scan_out         67
   =====  ======================================================  =====

The frm_* pins (514) over 175 um are 0.34 um apart, which is seven M5
tracks. The line_* pins (576) over the 175 um of the south band are 0.30 um
apart.

8.5 Routing layers
------------------

Signals and clocks are routed on M1 to M7. M8 and M9 carry power only. The
macros block M1 to M4 over their whole area, so only M5 and above cross them.

8.6 Power grid
--------------

The grid has the following layers, with VDD and VSS alternating on each.

.. table:: Power grid

   =======  ==========  ==================================================
   Layer    Direction   Use
   =======  ==========  ==================================================
   M1, M2   horizontal  rails along the standard-cell rows
   M5       vertical    straps over the core, and over the macros to reach
                        their M4 supply pins
   M6       horizontal  straps
   M7       vertical    straps
   M8       horizontal  mesh
   M9       vertical    mesh, whose straps are the block's supply pins
   =======  ==========  ==================================================

The via arrays between M6 and M7 straps use a wider cut pitch than the
default, because the default cuts stand 34 nm apart where the rules ask for
45 nm.

The static drop must stay within 3% of the supply on each rail, which is
21 mV on VDD and 21 mV on VSS at the typical supply of 0.70 V. It is measured
from the block's own M9 pins with the workload's activity and the following
macro powers. The macros draw 41.5 mW (59 mA), more than half of it in the
frame buffer pairs of the north-east region.

.. table:: Macro power for IR analysis

   ==================  =====  ========  ===========  ====================
   Macro               Count  Each mW   Total mW     Region
   ==================  =====  ========  ===========  ====================
   fakeram_256x128     8      3.0       24.0         North-east
   fakeram_256x64      2      2.0        4.0         West column
   fakeregfile_64x64   9      1.5       13.5         South band
   Total               19               41.5
   ==================  =====  ========  ===========  ====================

The standard-cell power is not known until the workload has run on the final
netlist.

8.7 Compact outline
-------------------

The released layout uses a die of at most 44,500 um2, 8% under the frozen
outline, with the same shape, margin, regions, macro groups, pin edges and
grid. The core height stays a whole number of 2.16 um steps, and 67 steps
give the largest 2:1 die under the limit. The starting utilization is
derived from the scan netlist that is laid out, release 1.6's. Its standard
cells take 16,040.8 um2 after the scan swap, and with the macros' 14,747.0
um2 they fill (16,040.8 + 14,747.0) / 42,433.6 = 72.6% of the placement
rows, which cover 293.76 x 144.45 um of the core. The following table gives
the outline.

.. table:: Compact outline

   ============================  ====================
   Figure                        Value
   ============================  ====================
   Die                           298.08 x 149.04 um
   Core                          293.76 x 144.72 um
   Placement rows                293.76 x 144.45 um
   Macro area                    14,747 um2
   Standard cells, scan netlist  16,041 um2
   Starting utilization          72.6%
   ============================  ====================

The frame buffer and the line FIFO keep their widths, so the west column
loses 12.96 um of width and the band between the FIFO and the frame buffer
6.48 um of height. The SRAM clock pins are aimed 18 ps ahead of the mean
register arrival at SS in this layout (section 9.2), because the register
tree's spread grows in the narrower south band.

9 Clocking
==========

9.1 Clocks and modes
--------------------

Four clocks enter the block. They are asynchronous to each other, and each is
defined on its own port. The setup uncertainty is 3% of the period, and the
hold uncertainty is 10 ps for all clocks.

.. table:: Clocks

   =========  ===========  ==========  =========  ===========  =====================
   Clock      Frequency    Period      Setup      Mode         Source
                           (ps)        unc. (ps)
   =========  ===========  ==========  =========  ===========  =====================
   core_clk   1.35 GHz     740.74      22.2       func         chip PLL
   tx_clk     781.25 MHz   1,280       38.4       func         PCS reference
   cfg_clk    200 MHz      5,000       150        func         management clock
   scan_clk   100 MHz      10,000      300        shift        tester
   =========  ===========  ==========  =========  ===========  =====================

Each functional clock passes through a clock mux (u_core_clk_mux, u_tx_clk_mux,
u_cfg_clk_mux) that selects scan_clk when scan_mode is 1. scan_mode is static,
so no mux switches a running clock. The two modes are set by case analysis as
follows.

.. table:: Modes

   ======  =========  =======  ======================================
   Mode    scan_mode  scan_en  Clocks defined
   ======  =========  =======  ======================================
   func    0          0        core_clk, tx_clk, cfg_clk
   shift   1          free     scan_clk, through all three muxes
   ======  =========  =======  ======================================

In shift mode the functional clocks are held low at their ports, and scan_clk
drives the core, tx and cfg trees. scan_en is timed as a tester input rather
than held, so the shift mode covers the capture pulse as well as the shift.
Every functional path, including those between the trees, is then a scan_clk
path with setup and hold: the Gray pointers into their synchronizers, the
request and acknowledge levels with the held request fields and read data,
the reset synchronizer outputs and the line FIFO macro pins. The tester clock
tree is balanced through the three muxes (section 9.2), which keeps the skew
between the trees small enough that these paths meet hold in the capture
cycle at every corner.

9.2 Clock trees
---------------

Each tree is built from its mux output with strong buffers and clock wiring
estimated on M5. The trees must meet the targets in the following table at
every corner. Skew and insertion are measured over every sink of a domain,
macro clock pins included.

.. table:: Clock tree targets

   =========  ==================  ===========
   Clock      Insertion (ps)      Skew (ps)
   =========  ==================  ===========
   core_clk   380 at most         60
   tx_clk     380 at most         60
   cfg_clk    no limit            60
   =========  ==================  ===========

The SRAM clock pins are taps of their domain's register tree, placed about
25 ps ahead of the mean register arrival at SS and inside the 60 ps window.
Buffer delay shrinks at FF, so the advance there is about 13 ps (an estimate,
since it rests on the macros' typical-only views). The write clock of each
line FIFO macro is on the core_clk tree and its read clock on the tx_clk
tree.

Registers with an enable are gated through tre_clock_gate, an integrated clock
gate whose test enable is scan_en. It ORs its domain's reset into the enable,
so gated registers are clocked during reset.

9.3 Crossings
-------------

Only the crossings in the following table exist, and the constraints name
each by instance.

.. table:: Clock domain crossings

   =================================  ===========  ===========  ======================================
   Crossing                           From         To           Scheme
   =================================  ===========  ===========  ======================================
   u_line_fifo.u_write_pointer_sync   core_clk     tx_clk       Gray pointer, 7 bits, two-flop
                                                                synchronizer
   u_line_fifo.u_read_pointer_sync    tx_clk       core_clk     Gray pointer, 7 bits, two-flop
                                                                synchronizer
   Line FIFO words                    core_clk     tx_clk       two-clock macros, read only below the
                                                                synchronized write pointer
   u_regs.u_request_sync              cfg_clk      core_clk     request level, two-flop synchronizer
   u_cfg_port.u_acknowledge_sync      core_clk     cfg_clk      acknowledge level, two-flop
                                                                synchronizer
   Address and write data             cfg_clk      core_clk     held stable, qualified by the request
                                                                level
   Read data                          core_clk     cfg_clk      held stable, qualified by the
                                                                acknowledge level
   Reset synchronizers (5)            reset pins   each domain  reset (section 3)
   =================================  ===========  ===========  ======================================

Every crossing path has a set_max_delay -ignore_clock_latency bound and a
set_false_path -hold, and no clock groups are used. The bound is one period of
the faster clock of the pair, which is 740.74 ps for all crossings between
clocks. The bits of a Gray pointer then arrive within one period of the
receiving clock of each other, so the receiver takes either the old or the new
pointer. Held data arrives at least one core period before the cycle that
uses it. Paths from a reset pin are bounded by one period of the receiving
clock.

9.4 Port timing reference
-------------------------

Port delays are referenced to the mean clock arrival at the registers of the
port's clock. The tree's insertion delay therefore cancels out of the port
budgets, and only the spread of the port registers around that mean counts
against them. Port registers are placed near their pins to keep that spread
small. After routing, a port register that its tree reaches more than 25 ps
ahead of the mean at SS, derate included, gets a clock buffer in front of
its clock pin, which keeps the spread within 30 ps.

10 Scan
=======

Every flip-flop is a scan flip-flop except the first two stages (async_q) of
each reset synchronizer, because no ASAP7 scan flip-flop has an asynchronous
clear. The scan flip-flop is the SDFH type, whose only output is QN, so a
chain inverts once at each flip-flop. Test patterns must account for the parity
of each position.

The block has 32 chains, and chain i runs from scan_in[i] to scan_out[i]. Each
chain stays inside one clock domain, so no chain crosses between trees and no
lockup latch is needed. The chains are assigned as the following table shows.

.. table:: Scan chains

   ========  ========  ======  =================  ===========================
   Chains    Domain    Count   Flip-flops         Length
   ========  ========  ======  =================  ===========================
   0 to 28   core_clk  29      26,200             903 to 904
   29, 30    tx_clk    2       609                304 to 305
   31        cfg_clk   1       85                 85
   ========  ========  ======  =================  ===========================

The lengths are those of run F6. No tx or cfg chain is longer than the longest
core chain, which sets the shift time: 904 flip-flops take 9.04 us per load at
100 MHz.

The chains are stitched in placement order after the first global placement.
No chain ends on the first stage (meta_q) of a synchronizer, so that no output
port is driven by a flip-flop that may be metastable. scan_en is distributed
through a buffer tree.

11 Timing budgets
=================

11.1 Corners and margins
------------------------

Setup is closed at SS (0.63 V, 100 C) and hold at SS, TT and FF, in both
modes. Timing uses 5% on-chip variation derates, early and late, on cells and
nets, and a 10% derate on the macros, whose Liberty views are typical only.
The setup uncertainty is 3% of each period and the hold uncertainty 10 ps.
Figures that rest on the macro views are estimates.

11.2 Path budgets
-----------------

The following table derives the time left for logic on each class of path in
func mode at SS. Clock-to-Q (about 60 ps) and setup (about 30 ps) are those of
the LVT scan flip-flop at SS. The macros' access time is 218 ps, or 240 ps with
the 10% derate, and their setup and hold are 50 ps.

.. table:: Path budgets at SS

   ============================  ========  ===============================  ============
   Path                          Outside   Arithmetic (ps)                  Left (ps)
                                 (ps)
   ============================  ========  ===============================  ============
   Register to register          none      740.7 - 22.2 - 60 - 30           628
   SRAM read to register         none      740.7 - 22.2 - 240 - 30          448 (est.)
   Register to SRAM input        none      740.7 - 22.2 - 60 - 55           603 (est.)
   Register to clock gate        none      740.7 - 22.2 - 60 - 90           568
   enable
   Input port to register        300       740.7 - 300 - 22.2 - 30          388
   Register to output port       330       740.7 - 330 - 22.2               388
   Line output (tx_clk)          640       1,280 - 640 - 38.4               602
   Register port (cfg_clk)       2,500     5,000 - 2,500 - 150              2,350
   ============================  ========  ===============================  ============

The 5% derate takes a further 30 ps or so from the longest figures. For an
output the 388 ps covers clock-to-Q and the wire to the pin, because the
output register drives the pin directly. For an input it covers the skid
buffer's first stage. A frame buffer read ends in the aligner's land or hold
register after the bank select alone, so no rotation logic shares the 448 ps
after the macro access. A clock gate's enable must settle before the rising
edge at the gate, whose clock arrives up to about 90 ps ahead of the
registers' (the gate's setup and its place near the root of its branch). The
longest such path is the write queue's refill since release 1.1: the
aligner's registered read request, the bank hit, the slot's free test and the
refill select, about six gate levels or 200 ps at SS, inside its 568 ps.

11.3 Hold buffers and threshold voltages
----------------------------------------

Hold buffers and delay cells must stay under 7% of the standard-cell area,
which is 770 um2 of the estimated 11,000 um2. The hold cell is HB1xp67
(0.0583 um2), which is released from the platform's dont-use list. Its
estimated use is given in the following table.

.. table:: Hold-cell estimate

   ==========================================  ======  ==========
   Repair                                      Cells   Area (um2)
   ==========================================  ======  ==========
   Macro inputs (1,954 pins, two cells each)   3,900   230 (est.)
   Scan shift, placement-ordered chains        4,000   230
   Input ports                                 1,500   90
   Left for functional and cross-tree paths            220
   Total budget                                        770
   ==========================================  ======  ==========

The planned use is about 550 um2, 71% of the budget. The macro line is the
least certain, because the macros' 50 ps hold at FF is met with about 13 ps of
clock advance (section 9.2) and two hold cells. One more hold cell on every
macro input adds 1,954 x 0.0583 = 114 um2, or 15% of the budget.

SLVT cells may make up at most 25% of the standard cells.
