.. ============================================================================
.. 26_descriptor_store_and_reset_enable.rst : release 1.7, both levels again
.. ============================================================================

Release 1.7
===========

Release 1.7 mends two faults of the RTL and lays both levels out again from
it, ``CHANNEL_ENABLE`` synthesized with the rest of the top.

Input stall behind a long codeword
----------------------------------

A codeword leaves only once closed, and with one group taking a channel's
input its buffer gives the reads exactly the input's rate, so the group's
read-out trails its writes by a whole codeword for as long as the input
runs. Every codeword that closed in that lag waited in the group's
16-entry descriptor queue, and a full queue stopped the partition's input.
Two sets were added to the ``backtoback`` run (port 0 on channel 0 alone,
codewords of 64 and 1,784 bytes). On release 1.5's RTL they read::

   FIGURE short_after_long_1517_1500_beats_per_cycle 0.8446
   FIGURE short_after_long_one_word_beats_per_cycle 0.6452

and the same at an ingress depth of 32 (0.8446 and 0.6436, in a copy of the
package). Each group now has a queue of 8 descriptors, and the four share a
store of 240 with a head register (plan, section 3.6). Both sets then read
0.9998 in the RTL runs and in the whole sign-off runs of both levels below.

The store holds one group's lag. A reader of the plan who had only the
requirements and the plan found that three or four groups closing long
codewords together on one channel need more (design review, section 9). A
probe of the bench, outside CI and not committed, put two to four groups on
channel 0, each filling one 1,784-byte codeword and then sending 8-byte
frames that each close a codeword, over 20,000 cycles:

========== ============== ============== ============== =========================
Groups     Seed 1         Seed 2         Seed 3         Store peak, seed 1
========== ============== ============== ============== =========================
1          0.9998         0.9998         0.9998         214 of 240
2          0.9998         0.9998         0.9998         205 of 240
3          0.9525         0.9710         0.9607         240, full 938 cycles
4          0.9318         0.9420         0.9359         240, full 1,364 cycles
========== ============== ============== ============== =========================

No word was lost or changed, and the worst fetch offset was 884 cycles. Four
groups need about 450 waiting descriptors. That takes about 16,500 flops and
about 45,000 cells, past the partition's ceiling of 40,000, so these mixes
stay below one beat per cycle and the interface specification (section 6.2)
says so.

Register port at a core reset
-----------------------------

``rst_n`` cleared the register port's enable asynchronously, and the enable
fed the state, request, acknowledge and read-data flops of ``cwr_cfg_port``
through separate cones, none of them cleared by the core reset. A fall near a
``cfg_clk`` edge could leave ``state`` in ``WAIT_ACK`` with the request low,
and no ``cfg_ack`` came again. The port's state now takes the enable from
one ``cfg_clk`` register, and ``cfg_ack`` is still forced low at once by a
second, ungated enable. The new check ``make reset-split-check`` runs two
copies of the top with ``rst_n`` falling 1 ps either side of the
acknowledge edge and gives the late copy each of the 32 mixes of the early
copy's values. On release 1.5's RTL::

   reset_split: 8 sets left a copy without cfg_ack
   reset_split check FAIL

and 0 sets on the mend. The case ``reset_split_gated_enable`` puts the old
gating back and must fail it. The ``reset`` crossing entry of the top's
configuration now names only the synchronizer stages. The sign-off command's
``crossings`` check passed on the old RTL with both the old and the narrowed
entry: it stops at a flop's clear pin and does not follow the enable into
the port's state, which lies inside ``cfg_clk``, so it cannot see this path.
The ``resets`` run and ``make reset-x-check`` pass before and after.

Layout
------

The partition grew from 53 x 49 to 53 x 69 grid units at 53.3% (plan,
section 6.1). No L with a notch of exactly a quarter then existed within 12
units of each margin, and the search now reaches 24, which gives 258 x 158
units (594.432 x 364.032 um). On the first layout the insertion through the
hierarchy was 634.2 ps at SS against 600, with the partition's flops at up
to 624.4 ps. With LVT buffers in the partition's tree it fell to 495.2 ps.
Both die area goals move with the outline rule, and stand in
``signoff/pending`` until the locked goals follow.

Release build, commit ``e59688a``
---------------------------------

