.. ============================================================================
.. interface.rst : ports, registers and codeword format of cwr
.. ============================================================================

=========================================
Crummock-CWR interface specification
=========================================

1 Overview
==========

``cwr`` takes MAC frames from the four service-group ports of the QoS
scheduler, allocates each frame to one of six downstream OFDM channels, packs
the frames of each service group into codewords and streams the codewords to
the six LDPC encoders. Service group *g* enters at scheduler port *g*
(``sg_axis_*``). Channels 0 to 2 are always downstream. Channels 3 to 5 lie in
the FDX band and carry a frame only where the active resource block assignment
(RBA) marks them downstream for the frame's service group and transmission
group.

Everything here is seen at the ports of ``cwr``. Times are in cycles of
``clk`` unless ``cfg_clk`` is named. A signal is sampled at the rising edge of
its clock. Every rule that the testbench needs is given once, in this
document.

2 Ports
=======

2.1 Clocks and resets
---------------------

The clocks and resets are listed below.

============== ===== ===========================================================
Port           Dir   Description
============== ===== ===========================================================
``clk``        in    Core clock, 1.024 GHz (976.5625 ps)
``rst_n``      in    Core reset, active low, asserted asynchronously
``cfg_clk``    in    Register clock, 100 MHz, asynchronous to ``clk``
``cfg_rst_n``  in    Register reset, active low, asserted asynchronously
============== ===== ===========================================================

2.2 Scheduler ports
-------------------

Each scheduler port is an AXI4-Stream slave in the ``clk`` domain. *N* is 0
to 3 and equals the service group.

===================== ===== ===== ===================================================
Port                  Dir   Width Description
===================== ===== ===== ===================================================
``sN_axis_tdata``     in    32    Frame bytes, byte *i* of a beat on bits 8i+7 to 8i
``sN_axis_tvalid``    in    1     Beat valid
``sN_axis_tlast``     in    1     Last beat of the frame
``sN_axis_tuser``     in    17    Frame header, read on the first beat only
``sN_axis_tready``    out   1     Beat accepted when ``tvalid`` and ``tready`` are high
===================== ===== ===== ===================================================

The header fields in ``tuser`` are listed below.

======== ====================== ===============================================
Bits     Field                  Range
======== ====================== ===============================================
10:0     ``length``             frame length in bytes, 5 to 2047
14:11    ``profile``            downstream profile, 0 to 15
16:15    ``tgroup``             FDX transmission group, 0 to 3
======== ====================== ===============================================

2.3 Codeword ports
------------------

Each codeword port drives one LDPC encoder. *C* is 0 to 5 and equals the
channel.

================= ===== ===== ======================================================
Port              Dir   Width Description
================= ===== ===== ======================================================
``cwC_data``      out   64    Codeword word (NCP word or data word)
``cwC_valid``     out   1     Word valid
``cwC_sg``        out   2     Service group of the word
``cwC_sop``       out   1     The word is the NCP word, first word of a codeword
``cwC_eop``       out   1     The word is the last data word of a codeword
``cwC_ready``     in    1     Encoder takes the word when ``valid`` and ``ready`` are high
================= ===== ===== ======================================================

``cwC_data``, ``cwC_sg``, ``cwC_sop`` and ``cwC_eop`` are held while
``cwC_valid`` is high and ``cwC_ready`` is low.

2.4 Symbol strobe
-----------------

``sym_strobe`` (input, ``clk``) is high for one cycle at the start of each OFDM
symbol. Two strobes are at least 4,096 cycles apart.

2.5 Register port
-----------------

The register port is in the ``cfg_clk`` domain.

=============== ===== ===== =====================================================
Port            Dir   Width Description
=============== ===== ===== =====================================================
``cfg_req``     in    1     Access request, held until ``cfg_ack``
``cfg_we``      in    1     1 for a write
``cfg_addr``    in    12    Word address
``cfg_wdata``   in    32    Write data
``cfg_ack``     out   1     High for one ``cfg_clk`` cycle when the access ends
``cfg_rdata``   out   32    Read data, valid while ``cfg_ack`` is high
=============== ===== ===== =====================================================

2.6 Test ports
--------------

The test ports are listed below. *T* is the number of scan chains, 192: 24 of the top level and 28 of each partition.

