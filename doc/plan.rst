.. ============================================================================
.. plan.rst : specification and implementation plan of cwr
.. ============================================================================

==================================
Crummock-CWR specification
==================================

1 Design
========

Crummock-CWR is the downstream full-duplex codeword router of the remote
MAC-PHY node's CMTS chip. It serves the node's four DOCSIS 4.0 FDX service
groups across six downstream OFDM channels, three of them in the FDX band.
MAC frames arrive from the QoS scheduler on four 32-bit AXI4-Stream ports, one
per service group. Shared logic at the top parses them, looks up the resource
block assignment of each service group and allocates a 4x6 crossbar against
per-symbol channel capacity. Six copies of one packer partition, one per
channel, pack the frames into codewords with a next-codeword pointer (NCP) and
its CRC-24, and stream 64-bit codeword words to the LDPC encoders.

The design is built on ASAP7 as one top level, ``cwr``, holding the shared
logic and six instances of the hardened partition ``cwr_packer``
(``u_packer0`` to ``u_packer5``, channel 0 to 5). Ports, registers and all
behaviour seen at the ports are specified in the Crummock-CWR interface
specification. This document gives the data flow, the pipeline, clocks and
resets, the floorplan, power and scan plans, and the derivation of the main
sizes.

The targets are listed below.

============================== ==============================================
Item                           Target
============================== ==============================================
Core clock ``clk``             1.024 GHz (976.5625 ps) at SS, 0.63 V, 100 C
                               with OCV; hold also at FF
Uncertainty                    setup 30 ps, hold 8 ps
Register clock ``cfg_clk``     100 MHz, asynchronous, uncertainty 300 ps
Input delay                    390 ps scheduler ports, 500 ps ``sym_strobe``,
                               350 ps ``cwC_ready``, 5 ns register port
Output delay                   390 ps ``tready``, 350 ps codeword ports,
                               5 ns register port
Modes                          ``func``; ``shift`` at 100 MHz, chains of at
                               most 250 flip-flops
Partition                      rectangle at 53% starting utilization, M1 to M6
Top                            L shape, M1 to M7, channels at most 12 um,
                               M8 and M9 power
Clock tree                     skew 100 ps, insertion delay 600 ps through
                               the hierarchy
Threshold voltage              SLVT at most 35% of cells
Static IR drop                 2% per rail, 0.5% partition and 1.5% top,
                               3.5 mW per SRAM
Throughput                     4.0 beats per cycle over the four ports
Latency                        at most 13 cycles from acceptance to codeword
                               buffer write, without contention
============================== ==============================================

2 Data flow
===========

A frame enters at a scheduler port, is parsed, is allocated one channel by the
crossbar allocator, crosses to that channel's partition and is packed into the
codeword stream of its service group there. The units are listed below in
data-flow order.

====================== ========= ==============================================
Unit                   Level     Function
====================== ========= ==============================================
``cwr_ingress`` x4     top       port register, frame parser, length checks,
                                 4-entry lookahead buffer
``cwr_rba``            top       resource block assignment, active and shadow
                                 banks, copy at the strobe
``cwr_alloc``          top       eligibility, charges, 24 capacity counters,
                                 4x6 separable round-robin allocator, symbol
                                 markers
``cwr_xbar``           top       six 4:1 beat multiplexers held per frame,
                                 launch registers, credit counters
``cwr_cfg_port``       top       register port, 4-phase handshake into the core
``cwr_regs``           top       register file, status counters, table link
``cwr_link_merge`` x6  top       one channel's stage of the table read-data
                                 merge, placed beneath its partition
``cwr_reset_sync``     top       reset synchronizers, stretch and pipeline
``cwr_packer_ingress`` partition input register, ingress FIFO, credit return
``cwr_packer_table``   partition capacity table SRAM, lookup and table link
``cwr_packer_align``   partition byte alignment into 64-bit words per group
``cwr_packer_cw``      partition codeword builder per group, closes, NCP
                                 fields
``cwr_packer_buf``     partition four codeword buffer SRAMs, even-cycle
                                 writes, odd-cycle reads
``cwr_packer_egress``  partition staging and realignment per group, group
                                 interleaving, NCP word and CRC-24, codeword
                                 port
====================== ========= ==============================================

Every memory is the kit's ``fakeram_256x64`` behind ``cwr_sram_256x64``. Each
partition holds five, four codeword buffers and one capacity table, so 30 are
placed. The kit gives the SRAM one timing view, ``fakeram_256x64.lib`` at TT,
0.7 V and 25 C, which every corner reads. The partition's constraints and the
flat timing therefore derate the SRAM's cell delays by 10% (0.90 early, 1.10
late), twice the 5% of the other cells. Every figure that rests on that view
is an estimate and is marked so, which applies to the timing of the partition
and of both levels flat. No path between a partition's ports passes through an
SRAM, but the partition's timing views are abstract models, so the top's
timing, which reads them, and the views' SS and FF figures are estimates
too.

3 Pipeline and latency
======================

The latency from a beat's acceptance at a scheduler port to its codeword
buffer write must be at most 13 cycles without contention. The stages below
are counted from the acceptance cycle.

====== ==================================================================
Cycle  Stage
====== ==================================================================
0      scheduler port register (beat accepted)
1      parse, lookahead buffer, charge of the next frame on each channel
2      request from the registered header and charges, RBA and capacity
       compare
3      allocation, grant registered
4      crossbar multiplexer and launch register
5      partition input register (the channel wire has a whole cycle)
6      ingress FIFO output, bypass when empty
7      byte alignment
8      word assembly
9-10   wait for the write phase, SRAM write
====== ==================================================================

This leaves one cycle in hand for the worst beat (section 3.4). A frame's table lookup is issued when its
first beat enters the FIFO, so no frame start waits for the table. A partial
last word is held in a register and written when it fills, or in a write cycle
that no complete word of its group needs, which is at most two cycles later. A
codeword close writes nothing (section 3.1). The bench can't see a buffer
write, so the project's latency script measures this figure in a simulation
with probes.

Back-to-back frames of one port pass with no idle cycle. The allocator grants
a port's next frame from the lookahead buffer while the current frame streams,
on the same channel where that is allowed, so that the channel passes from one
frame to the next. No frame start, codeword close or table access stalls a
partition's input, so the ingress FIFO covers only the credit round trip and
the encoder's withheld ready. The round trip is at most 8 cycles, and every
depth from 16 to 32 gives the same throughput. ``INGRESS_DEPTH`` is 16. The
plan first took 24, the middle of the accepted range, but the byte-stream
buffer of section 3.1 grew the partition past its planned 20,000 cells, and
16 is the depth that comes nearest that size (section 6.1).

The channel enables of ``CHANNEL_ENABLE`` gate the allocation in cycle 3, on
the registered requests of cycle 2, so that a write applies from the first
grant after the edge that writes it. On the routed top of the spare-cell base,
the worst path from a request register had 82.9 ps of setup slack at SS,
against 51.3 ps from the crossbar's state registers through ``channel_open``
and 25.1 to 30.5 ps for the worst paths of the level, so an OR gate behind
each request register's inverted output costs no slack that binds. Gating the
request of cycle 2 instead would put the gate on the capacity compare, the
level's worst path at synthesis, and would let a grant use a value one cycle
old.

3.1 Codeword buffer layout
--------------------------

Each service group's buffer holds that group's payload as one byte stream, in
the order the bytes arrive, with no gap at a codeword end. A position in the
stream is a 12-bit byte pointer, whose bits 11:3 count words (bit 11 tells a
full buffer from an empty one) and bits 2:0 give the byte lane. Payload byte
*b* of the stream is in lane ``b mod 8`` of buffer word ``(b div 8) mod 256``.
A codeword that starts in lane *o* therefore shares its first word with the
end of the group's previous codeword when *o* is not zero.

A beat carries one to four bytes. They are placed at the group's write
position, and the bytes past lane 7 start the next word. A beat thus completes
at most one word, which goes to the group's write queue. The word that holds
the write position stays in the group's partial register and is written when
it fills, or in a write cycle in which the group's queue is empty. Neither a
codeword close nor a symbol marker writes a word or moves the write position.
At one beat per cycle a group completes at most one word in two cycles, which
is exactly its share of the write cycles, so a close never takes a write cycle
that a beat needs.

The buffer reports a committed pointer for each group. It is eight times the
count of complete words written, plus the byte count of the partial word that
was latched when the partial word was last written. Bytes that reach the
partial register after that write don't count until the word is written again.
Every byte below the committed pointer is in the SRAM.

Pointers wrap, so every comparison between two of them is made on their 12-bit
distance. No two pointers of a group are more than 2,048 bytes apart, since
the buffer holds 256 words.

A codeword's descriptor holds its payload length *P* and the fields of its
NCP word (section 3.3). The group's read-out takes codewords in the order
they were closed, so each one starts where the previous one ended, and no
pointer is stored. Section 3.6 sizes the descriptor queues.

3.2 Read-out and realignment
----------------------------

The egress keeps four pointers and three 64-bit staging registers for each
group. The staging registers hold three consecutive buffer words, word *w* in
register ``w mod 3``, and a slot counter follows each pointer's word so that
no division is needed.

