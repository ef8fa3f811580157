Supply entry at the partitions' pin middles
===========================================

Release 1.1 failed only the top's static drop, 1.87% on ``VDD`` and 1.86% on
``VSS`` against the top's 1.5% share (13.1 and 13.0 mV at ``u_packer4`` and
``u_packer5``). The sign-off analysis joins each partition's current node to
the middle of each of its 45 M6 supply pins, so a whole copy's current enters
the top's grid in one column.

The drop was split by ``scripts/ir_entry.py``, which builds the top's M6 to M9
grid from the routed DEF, joins each partition's node to the stop nearest
each pin middle through 1 mOhm as the analysis does, solves it with the
release 1.1 power and walks from the worst node along its largest current to
a bump. On the release 1.1 layout it reads 0.6 to 0.7 mV above the analysis at
all six copies and on both rails (13.84 against 13.10 mV at ``u_packer4`` on
``VDD``, 13.64 against 13.03 mV at ``u_packer5`` on ``VSS``). Its split of the
worst node is listed below.

======================== ============= ============= ================================
Part of the path         ``VDD``, mV   ``VSS``, mV   Element
======================== ============= ============= ================================
M6 pin piece             0.00          0.00          the crossing is at the middle
V6, middle crossing      5.33          4.83          1.30 and 1.18 mA through 4.1 ohm
M7 run to M8             0.00          0.00          an M8 strap lies over the pin
V7                       1.00          1.04          2 x 7 cuts, 0.59 ohm
M8 to the bump column    6.67          5.16          16 um to x = 411.08 um (``VDD``)
V8                       0.68          0.18          5 x 3 cuts
M9 to the source point   0.16          2.43          along the bump's strap
Total                    13.84         13.64
======================== ============= ============= ================================

The routed DEF of release 1.1 holds two V6 cuts, 0.08 um apart, at the
crossing nearest each pin middle, on all 45 pins of each rail of
``u_packer4`` and ``u_packer5``. The analysis's current file has one V6
element for each of those crossings, at x = 395.048 um for ``VDD`` (the
western cut) and at the pin middle itself for ``VSS``, 0.18 and 0.26 um from
its cuts, so it joins the two cuts at one node. Its largest current there is
1.27 mA on ``VDD`` and 1.14 mA on ``VSS``, and 34 mA of ``u_packer4``'s
54 mA pass these crossings. The pending row's figure of 1.29 mA through one
cut of 8.2 ohm came from an earlier grid and was wrong about the cut count.
The M9 straps between bump columns run parallel to the current, so only M8
carries it across to the column of bumps.

The fix (design plan, section 7.5) takes both large parts. An entry strap of
each rail in the next free reserve group (``VDD`` group 2, ``VSS`` group 5)
stands in the three periods around each pin middle, with a V6 pair on every
pin and V7 arrays to the M8 straps. Each bump's 16 um pad now lands on the
three M9 straps of its rail beneath it, at x and x +- 5.714 um, with five
source points on each, where the points stood on the middle strap alone
(975 ``VDD`` and 990 ``VSS`` points, against 330 on each rail). The estimate by hand was
9.6 mV in the model, and the model of the new grid read 9.78 and 9.79 mV.

Drawn with the rest of the grid, the entry straps changed placement although
they stand over the partitions only. The south channel's mouth crowded, and
routed repair left 31 slew pins. The straps are therefore drawn by the clock
tree stage, and placement is the same as in release 1.1 (36,106 cells,
+16.3 ps). The routed top's last repair lost 27 ps of setup to buffers for
slew margin and hold padding and ended at +3.1 ps in the flow's timing, where
sign-off read -9.3 ps on the read-data chain (``table_index[9]`` to
``table_rdata[34]``). The repair now aims for 15 ps of setup, above the spread
of -12 to +10 ps seen between the flow's and sign-off's slack on the same
layout, and it then takes back every round, so the detailed route stands.

The runs are compared below, at SS in ``func`` (setup) and FF (hold), from the
flow's own timing except the sign-off rows, with the grid stage's drop from
``ir_entry.py`` and the sign-off drop from ``signoff run --only timing,ir``.

================================= ============ ============== ==============
Figure                            Release 1.1  Entry straps   Entry straps
                                               in the grid    after placement
================================= ============ ============== ==============
Placement WNS, cells              +16.3,       +21.6,         +16.3,
                                  36,106       36,632         36,106
Global route before repair (WNS)  +12.2        -57.2          +9.3
Edges over adjusted capacity      155          627            107
Global route after repair         +19.6, 0     +5.9, 1        +26.1, 0
(WNS, slew pins)
Detailed route (WNS, slew pins)   +16.6, 0     -84.8, 31      +30.3, 0
Route eco (WNS, hold, slew pins)  +9.0, +10.1, +3.1, +8.9,    +30.3, +9.2,
                                  0            31             0
Routed cells                      47,492       46,856         47,338
Model drop, ``VDD`` / ``VSS``     13.84 /      9.78 / 9.79    9.78 / 9.79
(mV)                              13.64
Sign-off drop, ``VDD`` / ``VSS``  1.87% /      not run        1.46% /
                                  1.86%                       1.38%
Sign-off setup, hold              +18.5, +9.9  not run        +34.5, +9.1
================================= ============ ============== ==============

::

   PASS  ir           2 of 2 items passed, 1267 s
   figures: period_ns=0.97656 setup_slack_ns=0.034452 hold_slack_ns=0.009057

The sign-off drop is 10.2 mV on ``VDD``, 0.3 mV under the share, where the
model gave 9.78 mV, so the analysis credits the second cut pair less than the
model does. The project's own drop check of both levels with the current
spread along the pins reads 0.63% on ``VDD`` and 0.56% on ``VSS`` against 2%
(0.83% and 0.75% before). Wider partition pins were not needed and were not
tried.

Design review M1 was tried on the grid of the middle column. The 66 cells of
each read-data stage were kept from repair after global placement
(``setDoNotTouch``), with legalization still free to move them. Kept with
the nets between them and the 210 buffers that timing-driven placement had
put into each stage, repair could not mend slew (5_eco -390.8 ps with 211
slew pins, global route -490.6 ps with 154). Kept alone, the stages' x1
gates could no longer be sized, and the chain of four stages from
``table_index`` to ``table_rdata`` missed by 160.8 ps at placement, against
+21.6 ps with the same grid and the stages free. Neither run was taken
further and the mouth's nets were not counted again, so M1 stays open: the
release 1.1 layout had 100 of the mouth's 495 nets on a stage, where 64 would
do, and repair at placement replaced 60 of stage 0's 68 cells.

Not checked in these runs: DRC, LVS and the other sign-off checks of the new
layout, which the release run gives.
