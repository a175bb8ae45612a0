.. ============================================================================
.. interface.rst    Ports, formats, registers and reset behaviour
.. ============================================================================

=================================
Celestine-TRE Interface Datasheet
=================================

Celestine-TRE replays a recorded capture on one 400GbE line. Software writes a
descriptor for each recorded frame, the engine asks the frame fetch block for
the frame's bytes in release order, and it lays each frame on the line at its
recorded time, rounded to an 8-byte block. This datasheet states what is seen at
the ports and registers, and is sufficient to verify the block from outside.

1 Conventions
=============

Times are given in line byte-times. One byte-time is 20 ps, the time of one
byte at 400 Gb/s, so one line word of 64 bytes lasts 1280 ps, one tx_clk cycle.
A block is 8 bytes (160 ps). Bit 0 of a field is its least significant bit.
A transfer on a valid/ready port takes place on a rising clock edge at which
both valid and ready are 1. Once valid is 1, the sender holds valid and the
data until the transfer. A valid output of the engine never waits for ready.

2 Ports
=======

The block has the following ports. Every output is driven by a register.

.. table:: Ports

   ===================  =====  =======  =========  ==========================================
   Port                 Dir    Width    Clock      Function
   ===================  =====  =======  =========  ==========================================
   core_clk             in     1                   engine clock, 1.35 GHz
   core_rst_n           in     1        async      core domain reset, active low
   tx_clk               in     1                   line clock, 781.25 MHz
   tx_rst_n             in     1        async      tx domain reset, active low
   cfg_clk              in     1                   register port clock, 200 MHz
   cfg_rst_n            in     1        async      cfg domain reset, active low
   desc_valid           in     1        core_clk   descriptor offered
   desc_ready           out    1        core_clk   descriptor taken
   desc_data            in     128      core_clk   descriptor (section 3.1)
   fetch_valid          out    1        core_clk   fetch request offered
   fetch_ready          in     1        core_clk   fetch request taken
   fetch_data           out    64       core_clk   fetch request (section 3.2)
   frm_valid            in     1        core_clk   frame word offered
   frm_ready            out    1        core_clk   frame word taken
   frm_data             in     512      core_clk   frame word (section 3.3)
   line_data            out    512      tx_clk     line word bytes (section 3.4)
   line_ctrl            out    64       tx_clk     control flag of each byte
   cfg_req              in     1        cfg_clk    register request
   cfg_we               in     1        cfg_clk    1 for a write
   cfg_addr             in     16       cfg_clk    byte address
   cfg_wdata            in     32       cfg_clk    write data
   cfg_ack              out    1        cfg_clk    register acknowledge
   cfg_rdata            out    32       cfg_clk    read data, valid while cfg_ack is 1
   scan_clk             in     1                   tester clock, shift mode only
   scan_mode            in     1        static     1 selects scan_clk on all three trees
   scan_en              in     1        scan_clk   1 shifts the scan chains
   scan_in              in     32       scan_clk   scan chain inputs
   scan_out             out    32       scan_clk   scan chain outputs
   ===================  =====  =======  =========  ==========================================

In functional use scan_mode and scan_en are 0. The scan chains are inserted
after synthesis, so in the RTL scan_in is unused and scan_out is 0. In the
netlist, scan_out carries the last flip-flop of each chain in both modes, and
its value has no meaning in functional use.

3 Formats
=========

3.1 Descriptor
--------------

A descriptor describes one recorded frame. Its fields are laid out as follows.

.. table:: Descriptor (desc_data)

   ========  =======  ========  ========================================================
   Bits      Width    Field     Meaning
   ========  =======  ========  ========================================================
   47:0      48       address   address of the frame in the fetch block's memory
   63:48     16       length    frame length in bytes, FCS included
   70:64     7        stream    stream number, 0 to NUM_STREAMS-1
   71        1        first     the gap counts from the capture start (section 5.2)
   87:72     16       gap_frac  fraction of the gap in ns, in units of 2^-16 ns
   127:88    40       gap_ns    integer part of the gap in ns
   ========  =======  ========  ========================================================