=============== =============================================================
Pointer         Meaning
=============== =============================================================
send (*X*)      next payload byte to send
end (*E*)       end of the codeword being sent, *X* plus what is left of *P*
staged (*H*)    every byte below it is in a staging register
committed (*C*) from the buffer, section 3.1
=============== =============================================================

In each read cycle a group reads buffer word ``H div 8`` into its staging
register when *C* is above *H* and the word is at most two past word
``X div 8``. The rule uses *X* as it stands at the start of the read cycle,
before that cycle's choice of words, so that a word is never overwritten while
a word chosen in the same cycle still needs it. *H* then becomes the lesser of
*C* and the word's end. A word
that was read while partial is read again once *C* has grown past its bytes,
and its bytes already staged don't change, since a partial word only gains
bytes.

A data word at *X* carries payload bytes *X* to ``min(X + 8, E) - 1``. With
``q = X div 8`` and ``o = X mod 8``, it is the pair of staged words ``q + 1``
and ``q`` shifted down by *o* bytes, with the bytes past *E* set to zero. A
data word may be sent once *H* covers its last byte, where *H* counts the word
read in the same read cycle. Every data word of a codeword has the same *o*, so
one byte shifter serves each of the two words that the egress forms per read
cycle. Two data words of a codeword can need three buffer words (an 11-byte
codeword from lane 7 spans words *q* to *q* + 2), which is why three staging
registers are kept.

The egress still sends two words in each read cycle, from one group or one
each from two groups, chosen by the order of the interface specification,
section 6.1. A group may send two words in one read cycle in three
combinations:

1. its NCP word and first data word, when that word is not the codeword's
   last, so that the codeword's descriptor stays at the head of its queue
   until the NCP fields are taken in the following cycle;
2. two data words, the second being the codeword's last;
3. its last data word and the NCP word of its next closed codeword, when that
   codeword has the same symbol.

A group reads at most one buffer word per read cycle, and a word that two
codewords share is read once for both. Buffer words below ``X div 8`` are
free, so a shared word is freed only when its second codeword has passed it.

The staging registers are written at the end of the write cycle in which the
read data arrives, and the two words chosen in a read cycle are formed from
them one read cycle later. A one-word codeword sends its NCP word alone, or
behind the previous codeword's last word by combination 3, so frames of 5 to
8 bytes each closing a codeword still send two words per read cycle. This adds one cycle to the egress pipeline against
the earlier layout, and the egress word queue holds six words, two in
formation, two waiting and two at the port.

3.3 NCP word
------------

The NCP word is formed at read-out from the descriptor, as before. Its
``start`` field counts from the codeword's first payload byte, which the egress
moves to lane 0 of the codeword's first data word, so it does not depend on
where the codeword starts in the buffer. The CRC-24 covers NCP bits 39:0 and
is unchanged. Nothing seen at the codeword port changes: the words, their
order rules, the NCP fields and the CRC are those of the interface
specification, sections 5 and 6.

3.4 Latency and rate
--------------------

The stages of section 3 are unchanged. A beat that completes a word and
leaves bytes in the next one can wait for the completed word's write before
its partial word is written, so its last byte reaches the buffer up to two
write cycles after word assembly, at cycle 12. The latency script measures
12 cycles on the RTL at every ingress depth, which leaves one cycle in hand. Per
group, the input brings at most four bytes a cycle, which is half a word, and
the buffer gives half a word a cycle to the writes and half to the reads. A
stream of full beats therefore uses every write and every read cycle of its
buffer, and each word is written once and read once, apart from a word read
again after a partial write. The port sends one word a cycle, and a codeword of
*P* bytes needs ``1 + ceil(P/8)`` words against the ``ceil(P/4)`` cycles of its
beats, which is never more from *P* = 5 up.

The fetch offset of the interface specification, section 6.3, takes one more
egress cycle (9). With the egress wait derived again for section 3.7 its
total is 2,477 cycles, rounded up to 2,600.

3.5 Case: 12-byte frames each closing a codeword
------------------------------------------------

One group streams 12-byte frames on one channel, each with another profile
than the one before, so each frame is one shortened codeword of 12 bytes. The
table below gives the beats at word assembly (cycle 0 is frame 0's first
beat) and the buffer writes.

======= =========== ============== ================= ===========================
Cycle   Beat        Stream bytes   Word, lanes       Result
======= =========== ============== ================= ===========================
0       frame 0, 1  0 to 3         0, 0 to 3         partial
1       frame 0, 2  4 to 7         0, 4 to 7         word 0 queued
2       frame 0, 3  8 to 11        1, 0 to 3         partial
3       frame 1, 1  12 to 15       1, 4 to 7         codeword 0 closed, word 1
                                                     queued
4       frame 1, 2  16 to 19       2, 0 to 3         partial
5       frame 1, 3  20 to 23       2, 4 to 7         word 2 queued
6       frame 2, 1  24 to 27       3, 0 to 3         codeword 1 closed, partial
======= =========== ============== ================= ===========================

One word is queued every second cycle and written in the next write cycle, so
the writes keep pace with one beat per cycle. In the earlier layout each
codeword began a new word, so every frame needed two writes (bytes 0 to 7, and
8 to 11 alone) in one and a half write cycles, and the channel took 0.75 beats
per cycle.

The read-out repeats every three read cycles, for two codewords:

=========== ============ ==================================================
Read cycle  Word read    Words sent
=========== ============ ==================================================
*n*         0            NCP of codeword 0, its data word 0 (bytes 0 to 7)
*n* + 1     1            codeword 0 data word 1 (bytes 8 to 11, end), NCP of
                         codeword 1
*n* + 2     2            codeword 1 data word 0 (bytes 12 to 19, from words
                         1 and 2), data word 1 (bytes 20 to 23, end)
*n* + 3     3            NCP of codeword 2, its data word 0
=========== ============ ==================================================

Six words leave in three read cycles, six cycles, against six beats, so the
port, the reads and the writes all run at one beat per cycle.

3.6 Closed codeword queues
--------------------------

A codeword leaves only once it is closed, since its NCP word goes first and
holds its length and frame start. When one group takes the whole input of
a channel, its buffer gives the reads half a word a cycle, which is the
input's rate, so once a codeword of *P* bytes has closed, the group's
read-out trails its writes by the time that codeword takes to read, and
keeps that lag while the input runs. Every codeword that closes in the lag
waits as a descriptor. A close comes at most every second cycle, since a
frame has at least two beats and a codeword of 64 bytes or more takes 16.
Behind a codeword of 1,784 bytes, read at one word a read cycle in 446
cycles, up to 223 descriptors wait, one for each following frame of 5 to 8
bytes that closes a codeword.

A descriptor holds 33 bits: length (11), frame start (11), profile (4),
transmission group (2), symbol (4) and the shortened flag. Each group has
a queue of ``DESCRIPTOR_DEPTH`` (4) descriptors, whose first two entries feed
the egress. The four queues share a store of ``SPILL_DEPTH`` (448) slots of
18 bits with a head register, one clock gate a slot, written one close a
cycle. The slots are kept in two banks, even and odd, so that both slots of
an entry are written and read in the same cycle. A close goes to the store
while its group's queue is full or while the group has entries in the
store, both as they stand at the start of the cycle, so each group keeps
its order. The store's head moves into its group's queue when that has
room, one entry a cycle, and the store is a single queue in the order of
the closes.

An entry takes one slot or two. One slot holds a format bit, the group
tag, profile, transmission group, a 5-bit length and a 4-bit frame start
(15 for none), and takes the symbol of the entry stored before it. It
serves a shortened codeword below 32 bytes whose frame start is below 15
or none and whose symbol equals that of the previous entry in the store.
Any other entry takes two slots, which hold the format bit and the whole
35-bit descriptor with its tag. The store is full when fewer than two
slots are free.

Each waiting codeword holds its NCP word and at least one data word, so
one-word codewords fill the store fastest, at a slot for two port words.
A codeword of 32 bytes or more needs at least five port words for its two
slots, and one that starts a frame past its 15th byte follows a full
codeword of at least 64 bytes. The worst case is four groups that each
close a codeword of 1,784 bytes at a marker and then send frames of 5 to 8
bytes, each closing a codeword of one data word. Such codewords need two
port words for two beats, so they keep the port exactly full, and the 896
words of the long codewords become a backlog that never drains while the
short frames go on. About 450 short codewords close behind them. A probe of
the bench measured a peak of 430 slots in use with four groups and 323
with three, at ingress depths 16 and 32, against 448 slots and 16 queue
places. One group alone holds 4 + 447 + 1 = 452 descriptors against the
223 of the lag above.

A symbol marker closes every open codeword at once. When it would send the
closes of two or more groups to the store, it waits, and in each of those
cycles closes the first of them alone, until one is left. While the store
has room, a marker thus costs at most three cycles. A beat waits when its
group must use the store and the store is full, and, as before, when its
group's buffer holds 252 words (``BUFFER_MARGIN`` of 4), which is above the
224 words that an open codeword of 1,784 bytes can span.