=============== ===== ===== =====================================================
Port            Dir   Width Description
=============== ===== ===== =====================================================
``scan_en``     in    1     Scan shift enable, 0 in functional operation
``test_mode``   in    1     Test mode, 0 in functional operation
``scan_in``     in    T     Scan chain inputs
``scan_out``    out   T     Scan chain outputs
=============== ===== ===== =====================================================

3 Frames
========

3.1 Transfer
------------

A frame is a sequence of beats ending with ``tlast``. Its header is taken from
``tuser`` on the first beat. A frame of *L* bytes has ``ceil(L/4)`` beats. Byte
*i* of the frame is byte ``i mod 4`` of beat ``i div 4``. The unused bytes of
the last beat are ignored.

The scheduler must keep ``tvalid`` high from a frame's first beat to its last.
A pause inside a frame is tolerated and the frame is delivered unchanged, but
the codewords of that channel may then miss the fetch offset of section 6.3.
A frame counts once in ``GAP_COUNT`` when ``tvalid`` is low in any cycle
between its first and last beat, frames and beats that section 3.2 discards
included.

``tready`` can be high while ``tvalid`` is low. Frames of one port are never
reordered among themselves on one channel.

3.2 Length errors
-----------------

A frame whose ``length`` or ``tlast`` is wrong is handled as listed below. A
frame of 5 bytes or more is delivered with exactly ``length`` bytes.

========================================== ===========================================================
Case                                       Outcome
========================================== ===========================================================
``length`` below 5                         All beats up to ``tlast`` are accepted and discarded,
                                           wherever ``tlast`` falls. ``DROP_COUNT`` is incremented,
                                           and ``LENGTH_ERROR_COUNT`` is not.
``tlast`` before ``ceil(length/4)`` beats  The received beats are kept whole, and zero bytes follow
                                           up to ``length``.
                                           ``LENGTH_ERROR_COUNT`` is incremented.
No ``tlast`` on beat ``ceil(length/4)``    The frame ends after ``length`` bytes. Further beats up to
                                           and including ``tlast`` are accepted and discarded.
                                           ``LENGTH_ERROR_COUNT`` is incremented.
========================================== ===========================================================

4 Allocation
============

4.1 Eligibility
---------------

A frame of service group *g* and transmission group *t* is eligible for
channel *c* when all of the following hold.

* Channel *c* is 0, 1 or 2, or bit ``3t + (c - 3)`` of the active
  ``RBA[g]`` register is 1.
* The capacity counter of *g* and *c* admits the frame's charge (section 4.2).
* Bit *c* of ``CHANNEL_ENABLE`` is 1.

Which eligible channel a frame takes, and which of several ports takes a
channel first, is free. Each channel serves the ports that request it in
round-robin order, so a port that keeps requesting a channel waits for at most
three grants of that channel to other ports. A port whose frame is eligible for
no channel waits, with ``tready`` low once its lookahead buffer is full.

A channel whose ``CHANNEL_ENABLE`` bit is 0 is granted no frame. A frame
granted to it before the bit fell, one waiting behind the frame being sent
included, is packed and sent as usual, and its capacity counters,
symbol markers and codeword closes go on as on an enabled channel. With all six
bits at 0 no frame is granted and none is lost. A frame that section 3.2
discards needs no channel, so it is still taken, unless frames waiting ahead
of it have filled the port's lookahead buffer and ``tready`` is low.

The core performs a write of ``CHANNEL_ENABLE`` at one ``clk`` edge inside the
access, and the value changes only at that edge. A grant decided in the ``clk`` cycle that ends at that edge uses the
old value, and a grant decided in any later cycle uses the new value. Seen from
the register port, every grant before the access starts (``cfg_req`` sampled
high) uses the old value, every grant after the ``cfg_clk`` edge that samples
``cfg_ack`` high uses the new value, and a grant in between may use either. The
bits are 1 after a core reset, and a register reset leaves them unchanged.

4.2 Capacity
------------

Capacity is counted in profile-independent units. The charge of a frame on
channel *c* is ``length * COST[c][profile]`` units, where ``COST`` is an 8-bit
cost per byte (16 after reset). The charge uses ``COST`` as it stands when the
frame's first beat is accepted. ``RELOAD[g][c]`` is in the same units, so a
symbol carries ``RELOAD[g][c] / COST[c][p]`` bytes of profile *p*.

