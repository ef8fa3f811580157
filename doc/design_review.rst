.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

============================
Crummock-CWR design review
============================

1 Method
========

The plan was reviewed against the requirements alone by readers who had no
part in it. Each finding below was worked as a concrete case, recomputed and
fixed in the plan before RTL was written. A second reading of the plan gave
cases S1 to S5, and the packer's write schedule gave cases P1 and P2. The
change for P1 was reviewed again (section 6).
The last column names the run or check that shows the fix.

2 First review
==============

The findings of the first review are listed below.

==== ======== ============================================ ============================================== ===========================================
Id   Severity Failing case                                 Fix                                            Covered by
==== ======== ============================================ ============================================== ===========================================
R1   high     Egress that reads one buffer at 0.5 words    Egress reads up to two buffers per read cycle, bench runs ``workload`` (figure 4.0) and
              per cycle and sends whole codewords holds a  interleaves groups word by word under the      ``contention`` (all four groups on one
              223-word codeword of one group ahead of      per-word tag. The worst wait is derived in     channel)
              another group with 33 words of room for up   the interface specification, section 6.3.
              to 1,338 cycles, so 4.0 is out of reach.
R2   high     Codewords closed early and filled with pad   A codeword closed early is shortened and its   bench run ``shortened``, word by word
              words turn a 70-byte frame into 9 data and   length is in the NCP word. No pad word is      against the model
              214 pad words, and input falls to 0.08       sent.
              beats per cycle.
R3   high     One capacity counter per channel lets one    24 counters, one per group and channel,        bench run ``capacity``
              group use up or overbook another group's     reloaded per group at the strobe.
              symbol.
R4   medium   The last 1 to 7 bytes of a frame wait in the The partial word reaches the buffer within two latency script, frame lengths of every
              aligner for the group's next frame, up to a  cycles (see S5).                               residue modulo 8
              symbol later.
R5   medium   A fetch offset of strobe plus longest frame  Offset derived with the worst egress wait,     bench assertion in ``workload`` and
              plus 13 cycles fails once a partition waits  2,600 cycles.                                  ``egress_order``
              behind its egress.
R6   high     A grant in the strobe cycle is checked       The strobe reaches the request stage one       bench run ``strobes``
              against the old RBA bank and charged to an   cycle before the grant stage, grants carry
              unclear symbol, so a frame can leave on a    their symbol, the marker follows the last
              subband that the new bank makes upstream.    old-symbol grant.
R7   high     A pause of one or two cycles at each frame   Table lookup as the first beat enters the      bench run ``backtoback``; latency script at
              start makes the FIFO gain entries on every   FIFO, table link only in cycles without a      depths 16 and 32
              short frame, so throughput depends on depth. lookup, minimum frame of two beats, no stall
                                                           at a close.
R8   high     A core reset shorter than the reset pipeline Every core reset is stretched over the reset   bench run ``resets`` with the credit
              releases the top two cycles before the       pipeline and the credit round trip, and all    assertion in the RTL
              partitions, and a credit in flight lifts a   core logic leaves reset on one edge.
              counter above the FIFO depth.
R9   medium   ``tready`` is still high at the first edge   ``tready`` and ``cfg_ack`` fall one cycle      bench run ``resets``
              of a reset, so a beat is accepted while the  before their logic enters reset and rise one
              logic behind the port is reset.              cycle after it leaves.
R10  high     Partitions half an M6 pitch off the top's    Every partition origin on a multiple of 2.304  layer report and floorplan check
              tracks leave shapes on reserved tracks.      um.
R11  high     Five SRAMs in one row cover the codeword pin Partition size derived from the first          floorplan check and doc/plan.rst section 6
              edge and leave 0.142 um2 a cell.             synthesis with scan flops, padding and hold
                                                           buffers counted.
R12  medium   Bumps 50 um apart give about 1.83% of drop   Bumps at most 40 um apart on each rail, source signoff ir at both levels
              at the top, over its 1.5% share.             points over each pad.
R13  medium   The notch is not exactly a quarter of the    Box and notch chosen on the grid so that the   floorplan check
              box, and the exact width is off the grid.    notch is exactly a quarter.
==== ======== ============================================ ============================================== ===========================================