The store passes its entries in close order only, so a group whose queue
is full holds back the entries of other groups behind its own. In the
four-group case the groups' closes alternate in the store, and the probe
measured one beat per cycle with queues of four.

The store takes 8,064 flip-flops and 448 clock gates, and the queues 528
flip-flops. Synthesis counts 34,858 cells for the partition, against the
ceiling of 40,000. The store's flip-flops are left out of the scan chains
(section 5).

3.7 Order between symbols
-------------------------

The interface specification, section 6.1, sends the oldest symbol first
and exempts one nearly full group of a newer symbol. Rule 1 alone stops
the input when one group takes a channel's input after a marker that
closed long codewords in the other groups. With three codewords of 223
words closed by the marker, they take about 670 cycles to leave at one
word per cycle, while the new group's buffer gains half a word a cycle and
reaches its 252-word stop after about 510 cycles.

The egress keeps two counts of words, NCP words included, of closed
codewords that wait on the channel: all of them, and those of the newest
symbol closed. A close adds its words a cycle after it, which is before
its descriptor can be chosen, and each word chosen is taken off both
counts when its codeword is of the newest symbol, or off the first alone.
A close of a newer symbol restarts the second count. The difference is the
number of older words. A third count holds the cycles since the last symbol
marker left the ingress FIFO, and stops at 2,047.

A group that rule 1 holds and that has 192 words or more in its buffer
(``URGENT_WORDS``) may be chosen while the cycles since the marker plus two
for each older word are at most 1,936 (``OLDER_DEADLINE``). Of two such
groups the one with more words is chosen. It is then ranked first and sends
one word in that read cycle, not two, whenever another group may send under
rule 1, which then sends the second word. The older words so keep at least
one word in every read cycle and leave by the deadline, which is the egress
wait of the fetch offset (interface specification, section 6.3). The choice
is worked out in the read cycle and registered, like the other offers, so it
adds one gate to the selection path.

A new group that sends frames of 9 bytes or more needs at most half a word a
cycle to hold its level, which it gets. At the threshold of 192 words it
still has 60 words before the stop, 120 cycles of input. In the case above
the exemption starts about 380 cycles after the marker with about 300 older
words, 980 against the deadline of 1,936. Frames of 5 to 8 bytes need a word
for each beat, so a single group that sends them behind long codewords of
other groups still stops (interface specification, section 6.2). The bench
checks the fetch offset on every codeword.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

``clk`` and ``cfg_clk`` are asynchronous. The register port crosses into the
core domain by a 4-phase level handshake through ``cwr_sync``. Address, write
flag and data are held stable while the request is up, so they form a
qualified crossing. Every other signal stays in one domain.

4.2 Resets
----------

Each reset is asserted asynchronously at the top and released through its
domain's synchronizer in ``cwr_reset_sync``. Functional flip-flops use a
synchronous reset from that synchronizer, since no ASAP7 scan flip-flop has an
asynchronous reset. Each partition gets the core reset through a pipeline
register at the top and one in the partition, and the top's own logic takes
its reset delayed by the same stages.

A raw reset clears only the two stages of a synchronizer, which are listed
below. The stretch counter, the reset pipeline and the port enables have no
asynchronous clear. They are cleared synchronously while the last stage of
their synchronizer is low. That stage falls at the assertion, and it gates
``sN_axis_tready``, ``cfg_ack``, the partitions' resets and the top's second
pipeline stage, so that these act before the next clock edge, as an
asynchronous clear did.

A fall that reaches the D inputs of several flip-flops through logic can be
taken at one edge by some of them and not by others. This is safe only where
the same reset clears all of them at a later edge. The core reset clears the
reset pipeline, each partition's reset register and the ingress registers
behind ``tready`` by the third edge after the assertion, and the register
reset clears the register port at the edge after ``cfg_sync2`` falls. The core
reset does not clear the register port, so the port's state machine takes its
enable from ``cfg_enable`` alone, one register of ``cfg_clk``, and the last
stages gate only its ``cfg_ack`` output.

============================================= =========== ============= =====================================
Synchronizer                                  Clock       Cleared by    Feeds
============================================= =========== ============= =====================================
``core_sync1``, ``core_sync2``                ``clk``     ``rst_n``     stretch counter, reset pipeline,
                                                                        ``core_enable``, gating of ``tready``
                                                                        and of the partitions' resets
``core_enable_sync1``, ``core_enable_in_cfg`` ``cfg_clk`` ``rst_n``     ``cfg_enable``, gating of ``cfg_ack``
``cfg_sync1``, ``cfg_sync2``                  ``cfg_clk`` ``cfg_rst_n`` register port reset, ``cfg_enable``,
                                                                        gating of ``cfg_ack``
============================================= =========== ============= =====================================

Every core reset is stretched to at least 16 cycles, which covers the reset
pipeline and the credit round trip, and the top and every partition leave
reset on the same edge. No credit is then in flight when the credit counters
restart at ``INGRESS_DEPTH``.

A reset of one domain alone does the following.

============= ==================================================================
Reset         Effect
============= ==================================================================
``rst_n``     The core registers, counters, FIFOs and buffers return to their
              reset state and traffic in flight is lost. The register port
              stays up, holds an access in flight and performs it after the
              core leaves reset. Its state machine sees the reset one
              ``cfg_clk`` edge late through ``cfg_enable``, so an acknowledge
              due at that edge is dropped and the access is made again.
``cfg_rst_n`` The register port returns to idle and an access in flight is
              abandoned. The core and its traffic go on, and the core's side of
              the handshake returns to idle when it sees the request fall.
============= ==================================================================

No port accepts a transfer while the logic behind it is in reset.
``sN_axis_tready`` and ``cfg_ack`` are forced low at the assertion of the raw
reset, because the synchronizer stage that gates their enable flip-flop falls
at once. They are released one cycle after the logic behind them leaves reset.
``cfg_ack`` is low while either domain is in reset.

4.3 Modes
---------

In ``func`` the clocks run at their targets. In ``shift`` both clocks run at
100 MHz from their own ports, ``scan_en`` and ``test_mode`` are held at 1 by
case analysis, and each chain holds flip-flops of one clock domain only, so
no lockup latch is needed. In ``test_mode`` the synchronized resets are taken
from their pins.

5 Scan
======

The flow replaces every functional flip-flop by its scan equivalent after the
floorplan and stitches chains by location after a first global placement.
The slots of each partition's shared descriptor store (section 3.6), 8,064
flip-flops behind 448 clock gates, are the exception. They form a register
file that is written and read only through its ports, so they stay plain,
as the SRAMs stay outside the chains. Its clock gates, head register,
pointers and counts are in the chains, and only the functional tests reach
the entries.
Each chain holds at most 250 flip-flops of one clock domain and never ends on
a synchronizer's first stage. Clock gates are ``ICGx1`` behind
``cwr_clock_gate``, with the test enable on ``scan_en``. Each partition
declares ``PACKER_SCAN_CHAINS`` chains in its RTL and the top has
``TOP_SCAN_CHAINS`` of its own. The first synthesis gave about 5,100
flip-flops in a partition and 5,300 in the top logic, and 24 chains each were
chosen. The fixes of the second review raised the partition to about 6,430
scan flip-flops, so that its 24 chains held 268 each and the floorplan check
failed them; the partition now has 28 chains, the top keeps 24 of at most
221, and the top has 192 scan inputs and outputs. The byte-stream buffer of
section 3.1 brought the partition to 6,904 flip-flops, at most 247 a chain,
and the ingress depth of 16 took it to 6,514, at most 233 a chain. With the
store's entries left out, the partition now has 5,538 scan flip-flops and the
top 5,285 (run record 26). Section 6.5 gives the chain lengths with the spare
flip-flops.

6 Floorplan
===========

6.1 Partition
-------------

``cwr_packer`` is a rectangle sized from its synthesized netlist, so that the
cells start at 53% utilization. Utilization is the area of the standard cells
after the scan swap, with one site of padding on each side of every padded
cell and five ``BUFx2_ASAP7_75t_R`` hold buffers on every SRAM input, over the
core area less the SRAMs and the parts of their 2 um halos that lie inside the
core. The core margin is 1.08 um on each side, and the outline lies on the 2.304 um origin grid of section 6.3.
The floorplan script derives the outline from every new netlist by the rules
below, and the floorplan check holds the result to them. The figures are
those of the current synthesis, at an ``INGRESS_DEPTH`` of 16, from the
floorplan log of the partition.

The five SRAMs stand in one row along the north edge of the core. The SRAM has
its pins on its west edge, on M4. From west to east the row holds the capacity
table in R0 and the four codeword buffers in MY, R0, MY and R0, so that each
mirrored pair of buffers faces one shared pin channel and the table faces a
channel of its own against the west edge of the core. The backs of
neighbouring SRAMs are at least two halos apart, since each origin is rounded
up to a site, and the last SRAM keeps at least one halo from the east edge. No SRAM stands on a pin edge.

A pin channel must hold the hold buffers of two SRAMs at half density, and it
is at least 8 um wide. The buffers of two SRAMs take 2 x 75 x 5 x 0.0729 =
54.7 um2, which over half the SRAM's height of 42 um and with two halos needs
6.60 um, so the 8 um floor holds and the channel is 8.046 um in whole sites.
The width of the partition follows from the row, as derived below.