The gap is the recorded time from the start of the stream's previous frame to
the start of this frame, in ns with a 16-bit fraction. With the first bit set it
is the time from the capture start instead. A gap of up to 2^40 ns (18.3
minutes) can be described.

A descriptor is rejected when its stream is NUM_STREAMS or more, or its length
is below 64 or above 9216. A rejected descriptor is taken at the port, counted
in DESC_REJECTED and otherwise ignored. Every other descriptor is counted in
DESC_ACCEPTED.

3.2 Fetch request
-----------------

.. table:: Fetch request (fetch_data)

   ========  =======  ========  =============================================
   Bits      Width    Field     Meaning
   ========  =======  ========  =============================================
   47:0      48       address   the descriptor's address
   63:48     16       length    the descriptor's length in bytes
   ========  =======  ========  =============================================

Fetch requests are issued in release order (section 5.3). The frame fetch block
answers each request with ceil(length/64) frame words, and answers requests in
the order it took them.

3.3 Frame word
--------------

Byte i of frame word k carries byte 64k+i of the frame, on frm_data bits
8i+7:8i. Bytes past the frame's length are ignored. The words of consecutive
frames follow each other with no gap words. The fetch block never sends a word
that no request has asked for.

The engine takes a frame word in every cycle in which frm_valid is high once
its reset has ended, so frm_ready stays high. The words that the engine holds
ahead of the line (its lead) fall while the fetch block stalls and grow again
by 1 - r words a core cycle while it sends a word every cycle, where r is the
rate at which the line takes words. At line rate with back-to-back 65-byte
frames (r = 0.8715), a stall of T core cycles is therefore regained after
6.78 x T cycles, 1,356 cycles for a stall of 200. A second stall before that
can make frames late.

3.4 Line word
-------------

Byte i of a line word is on line_data bits 8i+7:8i and is sent on the line
before byte i+1. line_ctrl[i] is 1 when byte i is a control character. The line
carries the following characters.

.. table:: Line characters

   ===========  ==========  ==========  ==============================
   Character    line_ctrl   Value       Use
   ===========  ==========  ==========  ==============================
   idle         1           0x07        between frames
   start        1           0xFB        first byte of a frame's block
   preamble     0           0x55        bytes 1 to 6 of the start block
   SFD          0           0xD5        byte 7 of the start block
   data         0           any         frame bytes
   terminate    1           0xFD        first byte after the frame
   ===========  ==========  ==========  ==============================

A frame that starts at line byte S occupies the following bytes:

- S: start; S+1 to S+6: preamble; S+7: SFD. S is a multiple of 8.
- S+8 to S+7+length: the frame's bytes in order.
- S+8+length: terminate. Every byte from there to the next start is idle or
  terminate, and exactly one terminate follows each frame.

A line word holds at most one start and at most one terminate. A line word with
no frame byte, start or terminate holds 64 idles.

4 Line time
===========

The engine writes one line word into its line FIFO for every word that leaves
on the line port, and writes idle words when no frame is due, so the line FIFO
stays full. The line time is 64 times the number of words written since the
core reset ended, in byte-times, with 48 bits; LINE_TIME can preset it. Line
byte b is the byte at offset b mod 64 of the word written at line time
64 floor(b/64). Once the first word after a reset has left, the line port takes
a word from the FIFO in every tx_clk cycle, so the distance between two bytes
on the line port in byte-times equals the distance between their line times.

The line time counts a word when it is launched into the aligner's pipeline,
at most four words ahead of the FIFO write. A tx reset takes back the words
still in the pipeline, so the line time steps back by at most 256 byte-times
when the reset takes effect, and then stops until the reset ends
(section 7.2).

4.1 Stopped tx_clk
------------------