3 Second reading
================

The cases below were found by reading the plan. Each was worked through the
plan as written and held for it.

==== ======== ============================================ ============================================== ===========================================
Id   Severity Failing case                                 Fix                                            Covered by
==== ======== ============================================ ============================================== ===========================================
S1   high     A 2,000-byte frame against a reload of       A frame is admitted when the counter is whole, bench run ``capacity``
              1,500 per symbol never passes the capacity   and the excess is carried into the next
              compare and blocks its port for ever.        reloads.
S2   high     Capacity in plain bytes overbooks a profile  Charge is length times a cost per channel and  bench run ``capacity``
              that carries half the bytes per symbol, or   profile, in profile-independent units.
              wastes half of another.
S3   medium   A pause of 3,000 cycles inside a frame holds The scheduler keeps ``tvalid`` high within a   bench run ``gap``
              the channel's marker, and the other groups'  frame. A pause is tolerated, counted in
              codewords miss the fetch offset.             ``GAP_COUNT``, and voids the offset.
S4   high     Serving the fullest buffer first starves a   The oldest symbol goes first, and least free   bench run ``egress_order``
              closed one-word codeword while another group space only within a symbol.
              keeps closing codewords at full rate.
S5   medium   Writing a partial word at once and again     The partial word stays in a register and is    bench run ``partial``; latency script
              when it fills needs 9 writes in 8 write      written when it fills, at a close, or in a
              cycles for 64-byte frames back to back.      free write cycle.
==== ======== ============================================ ============================================== ===========================================

4 Write schedule
================

The cases below were found by reasoning about the buffer's write cycles and by
the latency script.

==== ======== ============================================ ============================================== ===========================================
Id   Severity Failing case                                 Fix or reason for none                         Covered by
==== ======== ============================================ ============================================== ===========================================
P1   high     Frames of 9 to 12 bytes of one group on one  A group's buffer holds its bytes as one stream bench runs profile_change and
              channel, each closing a codeword by a        across codeword ends, and the egress realigns  profile_change_groups. On the release 1.2
              profile change, need two buffer writes in    each codeword (plan, sections 3.1 to 3.5).     RTL profile_change gave 0.7501, 0.8335,
              1.5 write cycles, so that channel takes 0.75 Reviewed as in section 6.                      0.8751 and 0.9836 beats per cycle at 9 to
              beats per cycle. Profile changes between                                                    12, 17 to 20, 25 and 64 to 72 bytes (run
              frames of one group are ordinary traffic,                                                   record 20); now 1.0000 in every set
              since modems of one group sit on different
              profiles.
P2   high     A codeword size that is not a multiple of 8  Codeword sizes are taken in whole words,       latency script, payload sizes 13, 100 and
              ends every full codeword inside a word, and  rounded down, at least 64 bytes. A long        2047 bytes
              the extra write per codeword can't fit a     codeword loses at most 7 of 1784 bytes.
              group that streams one beat per cycle. With
              100-byte codewords the latency grew to 27,
              36 and 44 cycles at depths 16, 24 and 32.
==== ======== ============================================ ============================================== ===========================================

5 Read-data merge
=================

The merge of the table read data along the channels (plan, section 8) was
read against the requirements and the plan, and its routed top traced, by a
reader who had no part in it. The cases below were found. Function, the
single-cycle read path and the clock-layer naming held.

==== ======== ============================================ ============================================== ===========================================
Id   Severity Failing case                                 Fix or reason for none                         Covered by
==== ======== ============================================ ============================================== ===========================================
M1   medium   Placement holds the stages only through      None. Keeping the stages' cells from repair    run records 16 and 18, a trace of the
              global placement. Repair then rebuilds 88 of left their x1 gates unsized, and the chain     routed DEF
              stage 0's cells, 27 of them west of the      from table_index missed by 160.8 ps at
              south channel's mouth, so 100 of the mouth's placement; the mouth routes without a detour
              495 nets touch a stage where 64 would do.    as it is.
M2   low      The plan still called the synthesized        Plan sections 6.2 and 6.4 corrected.           plan, sections 6.2 and 6.4
              netlist flat and gave two counts for the
              mouth without naming their layouts.
