.. ============================================================================
.. integration.rst : notes for the chip integration of cwr
.. ============================================================================

==================================
Crummock-CWR integration notes
==================================

1 Block
=======

``cwr`` is an L-shaped hard block on ASAP7 with six instances of the hardened
partition ``cwr_packer``. It routes on M1 to M7 and carries its power mesh on
M8 and M9. One track in four on M6 and M7 is left free over the whole block
for chip routing. The encoder and modulator cluster sits in the notch at the
block's north-west corner.

The outlines, pin positions, scan chains and bumps (sections 2.1, 5, 6 and
8) are those of run record 27, the build of release 1.8. Other figures name
the run that gave them, and most come from the layouts of commit ``40df82a``
(partition) and ``91319ca`` (top). Each table keeps its figures in one column
so that it can be brought up to date from new runs.

2 Hand-off views
================

``make handoff`` writes the views of each level into ``build/handoff/cwr``
and ``build/handoff/cwr_packer`` from the committed sources and the routed
databases. No view is kept in the repository. Each folder holds the files
below (``LEVEL`` is ``cwr`` or ``cwr_packer``).

============================== ==============================================
File                           Content
============================== ==============================================
``LEVEL.gds``                  layout with the cells and, at the top, the
                               partitions merged in
``LEVEL.lef``                  abstract: pins, outline and obstructions
``LEVEL_slow.lib``             timing model at SS, 0.63 V, 100 C
``LEVEL_typical.lib``          timing model at TT
``LEVEL_fast.lib``             timing model at FF
``LEVEL.v``                    final netlist with the scan chains stitched
``LEVEL.spef``                 parasitics of the final layout
``LEVEL_func.sdc``             constraints in functional mode, plain SDC
                               (section 2.3)
``LEVEL_shift.sdc``            constraints in scan shift mode, plain SDC
``cwr_func_case.sdc``          top only: test controls held low, read after
                               ``cwr_func.sdc`` for functional timing
``LEVEL_scan_chains.txt``      scan chain order, traced through ``LEVEL.v``
``rules.tcl``                  the rule script (section 7)
============================== ==============================================

2.1 Reading the LEF
-------------------

The top's ``SIZE`` is its bounding box, 596.736 x 350.208 um. The block
itself is the L that the obstructions describe, and the notch (x 0 to
306.432 um, y 179.712 to 350.208 um) belongs to the encoder and modulator
cluster. The kit's technology LEF defines no OVERLAP layer, so the outline is
given by the OBS rectangles on every layer, the long arm (0, 0 to 596.736,
179.712) and the short arm (306.432, 179.712 to 596.736, 350.208). The same
two rectangles stand in comment lines above the ``MACRO`` statement. Placement
and overlap checks must take the L from them, not the rectangle from
``SIZE``. On M6 and M7 the obstructions leave out a band of 0.096 um around
each reserved track, which fits one wire of minimum width with its spacing.
The codeword pins and ``sym_strobe`` lie on the notch's edges and are reached
from inside the notch.

The partition's LEF is a rectangle of 122.112 x 156.672 um with its supply
pins on M6, 67 of each net.

2.2 Timing models
-----------------

Each Liberty view is written in a session with that corner alone, because a
view written with several corners loaded takes the slow clock-to-output for
every corner. The views are written from the functional constraints with
every ``set_driving_cell`` left out, the clock ports' included, because the
model would otherwise add the driver's delay to every arc. The chip's own
drivers are therefore counted once, by the chip. The top's session of each
corner links the partition's view of the same corner, so the top's arcs carry
the partitions' timing. Each view gives two arcs from ``clk`` to every
output, and a timer takes the later one for setup. For example, the later arc
to ``cw0_data[0]`` rises 737 ps after ``clk`` at SS and the smallest load in
the top's view, of which 379 ps is the later arc of the partition's own
``clk`` to ``cw_data[0]`` (views of ``make handoff`` in run record 27).