========================================= ==========
Term                                      Width (um)
========================================= ==========
Three pin channels of 8.046 um                24.138
Five SRAMs of 16.72 um                        83.600
Five halos of 2 um                            10.000
Core width                                   117.738
Two core margins of 1.08 um                    2.160
Die width needed                             119.898
Die width, rounded up to 53 grid units       122.112
========================================= ==========

The height follows from the area, as derived below.

========================================= ==========
Term                                      Area (um2)
========================================= ==========
Standard cells after the scan swap           6,702.7
Padding, two 0.054 x 0.27 um sites a cell      507.6
Hold buffers, 375 SRAM inputs x 5             136.7
Spare cells, 12 clusters (section 6.5)          40.2
Cells counted                                7,387.2
Cells at 53%                                13,938.1
Five SRAMs with halos, 20.72 x 44.00 um      4,558.4
Core area needed                            18,496.5
========================================= ==========

The SRAM row stands against the north edge of the core, so the north halos
lie outside the core and are not counted. Over the core width of 119.952 um
the sum needs a core 154.20 um tall, or a die of 156.36 um. The grid heights
on either side are 67 units (154.368 um, 53.9%) and 68 units (156.672 um,
52.9%), and the script takes the one nearer 53%. The floorplan log gives
52.9%. The shared descriptor store of section 3.6 brought the partition from
49 units to 68: its 8,064 plain flip-flops, 448 clock gates and read
multiplexers. The first store, of 240 entries of 35 bits with queues of
eight, took 69 units, and a store of 448 slots of 19 bits with queues of
eight would have taken 71.

The ingress depth is the partition's sizing parameter. The table below gives
the synthesis at the two depths against the outline frozen at the first RTL
freeze (53 x 46 units), which the byte-stream buffer of section 3.1 had
filled to 62.9%, and the current netlist with the shared descriptor store
of 448 slots.
At a depth of 16 the partition came nearest its planned 20,000 cells, and it
is sized at that depth. The spare cells are not in the first three columns.

========================================= ============= ============= ============= =============
Term                                      First freeze  Depth 24      Depth 16      Store
========================================= ============= ============= ============= =============
Cells after synthesis, SRAMs included     17,948        22,302        21,778        34,976
Flip-flops                                6,421         6,904         6,514         13,180
Scan flip-flops                           6,421         6,904         6,514         5,116
Clock gates                                             102           90            490
Cells counted, padding and hold buffers   4,114.0 um2   4,821.6 um2   4,632.4 um2   7,387.2 um2
Outline (grid units)                      53 x 46       53 x 46       53 x 49       53 x 68
Starting utilization, whole halos         53.6%         62.9%         54.4%
Starting utilization, halos in the core                               53.1%         52.9%
========================================= ============= ============= ============= =============

The outline and the SRAM places are listed below.

========================================= ============================================
Item                                      Place
========================================= ============================================
Die                                       122.112 x 156.672 um, 53 x 68 grid units
Core                                      x 1.080 to 121.014 um, y 1.080 to 155.520 um
SRAM row                                  y 113.520 to 155.520 um
``u_table.u_table_ram.u_ram``             R0 at x 9.126 um, pins west
``u_buf.g_group[0].u_buffer_ram.u_ram``   MY at x 29.862 um, pins east
``u_buf.g_group[1].u_buffer_ram.u_ram``   R0 at x 54.648 um, pins west
``u_buf.g_group[2].u_buffer_ram.u_ram``   MY at x 75.384 um, pins east
``u_buf.g_group[3].u_buffer_ram.u_ram``   R0 at x 100.170 um, pins west
========================================= ============================================

Each SRAM origin is rounded up to a whole site in x and down to 0.048 um in y,
so that its M4 pins lie on tracks. The rounding leaves the table's channel at
8.046 um, each pair's channel at 8.066 um, each back-to-back gap at 4.016 um
and 4.124 um east of the last SRAM. Tap cells stand every 25 um and keep 2 um from the SRAMs.

The pins lie on two edges, as listed below. Every copy stands in R0, so one pin
plan serves all six. The pin placer orders the pins within each range.

====== ===== =================== =============================================
Edge   Layer Range (um)          Pins
====== ===== =================== =============================================
south  M5    x 0 to 61.056       ``xb_*``, ``tbl_*``, ``clk``, ``rst_n``,
                                 ``scan_en``, ``test_mode``, ``scan_in``,
                                 ``scan_out`` (250 pins), on the west half
west   M4    y 0 to 109.520      ``cw_*`` (70 pins), below the SRAM row and
                                 its halo
====== ===== =================== =============================================

The ingress FIFO sits at the south-west, next to the crossbar pins. Its cells
(947 in the current run) are held in an inclusive region over the south-west
quarter of the core, x 1.08 to 61.047 um and y 1.08 to 78.30 um. The rest of
the logic is placed freely below the SRAM row and in the pin channels.

6.2 Top level
-------------

``cwr`` is an L whose notch, at the north-west corner, is exactly a quarter of
the bounding box. Every size is counted in units of the 2.304 um origin grid,
so that every corner and every partition origin lies on the grid. The long arm
runs along the south edge. It holds the top logic at its west end and
``u_packer0`` to ``u_packer3`` in a row above a south channel. The short arm
rises at the east end and holds ``u_packer4`` and ``u_packer5`` above
``u_packer2`` and ``u_packer3``, across a middle channel. Every partition
stands in R0.

The floorplan script first fixes the terms below from the partition's view and
the top's netlist.

================================ ======= ==========================================
Term                             Units   Derivation
================================ ======= ==========================================
Partition                        53 x 68 122.112 x 156.672 um, rounded up
South and middle channels        5       11.52 um, the most whole units within 12 um
Least channel                    2       4.608 um
Partition pitch in the long arm  57      partition, least channel and 2 units, so
                                         that neighbours stand 9.216 um apart
Long arm height                  78      5 + 68 + 5, or 179.712 um
Top logic width                  21      5,017.2 um2 of top cells with padding,
                                         at 60% over the long arm's height,
                                         needs 46.53 um (at least 36.864 um)
================================ ======= ==========================================

The script then searches the added logic width (0 to 24 units), the east margin
(1 to 24) and the north margin (1 to 24). The box is logic + added + 3 x 57 +
53 + east units wide and 78 + 68 + north units tall. The notch height is the
box height less the long arm, and the notch width, the box area over four times
the notch height, must be a whole number of units. The channel between the
notch and ``u_packer4``, logic + added + 114 units less the notch width, must
be 2 to 5 units. The smallest box that passes is taken, and of equal boxes
the one with the widest top logic, since the east margin holds no cells.
The current synthesis gets 3 added units, an east margin of 11 and a north
margin of 6. With the partition at 53 x 49 units the search needed at most
12 units of each, but at 68 or 69 units no box passes within 12. A layout of
the 53 x 49 unit partition with the narrowest logic of its box, 28 units,
crowded the south-west corner of the top logic to 87 to 90% of its area
after repair (run record 22). The 24 units of the current box lie over a
long arm 44 um taller. Global routing of the layout ends with 20 gcell edges
over their adjusted capacity by one track each, all at the south channel's
mouth and all with free tracks, and detailed routing leaves no marker (run
record 27).

================================ ========== ===================================
Item                             Units      Size (um)
================================ ========== ===================================
Bounding box                     259 x 152  596.736 x 350.208
Notch                            133 x 74   306.432 x 170.496
Width                            259        24 logic + 3 x 57 + 53 + 11 east
Height                           152        5 + 68 + 5 + 68 + 6 north
Quarter                          9,842      133 x 74 x 4 = 259 x 152
Area of the L                               156,736.3 um2
================================ ========== ===================================

The partition origins are listed below.

============== ========== ===================== =============================
Instance       Channel    Origin (um)           Origin (units)
============== ========== ===================== =============================
``u_packer0``  0          55.296, 11.520        24, 5
``u_packer1``  1          186.624, 11.520       81, 5
``u_packer2``  2          317.952, 11.520       138, 5
``u_packer3``  3          449.280, 11.520       195, 5
``u_packer4``  4          317.952, 179.712      138, 78
``u_packer5``  5          449.280, 179.712      195, 78
============== ========== ===================== =============================

The top logic's region is the west end of the long arm, west of
``u_packer0``. Global placement keeps every top cell there by a soft blockage
over the rest of the L, which is removed before repair, so that buffers can
still stand in the channels. Without it the placer spread top logic along the
channels, and about 2,080 nets crossed the column of ``u_packer1`` against
the global router's count of 1,759 tracks there (run record 4); with it 856
cross there. The regions and channels are
listed below. Every channel is at most 12 um wide.

=============================== ======================= ======================= ==========
Region                          x (um)                  y (um)                  Width (um)
=============================== ======================= ======================= ==========
Top logic                       0 to 55.296             0 to 179.712            55.296
South channel                   55.296 to 596.736       0 to 11.520             11.520
Middle channel                  55.296 to 596.736       168.192 to 179.712      11.520
Long arm, between partitions    177.408 to 186.624,     11.520 to 168.192       9.216
                                308.736 to 317.952,
                                440.064 to 449.280