M3   low      Run record 16 gave the cells of two runs as  Each figure now names its run.                 run record 16
              one.
==== ======== ============================================ ============================================== ===========================================

6 Byte-stream buffer
====================

The change of plan sections 3.1 to 3.5 for case P1 was read against the
requirements and the changed plan alone by a reader who had no part in it,
with a small model of the read-out's rate. The cases below were found.
Codeword ends in every byte lane, a close at a symbol strobe, two groups
closing in one write cycle, a reset in mid-codeword, the realignment formula,
the NCP fields and the word queue held.

==== ======== ============================================ ============================================== ===========================================
Id   Severity Failing case                                 Fix or reason for none                         Covered by
==== ======== ============================================ ============================================== ===========================================
C1   high     Two staging registers can't send a           Three staging registers per group, word w in   bench run profile_change, set 9_12. With
              codeword's last two data words together when register w mod 3, and a read up to two words   the read window cut back to two words the
              they span three buffer words. With 11-byte   past the send pointer's word (plan, section    set gave 0.9866 and the run failed
              frames from lane 7 (bytes 55 to 65, words 6  3.2).
              to 8) the last word waits a read cycle, and
              a model of the plan gave 0.923 beats per
              cycle at 11 bytes and 0.966 for 9 to 12.
C2   medium   Plain comparisons of the wrapping 12-bit     Every comparison is made on the 12-bit         every bench run wraps each buffer many
              pointers fail at the wrap. A codeword from   distance between two pointers, which never     times; assertions that staged bytes stay
              byte 4088 ends at byte 4, and min(X + 8, E)  exceeds 2,048 (plan, section 3.1).             below the committed pointer and sent bytes
              gives 0.                                                                                    below the staged one
C3   medium   The plan did not say which send pointer the  The read rule uses the send pointer at the     bench runs profile_change and shortened,
              read rule uses. Taken after the cycle's      start of the read cycle, before the choice     word by word against the model. Not shown
              choice, a read of word 3 overwrites word 1   (plan, section 3.2).                           to fail on a wrong reading
              while a word chosen in that cycle still
              needs it.
C4   medium   The staging registers and pointers add flip- Registers that the read cycle can work out     floorplan check (starting utilization of
              flops, so the 28 scan chains of 250 and the  again in the write cycle were dropped. With an the derived outline, chain lengths), scan
              partition's 53% starting utilization may not ingress depth of 16 the partition has 6,514    shift simulation
              hold.                                        flip-flops, 233 a chain at most, and its
                                                           outline is sized again from its netlist, at
                                                           52.8% (plan, sections 3 and 6.1). Release 1.3
                                                           kept the frozen outline, at 62.9%.
C5   low      A beat that completes a word and leaves      Plan sections 3 and 3.4 corrected.             latency script, 12 cycles at depths 16, 24
              bytes in the next can wait for the completed                                                and 32
              word's write, so its partial word reaches
              the buffer at cycle 12, and the plan's three
              cycles in hand are one.
C6   low      The committed pointer could be read as the   The count is latched at the partial word's     bench run partial; assertion that staged
              partial word's current byte count, which     write (plan, section 3.1).                     bytes stay below the committed pointer
              would stage bytes that were never written.
==== ======== ============================================ ============================================== ===========================================

7 Partition outline and L for the byte-stream netlist
=====================================================

The change of plan sections 3, 5, 6.1, 6.2 and 7 for the ingress depth of 16
and the outlines derived again was read against the requirements and those
sections alone by a reader who had no part in it. The partition's width and
pin channels, the notch of exactly a quarter, the search's terms and origins,
every channel against 12 um, the regions, the 70 codeword pins of each
channel within their third of each notch edge, the bump counts (81 and 66)
and the scan chains (28 of at most 233 flip-flops, 24 of at most 226 at the
top) held. The cases below were found.

