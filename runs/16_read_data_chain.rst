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
cells 4 um beneath its partition's read-data pins through global placement
and lets legalization move them after. Every cut of a channel then carries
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
partitions pass it as before. The router now fits them on the mouth's 685
raw tracks without a detour. Route repair trades about 8 ps of setup for
slew and capacitance margins on the nets into the partitions. Detailed
routing took under a minute and the route eco stage 30 s, against 30 and 52
minutes in release 1.0.

The sign-off figures of this layout are given below once its run ends.