Notch to ``u_packer4``          306.432 to 317.952      179.712 to 350.208      11.520
``u_packer4`` to ``u_packer5``  440.064 to 449.280      179.712 to 336.384      9.216
East margin                     571.392 to 596.736      0 to 350.208            25.344
North margin                    306.432 to 596.736      336.384 to 350.208      13.824
=============================== ======================= ======================= ==========

The south channel carries the crossbar buses and table links of ``u_packer0``
to ``u_packer3``, and the middle channel those of ``u_packer4`` and
``u_packer5``.

The south channel's mouth, where it leaves the top logic (x = 55.3 um), is
the most crowded cut of the top. The horizontal layers give 685 tracks in the
channel's 11.52 um, of which global routing counts 440 once its adjustments,
cells and supply straps are taken off. The tracks and the nets that cross the
mouth in the routed top are listed below, before and after the table read
data was merged along the channels (run records 9 and 16).

============================ ========== ================== ==================
Layer                        Tracks     Nets, release 1.0  Nets, merged data
============================ ========== ================== ==================
M2                           320        230                207
M4                           240        209                179
M6                           125        121                111
All                          685        559                495
Global routing capacity      440        20 gcells, 0.57 um
============================ ========== ================== ==================

The ``All`` row counts distinct nets, so a net that crosses on two layers
counts once. M6 has 135 free tracks less 10 supply straps. Every partition once drove its
64 bits of read data to the top logic, and on the first sign-off layout 226
of the four partitions' 256 bits crossed the mouth, among 545 nets counted
there, besides 162 crossbar bits, 78 table write, address and handshake bits, 46
scan nets and 33 others. Global routing placed them all in the mouth, 24%
over its capacity, and detailed routing led about 30 nets over
``u_packer0`` on M7 and back through the middle channel, which caused the
slew misses. Each channel's ``cwr_link_merge`` stage is now held 4 um beneath
its partition's read-data pins through global placement, and the stages of a
row form a chain from its east end, so that each cut of a channel carries
about one word of read data. Repair later rebuilds part of the stage beneath
``u_packer0`` west of the mouth, so 100 of the mouth's nets touch a stage
where 64 would do (run record 16). The mouth's remaining demand lies above
the global router's count but within the raw tracks, and detailed routing
fits it without a detour.

Codeword buses leave each partition's west edge and run through
the vertical channels and the middle channel to the notch. Tap cells and the
top's own M6 straps keep 1.08 um from every partition.

The ports lie on the edges listed below. The pin placer orders the pins within
each range, except on the notch.

======================= ================================ ===== ==============================
Interface               Edge                             Layer Range
======================= ================================ ===== ==============================
Scheduler               west edge of the long arm        M4    up to 2 um below the long
                                                               arm's top
Register                south edge                       M5    under the top logic
Test                    south edge                       M5    from the top logic to 8 um
                                                               short of the inner corner;
                                                               those of ``u_packer2`` to
                                                               ``u_packer5`` from 8 um past
                                                               it to the east end
``clk``, ``rst_n``      south edge, below the inner      M5    within 4 um of the inner
                        corner                                 corner
Codeword, strobe        notch, south and east edges      M5,   encoder pin order
                                                         M4
======================= ================================ ===== ==============================

The codeword pins stand in the encoder pin order, which the floorplan script
sets itself. Channels 0 to 2 run west to east along the notch's south edge and
channels 3 to 5 run south to north along its east edge, each centred on its
third of the edge. ``sym_strobe`` stands about 2 um west of the inner
corner. Within a channel the pins run from ``cwC_data[0]`` to ``cwC_data[63]``,
then ``cwC_valid``, ``cwC_sop``, ``cwC_eop``, ``cwC_sg[0]``, ``cwC_sg[1]`` and
``cwC_ready``, on every fourth track (0.192 um). The integration notes, section
5.1, give their positions.

6.3 Layers and the rule script
------------------------------

The layers of each level are listed below.

================================= ======================= ==========================
Use                               Partition               Top
================================= ======================= ==========================
Signal routing                    M2 to M6                M2 to M7
Clock nets above the leaf level   M5 and M6               M6 and M7
Clock wire estimate               M5                      M6
Pins                              M4 and M5               M4 and M5
Supply                            M1, M2, M5 and M6       M1, M2, M5 to M9
Reserved tracks                   M6                      M6 and M7
Global route capacity held back   25% on M2 to M6         25% on M2 to M5, 10% on
                                                          M6 and M7
================================= ======================= ==========================

M1 carries cell pins and rails only, and M8 and M9 carry power only. The clock
trunk is estimated on its own layer, because the platform's clock wire value
(51 ohm/um) is far above that of M5 to M7 (12 to 19 ohm/um). The top holds back
less capacity on M6 and M7 because their reserved tracks are already missing
from the grid.

The rule script restricts the stock ASAP7 set-up and never relaxes it, so the
kit's decks still apply. ``flow/rules/platform.tcl`` builds a copy of the stock
platform at build time, and ``flow/rules/rules.tcl`` applies its rules at each
stage of the flow. The copy differs from the stock set-up in two ways.

* Its track file leaves out one track in four on M6 (horizontal) and M7
  (vertical), so that neither the router nor the grid generator can use it.
  The pitch of both layers is 0.064 um, and the reserved track centres lie at
  0.208 + 0.256k um. Every M6 and M7 track command names both directions, the
  reserve in the preferred one and the stock tracks across it, because a
  direction left out takes the layer's pitch and lays a second grid over the
  reserve.
* It lists every core cell of the R, L and SL libraries with five or more pins
  other than supplies (273 masters). Placement, clock tree synthesis, repair and
  global routing give each of these one site of padding on each side. Every
  scan flop (D, SI, SE, CLK and QN) is padded.

The origin grid of 2.304 um is 9 reserve periods, 36 pitches of M6 and M7, 48
of M4 and M5 and 64 of M3. A partition whose origin lies on it therefore sees
the top's tracks and reserved tracks exactly, and its M6 supply pins fall on
the top's free M6 tracks. The layer report of each routed database gives clock
wire by layer, the padded cells that lack a free site on either side and the
shapes on reserved tracks, and the last two must be zero.

6.4 Cell count of the top level
-------------------------------

The top level was planned at 16,000 cells of its own and each partition at
20,000. The current synthesis gives 29,261 standard cells at the top and
34,971 in each partition (section 6.1), so the block holds 239,087
synthesized cells, against the requirements' estimate of about 136,000. The
layout of run record 27 places 45,699 cells at the top and 39,203 in the
partition. The plan therefore takes the top at 29,300 synthesized cells and
about 45,700 placed, each partition at 35,000 and about 39,200 placed, and
the block at 239,100 synthesized cells in all. The top is larger than
estimated because of its allocator and register file (below), and the
partition because of the byte-stream buffer of section 3.1 and the shared
descriptor store of section 3.6. The floorplans follow, since sections 6.1
and 6.2 size both outlines from the synthesized netlists themselves. The
sign-off ceiling of 32,000 synthesized cells at the top, twice the old plan,
is kept, and the current netlist lies 8.6% under it.

The synthesized netlist is flat but for the six read-data merge stages, and
only its registers keep the names of their units. The count by unit below therefore comes from a second synthesis
of the same RTL and constraints in which every module is kept while logic is
still optimised across the borders. It gives 28,899 cells, 55 fewer than the
flat netlist, with the same 5,304 registers and 222 clock gates. Cells that
the optimisation leaves between units are counted as glue.

====================== ======== ======= ========== =========== ========
Unit                   Cells    Share   Registers  Clock gates Logic
====================== ======== ======= ========== =========== ========
``cwr_alloc``            14,626   50.6%      1,330          36   13,260
``cwr_regs``              5,971   20.7%      2,034         147    3,790
``cwr_ingress`` x4        3,789   13.1%      1,356          24    2,409
``cwr_xbar``              1,883    6.5%        384           6    1,493
``cwr_rba``                 158    0.5%         96           8       54
``cwr_cfg_port``            158    0.5%         83           1       74
``cwr_reset_sync``           43    0.1%         21           0       22
Glue between units        2,271    7.9%          0           0    2,271
Total                    28,899  100.0%      5,304         222   23,373
====================== ======== ======= ========== =========== ========

The allocator and the register file alone take 20,597 cells, more than the
whole old plan. The allocator forms the charge of each port's next frame on
every channel in one cycle, which takes 24 products of the 11-bit length and
an 8-bit cost (19-bit multipliers), beside 24 capacity counters of 21 bits
whose adders also admit each charge, and the 4x6 round-robin arbiter. The
register file holds the cost table (6 channels x 16 profiles x 8 bits) and the
reload values (24 x 20 bits) in flip-flops, with the status counters and the
table link, 2,034 registers behind one read multiplexer. Each ingress port
(947 cells) keeps the six costs of its frame's profile, looked up from that
table. The crossbar, with its six 4:1 multiplexers, launch registers and
credit counters, takes 1,883 cells.