==== ======== ============================================ ============================================== ===========================================
Id   Severity Failing case                                 Fix or reason for none                         Covered by
==== ======== ============================================ ============================================== ===========================================
R1   high     A 0.16 um M7 strap over a partition needs    The straps over the partitions are pairs of    grid, DRC and IR of the top's whole
              0.072 um beside it. A wire on the reserved   one-track straps on the outer free tracks of   sign-off run; layer report (reserved
              track next to it keeps 0.032 um, so 167 of   each group, one V6 cut each at every pin, and  tracks). No check of the project places a
              477 reserved M7 tracks over each partition   the group's middle track stays free (plan,     wire on a reserved track, so the spacing
              could not be used by chip routing.           sections 7 and 7.2). Release 1.3 had the wide  holds by construction
                                                           straps.
R2   high     The area sum subtracts the SRAMs' whole      Only halo area inside the core is counted:     floorplan check (starting utilization
              halos, 4,765.6 um2, but the north halos lie  4,558.4 um2 in the sum, 53.1% at 49 units and  with halos clipped to the core, height
              outside the core. Counted inside, 49 units   51.5% at 50, so the partition is 53 x 49       nearest 53% on the grid)
              give 53.1% and 50 units 51.6%, and the rule  units. The top's search then gives a 265 x
              takes 49, not 50.                            112 unit box, 157,554 um2, over the limit of
                                                           154,582 um2 set for 50-unit partitions. The
                                                           limit is listed as pending with these figures
                                                           (plan, sections 6.1 and 6.2).
R3   medium   Section 7.4's currents disagree: six times   Section 7.4 gives one partition current and    power and IR of both levels' whole
              53.7 mA and 3 mA make 325 mA, not 331, and   the block's total from release 1.4's runs,     sign-off runs; make ir-flat
              VDD now has 81 bumps, not 66.                with the current of a bump on each rail.
R4   medium   Sections 7.4 and 7.5 count 45 M6 pins and    Both sections name the 53 x 46 unit outline    IR of the top's whole sign-off run; drop
              2,340 crossings, which are those of the      and grid that their estimates were made for,   model of the routed top (run record 22)
              53 x 46 unit outline; the current one has    and section 7.7 gives the model and the
              49 pins.                                     sign-off analysis of the current outline.
R5   low      Pads of the long arm's top ``VDD`` row       Section 7.3 states the overhangs. Their        IR of the top's whole sign-off run, fed
              reach into the notch, and the seventh row's  source points lie inside the L.                at those source points
              past the north edge.
R6   low      Back-to-back SRAMs stood 3.962 um apart,     SRAM origins are rounded up to a site: gaps    floorplan check, halo item, which now
              under the two halos that the plan states.    of 4.016 um (plan, section 6.1).               fails on SRAMs within two halos (the
                                                                                                          bad-floorplan case fails it)
R7   low      The last ground strap of each partition lay  Straps stand only over the pins: 105           grid stage log; grid of the top's whole
              past the M6 pins, at the die edge, and       ``VDD`` and 104 ``VSS`` straps a copy (plan,   sign-off run
              landed on no pin.                            section 7.2).
R8   low      The mouth table's layer counts add to 560    The total counts distinct nets, and a net      run record 16
              and 497, not 559 and 495.                    that crosses on two layers counts once; the
                                                           table says so.
R9   low      Section 6.2's 1,760 tracks at the column of  It is the global router's count at that        run record 4
              ``u_packer1`` exceed the 1,370 raw tracks    column in the run that overflowed, and the
              of the two channels.                         plan now says so.
==== ======== ============================================ ============================================== ===========================================

8 Channel enable and its metal-only patch
=========================================

The interface specification's sections 4.1, 7.1, 7.2 and 8, plan sections
3 and 6.5 and the derived patch's report were read against the requirements
by a reader who had no part in the change. Where the text left a case open,
the reader took the RTL, and traced the patched netlist of the working run
(run record 25) with a script. Nothing was simulated for this reading. The
write edge against a grant, the core and register resets, an access in
flight at a reset, the register map, and the spare types against those
placed were found consistent. The cases below were found. The top is now
built from its RTL, with ``CHANNEL_ENABLE`` synthesized with the rest, so
E1 to E3 concern only the metal-only change that stays in the tree (README,
Releases).

