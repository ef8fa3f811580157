.. ============================================================================
.. 27_shared_channel_order_and_store_slots.rst : release 1.8, both levels again
.. ============================================================================

Release 1.8
===========

Release 1.8 mends two input stalls of a channel that several service groups
share and lays both levels out again from the mended RTL.

A newer symbol behind older codewords
-------------------------------------

Rule 1 of the interface specification, section 6.1, held every group whose
next codeword was of a newer symbol while another group's was older. After
a marker that closed three 1,780-byte codewords (223 words each) in other
groups, the group that took the channel's input filled its 256-word buffer
behind them, and its 252-word stop paused the input about 510 cycles after
the strobe. Three sets were added to the ``backtoback`` run. On release
1.7's RTL (commit ``012ffda``) they read, at ingress depths 16 and 32::

   FIGURE new_symbol_behind_old_beats_per_cycle 0.9111      (0.9200 at 32)
   FIGURE new_symbol_behind_four_old_beats_per_cycle 0.8372 (0.8461 at 32)
   FIGURE sustained_four_port_beats_per_cycle 0.9296        (0.9317 at 32)

The first pauses 160 cycles from S + 526, the second, in which the marker
also closes port 0's own 1,052-byte codeword, 293 cycles from S + 527.

The egress now counts the words of closed codewords that wait on the
channel, in all and of the newest symbol, and the cycles since the last
marker. One group of a newer symbol with 192 words or more in its buffer
may send one word in each read cycle beside the older codewords while the
cycles since the marker plus two for each older word stay within 1,936
(plan, section 3.7). A first form of the rule allowed the exemption while at
most 511 older words waited. An independent reading of the plan found that
this could hold the older codewords up to 511 cycles longer than the fetch
offset's derivation allowed (design review, section 10, O1), so the rule now
ends by a deadline, and the egress wait of the offset is derived again as
1,936 cycles (interface specification, section 6.3).

Three or four long codewords, then short ones
---------------------------------------------

Four groups that each close a 1,784-byte codeword at a marker and then send
8-byte frames, each closing a codeword, leave a backlog of about 896 port
words that never drains while the short frames go on, since each needs two
port words for its two beats. About 450 short codewords then wait, against
273 places in release 1.7. The sets ``three_long_then_short`` and
``four_long_then_short`` read 0.9250 and 0.8083 on release 1.7's RTL (0.9339
and 0.8172 at depth 32).

The shared store now keeps 448 slots of 18 bits in two banks. A shortened
codeword below 32 bytes with its frame start below 15, or none, of the same
symbol as the entry stored before it takes one slot; any other takes two,
which hold the whole descriptor (plan, section 3.6). The queues hold four
descriptors per group, so a channel holds 464 codewords. A first form with
queues of eight and 19-bit slots grew the outline from 69 to 71 grid units;
the present form synthesizes to 34,976 cells (35,536 in release 1.7) and
keeps a 53 x 68 unit outline. A probe of the bench, outside CI, read a peak
of 430 slots with four groups and 323 with three, at depths 16 and 32.

A single group that sends the short frames behind four long codewords still
pauses (0.79 beats per cycle over the 1,800 cycles after the strobe, same
probe): its one buffer would have to hold the data of the whole backlog,
and sending its codewords first would hold the old symbol past the fetch
offset. The interface specification, section 6.2, states this limit.

After the mend every new set reads 1.0000, and ``sustained_four_port``
0.9997, at depths 16 and 32. The worst fetch offset of the ``backtoback``
run is 1,270 cycles, and 2,445 over the bench (run ``egress_order``, the
same as before).

Layout
------

The partition is 53 x 68 grid units at 52.9% (122.112 x 156.672 um), and the
L that the plan's search derives around it 259 x 152 units (596.736 x
350.208 um, notch 133 x 74). Both lie within the locked die area goals, so
``signoff/pending`` is empty again.

Four flow faults showed on the way and were mended:

- The store's flip-flops had been kept out of the scan chains by the name
  of their old generate block, so the first floorplan swapped all 8,064 to
  scan flops and sized the partition at 77 units.
- The partition's first sign-off failed hold at FF on input ports (worst
  -3.6 ps, then -2.6 ps) while the flow read +7.5 ps. The routed repair read
  the constraints before extracting the wires, so the port budgets took their
  reference register from estimated clock arrivals, and sign-off picks its
  reference at FF alone. The stage now reads the constraints on the
  extracted wires and buffers every input path below 16 ps at FF.
- The release build's top read +15.9 ps of setup in the flow and -8.1 ps in
  sign-off on a table read path of about 900 ps through ``u_packer4``'s read
  data merge. The routed repair now keeps 35 ps in the flow's view; the
  rebuilt top reads +36.2 ps in the flow and +18.5 ps in sign-off.
- The hand-off SDC read-back found ``u_packer5/rst_n`` unconstrained in
  shift: repair had merged that partition's reset gate with the test-mode
  select. The shift constraints now hold ``rst_n`` at 1, as the scan shift
  simulation drives it. CI's floorplan check then lost chain 6 of the
  partition behind a ``CKINVDCx16`` that repair used as an inverter, and now
  traces through clock inverters.

Release build
-------------