The kit gives the SRAM one timing view, at TT, 0.7 V and 25 C, which the
partition's sessions read at every corner with a 10% derate on the SRAM's cell
delays. No path between a partition's ports passes through an SRAM, but
the partition's own timing rests on that view, and the top's timing and
both levels' SS and FF views rest on the partition's abstract views. Every
timing figure of this document is therefore an estimate, the 737 ps above
included.

The test controls are free in these constraints, so the views also hold the
shift paths. For functional timing at the chip, ``scan_en`` and
``test_mode`` must be held low by case analysis, as ``cwr_func_case.sdc``
does.

2.3 Constraints
---------------

The SDC files are plain SDC, written by ``make handoff`` from the
constraints that the flow and sign-off read. Those constraints set each port
delay against the clock pin of the register whose clock arrives nearest the
clock's mean arrival, which the sign-off command's SDC helper
(``at_mean_arrival``) finds on the layout. ``scripts/handoff_sdc.tcl`` loads
the level's routed database with the Liberty of both corners, reads the
constraints of one mode as the flow's final stage does, extracts the
parasitics and writes the constraints out again. Each port delay then names
its register with ``-reference_pin``, and no file sources a helper, sets a
variable or branches. The writer lists ports and pins one by one. Every
exception and case setting keeps the comment of its source command above it,
and the script stops where one has no comment or is not written.
``cwr_func_case.sdc`` holds the case settings alone and is read after
``cwr_func.sdc``.

The top's shift file also holds ``rst_n`` at 1 by case analysis, since the
core reset is held off through shift. The test-mode bypass takes ``rst_n``
straight to the partitions' reset inputs, and a reset input whose only path
comes from that port would otherwise be unconstrained.

The reference registers of the release 1.1 layout are listed below. Each
clock has the same register in both modes.

============== =========== ==================================================================
Level          Clock       Reference pin
============== =========== ==================================================================
``cwr_packer`` ``clk``     ``u_ingress.g_entry[21].entry[0]$_DFF_P_/CLK``
``cwr``        ``clk``     ``g_ingress[0].u_ingress.g_entry[1].entry_bytes[0]$_DFF_P_/CLK``
``cwr``        ``cfg_clk`` ``u_cfg_port.command_wdata[13]$_DFF_P_/CLK``
============== =========== ==================================================================

The final stage chooses the register with both corners loaded, and the files
keep that choice for both. The sign-off runs time one corner in each
session, where the helper can choose another register. On the release 1.1
hand-off views the clock arrives at those registers within 4.0 ps of the
arrival at the files' register of the same corner (midway between early and
late, measured once by hand in a session set up as the check below).

2.4 Constraint check
--------------------

``make handoff-sdc-check`` reads each hand-off file into a fresh session of
the layout tool's timer on the handed-over netlist and SPEF, with the kit's
Liberty of both corners and, at the top, the partition's view of each corner
as the top's flow reads them. The top's functional file is read alone and
then with ``cwr_func_case.sdc``. Worst setup and hold slack at SS and FF must
lie within 0.1 ps of the session that wrote the file and, in ``func``, of the
final stage's report. The check also fails on a command that is not SDC, a
variable, a nested command other than an object query, an object that is not
found, a driver with a load but no parasitics and an unconstrained endpoint.
The ports without input or output delay must be those of the writing
session, which are ``rst_n`` and ``cfg_rst_n`` at the top in ``func`` and
``cfg_rst_n`` alone in ``shift``, bounded by a maximum delay instead.

``make handoff-sdc-case`` runs the check on two spoiled copies of
``cwr_packer_func.sdc``, and it must fail on both. With the maximum input
delay of ``xb_valid`` dropped every slack stays as it was, and the check
fails on the port without delay. With every ``-reference_pin`` stripped the
worst setup slack at SS falls from 21.0 ps to -194.1 ps (estimates). Both
targets are steps of ``make signoff``.

The figures of the check run on the build of the release 1.1 layout are
listed below, in ps. The final stage reports setup at SS and hold at FF of
``func`` only, 21.001 and 8.968 ps in the partition and 8.999 and 10.091 ps at
the top, which equal the writing session's. No read-back figure differs from
its reference by 0.001 ps or more. The partition's figures rest on the SRAM's
typical view and the top's on the partition's abstract views (section 2.2),
so all are estimates.