==== ======== ============================================ ============================================== ===========================================
Id   Severity Failing case                                 Fix or reason for none                         Covered by
==== ======== ============================================ ============================================== ===========================================
E1   high     Traced through the patched netlist, each     The patch script now copies every gate of the  nothing that covers the write yet: the
              enable bit's data input reduces to its       cones and takes only register, macro and port  own check passed on the wrong patch, and
              output or the reset: a write never changes   outputs from the base. A gate net had matched  no gate-level run of the bench's enable
              the register, which reads 0x3F for ever.     the core reset on every random vector, since   tests or proof against the RTL has been
                                                           the write that tells them apart was 1 in       run on the new patch
                                                           none.
E2   high     The working run misses setup by 281.9 ps     Open. A spare gate with its inputs joined      ``slack`` and ``electrical`` of run
              at SS and has 40 pins over the slew limit:   can buffer each bit, and AO22 spares with      record 25
              each enable flop drives its OR gates up to   paired inputs can serve as OR gates nearer
              61 um away, and the OR gates stand up to     the request registers. No base-layer change
              79 um from the request registers. Plan       is needed for either.
              section 3's slack applies to the RTL's
              gate, not to the patch's.
E3   medium   The patch takes 35 of the 48 OR2 over the    Plan section 6.6 gives what is left. A next    plan section 6.6
              top logic, and none is left in the two       base should place more OR2 (or NOR2 and INV)
              south rows, where the request registers      in the south rows.
              and the register file stand.
E4   medium   Section 4.1's window ("a grant in between    Section 4.1 now says that the value changes    the bench's model logs the write windows;
              may use either") would allow a value that    only at the write's ``clk`` edge.              it does not check a single switch, and
              switches back within the access.                                                            only the RTL's assertion sees the edge
E5   low      "A frame granted to it before" does not say  Section 4.1 now says before the bit fell, a    ``backtoback`` run (enable writes at eight
              before what, or that a frame waiting         waiting granted frame included.                clock phases)
              behind the one being sent counts.
E6   low      With all six bits at 0, the text does not    Closed. Section 4.1 now says that such a frame none: the bench's all-disabled case sends no
              say whether frames that section 3.2          needs no channel and is still taken, unless    such frame
              discards are still taken.                    frames waiting ahead of it have filled the
                                                           port's lookahead buffer. The parser discards
                                                           it without a grant.
==== ======== ============================================ ============================================== ===========================================

9 Shared descriptor store
=========================

Plan section 3.6, with sections 3.1 and 5, was read against the
requirements by a reader who had no part in the change and got only the
requirements and the plan. The reader worked the cases through by hand and
estimated areas from the kit's Liberty. One group taking a channel (223
waiting descriptors, 249 places), two groups with long and then short
codewords (about 217 against 257), the 12-byte case of section 3.5, markers
while the store has room, back-pressure from the encoder in the descriptor
path, and the absence of a deadlock were found to hold. The cases below
were found.

==== ======== ============================================ ============================================== ===========================================
Id   Severity Failing case                                 Fix or reason for none                         Covered by
==== ======== ============================================ ============================================== ===========================================
D1   high     Three or four groups on one channel each     Fixed after release 1.7: the store keeps 448   ``backtoback`` set of four groups closing
              close a 1,784-byte codeword at about the     slots of 18 bits, and a short codeword takes   long codewords then sending one-word
              same time, then send 8-byte frames that each one slot (plan, section 3.6). The queues hold  codewords; section 10
              close a codeword. The port is full with the  four each. 464 codewords fit, and a probe of
              short codewords, so about 450 wait against   the bench used at most 430 slots.
              273 places, and the input stalls about 300
              cycles each time.
D2   medium   The store passes entries in close order, so  None. The closes of the groups alternate in    the same set
              a group whose queue is full holds back       the store in the four-group case, and the
              another group's entries, whose queue may     channel took one beat per cycle there with
              then run empty while the port has room.      queues of four. Plan section 3.6 states the
                                                           order.
D3   medium   The plan gave no stall for a full buffer,    The RTL stops a beat when its group's buffer   ``backpressure`` run (every group fills its
              so a group under encoder back-pressure       holds 252 words, above the 224 that an open    buffers with no encoder ready)
              would seem to overwrite its bytes.           1,784-byte codeword spans. Plan section 3.6
                                                           now says so.