There is one signed counter ``CAP[g][c]`` for each service group and channel.
A frame is admitted on channel *c* when either of the following holds.

* ``CAP[g][c]`` is at least the charge.
* ``CAP[g][c]`` equals ``RELOAD[g][c]``, and ``RELOAD[g][c]`` is not zero.
  The comparison uses ``RELOAD`` as it stands, also after a write in
  mid-symbol. A frame whose charge exceeds ``RELOAD[g][c]`` is then taken,
  the counter goes negative, and the excess is carried into the next reloads.

At a grant the counter is decreased by the charge. At each strobe every counter
is loaded with ``RELOAD[g][c] + min(CAP[g][c], 0)``, less the charge of a
frame granted in the same cycle. A frame granted in the cycle of the reload
belongs to the new symbol. After a core reset every counter is 0, so no frame
with a charge above 0 is granted before the first strobe.

4.3 Symbols
-----------

A symbol count of 4 bits is 0 after a core reset and is incremented at each
strobe. Every frame belongs to the symbol in which it is granted, and every
codeword carries the symbol of its frames in its NCP word (section 6.1).

The strobe, registered at its pin, takes effect for every request formed from
the cycle after it. A frame granted from then on is checked against the new RBA
bank and the reloaded counters, and is charged to the new symbol. A frame
whose first beat is accepted at the scheduler port at or after the strobe
cycle plus 2 belongs to the new symbol. A frame whose first beat was accepted
earlier may belong to either symbol, since the lookahead buffer can hold it
ungranted.

On each channel a symbol marker follows the last frame granted in the old
symbol. The marker closes every open codeword on that channel.

4.4 Resource block assignment
-----------------------------

``RBA[g]`` has an active bank and a shadow bank. Writes go to the shadow bank.
At each strobe the active bank is loaded from the shadow bank, and the shadow
bank keeps its value. A shadow write that completes in the cycle of the strobe
takes effect at the following strobe. Both banks read back.

If a channel's marker is still waiting when the next strobe comes, which
needs ``cwC_ready`` low for most of a symbol, one marker closes both symbols
and the frames of that channel skip a symbol count.

5 Codewords
===========

5.1 Packing
-----------

Each channel packs the frames of each service group into codewords of its own.
Frames follow one another byte by byte with no gap. A codeword's payload is
limited to the size ``CW_BYTES`` of the table entry of its first frame's service group,
profile and transmission group (section 7.3), read when that frame entered the
channel.

A codeword is closed in each case below.

============================================ ==================================
Event                                        Codeword closed
============================================ ==================================
Payload reaches ``CW_BYTES``                 full; the frame continues in the
                                             next codeword of the same group
Next frame of the group has another          shortened, before that frame
``profile`` or ``tgroup``
Symbol marker                                every open codeword of the channel,
                                             shortened unless already full
============================================ ==================================

All frames in a codeword have the same profile, transmission group and symbol.
A codeword holds at least one byte.

5.2 Words
---------

A codeword is sent as its NCP word (``cwC_sop`` high) followed by
``ceil(P/8)`` data words, where *P* is its payload in bytes. The last data
word has ``cwC_eop`` high. Payload byte *i* is on bits ``8(i mod 8) + 7`` to
``8(i mod 8)`` of data word ``i div 8``. Unused bytes of the last data word are
zero. A one-word codeword has ``cwC_eop`` high on its only data word.

5.3 NCP word
------------

The NCP word describes the codeword that follows it.

======== ================ ========================================================
Bits     Field            Description
======== ================ ========================================================
10:0     ``length``       payload bytes *P*, 1 to 1784
21:11    ``start``        payload offset of the first byte of the first frame that
                          starts in this codeword, 2047 if none starts in it
25:22    ``profile``      profile of its frames
27:26    ``tgroup``       transmission group of its frames
31:28    ``symbol``       symbol count of its frames
32       ``shortened``    1 when *P* is below the size from ``CW_BYTES``
39:33    reserved         0
63:40    ``crc``          CRC-24 of bits 39:0
======== ================ ========================================================

