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

Only the reset synchronizers' first two stages have an asynchronous clear,
because no ASAP7 scan flip-flop has one. Control registers take a synchronous
reset; data registers qualified by a valid bit take none. Every
tre_clock_gate ORs its domain's reset into its enable, so gated registers see
the clock during reset. Its test enable is scan_en.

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
flip-flops. The macros have one port. The cycle after each pick is a refill
read for the picked stream. In every other cycle an intake write comes first,
then a fill read for a stream whose next slot is empty and whose queue is not.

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

A stream whose head is filled from empty, or whose time enters the window, or
whose time is moved by the stale rule, is marked not current and is updated in
a later cycle that no pick's B cycle occupies. The window test and the stale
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
Frame words enter through a two-entry skid buffer into a two-word write queue
that can write one word into each bank in the same cycle, so a write proceeds
in every cycle that the aligner reads. The aligner reads at most one word a
cycle. The buffer counts words written, and frees words as the aligner
releases them. It reports the number of words neither reserved nor in use.

4.6 Aligner
-----------

The aligner writes one line word into the line FIFO in a cycle that has a FIFO
credit, and an idle word when no frame is due, so the line time advances with
every write. For each record it computes the frame's first word in the buffer,
waits until all the frame's words are written, and decides the start block by
the rule of the Interface Datasheet (section 5.5), with the deficit idle count
and the end of the last frame. It reads frame words into a four-word prefetch
buffer ahead of need.

A line word takes each block from one of: the previous frame's rotated words,
the next frame's first rotated word, the start block, the terminate block or
idles. A frame's data is rotated by (S/8 + 1) mod 8 blocks. The rotation is
split over two pipeline stages, a 2:1 and a 4:1 block select, and the select
is registered for each 64-bit slice. A line word is launched into the pipeline
only with a FIFO credit, so the pipeline never stalls, and at most 7 cycles
pass from the buffer read request to the FIFO write.

The line time counter lives here: 48 bits, plus 64 at each FIFO write,
loaded from LINE_TIME. A tx reset flushes the aligner: the frame in progress
is dropped, its remaining words are freed, and the deficit count and the last
end are cleared.

4.7 Line FIFO
-------------

The FIFO is 64 words of 576 bits in nine 64x64 two-clock macros: macro i holds
line bytes 8i to 8i+7 (line_data bits 64i+63:64i), and macro 8 holds line_ctrl.
The write pointer and read pointer are 7-bit binary counters with Gray copies;
each Gray copy crosses through a two-flop synchronizer. The write side gives
the aligner a credit for every free entry. The read side reads one word a
tx_clk cycle while the FIFO is not empty, registers the macro output in the
line output register, and drives an idle word when the FIFO is empty. Words
are read only below the synchronized write pointer.

4.8 Registers and register port
-------------------------------

tre_cfg_port captures the request in cfg_clk, raises a request level to the
core and waits for the acknowledge level through u_acknowledge_sync. tre_regs
synchronizes the request level through u_request_sync, performs the access,
registers the read data and raises the acknowledge level. Address, write data
and read data are held stable while the levels that qualify them cross.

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
