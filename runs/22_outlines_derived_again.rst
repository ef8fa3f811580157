.. ============================================================================
.. 22_outlines_derived_again.rst : outlines for the byte-stream netlist
.. ============================================================================

Outlines derived again for the byte-stream netlist
===================================================

Release 1.3 kept the partition outline frozen with the first RTL (53 x 46
grid units), in which the byte-stream netlist started at 62.9% utilization
against the specification's 53%. The ingress depth went from 24 to 16, the
end of the accepted range nearest the planned 20,000 cells, and both
outlines were derived again by the design plan's rules (sections 6.1 and
6.2). The runs below were made one after another on the same netlists, each
a full flow of the level named.

Ingress depth
-------------

Synthesis of the partition at the two depths, from its cell report:

============================ ========= =========
Figure                       Depth 24  Depth 16
============================ ========= =========
Cells, SRAMs included        22,302    21,778
Flip-flops                   6,904     6,514
Clock gates                  102       90
Cells counted for the area   4,821.6   4,632.4
(um2, padding, hold buffers)
============================ ========= =========

At 16 every bench run passed at both levels (``signoff run --only
lock,design,bench,mutants``), and the latency script gave 12 cycles and 4.0
beats per cycle at depths 16, 24 and 32. The top's mutant draw left
``u_reset_sync.cfg_enable`` and survivor 90 (``cwr_packer_buf.sv:83``), and
caught mutant 96 (``cwr_packer_egress.sv:503``) in run ``resets``.

Partition outline
-----------------

The floorplan script derived 53 x 50 units (122.112 x 115.200 um) at 52.7%,
and that partition routed at +27.2 ps setup and +5.7 ps hold in the flow's
timing. Detailed routing left one slew miss (``rebuffer2170``, 357 ps against
320), which the routed repair did not open the routes for; it now also
repairs slew and capacitance, which cleared it. A whole sign-off run of that
layout, not recorded, passed every check but ``record``: setup +37.8 ps,
hold +3.5 ps, static drop 0.38%, 39.5 mW.

The review of the changed plan (design review, section 7) then showed that
the area sum took the SRAMs' whole halos, 4,765.6 um2, although the north
halos lie outside the core. With only the halo area inside the core
(4,558.4 um2) the grid heights give 53.1% at 49 units and 51.5% at 50, so
the rule takes 49. The partition is now 53 x 49 units, 122.112 x 112.896 um,
and the floorplan check clips the halos to the core. Its first layout routed
at +3.3 ps, on the egress's offer registers (``u_cw`` read pointer queue to
``u_egress.offer_two``), the path family on which flat timing read 7.9 ps
below the partition's own run in release 1.3. The launch flop sat 46 ps
later on the tree than the capture flop::

   252.11  252.11   clock network delay (propagated)
   ...
  1141.65   data arrival time
   205.65 1182.22   clock network delay (propagated)
     3.86   slack (MET)

Setup repair now aims at a margin of 12 ps, and the layout routed at
+18.5 ps and +4.8 ps hold. Two clock nets that drive clock gates alone had
8.7 and 7.3 um of M4, since the router takes such a net for a leaf, and the
layer report failed them. The partition's global route now pins the nets
above the leaf level to M5 and M6 by name, as the top's does, and the layer
report passes.

The top's L
-----------

With the 53 x 50 unit partition the search gave a 260 x 112 unit box for any
top logic of 25 to 31 units and took the narrowest, 28 units. After repair at
global route, routing ended 2,629 tracks over its adjusted capacity, and the
setup repair was taken back because it cost hold, leaving -514.8 ps. A trial
from the same placement with hold repaired first met setup (+20.3 ps) but
still ended 2,466 tracks over, all within x 0 to 40 um and y 0 to 40 um. That
corner of the top logic, below the register port and beside the scheduler
ports, held 1,224 hold buffers of the register port's chains and 1,599 slew
buffers, mostly on the ingress FIFOs' nets, and filled 87 to 90% of its area,
against 850, 480 and 69 to 80% in release 1.3. Of equal boxes the search now takes the widest top
logic: 31 units, with an east margin of 5. The overflow then fell to 45
tracks, as in release 1.3.

That run showed a second fault at global route. The setup repair reached
+23.5 ps, and its last step, which sizes all cells together before detailed
routing, left 206 ends failing, down to -100.8 ps on ``scan_en`` into
``u_packer5``. With the repair limited to the cells of failing paths
(``-few_cells``) global route ended at +15.3 ps and +8.8 ps hold.