========================== ============ ====== ========== ========== ========== ==========
Level                      Mode         Corner Setup,     Setup,     Hold,      Hold,
                                               written    read back  written    read back
========================== ============ ====== ========== ========== ========== ==========
``cwr_packer``, estimate   ``func``     SS     21.001     21.001     29.139     29.139
``cwr_packer``, estimate   ``func``     FF     198.170    198.170    8.968      8.968
``cwr_packer``, estimate   ``shift``    SS     3642.980   3642.980   29.139     29.139
``cwr_packer``, estimate   ``shift``    FF     3807.545   3807.545   8.968      8.968
``cwr``, estimate          ``func``     SS     8.999      8.999      26.039     26.039
``cwr``, estimate          ``func``     FF     262.707    262.707    10.091     10.091
``cwr``, estimate          ``func``,    SS     8.999      8.999      26.039     26.039
                           case
``cwr``, estimate          ``func``,    FF     262.707    262.707    10.091     10.091
                           case
``cwr``, estimate          ``shift``    SS     164.178    164.178    26.039     26.039
``cwr``, estimate          ``shift``    FF     313.519    313.519    10.091     10.091
========================== ============ ====== ========== ========== ========== ==========

The check reads the files in the layout tool's timer only. OpenSTA 3.1
(``sta``), run once by hand on the same views, reads every file and times
the paths from the ``clk`` input ports with the ``func`` files, the case file
included. With ``scan_en`` and ``test_mode`` held at 1, however, it gives the
two ``clk`` reference registers, which sit behind clock gates, no rising
clock arrival, so with either ``shift`` file it times no path from a ``clk``
input port.

3 Clocks and resets
===================

The clocks and resets that the chip provides are listed below.

============== =============================================================
Port           Requirement
============== =============================================================
``clk``        1.024 GHz, five times the 204.8 MHz sample clock
``cfg_clk``    100 MHz, no phase relation to ``clk``
``rst_n``      asynchronous assertion, any width; released inside
``cfg_rst_n``  asynchronous assertion, any width; released inside
============== =============================================================

In scan shift both clocks run at 100 MHz from their own ports, with
``scan_en`` and ``test_mode`` at 1. In functional operation both are 0.

3.1 Insertion delay and skew
----------------------------

The insertion delay is the clock's arrival at the registers after its port,
with the block's own extracted parasitics. The top's figures cover its own
registers, and the hierarchy's figures every register of the top and the six
partitions, with each level's parasitics.

=========================================== ======== ======== ======== ===================================
Figure                                      SS       TT       FF       Run
=========================================== ======== ======== ======== ===================================
``clk`` mean insertion, top registers       524.3 ps 383.2 ps 303.3 ps top sign-off, run record 26
``cfg_clk`` mean insertion, top registers   184.1 ps 133.8 ps 105.3 ps top sign-off, run record 26
Skew, top registers                         21.4 ps                    top sign-off, run record 26
``clk`` largest insertion, hierarchy        575.1 ps          343.6 ps ``make hierarchy-clocks``, run
                                                                       record 27
``clk`` skew, hierarchy                     88.0 ps           67.6 ps  ``make hierarchy-clocks``, run
                                                                       record 27
Partition ``clk`` insertion at its pin      243.0 ps 173.7 ps 135.6 ps partition sign-off, run record 26
Partition ``clk`` skew                      30.6 ps                    partition sign-off, run record 26
=========================================== ======== ======== ======== ===================================

The limits are 100 ps of skew and 600 ps of insertion delay through the
hierarchy.

3.2 Resets
----------

Each reset is asserted asynchronously and released through a synchronizer of
its own domain inside the block. Every core reset is stretched to at least 16
cycles of ``clk``. A reset of one domain alone does the following.

============= ==================================================================
Reset         Effect
============= ==================================================================
``rst_n``     The core registers, counters, FIFOs and buffers return to their
              reset state and traffic in flight is lost. The register port
              stays up, holds an access in flight and performs it after the
              core leaves reset.