A clean clone of commit ``68d2c25`` with an empty build folder ran one ``make
signoff TOOL_THREADS=8 SIGNOFF_ARGS="--record --release"``. The sign-off
command refused that pair (``CI and releases compare figures with the
record; write it in a run of your own``), so neither level's sign-off ran,
and the hand-off read-back and flat timing failed behind them. The layouts
of both levels were built and kept. The clone was then brought forward to
commit ``41ec847`` with the fixes above, make rebuilding only what changed
(the top from its floorplan, the hand-off SDC files), and the runs below were
made on that build:

- ``signoff run ... --only slack,power,size,routing,placement --record`` and
  ``--only bench,constrained,exceptions --record`` at the partition, and the
  like at the top, so that ``runs/signoff.csv`` holds this layout's figures
  and the new sets' figures.
- ``signoff run signoff/cwr_packer.toml --release``: ``SIGNOFF PASS
  cwr_packer: 29 passed`` (excerpt ``runs/signoff/cwr_packer_release_1_8.txt``).
  A first release run, before the bench and endpoint figures were recorded,
  failed only its record check on the five new bench figures and the count
  of timed endpoints.
- ``signoff run signoff/cwr.toml --release``: ``SIGNOFF PASS cwr: 30 passed; not applicable: frozen, antenna, rebuilt, faults`` (excerpt ``runs/signoff/cwr_release_1_8.txt``).
- The project's checks of the top after its rebuild: layer reports, pictures,
  cell count, scan shift of both levels, hand-off views and SDC read-back
  (53 of 53 lines), hierarchy clocks, SLVT share, utilization, latency on the
  final netlists, the floorplan check, flat timing in both modes (``func`` +24.4 ps
  and +9.1 ps, ``shift`` +455.7 ps and +9.1 ps) and the flat drop (0.52% on
  ``VDD``, 0.51% on ``VSS``): all passed.

Figures against release 1.7
---------------------------

Both are clean-clone builds; timing figures are estimates (README, Targets
and results).

================================== ==================== ====================
Figure                             Release 1.7          Release 1.8
================================== ==================== ====================
Partition outline                  53 x 69 units        53 x 68 units
Partition starting utilization     53.3%                52.9%
Partition cells, synthesized       35,536               34,971
Partition cells, placed            41,502               39,203
Partition cell area                7,590.1 um2          7,316.9 um2
Partition setup, hold              +28.0 ps, +7.0 ps    +14.0 ps, +9.1 ps
Partition drop, power              0.39%, 40.7 mW       0.36%, 41.9 mW
Partition skew, latency            30.6 ps, 243.0 ps    33.3 ps, 245.7 ps
Partition coverage                 100%, 99.1%          100%, 99.3%
Top outline                        258 x 158 units      259 x 152 units
Top cells, synthesized, placed     29,210, 44,456       29,261, 45,699
Top cell area                      6,033.1 um2          6,174.7 um2
Top setup, hold                    +20.8 ps, +8.4 ps    +18.5 ps, +9.3 ps
Top drop (worst rail)              0.96%                0.98%
Top power                          250.8 mW             258.3 mW
Top skew (own registers)           21.4 ps              57.0 ps
Logic cells of both levels         242,226              238,887
Flat timing ``func``               +15.4 ps, +7.3 ps    +24.4 ps, +9.1 ps
Insertion, skew, hierarchy (SS)    558.9 ps, 50.3 ps    575.1 ps, 88.0 ps
Flat drop                          0.54%, 0.54%         0.52%, 0.51%
SLVT share, flat                   5.9%                 7.4%
Scan flops, chains                 38,693, 192          36,161, 192
Verdicts                           OPEN, OPEN           PASS, PASS
================================== ==================== ====================

The skew through the hierarchy rose to 88.0 ps at SS, within 100, between
a store flop of ``u_packer3`` and a spare flop of the top logic.

Mutants
-------

The partition's draw left survivors 12 (argued equivalent before), 18 and 26.
Survivor 18 drops one term of the relation that chooses the exempt group; the
hold itself is a separate registered copy, so the term changes only which
group is exempt, which no set tested. Two sets were added to the
``backtoback`` run after the release run: ``older_codeword_first`` checks
rule 1 for each of the twelve ordered pairs of groups at the port, and
``exempt_group_first`` holds each group's older codeword while the other
three fill past 192 words, so that each must start first. With one term of
the choice removed for three different pairs, each fails its pair::

   ERROR: set exempt_group_first_1: older group j=1, newer group h=0: group 0 held 216 words
   from cycle 133267, at least 192 and more than group 1's, yet its first word left at cycle
   133462, after group 1's codeword of symbol 12 ended at cycle 133461

A sign-off mutant run of the partition with the new sets was started
after the release run and stopped for want of time, so the draw's figure
with them is not known; the failures above were made by hand. Survivor 26 lets the count of cycles since a marker stop at
1,023 instead of 2,047. It matters only while older words still wait more
than 1,023 cycles after a marker beside a nearly full newer group, a case
no set builds, and is listed as open.

Not run or not checked
----------------------

The combined ``--record --release`` run did not judge either level, as said
above. The probes of the single-group limit and of the store's peak use are
outside CI and not committed. No gate-level simulation of the new sets was
made beyond the sign-off runs' own.