tx_clk may stop in mid-traffic while tx_rst_n stays high and core_clk runs.
The line port then holds its last word. The line FIFO fills, and the engine
writes no line word while the FIFO has no free entry, so the line time stops
with the line. Descriptors are still taken, and frames whose time lies within
WINDOW of the stopped line time are released and fetched as far as the frame
buffer has room. When tx_clk runs again, the line continues with the next word
in the FIFO. No line word is lost, repeated or changed, and every frame leaves
whole and in release order.

Planned blocks are compared with the line time, which does not advance during
the stop, so a stop makes no frame late. Frames leave the port later by the
length of the stop, but their positions on the line in byte-times are those
they would have had without it. FRAMES_LATE counts only the frames that are
late by the rule of section 5.5.

5 Release timing
================

5.1 Stream times
----------------

Each stream has a release time T in byte-times, with 48 integer bits and a
16-bit fraction. A descriptor's gap is converted to byte-times exactly
(gap x 50). For each accepted descriptor of a stream, in the order taken:

- with first = 1: T = T0 + gap, where T0 is the capture start (section 5.2);
- otherwise: T = T_prev + gap, where T_prev is the time of the stream's
  previous descriptor, or 0 for the first descriptor after a core reset.

Times wrap modulo 2^48 byte-times (93.8 minutes).

5.2 Capture start
-----------------

When ENABLE goes from 0 to 1, the engine sets T0 to the line time plus
START_DELAY. T0 is 0 after a core reset. START_DELAY gives the fetch block time
for the first frames. Descriptors taken while ENABLE is 0 wait in the
descriptor store, and a first descriptor among them counts from the T0 set
when ENABLE next rises. A first descriptor counts from the T0 in force when it
enters the scheduler, so one still in the store when ENABLE falls counts from
the next rise.

5.3 Release order
-----------------

While ENABLE is 1, the engine releases frames one at a time. A stream takes
part when it has a descriptor waiting and its next time T satisfies
T - line time < WINDOW, as a signed 48-bit difference of the integer parts.
Of the streams taking part, the one with the earliest T is released first.
Times are compared on the low 32 integer bits, modulo 2^32; two streams with
equal bits go in stream number order, lowest first. A stream's frames are
released in the order of its descriptors.

A released frame gets a fetch request and a record with its planned block.
The fetch request is issued only when the frame buffer has room for all of the
frame's words (512 words in all) and fewer than 131 released frames wait to
start. While ENABLE is 0 no frame is released, descriptors are still taken,
and frames already released go to the line. A frame picked before ENABLE
falls still gets its fetch request.

A stream time that falls 2^30 byte-times (21.5 ms) or more behind the line
time, whether the stream has a descriptor waiting or not, is set to the line
time, and STREAMS_STALE counts it. This keeps every compared time within 2^31
of the others. Software must therefore send each descriptor no later than
21.5 ms after the stream's previous time, or mark it first.

5.4 Planned start
-----------------

A frame's planned block is P = floor((T_int + 4) / 8), where T_int is the
integer part of T. The planned start is line byte 8P, the block boundary
nearest to T, with halves rounded up, so an on-time start lies within 4
byte-times (80 ps) of T. Planned blocks are kept modulo 2^32.

5.5 Actual start and the deficit idle count
-------------------------------------------

Frames go to the line in release order. The engine keeps the end E of the last
frame (the line byte of its terminate) and a deficit idle count D, between 0
and 7, both cleared by a reset of either domain. A frame starts at the first
block boundary S that satisfies all of these:

- S >= 8P;
- S - E >= 5 + D, so the gap from the terminate is at least 12 bytes on
  average and never below 5;
- all of the frame's words are in the frame buffer when the line word holding
  S is decided, seven core cycles before it is written into the line FIFO.

A frame word taken at frm_* counts for a decision four or five core cycles
after its transfer, five when a read of the frame buffer holds its bank in the
cycle in which it would be written. A frame held back by its words therefore
starts in the first line word decided once its last word counts. That line
word is written no earlier than 11 core cycles after the transfer of the last
word, and no later than 12 when a FIFO credit is in hand.