``cfg_rst_n`` The register port returns to idle and an access in flight is
              abandoned. The core and its traffic go on.
============= ==================================================================

No port accepts a transfer while the logic behind it is in reset.
``sN_axis_tready`` and ``cfg_ack`` go low one cycle before the logic enters
reset and are released one cycle after it leaves reset, and ``cfg_ack`` is
low while either domain is in reset.

4 Port timing
=============

The budgets below are the block's share of each interface, taken from the
mean clock arrival at the block's registers. In ``func`` they are as follows.

================= ============== =============== ==============
Interface         Input delay    Output delay    Clock
================= ============== =============== ==============
Scheduler         390 ps         390 ps          ``clk``
``sym_strobe``    500 ps                         ``clk``
Codeword          350 ps         350 ps          ``clk``
Register port     5 ns           5 ns            ``cfg_clk``
``scan_in``       97.7 ps                        ``clk``
``scan_out``                     97.7 ps         ``clk``
``scan_en``,      48.8 ps                        ``clk``
``test_mode``
================= ============== =============== ==============

The test ports are given a tenth of the period, and the test controls a
twentieth, because their trees cross the L to every partition. In ``shift``
both clocks have a period of 10 ns, and the budgets are as follows.

========================================= ============== =============== ==============
Interface                                 Input delay    Output delay    Clock
========================================= ============== =============== ==============
``scan_in``, ``scan_out``                 6 ns           6 ns            ``clk``
Scheduler, strobe and codeword ports      6 ns           6 ns            ``clk``
Register port                             5 ns           5 ns            ``cfg_clk``
========================================= ============== =============== ==============

Every input delay has a minimum of 0. Both resets are bounded only from their
ports to the synchronizers' clear pins, at 500 ps. In ``shift``, ``rst_n`` is
held at 1 (section 2.3).

5 Port placement
================

Ports on a west or east edge are on M4, and ports on a south edge are on M5.
The block has no supply pins, since bumps feed its M9 mesh (section 8).

5.1 Encoder pin order
---------------------

The codeword ports and ``sym_strobe`` face the encoder and modulator cluster
in the notch. Channels 0 to 2 stand west to east along the notch's south edge,
``sym_strobe`` stands near the inner corner, and channels 3 to 5 stand south to
north along the notch's east edge. Each channel has 70 pins on every fourth
track, 0.192 um apart, in the order below, which runs west to east on the south
edge and south to north on the east edge.

======= ==========================================
Index   Pin
======= ==========================================
0 to 63 ``cwC_data[0]`` to ``cwC_data[63]``
64      ``cwC_valid``
65      ``cwC_sop``
66      ``cwC_eop``
67      ``cwC_sg[0]``
68      ``cwC_sg[1]``
69      ``cwC_ready``
======= ==========================================

Each channel's group is centred on its third of the edge, between the core
margins of 1.08 um, and starts on a track. The positions in the current
outline (596.736 x 350.208 um, notch 306.432 x 170.496 um) are listed below.
They are pin centres, along y = 179.712 um on the south edge and x =
306.432 um on the east edge. Each group of 70 pins spans 13.248 um, within
its third of 101.424 um on the south edge and of 56.112 um on the east edge.
Pin *i* of a channel stands 0.192 *i* um past the channel's first pin.

======== ===== ===== ================ ================
Channel  Edge  Layer First pin (um)   Last pin (um)
======== ===== ===== ================ ================
0        south M5    x 45.084         x 58.332
1        south M5    x 146.508        x 159.756
2        south M5    x 247.932        x 261.180
strobe   south M5    x 304.428
3        east  M4    y 202.140        y 215.388
4        east  M4    y 258.252        y 271.500
5        east  M4    y 314.364        y 327.612
======== ===== ===== ================ ================

5.2 Other ports
---------------

The other ports lie on the outer edges, as listed below. The pin placer orders
the pins within each range, so their order is not fixed. The register port
includes ``cfg_clk`` and ``cfg_rst_n``. The east test ports are the ``scan_in`` and
``scan_out`` ports of the chains of ``u_packer2`` to ``u_packer5``, chains 80
to 191; the west ones are the top's own chains, those of ``u_packer0`` and
``u_packer1``, ``scan_en`` and ``test_mode``.