The table read data was later merged along the channels (section 8), which
adds six kept merge stages of 66 cells and brings the synthesized netlist to
30,275 cells. The count by unit above is of the netlist before that change.
The layout adds 17,221 cells. The routed database of the top in release 1.1,
counted by kind with the project's cell-count script, is listed below. Cells
are told apart by the names that each layout step gives them, and otherwise
by master.

============================== ========= ========= ==========
Kind                           Cells     Share     Area (um2)
============================== ========= ========= ==========
Logic, registers                   5,304    11.2%     1,937.5
Logic, combinational              25,442    53.6%     2,751.9
Logic, restructured in repair        309     0.7%        31.4
Logic, tie cells                       4     0.0%         0.2
Port buffers                       1,096     2.3%        79.2
Repair buffers                    10,744    22.6%       943.7
Hold buffers                       3,823     8.0%       296.4
Clock buffers                        552     1.2%        85.9
Clock gates                          222     0.5%        93.9
Cells counted                     47,496   100.0%     6,219.9
Tap cells                          7,904                230.5
Fill cells                       698,243             20,052.4
============================== ========= ========= ==========

Repair buffers are the largest addition. Before the merge, 13,400 of them
stood in the layout, of which 6,580 were in the channels on the crossbar,
table-link and codeword nets that run up to 500 um to the partitions, and
5,037 in the top-logic region, where synthesis leaves 21 nets of up to 127
register pins each for layout to buffer. With one word of read data in each
channel, 2,656 fewer are needed. Placement puts 1,096 port buffers on the
1,098 port bits. Fill and tap cells are not counted, and the flow places no
decap cells. The stage reports leave out the four tie cells.

6.5 Spare cells
---------------

Both levels carry spare cells, so that a later functional change can be made
in the metal layers alone. The cells stand in clusters, each of the same 29
cells, and all are of the RVT flavour. The kit has no two-input multiplexer, so
an AO22 with an inverter stands for one.

=================== ===== ========== =============================================
Cell                Count Area (um2) Use
=================== ===== ========== =============================================
``NAND2x1``         4     0.350      any function, with the inverters
``NOR2x1``          4     0.350      any function, with the inverters
``INVx2``           4     0.233      polarity, multiplexer select
``AND2x2``          4     0.350      gating of a registered signal
``OR2x2``           4     0.350      gating of an inverted register output
``AO22x1``          2     0.262      multiplexer, write enable with hold
``OA22x2``          2     0.292      multiplexer of inverted inputs
``XOR2x1``          1     0.175      comparison, parity
``SDFHx1``          2     0.729      new register bits
``TIELOx1``         2     0.087      ties of the gate inputs
Padding             6     0.175      one site each side of the AO22, OA22 and flops
Cluster                   3.353
=================== ===== ========== =============================================

Every gate input is tied low, and the outputs are open. Gates and ties are
dont_touch, so that no repair removes, resizes or buffers them. The flops
hang on the functional clock, with their data input tied low and their scan
enable on ``scan_en``, so the tree builder takes them into the clock tree and
the stitcher into the scan chains by location. An ECO then touches no clock
net. The flops are left free, since a dont_touch flop stops the tree builder.
Each cluster is placed by query after the first global placement, in rows of
ten cells from the row nearest its point, is held through the incremental
placement, and is legalized with the other cells. A cluster inside a placement
region joins that region's group.

The count was set at about 1% of each level's logic cell area. In the
partition, 12 clusters (40.2 um2, 348 cells) come to 0.6% of its 6,883.1 um2
of cells after the scan swap, since the shared descriptor store brought no
more clusters. They stand on a grid of four columns and three rows over the
logic below the SRAM row, four of them in the ingress FIFO region. They count
in the sizing sum of section 6.1. The chains hold 5,562 flops, 199 in each
of the first 27 chains and 189 in the last (run record 26).

At the top, 18 clusters (60.4 um2, 522 cells) come to 1.2% of its 4,955.8
um2 of padded cells. Twelve stand on a grid of three columns and four rows
over the top logic west of the partitions, where the register file, the
allocator and the crossbar's control lie. Six stand in the channel below each
partition's crossbar pins, at the mean position of its ``xb_*`` pins and
halfway across the channel, for a change on the crossbar's launch side. They
count in the top logic width of section 6.2, 5,016.2 um2, which needs 20
units. The top's own chains hold 5,321 flops. The 23 chains of ``clk`` hold
228 each but the last, which holds 224, and the chain of ``cfg_clk`` holds 81
(run record 26).

6.6 Metal-only change of the top
--------------------------------

The top is built from its RTL, ``CHANNEL_ENABLE`` included. The stage below
stays in the build for a later change of the wiring alone, and runs only
when ``TOP_BASE_COMMIT`` names a base's commit. At commit ``a0a2443`` it
brought ``CHANNEL_ENABLE`` onto the routed top of release 1.5 (run record
25), and the figures of this section are from that run. The build makes the
base again from its commit, in a folder of its own, and derives the patch
from the base's netlist and a synthesis of the changed RTL. Endpoints whose functions differ in a random
simulation of both netlists are the changed ones. Twenty-four rectification
points, the inverted outputs of the request registers, each become an OR with
the inverted output of its channel's enable bit. The six new register bits
and six bits of the read data's register get logic copied from the new
synthesis, down to the register, macro and port outputs that the base
already carries. A gate net of the base is never reused by its signature,
because a rare event such as a register write can tell two nets apart that
agree on every random vector. The
patch is covered by the spare types and each cell takes the nearest free
spare of its type. The patched netlist is compared with the new synthesis on
every endpoint before the layout is touched.

=================== ======= ==== =================================================
Spare               Placed  Used Use
=================== ======= ==== =================================================
``OR2x2``           72      39   request gating (24), read data, decode
``AND2x2``          72      23   decode, read data, enable write
``INVx2``           72      14   polarity
``NOR2x1``          72      12   decode
``NAND2x1``         72      2    decode
``AO22x1``          36      1    enable write
``SDFHx1``          36      6    ``CHANNEL_ENABLE`` bits
=================== ======= ==== =================================================

The flops keep their clock, scan enable and chain, and their inverted
output, already the chain's link, also becomes the register's output. The
stage connects the spares, moves the loads of the rectified nets, destroys
the wires of every touched net and routes those nets again. No cell is
added, removed, resized or moved, and the fill stays as it was. The OR
gates take 38 OR2 from eleven of the twelve top-logic clusters and one from
the channel cluster below ``u_packer0``, up to 79 um from their loads, and
the flops stand up to 63 um from theirs. That leaves 10 OR2 over the top
logic and 23 in the channels for a later change, and OR2 is the type that a
second gating change would run short of first.

7 Power
=======

The block has one power domain, with the nets ``VDD`` and ``VSS``. Each
partition carries its own grid up to M6, with its supply pins on M6. The top
adds M7 landing straps and an M8 and M9 mesh, fed at a bump array. The straps
on M6, and the top's M7 straps outside the partitions, are one track wide and
stand on free tracks, power on the first track after a reserved one and
ground two tracks further, 0.272 and 0.400 um past each grid line. The grid
generator places no via on a strap of minimum width, and a wider strap there
would break spacing to a wire on the reserved track beside it, so the flow
draws these straps itself and joins them with single-cut vias. Over each
partition the top's M7 straps stand in pairs, one track wide, on the two outer
free tracks of a reserve group, and the group's middle track stays free. A
strap that filled the group at 0.16 um would need 0.072 um beside it, which a
wire on the reserved track next to it can't keep, so the reserve would be lost
to chip routing (design review section 7, R1). Releases up to 1.3 used such
straps. A via is placed only where its metal lies inside both shapes.

7.1 Partition
-------------

The partition's grid is listed below.

====== ========== ========== ===================================================
Layer  Width (um) Pitch (um) Use
====== ========== ========== ===================================================
M1, M2 0.018      0.27       rails on every row
M4                           the SRAM's own supply pins, joined to the M5 straps
                             above them
M5     0.12       2.7        vertical straps, ``VDD`` and ``VSS`` 0.072 um apart,
                             offset 0.3 um
M6     0.032      2.304      one horizontal ``VDD`` and one ``VSS`` strap in
                             every pitch, across the core width, joined to M5
                             and drawn as the supply pins
====== ========== ========== ===================================================

The SRAMs' M4 supply pins meet the grid only where the M5 straps cross them.
The partition's M5 pitch is therefore half the top's, to hold the drop at the
codeword buffers within the partition's share. The current outline has 68 M6
straps of each net.

7.2 Top level
-------------

The top's grid is listed below. The top has no supply pins, since the bumps
feed it. Pitches are those of each rail.

====== ========== ========== ===================================================
Layer  Width (um) Pitch (um) Use
====== ========== ========== ===================================================
M1, M2 0.018      0.27       rails on every row of the top logic and channels
M5     0.12       5.4        vertical straps, ``VDD`` and ``VSS`` 0.072 um apart,
                             in the top logic and channels
M6     0.032      2.304      horizontal straps in the top logic and channels,
                             cut 1.08 um clear of every partition, on the same
                             tracks as the partitions' M6 pins
M7     0.032      2.304      vertical strap pairs over each partition's pins,
                             ``VDD`` on the outer tracks of reserve group 3
                             (1.040 and 1.168 um past each grid line) and
                             ``VSS`` on those of group 4 (1.296 and 1.424 um),
                             landing on the partitions' M6 pins