The CRC-24 uses the polynomial 0x5D6DCB (x^24 + x^22 + x^20 + x^19 + x^18 +
x^16 + x^14 + x^13 + x^11 + x^10 + x^8 + x^7 + x^6 + x^3 + x + 1). The register
starts at 0xFFFFFF, bits 39 down to 0 are shifted in most significant first,
and the result is neither reflected nor inverted. Each bit is XORed into the
register's top bit before the shift, and the polynomial is XORed into the
shifted register when that sum is 1. Bits 39:0 of 0x123456789A give a CRC of
0x95F057.

6 Codeword ports
================

6.1 Order
---------

Codewords of one service group leave a channel whole, in the order in which
they were closed. Words of different service groups are interleaved word by
word, each under its ``cwC_sg`` tag.

A channel chooses the next word as follows.

1. Codewords of the oldest symbol go first.
2. Among those, the group whose buffer has the least free space goes first.
3. Among groups with equal free space the order is free.

Rule 1 compares the next closed codeword of every group, whether or not that
group has a word ready, so a group whose codeword is of a newer symbol waits.
A group's next closed codeword is the one it is sending, from its NCP word to
its last data word, and otherwise the next one to start. Rules 2 and 3 rank
the groups that have a word ready in that cycle. A group has no word ready
while its next closed codeword waits in the store of section 6.2 behind
another group's, since the store passes its entries in the order of the
closes.

One group whose next codeword is of a newer symbol is exempt from rule 1
while its buffer holds 192 words or more (at most 64 free) and the older
words can still leave in time. Older words are the words, NCP words
included, of codewords whose symbol is older than the newest symbol of the
channel's closed codewords. They can leave in time while the cycles since
the channel's last symbol marker plus two for each older word that waits are
at most 1,936. Of several such groups the one with the least free space is
exempt, and among equal ones the choice is free. While an older group has a
word ready, the exempt group sends at most every second word on the
port, and the older groups send the others. Without the exemption a group
that takes the channel's input after a marker would fill its buffer behind
the codewords that the marker closed in the other groups.

Rule 1 holds while the codewords waiting on a channel are at most 7 symbol
counts apart, which is the case unless ``cwC_ready`` is held low for about 7
symbols or more. Beyond that the order between groups is free, and each
group's codewords still leave whole and in order.

6.2 Rate
--------

Each channel takes one beat per cycle from the crossbar, so each scheduler port
can move one beat per cycle when its frames spread over free channels. With
all four ports holding ``tvalid`` high, frames back to back, ``cwC_ready``
high and enough capacity, the block accepts four beats per cycle. A channel
sends up to one word per cycle. ``cwC_ready`` low stops the channel, which
then stops taking beats once its ingress FIFO is full.

A channel holds up to 464 closed codewords that wait to leave: four in a
queue for each group, 447 slots of a store that the groups share and its
head register. A shortened codeword below 32 bytes whose first frame starts
in its first 15 bytes, or that starts no frame, takes one slot when it has
the symbol of the codeword stored before it, and any other takes two. A beat
or a symbol marker that would close a codeword into a full store waits until
a codeword leaves.

When four groups each close a codeword of 1,784 bytes at once and then send
frames of 5 to 8 bytes that each close a codeword, the port is exactly full
with the short codewords, so their backlog of about 450 codewords never
drains while they go on. The channel still takes one beat per cycle, since
the store holds them and the four buffers share their data. When such short
frames come from one group alone, that group's buffer would have to hold the
data of the whole backlog, about 450 words. Its input then pauses until the
long codewords have left (0.79 beats per cycle over the 1,800 cycles after
the strobe, in a probe of the testbench), since sending the short codewords
first would hold back the old symbol past the fetch offset. In general the
input pauses when words exceed the port's rate for longer than the buffers
and the store can hold them.

6.3 Fetch offset
----------------

With ``cwC_ready`` high and the scheduler keeping ``tvalid`` high within each
frame, every codeword of a symbol has left its codeword port (its ``cwC_eop``
word taken) no later than 2,600 cycles after the strobe that ends the symbol.
The PHY can fetch a symbol's codewords from that offset. The offset is derived
below.

========================================================== ========
Term                                                       Cycles
========================================================== ========
Strobe pin to the last grant of the old symbol             3
Longest frame, 2047 bytes in 512 beats                     512
Ingress to codeword buffer write                           13
Marker behind the last frame, and codeword close           4
Worst egress wait for the old symbol's words, below        1,936
Egress pipeline                                            9
Total, rounded up                                          2,600
========================================================== ========

