Table read data along the channels
==================================

Release 1.0 failed the top's slew limit on 23 pins and its setup by 1.7 ps,
and routed repair left 10 shorts, all at the mouth of the south channel
where it leaves the top logic at x = 71.4 um. Record 9 traced these to the
mouth's demand of 545 nets against 440 tracks of global-routing capacity, of
which 226 were table read data. Global routing of release 1.0 ended with the
line below, and detailed routing led the nets that did not fit up over
``u_packer0`` and round through the middle channel.

::

   [INFO GRT-9010] 5533 gcell edges exceed the adjusted capacity by 6874 tracks; all have free tracks.

Every partition drove its 64 bits of read data to the multiplexer in
``cwr_regs``, so the mouth carried four words of it and each cut further
east one word for every partition beyond. The read data only ever comes from
the one channel that was asked, so it is now built as an OR of each channel's
data gated by its select, in one kept ``cwr_link_merge`` stage a channel
(design plan, section 8). The stages of ``u_packer3`` to ``u_packer0`` form a
chain that runs west along the south channel, and those of ``u_packer5`` and
``u_packer4`` one along the middle channel. Placement holds each stage's 66
cells 4 um beneath its partition's read-data pins through global placement,
and lets repair and legalization move them after. Every cut of a channel then carries
one word of read data.

The same runs showed the layer report failing on clock wire off M6 and M7.
With the mouth relieved, the remaining pieces (8, up to 9.4 um from a pin)
were on nets that feed only clock gates, which the router counts as leaves
and routes on any layer. Global routing now names every clock net above the
leaf level (217) to the router with the clock layers.

The RTL change passed the bench (16 of 16), mutants (two survivors, the two
of record 13), coverage (4 of 4), the latency check (12 cycles, 4.0 beats per
cycle at depths 16, 24 and 32) and the reset check. Synthesis gives 30,281
cells against 28,937, for 75 um2 more area. The partition is unchanged, and
the top was rebuilt from synthesis with its views.

The table below compares release 1.0 with this run, at SS in ``func`` from the
flow's own timing, both at eight threads. The nets across each cut are
counted on the routed DEF by ``scripts/channel_cut.py``.

===================================== ================ ================
Item                                  Release 1.0      This run
===================================== ================ ================
Placement WNS                         +3.2 ps          +16.3 ps
Global route, before repair           -188.3 ps, 111   +12.2 ps, 0
(WNS, slew pins)
Global route edges over capacity      5,533 (6,874     155 (189 tracks)
                                      tracks)
Global route after repair             -100.7 ps, 16    +19.6 ps, 0
Detailed route (WNS, slew pins)       +5.6 ps, 15      +16.6 ps, 0
Router markers beyond the notch's     52               0
842
Route eco (WNS, hold, slew pins)      +2.2, +8.6, 21   +9.0, +10.1, 0
Nets across the south channel's       559              495
mouth (M2, M4, M6)                    (230, 209, 121)  (207, 179, 111)
Nets across the middle channel's      337              188
mouth
Nets across the south channel at      478, 373, 205    342, 301, 198
x = 150, 260 and 400 um
Layer report, clock pieces off M6     65 (28.3 um)     0 (0.3 um)
and M7 (farthest from a pin)
Routed cells                          46,292           47,492
===================================== ================ ================

The mouth still carries 495 nets, more than the 440 tracks that global
routing counts, because the scan and crossbar nets of the four south
partitions pass it as before. A trace of the routed DEF through buffers
shows that 100 of the 495 touch a merge stage, not 64: placement holds the
stages only through global placement, and the repair after it rebuilt 88 of
stage 0's cells as AND and OR pairs, 27 of them west of the mouth. Stages 1
to 5 stay in place (66 and 68 read-data nets at x = 400 and 150 um, 64 at
the middle channel's mouth). Holding the stages through repair would take
back about 36 nets at the mouth. It is not done in this run. The router now fits them on the mouth's 685
raw tracks without a detour. Route repair trades about 8 ps of setup for
slew and capacitance margins on the nets into the partitions. Detailed
routing took under a minute and the route eco stage 30 s, against 30 and 52
minutes in release 1.0.

A whole top sign-off of this layout was run before the partition's own run
had ended, so its power counted no partition, its drop read 0.32% and 0.50%,
and its levels check found no judged partition GDS. A second run over size,
placement, bench, slack, exceptions, power, IR and routing, with the
partition's run in place, recorded the figures in ``signoff.csv``. Together
they give the lines below.

::

   FAIL  slack        42 of 43 items passed
           fail pending/setup/func/SS: nothing fails under the pending row cwr:slack:setup/func/SS: remove the row
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row cwr:electrical:slew/*: remove the row
   FAIL  lvs          7 of 8 items passed
           fail pending/shorts: nothing fails under the pending row cwr:lvs:shorts: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/rule/M4.S.2: nothing fails under the pending row cwr:drc:rule/M4.S.2: remove the row
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.8714 % (at most 1.5), 13.1 mV at u_packer4 (395.127, 182.288)

Every other check passed, and the rows that these runs found empty were
removed. The figures are listed below against release 1.0.

============================== ================ ================
Figure (top sign-off)          Release 1.0      This layout
============================== ================ ================
Setup at SS, ``func``          -1.7 ps          +18.5 ps
Hold at FF                     +6.9 ps          +9.9 ps
Slew pins over the limit       23 (0.49 ns)     0
Shorts, routing markers        10, 30           0, 0
Clock skew, insertion          15.6, 537.6 ps   15.2, 531.1 ps
Wire length                    657,536 um       544,005 um
Power, six partitions in       233.2 mW         232.7 mW
Static drop, VDD and VSS       1.87%, 1.86%     1.87%, 1.86%
Synthesized, placed cells      28,931, 46,296   30,275, 47,496
============================== ================ ================

The drop is unchanged, since the grid and the partitions' current are. Its
row stays pending for the reason given in record 8.