M7     0.032      2.304      entry strap pairs in the three periods around each
                             partition's pin middle, ``VDD`` in group 2
                             (0.784 and 0.912 um) and ``VSS`` in group 5
                             (1.552 and 1.680 um), drawn after placement
                             (section 7.5)
M7     0.032      2.304      middle strap pairs in the one period around each
                             partition's pin middle, ``VDD`` in group 1
                             (0.528 and 0.656 um) and ``VSS`` in group 6
                             (1.808 and 1.936 um), drawn with the entry straps
                             (section 7.6)
M7     0.032      2.304      vertical straps in the top logic and channels, on
                             the M6 straps' tracks, landing on the top's M6
                             straps
M8     1.296      4.608      horizontal straps, ``VDD`` over every second
                             ``VDD`` M6 row, at y 2.576 + 4.608j um, and ``VSS``
                             midway between them, at y 4.880 + 4.608j um
                             (section 7.6)
M9     1.8        5.714      vertical straps, seven to a bump pitch, ``VDD`` at
                             x 11.08 + 40i + 40k/7 um and ``VSS`` 20 um further,
                             rounded to 4 nm
====== ========== ========== ===================================================

M8 and M9 carry power only, so their straps are sized for the drop alone. An
M8 strap of 1.296 um keeps 1.008 um from the other rail's straps 2.304 um away
on either side, over the 1.0 um that the layer asks beside straps wider than
1.0 um. The M9 rails interleave at 2.857 um, so that one strap of
each rail lies under each of its bump columns, 20 um apart; at 1.8 um they keep
1.05 um apart and stay below the 1.805 um width at which a via would need two
cuts. M8 straps in the short arm start at the notch's east edge, and M9 straps
west of it end at the top of the long arm.

The vias are arrays at a fixed pitch, centred on each crossing, as listed
below. The pitches keep the deck's cut spacing: 45 nm between V6 cuts, 46 nm
between V7 cuts, and 0.114 um or more between V8 cuts.

======= ================ ===================== =============================
Via     Pitch (um)       Cuts at a crossing    Crossings
======= ================ ===================== =============================
VIA67   0.08 across M7   1 on each strap       M7 with the top's M6 straps
                                               and the partitions' M6 pins
VIA78   0.08 x 0.16      1 x 8 on each strap   M7 with M8
VIA89   0.4              5 x 3                 M8 with M9
======= ================ ===================== =============================

The top logic and channels draw 3 mA, so their M7 straps take 2 of the 27
free tracks in each 2.304 um, as the first grid did. Over a partition the
straps take 4, 8 in the three periods around each pin middle, and 12 in the
middle period, and every reserved track stays usable. Global routing of the
current netlist left no overflow with this grid (run record 26). The current
outline has 630 ``VDD`` and 624 ``VSS`` M7 landing straps over the
partitions, 48 entry and middle straps of each net, 575 M7 straps of each
net in the top logic and channels, 79 ``VDD`` and 78 ``VSS`` M8 straps, and
103 ``VDD`` and 104 ``VSS`` M9 straps.

7.3 Bumps
---------

Each rail's bumps stand on its own M9 straps, 40 um apart in both directions,
and the two rails are offset by 20 um in x and y. Only centres inside the L
carry a bump. The bumps are listed below, with the counts of the current
outline from the grid stage's log.

====== ========================== =====
Rail   Bump centres (um)          Bumps
====== ========================== =====
VDD    (11.08 + 40i, 11.08 + 40j)   103
VSS    (31.08 + 40i, 31.08 + 40j)   100
====== ========================== =====

Both rails have 15 columns. The long arm is 182.016 um tall, so ``VDD`` has
five rows there (up to y = 171.08 um) where ``VSS`` has four. In the short
arm ``VDD`` has four rows of seven bumps and ``VSS`` five rows of eight. One
column of pads reaches past the L: the ``VSS`` pads at x = 591.08 um reach
4.65 um past the east edge. Their source points lie on the straps inside the
L.

A bump has a 16 um pad, which lands on every M9 strap of its rail whose width
lies within the pad. These are the strap under its centre and the two 5.714 um
to either side, and the other rail's two straps between them pass under the
pad without a via. The pad feeds each of its three straps at five source
points, level with its centre and 3.2 and 6.4 um to either side. The nine
``VSS`` bumps of the east column land on two straps, because the third would
lie past the core. The grid stage writes the points of both rails with each
layout, 1,545 for ``VDD`` and 1,455 for ``VSS`` on the current outline, and
they are copied into the top's sign-off configuration as its power sources.

7.4 Static IR drop
------------------

The drops of the two levels add, so the static drop of 2% on each rail is
shared between them, as listed below. Each SRAM is counted at 3.5 mW, which is
17.5 mW for the five SRAMs of a partition and 105 mW for the 30 of the block.

========== ===== ============================================================
Level      Drop  From
========== ===== ============================================================
Partition  0.5%  its M6 supply pins to its cells and SRAMs
Top        1.5%  the bumps to the top's cells and the partitions' M6 pins
Block      2.0%  the bumps to every cell and SRAM, on each rail
========== ===== ============================================================

The top's share is 10.5 mV at 0.7 V. In release 1.4 the block draws
243.8 mW, or 348 mA on each rail, of which each partition takes 39.6 mW
(56.5 mA) by its own sign-off run and the top's cells 6.4 mW (9.1 mA). The
81 ``VDD`` bumps of its outline then carry 4.3 mA each and its 66 ``VSS``
bumps 5.3 mA. The grid was first sized for the figures of release 1.1, a
block of 232 mW with partitions of 37.6 mW, on the first outline (53 x 46
units, 45 pins of each rail), and the estimates below are of that outline.
The sheet figures below use 0.38 ohm a square on M6, 0.40 on M7 to M9, and
8.2, 8.2 and 6.3 ohm a cut on V6, V7 and V8.

A mesh of 1.6 um straps every 40 um on each rail covers 4% of each layer, or
10 ohm a square for the rail, and 40 um of one strap is 10 ohm. Its one-track
M7 straps (12.5 ohm/um) carried each partition's current up to 20 um to an M8
strap. That grid read 50.6 mV on ``VDD`` with the partitions' current spread
over their pins, five times the share. The grid of section 7.2 is sized term
by term from the path that a partition's current takes, as listed below.

====================== ============================================ =========
Term                   Estimate                                     Drop (mV)
====================== ============================================ =========
Pin to M7              2,340 crossings a partition, 23 uA each           0.1
                       through two V6 cuts (4.1 ohm)
M7 to M8               at most 2.304 um of 0.16 um M7 (2.5 ohm/um);      0.2
                       a strap gathers 45 uA over one M8 pitch,
                       into 14 V7 cuts (0.6 ohm)
M8 and M9 to the bump  25% of M8 (1.60 ohm a square) across, 31.5%       1.4
                       of M9 (1.27) along; 5.0 mA spread from the
                       pad (about 4 um) to the 22.6 um radius of a
                       40 um cell, I Rs (ln(b/a) - 1/2) / 2 pi
Along the pad's strap  5.0 mA gathered on 1.8 um of M9 over the          1.0
                       pad's 12.8 um of source points
Top, estimated                                                           2.7
====================== ============================================ =========

The block's drop is checked on the routed layout with each partition's current
spread along its M6 pins by length, joined to the top's M6 to M9 grid, and the
partition's own drop from its sign-off run added to the worst point of its
pins. The top's cells are joined at the nearest top M6 strap, so their drop
below M6 is not counted there. The check holds the sum to 2% on each rail.

7.5 Entry at the pin middles
----------------------------

The sign-off analysis joins each partition's current to the middle of each of
its M6 supply pins (45 of each rail on the outline of that time), so a whole
copy's 53.9 mA enters the top's grid in one column. The grid of section 7.2 read 13.1 mV on ``VDD`` there, against the
top's 10.5 mV. The drop of the worst copy (``u_packer4``) was split by layer
along its largest current with ``scripts/ir_entry.py``, which solves the
top's M6 to M9 grid from the routed DEF with the current entering at the pin
middles. That model reads 0.6 to 0.7 mV above the analysis at every copy and
on both rails. The split is listed below.

====================================== ============ ===============================
Part of the path                       Drop (mV)    Cause
====================================== ============ ===============================
V6 at the middle crossing              5.3          1.30 mA through two cuts (4.1 ohm)
V7 to the M8 strap above               1.0          14 cuts (0.59 ohm)
M8, from the middle to the bump column 6.7          16 um of 1.152 um strap to the
                                                    VDD bumps at x = 411.08 um
V8 at the bump column                  0.7          15 cuts (0.42 ohm)
M9 to the source point                 0.2          under the pad
Total (analysis: 13.1)                 13.8
====================================== ============ ===============================

The M6 pin piece carries nothing, because the crossing sits at the middle.
The two largest parts are the cut pair at the middle and the M8 run from the
middle to the nearest column of bumps, since the M9 straps between bump
columns run parallel to the current. Both are addressed:

- An entry strap of each rail in the next free reserve group (``VDD`` in
  group 2, 0.256 um west of the wide strap, ``VSS`` in group 5), in the three
  periods around each middle, with its V6 pair on every pin and V7 arrays to
  the M8 straps. The middle gets a second cut pair through 0.26 um of pin
  (3.0 ohm), so the middle's entry falls from 4.1 to 2.6 ohm. Estimate:
  V6 5.3 to 3.4 mV, V7 1.0 to 0.7 mV.
- Each bump's 16 um pad lands on the three straps of its rail beneath it
  (section 7.3), where the source points stood on one. The M8 run from
  ``u_packer4``'s middle to the nearest fed strap falls from 16.0 to 10.3 um,
  and to the other side from 24.0 to 18.3 um. The two runs in parallel fall
  from 9.6 to 6.6 um, so the M8 part goes from 6.7 to about 4.6 mV.

The estimate for the worst copy is 3.4 + 0.7 + 4.6 + 0.9 = 9.6 mV in the
model, or about 9.0 mV (1.28%) in the analysis. The model of the new grid
read 9.78 mV on ``VDD`` and 9.79 mV on ``VSS``, and the sign-off analysis of
the routed layout 10.2 mV (1.46%) and 9.6 mV (1.38%), so the second cut pair
gained less there than the model gives it (run record 18). A full reserve group for the
partitions' pins was not needed and was not tried, so the partition is
unchanged.

The entry straps are drawn by the clock tree stage, after placement. Drawn
with the rest of the grid, they took 6 of the 27 free M7 tracks in three
periods over each partition, where no cell stands, and placement still came
out different. The south channel's mouth then crowded, and the routed top kept
31 slew misses (run record 18).

7.6 Middle straps and M8 width
------------------------------

The codeword path of design review case P1 raised each partition's power
from 37.6 to 39.6 mW (its sign-off runs before and after the change). The
model of section 7.5 on the routed top of that netlist, with 39.64 mW a
partition, read 10.28 mV on ``VDD`` at ``u_packer4`` and 10.29 mV on
``VSS`` at ``u_packer0``, 0.5 mV above release 1.2; the analysis had read
0.4 mV above the model on ``VDD`` there, which puts it at about 10.7 mV
against the top's 10.5 mV. The split of the worst ``VDD`` entry is listed
below, with the grid changed as the last column gives.

====================== ========== ========== =====================================
Part of the path       Before     After      Change
====================== ========== ========== =====================================
V6 at the middle       4.02       3.75       a middle strap of each rail, 0.512 um
                                             from its landing strap
V7 to the M8 strap     0.76       0.62       eight rows of cuts where seven stood
M8 to the bump column  4.86       4.39       M8 straps 1.296 um wide, from 1.152
V8 at the bump column  0.52       0.40
M9 to the source point 0.12       0.12
Total                  10.28      9.29       ``VSS``: 10.29 to 9.43 mV
====================== ========== ========== =====================================

Both changes stay inside the layers' rules and the reserve:

- A partition pin is one M6 track of 11.9 ohm a micron, so only cut pairs
  within a few tenths of a micron of the middle take current. The next free
  groups beyond the entry straps, ``VDD`` in group 1 and ``VSS`` in group 6,
  each get one more 0.16 um strap in the period of the middle, with its V6
  pair on every pin (4.1 ohm, through 6.1 ohm of pin) and its V7 arrays to
  the M8 straps. They take three more M7 tracks of each rail over each
  partition, in the period of its pin middle alone, and are drawn with the
  entry straps after placement.
- M8 holds power only. Its straps of a rail stand 4.608 um apart, and the
  layer asks 1.0 um beside straps wider than 1.0 um. Over the ``VSS`` rows the
  ``VSS`` straps stood 2.176 um from the ``VDD`` straps on one side and
  2.432 um on the other, so 1.152 um was the widest. Midway between the
  ``VDD`` straps both gaps are 2.304 um, and 1.296 um keeps 1.008 um. A ``VSS``
  strap no longer lies over a ``VSS`` row, but the M7 straps that join it run
  past its rows either way, and no M7 run from a pin to an M8 strap of its
  rail exceeds one row.

7.7 Strap pairs on the outline of release 1.4
---------------------------------------------

The one-track strap pairs of section 7.2 keep the cuts of the wide straps,
two on every pin at each landing, entry and middle group, and narrow the M7
between the cuts and the M8 straps. The pin middle, 1.143 um past a grid
line, now lies 0.025 um from the nearest strap, where a wide strap covered
it, so a short piece of pin carries the middle's current. The drop of the
routed top of release 1.4, with 39.57 mW a partition, is listed below.

====================================== ============= =============
Figure                                 ``VDD``       ``VSS``
====================================== ============= =============
Model of section 7.5, worst copy       9.43 mV       9.95 mV
                                       (copy 4)      (copy 0)
Worst entry, M6 pin piece              4.2 mV        4.1 mV
Worst entry, V6                        0.9 mV        0.9 mV
Worst entry, M8 to the bump column     3.9 mV        3.8 mV
Sign-off analysis                      8.10 mV       9.05 mV
                                       (1.16%)       (1.29%)
====================================== ============= =============

Release 1.3, with wide straps on the 53 x 46 unit outline, gave 1.17% and
1.31% in the sign-off analysis. The partition's own drop on its current
53 x 68 unit outline is 2.51 mV (0.36%) on the worst rail against its 0.5%
(run record 27).

8 RTL freeze
============

The RTL of both levels is frozen at commit ``7e7cf50``, which set the
partition's scan chains to 28. A later RTL change needs a reason from a
report, a review or a failing test. The outlines that the utilization of
that RTL derives are listed below.

=============== ============================== ============ =========================
Level           Outline (um)                   Area (um2)   Derived from
=============== ============================== ============ =========================
``cwr_packer``  122.112 x 105.984               12,941.9     53% starting utilization,
                                                             section 6.1
``cwr``         L of 608.256 x 239.616, notch   109,310.9    six partitions and the
                329.472 x 110.592                            top logic at 60%,
                                                             section 6.2
=============== ============================== ============ =========================

The reset synchronizer was changed after the freeze, because the crossings
check of the top failed its item ``reset/rst_n``: the port enables
(``core_enable``, ``cfg_enable``) and the stretch stage (``released``) were
cleared straight from the raw resets, and a raw reset may only reach plain
two-stage synchronizer chains. These registers are now cleared through the
synchronizers' last stages (section 4.2). The ports still close at the
assertion and open on the same cycle as before, so the partition and the
other RTL are unchanged.

The table read-data multiplexer of ``cwr_regs`` was changed after the freeze,
because the mouth of the south channel carried 545 nets against 440 tracks
of global-routing capacity, which caused the top's slew misses, the shorts
that routed repair left there and the clock trunk pieces off M6 and M7 (run
records 9 and 15). Every partition's 64 bits of read data ran to the top
logic. The read data is now an OR of each channel's data gated by its select,
built by one kept ``cwr_link_merge`` stage a channel. The stages of
``u_packer3`` to ``u_packer0`` form a chain along the south channel and those
of ``u_packer5`` and ``u_packer4`` one along the middle channel, and layout
places each stage beneath its partition's read-data pins (section 6.2). The
function is the same multiplexer, so no register, port or cycle changes, and
the partition is unchanged (run record 16).

The partition's codeword path was changed after the freeze, because bench run
``backtoback`` showed design review case P1: frames of 9 to 12 bytes of one
group on one channel, each closing its codeword, took 0.7501 beats per cycle
on release 1.2's RTL. A group's buffer now holds its bytes as one stream
across codeword ends, and the egress realigns each codeword (sections 3.1 to
3.5, design review section 6). The codeword port is unchanged. Release 1.3
kept the frozen outline, in which the partition's starting utilization rose
from 53.6% to 62.9% (section 6.1). The top's grid gained middle straps and wider M8 straps
for the partitions' higher current (section 7.6, run record 20). The new
partition's latest flops sit 280 ps behind its clock pin at SS, and with the
top's RVT tree, 342 ps from the clock port to that pin, the insertion through
the hierarchy came to 622 ps against 600. The top's clock buffers are now
LVT, which gave 487.7 ps and a skew of 84.9 ps through the hierarchy.

After release 1.3 the ingress depth was lowered from 24 to 16 entries and both
outlines were derived again, because the specification's partitions start at
53% utilization and the frozen outline no longer gave that for the byte-stream
netlist (sections 3, 6.1 and 6.2). The depth bounds only the credits that the
crossbar holds for each channel, and the credit round trip of 8 cycles stays
within it, so no port, register map or cycle count at the ports changes.
The shared descriptor store of section 3.6 then grew the partition, and both
outlines were derived again from its netlist. The current outlines are
listed below.

=============== ============================== ============ =========================
Level           Outline (um)                   Area (um2)   Derived from
=============== ============================== ============ =========================
``cwr_packer``  122.112 x 156.672               19,131.5     53% starting utilization,
                                                             section 6.1
``cwr``         L of 596.736 x 350.208, notch   156,736.3    six partitions and the
                306.432 x 170.496                            top logic at 60%,
                                                             section 6.2
=============== ============================== ============ =========================