After each start, D becomes max(0, D + 12 - (S - E)). A frame that starts after
8P is counted in FRAMES_LATE; every frame that starts is counted in
FRAMES_STARTED, including a frame that a tx reset later drops. A late start does not move the planned blocks of later frames,
so later gaps absorb the slip and starts never drift.

Example: 64-byte frames recorded every 84 byte-times from 0 are planned at
0, 88, 168, 256 and 336. Each occupies 72 bytes with its start block, and
they start on time with D = 0, 0, 4, 0 and 4 after each start.

6 Registers
===========

Registers are 32 bits wide at word-aligned byte addresses; cfg_addr bits 1:0
are ignored. A read of an address not listed returns 0, and a write to it, or
to a read-only register, has no effect. Bits that the map does not list read
as 0, so WINDOW reads 0x3FFF_FFFF after a write of all ones. Counters are 32 bits, wrap, and are
cleared by a core reset only.

.. table:: Register map

   ========  ================  ======  ============  ================================================
   Address   Name              Access  Reset         Function
   ========  ================  ======  ============  ================================================
   0x0000    CONTROL           RW      0x0000_0000   bit 0 ENABLE
   0x0004    STATUS            RO      0x0000_0002   bit 0 ENABLE as applied, bit 1 IDLE (no
                                                     descriptor held, no frame released and not
                                                     yet started)
   0x0008    STREAMS           RO      NUM_STREAMS   number of streams
   0x000C    WINDOW            RW      0x0000_4000   bits 29:0, lookahead window in byte-times
   0x0010    START_DELAY       RW      0x0001_0000   bits 31:0, capture start delay in byte-times
   0x0014    LINE_TIME_LOW     RW      0x0000_0000   bits 31:0 of the line time
   0x0018    LINE_TIME_HIGH    RW      0x0000_0000   bits 15:0 hold line time bits 47:32
   0x0020    DESC_ACCEPTED     RO      0             descriptors accepted
   0x0024    DESC_REJECTED     RO      0             descriptors rejected
   0x0028    FRAMES_RELEASED   RO      0             fetch requests issued
   0x002C    FRAMES_STARTED    RO      0             frames started on the line
   0x0030    FRAMES_LATE       RO      0             frames started after their planned block
   0x0034    FRAMES_DROPPED    RO      0             frames cut by a tx reset
   0x0038    STREAMS_STALE     RO      0             stream times moved to the line time
   0x003C    STORE_FREE        RO      256           free entries of the descriptor store
   ========  ================  ======  ============  ================================================

A descriptor is held from its transfer at desc_* until it has been written to
the descriptor store or rejected, so STATUS.IDLE reads 0 while the port is
taking descriptors, rejected ones included.

A read of LINE_TIME_LOW returns the current low half and captures the high
half, which the next read of LINE_TIME_HIGH returns. A write of LINE_TIME_LOW
is held, and a write of LINE_TIME_HIGH loads the whole line time from both.
Bits 5:0 of a loaded line time must be 0.
A loaded line time applies to frames already released too: their planned
blocks are compared with the new time, so they may start late or wait. Load
the line time while ENABLE is 0 and STATUS.IDLE is 1.

6.1 Register handshake
----------------------

An access is a four-phase handshake on cfg_clk. The host raises cfg_req with
cfg_we, cfg_addr and cfg_wdata, and holds them until cfg_ack is 1. The engine
performs the access once and raises cfg_ack, with cfg_rdata valid for a read.
The host then lowers cfg_req, and the engine lowers cfg_ack one or more cycles
later. A new request is taken only after cfg_ack has fallen. An access takes
about six cfg_clk cycles and six core_clk cycles.

7 Resets
========