=================== ===== ================================= ===== =====================
Ports               Pins  Edge                              Layer Range (um)
=================== ===== ================================= ===== =====================
Scheduler           208   west, long arm                    M4    y 0 to 177.712
Register            81    south, below the top logic        M5    x 0 to 55.296
Test, west          162   south                             M5    x 55.296 to 298.432
Test, east          224   south, below ``u_packer2`` to     M5    x 314.432 to 594.736
                          ``u_packer5``
``clk``, ``rst_n``  2     south, below the notch's corner   M5    x 302.432 to 310.432
=================== ===== ================================= ===== =====================

6 Scan
======

The block has 192 scan chains, each with its own ``scan_in`` and
``scan_out`` port. Chains 0 to 22 hold ``clk`` flops of the top and chain 23
its ``cfg_clk`` flops. Chains 24 to 191 pass straight through the top to the
partitions, 28 to each, so that top chain 24 + 28 *n* + *j* is chain *j* of
``u_packer``\ *n*. Each chain holds flops of one clock only and needs no
lockup latch. The chains are listed below.

========================= ======== =========== ================================
Chains                    Count    Flops       Run
========================= ======== =========== ================================
Top, ``clk``              23       228, the    run record 27, top placement
                                   last 224
Top, ``cfg_clk``          1        81          same
Partition, per instance   28       184, the    run record 27, partition
                                   last 172    placement
========================= ======== =========== ================================

The limit is 250 flops a chain. The 25 flops of the top's synchronizers are
not scanned, and neither are the 8,064 flops of each partition's shared
descriptor store (448 slots), which the functional tests alone reach. Every
scan flop has an inverted output only, so the value turns over at each flop.
The chain order files give, for every flop, the polarity of the shifted value
at its scan input against the chain's ``scan_in``, and the polarity at
``scan_out``. Through a partition the top's file names the partition's chain,
whose polarity is in the partition's file.

Shifting needs ``scan_en``, ``test_mode`` and ``rst_n`` at 1 and both
clocks at up to 100 MHz, and the shift constraints hold ``rst_n`` at 1. In ``test_mode`` the top's synchronizers and reset pipeline are
bypassed, so that the core, register and partition resets follow ``rst_n`` and
``cfg_rst_n`` directly and the tester controls them. Each partition still
registers its reset once, in a scan flop of its own. Clock gates are
transparent while ``scan_en`` is high.

7 Rule script
=============

The product's layout rules are one Tcl file, ``flow/rules/rules.tcl``, which
is handed over as ``rules.tcl``. It is sourced in each layout session after
the stock ASAP7 set-up is read. It only takes resources away from the stock
set-up, so the kit's DRC and LVS decks still apply as they are. It restricts
the following.

============================ ================================================
Rule                         Restriction
============================ ================================================
Reserved tracks              One track in four on M6 (horizontal) and M7
                             (vertical) is removed from the track grid,
                             centres at 0.208 + 0.256 *k* um, so that neither
                             the router nor the grid generator uses it
Padding                      Every core cell with five or more pins other
                             than supplies, scan flops included, is found by
                             query in the loaded libraries and padded by one
                             site on each side
Clock layers                 Clock nets above the leaf level route on M5 and
                             M6 in the partition and on M6 and M7 at the top
Signal layers                M2 to M6 in the partition, M2 to M7 at the top
============================ ================================================

The flow applies it as follows.

* ``make platform`` copies the stock platform at build time and writes its
  track file from the script's reserve (``rule_track_lines``). A flow that
  keeps the stock platform calls ``apply_track_rule`` after the floorplan
  instead, which lays M6 and M7 again with the reserve.
* ``apply_padding_rule`` runs before every legalization: placement, clock
  tree, repair and global routing.
* ``apply_routing_rules LEVEL`` sets the signal and clock layers of the level
  before global routing, and ``set_rule_wire_values LEVEL`` estimates the
  clock trunk on the lowest clock layer.

