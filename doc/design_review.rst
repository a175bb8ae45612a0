.. ============================================================================
.. design_review.rst    Review findings on the plan and their tests
.. ============================================================================

==============================
Celestine-TRE Design Review
==============================

The table below holds the faults found when the plan was worked through case by
case before design work began. Findings R1 to R12 come from the first review
and S1 to S6 from a second review of the revised plan. S7 comes from the
review of the write queue change of release 1.1, T1 to T3 are faults
found in release 1.2 and mended in release 1.3, T4 is a fault found in
release 1.3 and mended in release 1.4, T5 and T6 are faults found in
release 1.4 and mended in release 1.5, and T7 and T8 are faults found in
release 1.5 and mended in release 1.6, T8 in part. Each row gives the
failing case, its severity, the change made to the plan (or why none was
made), and the testbench run or layout run that covers it. Testbench runs are
selected with ``+test=NAME``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One stream of back-to-back 64-byte frames needs a pick every 2.27 core
       cycles. With the gap multiplied by 50 after the refill read, the next
       time took about 780 ps against 610 ps usable, so picks fell to one in 3
       to 4 cycles and every start after the first missed its block.
     - Serious
     - The intake stores the gap in byte-times. The refill read is launched at
       the edge that ends the pick, and its sum with the stream's time is
       registered in the same cycle.
     - ``one_stream``
   * - R2
     - A 40-bit gap field holds at most 16.78 ms, so a 20 ms gap cannot be
       described. Times compared modulo 2^32 byte-times order only within
       42.9 ms, so a 1 s keep-alive reads as late and is released early.
     - Serious
     - The gap field is 56 bits (40 integer). Times carry 48 integer bits. The
       window test uses the full width outside the pick loop, and the order
       matrix compares only streams inside the window.
     - ``long_gap``
   * - R3
     - Back-to-back 65-byte frames need 0.871 writes and 0.871 reads a cycle,
       and at least 29% of cycles read both banks. With reads first and one
       write a cycle, writes reach at most 0.707 a cycle and the buffer
       drains in about 2.3 us. Lengths up to 74 bytes behave alike.
     - Serious
     - The aligner reads at most one word a cycle, at fixed offsets from the
       decision of the line word that needs it, into its land and hold
       registers. A two-word write queue writes one word into each bank in
       the same cycle.
     - ``bank_stress``
   * - R4
     - Frame A (64 bytes) is planned at byte 0 and B at byte 80. A arrives
       one block late, so its terminate falls on B's fixed start and the line
       carries two frames with no idle between them.
     - Serious
     - The aligner keeps the actual end of the last frame, starts each frame
       at the later of its planned block and that end plus the minimum idle,
       counts each frame moved, and starts a frame only when all its words
       are in the buffer.
     - ``late_frame``
   * - R5
     - A 70 um west column held about 44,000 cells (6,050 um2) in 8,396 um2
       of free area, 72% before the growth from scan netlist to routing,
       while the rest of the block ran at 31%.
     - Serious
     - Region widths are set from the first synthesis at equal density, with
       a first cut of 105 um for the west column and 175 um for the frame
       buffer. The stream count stays adjustable within 8 to 40.
     - Region density report after placement, run P8 (Run Record:
       Placement at 1.35 GHz): 44% to 64% in the main regions
   * - R6
     - With ``fetch_ready`` registered, a request offered while ready rises is
       taken and then offered again, and a fall of ready drops one. The frame
       buffer then waits for words that never come.
     - Moderate
     - ``fetch_ready`` drives the load enable of the fetch output register
       directly.
     - ``fetch_toggle``
   * - R7
     - A core reset with 104 frame words owed empties the buffer, and the
       next request receives a word of an old frame. Every later frame is
       shifted, and no port carries a tag to recover.
     - Moderate
     - The frame fetch block is reset with ``core_rst_n``. The specification
       and the integration notes state this, and the testbench's fetch model
       follows it.
     - ``core_reset``
   * - R8
     - A tx reset drops the line FIFO's 64 words and up to 7 in flight, while
       the aligner continues its frame and sends a terminate without a
       start. The lost frames are not counted.
     - Moderate
     - The synchronized tx reset flushes the aligner. The frame in progress is
       dropped with its buffer words and counted in FRAMES_DROPPED.
     - ``tx_reset``
   * - R9
     - A stream bank gated by "picked or refilled" sees no clock edge during
       reset, because only the reset synchronizers clear asynchronously. Its
       head-valid bit keeps its power-up value and a random release follows.
     - Moderate
     - Every clock gate passes the clock while its domain's reset is asserted.
       The clock gate wrapper ORs the domain reset into the enable.
     - Four-state power-up simulation, with no control output unknown after
       reset, and the clock gate wrapper
   * - R10
     - A 25 ps SRAM clock advance at SS shrinks to about 13 ps at FF, where
       the macros' 50 ps hold binds. Each of the 1,954 macro inputs then needs
       about two hold cells, and the hold total reaches about 550 um2 (71% of
       the budget, not 4% as first stated). HB1xp67 was on the dont-use list.
     - Moderate
     - Macro-input hold is budgeted at FF, HB1xp67 is released as the hold
       cell, and the spend is stated as a share of the budget.
     - Hold repair at FF after the clock tree, runs C4, R4 and F5. On F5
       the SRAM clock pins are 16.0 ps early at SS and 1.8 ps at FF, and
       hold and delay cells take 5.11% of the standard-cell area
   * - R11
     - The cfg_clk domain has about 90 flip-flops and tx_clk about 620,
       against 13,000 or more in core_clk. Thirty-two chains that each stay
       in one domain cannot all be within 10% of each other.
     - Moderate
     - The core chains are balanced among themselves. cfg_clk has one chain
       and tx_clk two, none longer than the longest core chain.
     - Floorplan and scan check (``make check-floorplan``), chain lengths by
       domain
   * - R12
     - Raised: 380 ps of insertion plus clock-to-Q exceeds the 388 ps left in
       the core period for an output.
     - Not a fault
     - Port delays count from the mean clock arrival at the registers, so the
       insertion delay cancels. The plan now says so.
     - Sign-off slack at SS on the port paths, run R4 (42 of 42 slack items
       passed)
   * - S1
     - A stream that resumes after a long pause can hold a time more than
       2^31 byte-times from the others. The modulo compare is then no longer
       a consistent order, and the pick can find no stream whose row is all
       true, which stalls every release.
     - Serious
     - The descriptor's ``first`` bit counts the gap from the capture start,
       and the stale rule moves any time 2^30 byte-times or more behind the
       line time up to the line time. Compared times then stay within 2^31
       of each other.
     - ``long_gap``
   * - S2
     - The plan gave no storage to the release records of frames still being
       fetched, so gap control could not hold a record until its frame
       starts.
     - Serious
     - Gap control holds a 128-entry record queue in flip-flops. At line rate
       a 64-byte frame takes 84 byte-times (1.68 ns), so a 200 ns fetch
       latency keeps 200 / 1.68 = 119 records waiting. Releases wait while
       the queue is full.
     - ``record_depth``
   * - S3
     - The asynchronous assertion of a reset synchronizer reached live logic,
       so a reset could change inside the setup window of registers in the
       other domain of the line FIFO.
     - Moderate
     - Two plain flip-flops follow each synchronizer's asynchronously cleared
       pair, so assertion is synchronous as well. The order in which the two
       line FIFO pointers reset is derived in the Celestine-TRE
       Specification, section 3.
     - ``core_reset``, ``tx_reset`` and the sign-off crossing check
   * - S4
     - The minimum idle ignored the deficit idle count, so starts drifted or
       the gap fell below 12 bytes on average.
     - Serious
     - The aligner keeps the deficit idle count (0 to 7) from the actual ends
       and starts. A frame starts at the first block S with S >= 8P and
       S - E >= 5 + D.
     - ``late_frame`` and the example of the Celestine-TRE Interface
       Datasheet, section 5.5
   * - S5
     - Neither mode timed the capture pulse. In shift mode scan_en was held at
       1, which cut every functional path, and in functional mode the
       crossings carry false hold paths, so a capture edge of scan_clk through
       the core, tx and cfg trees was checked nowhere.
     - Serious
     - The shift constraints leave scan_en free and time it as a tester
       input. Every functional path, those between the trees included, is a
       scan_clk path with setup and hold, and hold is repaired on it at every
       corner.
     - Sign-off timing of the shift mode at SS, TT and FF (run record
       capture_cycle)
   * - S6
     - The plan's prefetch buffer read a frame word as soon as it was in the
       frame buffer and the prefetch had room, whatever the FIFO credit, so a
       word could wait there for a whole gap or a tx_clk stop. Measured from
       read request to FIFO write, every testbench run broke the 7-cycle
       bound, by up to 1,361 core cycles.
     - Serious
     - Each line word is decided only with its FIFO credit in hand, and its
       frame words are read at fixed offsets, so each word reaches the FIFO
       exactly 5 core cycles after its read, or 6 for the first word of a
       pair. The bound is read for the line word that takes the word's first
       byte; its tail follows after 5 + d cycles. Entries are reserved at the
       decision, the hold register loads from the bank select, and a
       LINE_TIME load and a tx reset are defined at the decision. The frame
       buffer's write queue still keeps up with no margin: after a 200-cycle
       fetch stall at line rate with 65-byte frames the buffer's lead falls
       from 201 words to 27 and does not recover, and a second stall makes
       later frames late. That weakness is row S7, fixed in release 1.1.
     - The aligner's read-to-write assertion in every testbench run (run
       record aligner_read_path)
   * - S7
     - Release 1.0's write queue refilled a slot only in the cycle after its
       write, so at line rate it ran one word deep. A cycle without a read
       then wrote one word, and the next read met that word's bank, so every
       cycle without a read cost a write and the writes kept pace with the
       reads (0.871 words a cycle with back-to-back 65-byte frames). After a
       200-cycle fetch stall the lead lost 174 words for good, and a second
       stall 2,500 cycles later made 1,426 frames late (run record
       fetch_stall).
     - Serious
     - The queue refills a slot in the cycle in which it writes, and takes a
       word in every cycle in which the skid buffer holds one (Specification,
       section 4.5). The lead grows by 1 - r words a cycle and returns in
       1,356 cycles after a 200-cycle stall. The change was reviewed afresh,
       and the review's four minor findings are answered in the next rows.
       It is built into F6's routed database as a functional ECO. A bank
       write pin held high during reads (the surviving mutant of run record
       eco_mutants) writes a slot's stale word into the row being read. The
       behavioural macro model, like the kit's, returns the row's old word on
       a read during a write, so the read is right and the row is rewritten
       before its next read. The argument holds only for a macro that reads
       before it writes. A real single-port macro whose output is then the
       new data or undefined would send the stale word to the line.
     - bank_stress with a single 200-cycle fetch stall and a pair of stalls
       closer than the recovery time, with their lead figures, the
       assertions refill_every_cycle and oldest_first in every run (run
       records fetch_stall and eco_stage). No test covers the write pin held
       high.
   * - S7a
     - With the refill, the skid buffer never holds two words and frm_ready
       stays high after reset, so the logic that lowers frm_ready is never
       used.
     - Minor
     - Kept: removing it would change the port's registered ready and touch
       about 1,000 flip-flops of a routed design. Both skid entries still load,
       one transfer each in turn. The assertion refill_every_cycle shows in
       every run that no word waits with the queue full.
     - Assertion refill_every_cycle
   * - S7b
     - No input makes the younger word of the queue write before the oldest,
       so the write count's step past a written younger word is unused.
     - Minor
     - Kept for the same reason. The assertion oldest_first checks in every
       run that the oldest word always writes first.
     - Assertion oldest_first
   * - S7c
     - The specification cited row S7 before the row existed.
     - Minor
     - Row S7 added and row S6 updated.
     - This table
   * - S7d
     - Datasheet section 5.5 gave only the earliest readiness of a frame word
       (four cycles after its transfer), so a design that delayed writes
       could not be caught by a bench written from it.
     - Minor
     - Section 5.5 now gives four or five cycles, and 11 or 12 for a frame
       held back by its words.
     - The testbench's start check against the last word, exact to the
       cycle, with the upper figure in the ECO's bench (run record
       fetch_stall)
   * - T1
     - A read of START_DELAY is performed, and core_rst_n falls 10 core
       cycles after cfg_req rose, while the acknowledge level crosses. The
       core reset clears the held read data, and the register port returns
       0, a value that no register held. After a reset of a few cycles the
       core performed a read still pending a second time while the port
       could take the first one's data.
     - Serious
     - The core side of the handshake and the held read data take no reset.
       A core reset only holds off new accesses, so an access performed
       before it is acknowledged once with its own data, and a pending one
       is performed after it (Specification, section 4.8).
     - ``core_reset`` (the sweep of core_reset_read, 0 to 39 cycles after
       the request, on START_DELAY and WINDOW), and the assertion
       read_data_held in every run
   * - T2
     - A tx reset ends with small frames due. The line FIFO starts empty,
       its read side reads the first line word at once, and the second,
       which waits for a pair of frame words, arrives a cycle late, so an
       idle word goes out inside the first frame.
     - Serious
     - After every reset the read side starts only once eight words are
       written (Specification, section 4.7).
     - ``tx_reset`` (tx_reset_restart, 40 restarts in frames of 65 to 127
       bytes)
   * - T3
     - The flow's shift-mode sessions read the shift constraints over the
       functional ones, which hold scan_en at 0, so the scan enable tree to
       the SE pins and clock gate test enables was neither repaired nor
       reported.
     - Moderate
     - Each shift session removes the functional clocks and the test ports'
       case analysis before it reads the shift constraints, and fails when
       no path from scan_en is timed. The final report gives scan_en's hold
       slack, which the routed timing check requires.
     - CI routed-timing step, and its bad case without the scan_en figures
   * - T4
     - One stream of 64-byte frames 84 byte-times apart is fed at the
       intake's rate from the ENABLE rise. Each pick finds the next slot
       empty, the refill loads the head, and the intake's writes take every
       free cycle of the store port, so the next slot is never filled and
       each release waits for a row and column update: one fetch request
       every four core cycles, and 498 of 601 frames late in a capture
       started just in time.
     - Serious
     - The fill of a stream picked with an empty next slot is planned in
       its B cycle ahead of every other stream and read in the first cycle
       of the update, which the intake leaves free (Specification, section
       4.2).
     - ``record_depth`` (stream_rate: 1, 2, 17 and 24 streams fed from
       several starts, and two captures with a fetch latency of 60 cycles)
   * - T5
     - One descriptor of stream 0 is taken before ENABLE, and 1, 2, 4, 8 or
       32 streams are fed at the intake's rate from the ENABLE rise. While
       picks and intake writes run back to back, a stream whose next
       descriptor arrives after its pick gets no store cycle for the fill of
       its next slot, is picked with that slot empty and waits for a row and
       column update: four-cycle intervals after the first pick at which the
       stream's next descriptor is in the store, 52 of 129 with 32 streams.
     - Serious
     - A pick whose stream's queue is empty gives its store cycle to the
       planned fill, the fill that loads an empty head is followed at once by
       the plan of the next slot, and an entry written into an empty queue is
       planned in its write cycle (Specification, section 4.2).
     - ``record_depth`` (stream_rate: every interval case checked from the
       first request whose stream's next descriptor is in the store, and
       2, 4, 8 and STREAMS streams with one descriptor before ENABLE)
   * - T6
     - The bench runs in a four-state simulator. The aligner's check
       counters have no reset, so every read-to-write latency is unknown,
       its three assertions fail on every frame word, and every run exits 1.
     - Minor
     - The check counters are cleared by the core reset. They drive no
       output, so the netlist does not change.
     - Four-state bench (every bench run passes by its exit status), and
       its bad case without the counters' reset
   * - T7
     - One stream, or two to eight fed in turn, has its first descriptor in
       the store before ENABLE, and the source offers from the cycle in which
       ENABLE applies. No write went in a pick cycle, so each write that met
       a pick moved the intake onto the next pick, the stream's queue was
       empty at every pick, and takes and releases settled at one every three
       core cycles: 211 frames late in a capture fed that way.
     - Serious
     - An intake write takes a pick cycle whose winner's queue is empty,
       ahead of the planned fill (Specification, section 4.2).
     - ``record_depth`` (stream_rate: 1 to 8 streams, the source started at
       each offset of 0 to 40 core cycles after cfg_req of the ENABLE write
       in both cfg_clk phases, and 12 captures at those phases)
   * - T8
     - Two to eight streams have their first descriptors in the store before
       ENABLE. The streams picked first get their next descriptors into
       empty queues behind empty heads, and the picks waited for each fill
       and row and column update in turn while a stream whose head was
       valid waited: one interval of 3 to 18 core cycles among the first
       requests, in 2 to 32 of 82 starts.
     - Serious
     - A descriptor written into an empty queue while its stream's next slot
       is empty gets its time in the write cycle, and its head or next slot
       is timed, so the picks wait for it only while it goes first
       (Specification, section 4.3). Two streams still lose two cycles once
       in 4 of 82 starts, where the store port has no free cycle for one
       fill.
     - ``record_depth`` (stream_rate: the same starts with 2 to 8 streams,
       each request within two cycles of the one ahead when its descriptor
       was in the store)