A clean clone of commit ``e59688a`` with an empty build folder ran one
``make signoff TOOL_THREADS=8 SIGNOFF_ARGS=--record``. It ran for 8,226 s
(2 hours 17 minutes), and all 27 steps passed. The verdict lines are in
``signoff/`` here (``cwr_packer_release_1_7.txt``, ``cwr_release_1_7.txt``)::

   SIGNOFF OPEN cwr_packer (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cwr (not signed off): 26 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail die_area_um2: 2.1639e+05 (at most 1.5755e+05) [open: 216,392.3 um2 ...]

The only open items are the two die area goals, listed in
``signoff/pending``, and at the top the partition's level, which is open
for the same goal. The clone had no ``../shared/lock`` beside it, so the
``lock`` check had nothing to compare and was not applicable. ``--record``
wrote the figures of both levels to ``runs/signoff.csv``, so the record
check compared nothing in this run. ``signoff run --release`` fails any open
item and was not run. The bench and mutant figures are those of the bench
at that commit; the ``partial`` run's channel 5 set came later.

Figures against release 1.5
---------------------------

Both are clean-clone ``make signoff`` runs. Timing figures are estimates
(README, Targets and results).

================================== ==================== ====================
Figure                             Release 1.5          Release 1.7
================================== ==================== ====================
Partition outline                  53 x 49 units        53 x 69 units
Partition starting utilization     53.6%                53.3%
Partition cells, synthesized       21,773               35,536
Partition cells, placed            25,574               41,502
Partition cell area                4,452.3 um2          7,590.1 um2
Partition setup, hold              +27.8 ps, +6.0 ps    +28.0 ps, +7.0 ps
Partition drop, power              0.37%, 39.6 mW       0.39%, 40.7 mW
Partition skew, latency            24.1 ps              30.6 ps, 243.0 ps
Top outline                        265 x 112 units      258 x 158 units
Top cells, synthesized, placed     29,718, 47,801       29,210, 44,456
Top cell area                      6,263.5 um2          6,033.1 um2
Top setup, hold                    +24.0 ps, +6.0 ps    +20.8 ps, +8.4 ps
Top drop (worst rail)              1.29%                0.96%
Top power                          244.3 mW             250.8 mW
Top skew (own registers)           46.3 ps              21.4 ps
Logic cells of both levels         160,156              242,226
Flat timing ``func``               +18.6 ps, +6.3 ps    +15.4 ps, +7.3 ps
Insertion, skew, hierarchy (SS)    547.8 ps, 79.9 ps    558.9 ps, 50.3 ps
Flat drop                          0.58%, 0.55%         0.54%, 0.54%
SLVT share, flat                   5.0%                 5.9%
Scan flops, chains                 44,543, 192          38,693, 192
Top layer report                   FAIL (clock on M5)   PASS
Verdicts                           PASS, FAIL (record)  OPEN, OPEN (die area)
================================== ==================== ====================

The scan shift of both levels, latency on the final netlists (12 cycles),
hand-off SDC read-back (53 of 53 lines), flat drop, flat timing in both
modes, hierarchy clocks, SLVT share and both layer reports passed. The top's
clock no longer reaches spare flops in the middle channel on M5: its tree
was built again on the new L.

Not run or not checked
----------------------

``--release`` at either level (it fails the open die area goals). The
probe of several groups per channel is outside CI and not committed. The
hand-off views were written again by the release run in its own build; no
comparison with release 1.5's LEF was made, since the outline changed.

Mutants after the release run
-----------------------------

The release run's partition draw left survivors 1 and 30 (a marker that
finds two groups needing the store) and 109 (the clock-gate enable of store
entry 234), besides 12, argued equivalent before; no bench run had filled a
store (largest fill 214 of 240) or met a marker with two spilled groups. Two
sets of the ``backtoback`` run now do both, on 5-byte frames that each close
a codeword. Each mutation applied by hand to a copy of the RTL fails the run
through the model alone::

   1:   frame 13594 (port 0) accepted at cycle 102654 was never delivered
   30:  frame 14166 (port 1) never delivered, channel 1 group 1 NCP mismatch
   109: channel 1 group 0 codeword 0: 1 data words for length 0

A partition mutant run (``--only bench,mutants``) with the new sets leaves
survivor 12 alone. At the top, survivor 0 (channel 5's ingress FIFO write
pointer, a FIFO that no run had filled) is killed by a set of the
``partial`` run, and survivor 13 (one store entry's gate on the inverted
clock) loads the same value half a cycle early, which no port can see in
zero-delay simulation.