With the 49-unit partition the search gives a 265 x 112 unit box, 610.560 x
258.048 um, with the top logic at 31 units, an east margin of 10 and a north
margin of 4. Its area, 157,554 um2, is over the locked goal of 154,582 um2,
which was set for the 50-unit partition, and stands in ``signoff/pending``.

The crossbar and table links of the short arm were read at placement, with
ideal clocks, before routing. Their worst ends, against those of the long
arm's last partition, are listed below.

============== ==================== =================== =====================
Partition      Crossbar (ps)        Table write (ps)    Table read data (ps)
============== ==================== =================== =====================
``u_packer3``  +138.8 (xb_data[2])  +147.2              +161.6
``u_packer4``  +186.3 (xb_data[3])  +154.7              +215.1
``u_packer5``  +139.2 (xb_data[3])  +79.7 (tbl_addr[1]) +148.9
============== ==================== =================== =====================

The table address into ``u_packer5`` has the least margin, and no path of
the short arm came near the top's worst.

M7 straps over the partitions
-----------------------------

The review's case R1 showed that the 0.16 um M7 straps over the partitions
left the reserved tracks beside them unusable, since a wire there would keep
0.032 um from a strap that needs 0.072 um. Each strap is now a pair of
one-track straps on the group's outer free tracks, with one V6 cut each at
every pin. The drop model of the routed top (``scripts/ir_entry.py``, at
release 1.3's 39.64 mW a partition) reads the following.

=========== ================= ================
Rail        Wide straps (1.3) One-track pairs
=========== ================= ================
``VDD``     9.29 mV           9.45 mV
``VSS``     9.43 mV           9.97 mV
=========== ================= ================

The pin middle now falls 0.025 um from the nearest strap, where the wide
strap covered it, so the M6 pin piece takes 4.2 mV of the worst entry's drop
and the V6 cuts 0.9 mV.

Mutant probes
-------------

Survivors 90 and 96 of release 1.3's top draw had been argued equivalent
without a probe (run record 20). Each was probed as survivor 11 was, in a copy
of the RTL at depth 16 that was not committed: a simulation-only block
counted, in every instance and cycle, where the mutated condition differs
from the original in a way that reaches state, over all twelve bench runs at
the top. A forced variant of each probe showed that it fires.

=========================================== ============== ============== ==========
Probe                                       Cycles         Forced variant Runs
=========================================== ============== ============== ==========
90: push into a full write queue            0              181,700        all pass
(``push & fill == 3 & ~pop``), 24 queues    (fill at most
                                            1)
96: extra write onto a queued word that     74,935 (all    2,367,207      all pass
is not popped, all entries, all copies      with no push)
96: the same, entry 1 of ``u_packer4``      32, in         (entries 0 to
alone, as the sign-off draw mutates it      ``resets``     5: 11 to 4,840)
=========================================== ============== ============== ==========

Survivor 90 stays argued equivalent, now with the probe: no queue ever held
more than one word. For 96 the condition does arise, when the port stalls
with the queue full, so its head stands still at one entry for the whole
stall. Only runs ``backpressure``, ``resets`` and ``egress_order`` fill the
queue, and entry 1 of ``u_packer4`` was the head of a full queue only in
short episodes of random ready in ``resets``. The mutant of that entry alone
failed ``resets`` in 17 of 20 seeds of the RTL bench, and passed every run of
the sign-off's netlist bench of release 1.3, whose random stream differs.
The ``backpressure`` run now stalls channel 4 for 24 to 40 cycles in every
125, 36 times, so that its queue stops full at each of its six entries. Each
entry's mutant then failed ``backpressure`` in 20 of 20 seeds at depths 16
and 24, the unmutated bench passed all twelve runs, and the run's length is
unchanged.

Layouts
-------

The layouts of both levels, before their whole sign-off runs, are listed
below, from the flow's own timing.

=============================== ======== ======= ======== =========== ========
Layout                          Setup ps Hold ps Overflow Cells       Outline
=============================== ======== ======= ======== =========== ========
partition, 53 x 50              +27.2    +5.7    0        25,386      52.7%
partition, 53 x 49, no margin   +3.3     +8.7    0        25,351      53.1%
partition, 53 x 49              +18.5    +4.8    0        25,480      53.1%
top, 260 x 112, logic 28        -514.8   +4.8    2,629    48,186      at groute
top, 260 x 112, logic 31        +21.3    +11.1   0        43,927
top, 265 x 112, one-track pairs +21.0    +11.1   0        44,332
=============================== ======== ======= ======== =========== ========

Not run: the flat timing and hierarchy reports on the 53 x 50 layouts, which
were left once the review changed the outline.