A channel holds at most 1,936 words of the old symbol. Its four buffers stop
at 252 words, 1,008 in all, and it holds at most 464 codewords. Codewords
that follow one another share at most one buffer word, so their data words
exceed the buffer words by at most one a codeword, and each has its NCP
word. Without the exemption of section 6.1 they leave at one word
per cycle once the marker has closed them. With it they still leave within
1,936 cycles of the marker, since the exempt group takes at most every
second word and the exemption ends once the cycles since the marker plus
two for each older word exceed 1,936.

7 Registers
===========

7.1 Access
----------

An access starts when ``cfg_req`` is sampled high and ends with ``cfg_ack``
high for one ``cfg_clk`` cycle. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
are held from the start of the access until ``cfg_ack``. The next access can
start in the cycle after ``cfg_ack``. A read returns its data on
``cfg_rdata`` in the ``cfg_ack`` cycle, with the register's value at one
``clk`` edge inside the access. A read of an unused address returns 0, and a
write to it or to a read-only register is ignored. An access takes 12
``cfg_clk`` cycles or less, a table access included, also while frames of two
beats pass back to back on its channel.

7.2 Register map
----------------

The registers are listed below. Fields not named read as 0.

================ ========================== ===== ===== ==========================================================================================
Address          Name                       Bits  Reset Description
================ ========================== ===== ===== ==========================================================================================
0x000            ``ID``                     31:0        0x43575201, read only
0x001            ``SYMBOL``                 3:0   0     symbol count, read only
0x002            ``CHANNEL_ENABLE``         5:0   0x3F  bit c: channel c can be granted frames (section 4.1)
0x010 + g        ``RBA_SHADOW[g]``          11:0  0     bit 3t + k: channel 3 + k downstream for transmission group t
0x014 + g        ``RBA_ACTIVE[g]``          11:0  0     active bank, read only
0x020 + 8g + c   ``RELOAD[g][c]``           19:0  0     capacity per symbol, in units
0x040 + 8g + c   ``CAP[g][c]``              23:0  0     counter, two's complement, read only
0x080 + 16c + p  ``COST[c][p]``             7:0   16    cost per byte of profile p on channel c
0x100            ``TABLE_INDEX``            10:0  0     [10:8] channel (7 all, for writes only; 6 none), [7:0] entry {sg, profile, tgroup}
0x101            ``TABLE_WDATA_LO``         31:0  0     entry bits 31:0 for the next write
0x102            ``TABLE_WDATA_HI``         31:0  0     entry bits 63:32; a write here writes the entry
0x104            ``TABLE_RDATA_LO``         31:0  0     a read here reads the entry and returns bits 31:0, read only
0x105            ``TABLE_RDATA_HI``         31:0  0     bits 63:32 of the last entry read, read only
0x200 + 4g       ``FRAME_COUNT[g]``         31:0  0     frames accepted, discarded ones included, read only
0x201 + 4g       ``LENGTH_ERROR_COUNT[g]``  15:0  0     frames with a length error, read only
0x202 + 4g       ``DROP_COUNT[g]``          15:0  0     frames discarded, read only
0x203 + 4g       ``GAP_COUNT[g]``           15:0  0     frames with a pause (section 3.1), read only
0x220 + c        ``CODEWORD_COUNT[c]``      31:0  0     codewords sent on channel c, read only
================ ========================== ===== ===== ==========================================================================================

Counters wrap. Every register of this map is in the core domain and is reset
by the core reset.

Each counter counts its event at a later ``clk`` edge, as listed below. A
beat's edge is the edge at which its ``tvalid`` and ``tready`` are sampled
high, and a word's edge the one at which ``cwC_valid`` and ``cwC_ready`` are.

======================== ======================================== =============================================
Counter                  Event                                    Counted at
======================== ======================================== =============================================
``FRAME_COUNT``          a frame's first beat                     at least 2 edges after the beat's edge, and at
                                                                  most 1 edge after the edge of the port's next
                                                                  beat
``DROP_COUNT``           the first beat of a frame with           as ``FRAME_COUNT``
                         ``length`` below 5
``LENGTH_ERROR_COUNT``   in a frame with ``length`` 5 or more,    as ``FRAME_COUNT``, from that beat
                         the beat with a ``tlast`` before beat
                         ``ceil(length/4)``, or beat
                         ``ceil(length/4)`` when it has no
                         ``tlast``