Each domain has its own reset pin. A reset asserts asynchronously at the pin
and acts on the domain's logic from the third rising edge of its clock after
the pin falls. Release takes four rising edges after the pin rises; the logic
runs normally from the fifth. A reset pin is held low for at least three
rising edges of every clock whose domain it resets (core_clk and tx_clk for
core_rst_n and tx_rst_n, cfg_clk for cfg_rst_n). No port accepts a transfer
while the logic behind it is in reset: desc_ready, frm_ready and fetch_valid
are 0 while the core domain is in reset, and cfg_ack is 0 while the cfg
domain is in reset.

At power-up all three resets must be asserted together, with all clocks
running, and held until every domain's reset has acted (three edges of
cfg_clk, the slowest clock). Released earlier, the core domain could read the
register port's request level before the cfg domain has cleared it, and
perform an access with unknown address and data.

7.1 Core reset
--------------

A core reset clears every descriptor, stream time, released frame, buffer word,
register and counter, and restarts the line time at 0. The line port carries
idle words from the third tx_clk edge after core_rst_n falls until line words
arrive again after release. A frame in progress on the line is cut without a
terminate.

The frame fetch block must be reset with core_rst_n, so that it owes no frame
word after the reset. An access pending when a core reset asserts completes. A
read returns the register's value from before the reset or from after it, and a
write takes effect before the reset, after it, or both.

7.2 tx reset
------------

The line port carries idle words from the third tx_clk edge after tx_rst_n
falls until line words arrive after release. In the core domain the tx reset
empties the line FIFO and the aligner. The engine decides each line word seven
core cycles before it writes the word into the line FIFO, and the reset acts
on what has been decided. The frame in progress, whose start has been decided
but not its terminate, is dropped with its remaining frame words and counted
in FRAMES_DROPPED, and it has been counted in FRAMES_STARTED when its start
was decided. A frame whose terminate had been decided is not dropped, even
where some of its line words are lost. No line word is written during the
reset, so the line time stops (section 4). After the reset the line carries
idles, then the frames whose start had not been decided, whole and in order,
at their planned blocks or late. Words that were in the line FIFO are lost.
Descriptors and releases continue during a tx reset.

7.3 cfg reset
-------------

A cfg reset lowers cfg_ack and abandons an access in progress, which may or
may not take effect. The registers are in the core domain and keep their
values. A request raised after the reset ends is performed normally.

8 Shared resources and order
============================

Where requests can meet on one resource, the outcome is as follows.

.. table:: Outcomes where requests meet

   =================================  =========================================================
   Case                               Outcome
   =================================  =========================================================
   descriptor store full              desc_ready is 0 until an entry frees; nothing is lost.
                                      The store holds 256 descriptors and the intake 4 more.
                                      While ENABLE is 1, each stream holds up to two more in
                                      the scheduler; while ENABLE is 0, descriptors stay in
                                      the store, because T0 is not known before ENABLE rises.
   frame buffer full                  the next release waits until the buffer has room for its
                                      whole frame; releases stay in order
   131 frames released, not started   the next release waits
   stream queue empty                 the stream takes no part; its next descriptor's time
                                      counts from its previous time
   equal times                        lower stream number released first
   frame words late                   the frame starts late (section 5.5) and is counted; it
                                      is never cut
   fetch_ready held 0                 releases wait; later frames may start late
   descriptors of one stream          released in the order taken
   register access during a reset     section 7
   LINE_TIME write while running      section 6
   =================================  =========================================================

9 Throughput
============

The engine releases one frame every two core_clk cycles when streams are due
and neither the buffer nor the fetch port holds it back; one stream alone
sustains that rate. The intake takes one descriptor every two core_clk cycles
while the store has room. The line carries one word per tx_clk cycle, so
64-byte frames recorded at the minimum gap of 84 byte-times leave at 400 Gb/s.
With 131 released frames in flight, a fetch latency of up to 200 ns is covered
at line rate with 64-byte frames; larger frames are limited by the 512-word
buffer, 655 ns of line time.