D4   medium   The outlines were not derived again for the  Derived from each netlist by the rules of plan floorplan log; ``make check-floorplan``
              new flops.                                   sections 6.1 and 6.2: now 53 x 68 units for
                                                           the partition and an L of 259 x 152 units,
                                                           within the locked die area goals.
D5   medium   Section 5 still said that every flop is      Section 5 now states that the store's 8,064    none: only the functional tests reach the
              scanned; the store's entries are not in a    flops stay plain, as a register file.          entries
              chain and no other test covers them.
D6   low      Whether a close judges "has entries in the   Plan section 3.6 now says both conditions      the RTL's ``spill_single`` and queue
              store" before or after a move in the same    stand as at the start of the cycle.            overflow assertions in every bench run
              cycle.
D7   low      "A marker costs at most three cycles" holds  Plan section 3.6 now says "while the store     none
              only while the store has room.               has room".
==== ======== ============================================ ============================================== ===========================================

10 Store slots and the symbol-order exemption
=============================================

Plan sections 3.6 and 3.7 and the interface specification, sections 6.1 to
6.3, were read against the requirements by a reader who had no part in the
change and got only the requirements, the plan's section 3 and those
sections. The reader worked the cases by hand and with a small arithmetic
model, and did not read the RTL or the bench or run a simulation. The
widths and counts of the store, the absence of overflow and deadlock, the
bound on the exempt group (at most one word in two, even with exempt groups
in turn), a lone older group's rate, the four-group case (about 432 slots
by hand against the probe's 430) and the case of plan section 3.7 were found
to hold. The cases below were found.

==== ======== ============================================ ============================================== ===========================================
Id   Severity Failing case                                 Fix or reason for none                         Covered by
==== ======== ============================================ ============================================== ===========================================
O1   high     A first form of the exemption allowed it     The exemption ends by a deadline: the cycles   every bench run checks the fetch offset on
              while at most 511 older words waited. The    since the marker plus two for each older word  each codeword (worst 2,445 cycles, run
              older words then leave up to 511 cycles      must be at most 1,936, the most older words    ``egress_order``)
              later than without it, and a channel can     that a channel holds (1,008 buffer words, one
              hold more of them than the fetch offset      more for each of 464 codewords, and their NCP
              counted, since realigned data words can      words). The egress wait of the interface
              exceed buffer words (465 codewords of 17     specification, section 6.3, is derived again
              bytes give about 1,860 words). With encoders as 1,936 cycles.
              held back before the strobe the offset could
              be missed by about 90 cycles.
O2   medium   The table of section 6.3 counts one frame of None yet. While those frames come in, the      the bench's worst offset, 2,445 cycles,
              512 beats after the strobe, but a frame      older words leave faster than the frames add   against 2,600
              granted at the last grant can wait behind    words, so the sum in the table need not grow
              the frame being sent (interface              by 512, but this is not derived. The item is
              specification, section 4.1), so the marker   open.
              can come up to 512 cycles later.
O3   medium   Rule 1 seemed to compare the queue heads     A descriptor leaves its queue with the         none: a reading of the RTL
              only, so a codeword already being sent would codeword's last word, so the codeword being
              not count.                                   sent is the head. Section 6.1 now says so.
O4   medium   The exemption could not be checked at the    Section 6.1 now states it as every second word none: the order between groups is not
              ports as written (read cycles are internal), on the port while an older group has a word    checked by the bench
              and ties between candidates were not given.  ready, and leaves ties free.
O5   low      A group that sends frames of 5 to 8 bytes    None: holding the input would hold back the    none in CI
              after a marker that closed long codewords in old symbol past the offset. Section 6.2 and
              the other groups needs one port word for     plan section 3.7 state the limit; a probe of
              each beat, so the exemption cannot hold its  the bench read 0.79 beats per cycle.
              level.
O6   low      The count of 465 places was one too many,    464: four a group, 447 slots and the store's   none
              since the store is full with one slot free,  head register.
              and the extra place was not named.
O7   low      Whether a marker waits for a full store was  Section 6.2 now says that a beat or a marker   ``backtoback`` full-store sweep
              not stated.                                  that would close into a full store waits.
==== ======== ============================================ ============================================== ===========================================

Stale figures that the reader listed in other sections (plan sections 3.4
and 6.1, the README, the integration notes) were brought up to date.