The layer report (``make layer-report-cwr_packer layer-report-cwr``) checks
each routed database against the rules. It gives clock wire by layer, the
padded cells that lack a free site on either side and the shapes on reserved
tracks, and fails on any clock wire above the leaf level that runs off the
clock layers farther than 6 um from a pin of its net.

8 Supply
========

The block has one power domain with the nets ``VDD`` and ``VSS``, fed at
bumps over its M9 mesh. Each rail's bumps stand where its own M8 and M9 straps
cross, 40 um apart in both directions, and the two rails are offset by 20 um.
Only centres inside the L carry a bump. Every bump has a 16 um pad, which
lands on the three M9 straps of its rail beneath it (at its centre and
5.714 um to either side) and feeds each at five points, level with its
centre and 3.2 and 6.4 um to either side along the strap. The other rail's
two straps under the pad carry no via to it. Two columns of ``VSS`` bumps
land on two straps only. The eight of the east column, at x = 591.08 um, have
pads that reach 2.34 um past the block's east edge. The four of the short arm
at x = 311.08 um lose the strap west of them, which ends in the long arm, and
their pads reach 3.35 um over the notch.

The bumps and their feed points are listed below.

====== ========================== ===== ===========
Rail   Bump centres (um)          Bumps Feed points
====== ========================== ===== ===========
VDD    (11.08 + 40i, 11.08 + 40j)   103       1,545
VSS    (31.08 + 40i, 31.08 + 40j)    92       1,320
====== ========================== ===== ===========

The drops of the two levels add, so the static drop of 2% on each rail is
shared between them, at 3.5 mW for each SRAM. The measured figures are
listed below.

========== ====== ============== ============== ===================================
Level      Limit  VDD            VSS            Run
========== ====== ============== ============== ===================================
Partition  0.5%   0.38% (2.7 mV) 0.39% (2.7 mV) run record 26, partition
                                                sign-off
Top        1.5%   0.84% (5.9 mV) 0.96% (6.7 mV) run record 26, top sign-off
Both       2%     0.54% (3.81    0.54% (3.78    run record 26, ``make ir-flat``
levels            mV)            mV)
========== ====== ============== ============== ===================================

The partition's figure is taken from its M6 supply pins (section 2.1). The
sign-off command enters each partition's current into the top grid at the
middle of each supply pin, so the top's grid has a second wide strap of each
rail in the three periods around each pin middle, and each bump's pad feeds
the three straps of its rail beneath it. The project's own check spreads each
partition's current along its pins and adds the partition's own drop; it
gives the figures of both levels together, against the block's 2%. The top
draws 250.8 mW with its six partitions (run record 26).

9 Start-up
==========

After both resets the block sends nothing until it is configured and a strobe
has loaded the capacity counters. A typical start-up is the sequence below.

1. Write the capacity table of every channel (``TABLE_INDEX`` with channel 7,
   ``TABLE_WDATA_LO``, ``TABLE_WDATA_HI`` for each of the 256 entries).
2. Write ``COST`` where a profile's cost differs from 16.
3. Write ``RELOAD`` for each service group and channel.
4. Write the shadow ``RBA`` bank of each service group.
5. Give ``sym_strobe``. The RBA bank and the counters load, and frames flow.

The encoders fetch a symbol's codewords 2,600 cycles or more after the strobe
that ends it, as the interface specification derives in section 6.3.

10 Metal-only change
====================

The delivered top is built from its RTL. The build keeps a stage that adds
a change to the top as wiring alone on a routed base's spare cells (plan,
section 6.6). It ran at commit ``a0a2443`` to add ``CHANNEL_ENABLE`` to
release 1.5's top, and that release, 1.6, was never signed off and has no
hand-off views (run record 25).

11 Open
=======

Release 1.7 (commit ``e59688a``) gives SIGNOFF OPEN at both levels, open
only on the die area goals that its outlines moved (run record 26). The
items below stay open.

* In OpenSTA 3.1 the ``shift`` SDC files of both levels time no path from a
  ``clk`` input port, because their reference registers lose the rising clock
  under the shift case settings (section 2.4).