``GAP_COUNT``            the last beat of a frame with a pause    1 edge after the beat's edge
``CODEWORD_COUNT``       the ``cwC_eop`` word                     1 edge after the word's edge
======================== ======================================== =============================================

An accepted beat can wait in the port while its lookahead buffer is full or a
frame ahead is filled up with zero bytes (section 3.2), so a frame of one beat,
or a length error from an early ``tlast``, can be counted long after the
``tlast``.

7.3 Capacity table
------------------

Each channel holds a table of 256 entries of 64 bits, indexed by
``{sg, profile, tgroup}``. An entry's fields are listed below. Bits 63:11 are
stored and read back but have no effect.

======== ================ =======================================================
Bits     Field            Description
======== ================ =======================================================
10:0     ``CW_BYTES``     codeword payload size in bytes, taken in whole words:
                          rounded down to a multiple of 8, with values below 64
                          acting as 64 and values above 1784 (223 words) as 1784
======== ================ =======================================================

A table write is ``TABLE_INDEX``, ``TABLE_WDATA_LO``, then ``TABLE_WDATA_HI``.
The access to ``TABLE_WDATA_HI`` ends when the entry is written in the
channel, or in all six for channel 7. A table read is ``TABLE_INDEX``, then a
read of ``TABLE_RDATA_LO``, which ends when the entry has been read, and then,
if wanted, ``TABLE_RDATA_HI``. The table is not reset. A write to ``TABLE_WDATA_HI`` with
channel 6, and a read of ``TABLE_RDATA_LO`` with channel 6 or 7, end at once
with no table access, the read returns 0, and ``TABLE_RDATA_HI`` keeps the
last entry read.

A channel looks its table up when a frame's first beat enters it, and serves
the table link only in cycles without a lookup. A frame that enters a channel
while a write of its entry is in flight uses either the old or the new value.
A frame that enters after the write's ``cfg_ack`` uses the new value.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` low resets every core register, counter, buffer pointer and
ingress FIFO, and empties every codeword buffer. Frames and codewords in
flight are lost. A core reset is stretched inside to at least 16 cycles, and
the top and all six channels leave it on the same edge.

``sN_axis_tready`` goes low as soon as ``rst_n`` is asserted, stays low while
the core is in reset, and rises one cycle after the core leaves reset, 4 to 24
cycles after ``rst_n`` rises. The reset reaches the partitions through the
synchronizer and the partitions' reset pipeline, so ``cwC_valid`` is low at the
third ``clk`` edge after ``rst_n`` is asserted, and a word can be taken at the
first two edges only. ``cwC_valid`` stays low while the core is in reset. A
word taken at those two edges is a whole word of the old traffic. The first
beat after a reset can be accepted in the first cycle that ``tready`` is high
again. A strobe counts from the first cycle in which ``sN_axis_tready`` is high
again, and one given earlier may be lost. A frame cut by the reset is not
resumed: its remaining beats, if the scheduler still sends them, start a new
frame and are parsed as one.

A register access in flight when the core reset begins is held. ``cfg_ack``
stays low while the core is in reset, and the access is performed after the
core leaves reset, on the reset registers, again if it had been performed
before the reset. It is acknowledged within 7 ``cfg_clk`` cycles after
``sN_axis_tready`` rises.

8.2 Register reset
------------------

``cfg_rst_n`` low resets the register port alone. The core, its registers and
its traffic go on. ``cfg_ack`` goes low as soon as
``cfg_rst_n`` is asserted and stays low until the register port has left
reset. An access in flight is
abandoned and never acknowledged. A write in flight may or may not have been
performed. An access can start in the first cycle after ``cfg_rst_n`` goes high
and is then acknowledged normally.

8.3 Handshakes during a reset
-----------------------------

No handshake completes on a port while the logic behind it is in reset:
``sN_axis_tready`` and ``cwC_valid`` are low during a core reset, and
``cfg_ack`` is low during either reset.

9 Test
======

In functional operation ``scan_en`` and ``test_mode`` are 0. In scan shift
both are 1, both clocks run at 100 MHz from their own ports, and each chain
shifts from its ``scan_in`` bit to the ``scan_out`` bit of the same index.
Every chain holds at most 250 flip-flops of one clock domain. The scan outputs
are 0 in functional operation until chains are stitched.
