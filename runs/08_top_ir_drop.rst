Top static drop and the grid above M6
=====================================

The top's first whole sign-off run failed its static drop on both rails.

::

   FAIL  ir  drop/VDD: 11.538 % (at most 1.5), 80.8 mV at u_packer1 (263.799, 64.784)
             drop/VSS: 10.364 % (at most 1.5), 72.5 mV at u_packer5 (526.455, 182.416)

The analysis ties each partition's current to one node at the mean position of
its pins, and joins that node through about 1 mOhm to the middle of each of
its 45 M6 supply pins. The whole current of a copy (53.7 mA) therefore enters
the top in one column through its centre. The grid was weak as well. M8 and
M9 straps of 1.6 um every 40 um on each rail cover 4% of each layer, and the
one-track M7 straps (12.5 ohm/um) carried each partition's current up to
20 um to an M8 strap of its rail. An own analysis of that routed grid with the
current spread along the pins read 50.6 mV on ``VDD``, so most of the drop was
the grid's.

The grid was sized again from the current it carries (Power, sections 7.2 and
7.4). M8 straps of 1.152 um lie over every second M6 row of their rail, so
that no M7 run from a pin exceeds 2.304 um. M9 straps of 1.8 um stand seven to
a bump pitch with one under each bump column, so the bumps and the sign-off
sources stay as they were. Over the partitions the M7 straps fill a reserve
group (0.16 um), with the power group over the middle of the pins. All
crossings carry via arrays at pitches that keep the deck's cut spacing.

A first version drew the wide M7 straps over the whole L (6 of the 27 free
tracks in each 2.304 um, against 2 before). It routed without overflow and
without new markers, but it cost timing. Placement is deterministic here (the
old grid, run again at four threads, gave the old figures exactly), so the
loss comes from the grid. The top logic and channels draw 3 mA, so the second
version keeps one-track M7 straps there and wide ones only over the
partitions.

The runs are compared below. Drops are in percent of 0.7 V. Overflow counts
gcell edges over the real capacity, and every congested edge in all three
runs still had free tracks.

===================================  ============  ============  ============
Figure                               Old grid      Wide M7       Wide M7 over
                                                   everywhere    partitions
===================================  ============  ============  ============
Sign-off drop, VDD                   11.538        1.856         not run
Sign-off drop, VSS                   10.364        1.852         not run
Sign-off worst, VDD                  u_packer1     u_packer4     not run
                                     80.8 mV       13.0 mV
Own check, top grid VDD / VSS (mV)   50.6 / 35.9   3.19 / 2.68   3.19 / 2.68
Own check, both levels VDD / VSS     7.60 / 5.49   0.82 / 0.74   0.82 / 0.74
Global-route overflow                0             0             0
Edges over adjusted capacity         4,417         4,409         4,397
Setup WNS at 6_groute (ps)           -17.4         -98.3         -54.5
Setup TNS at 6_groute (ps)           -17           -1,216        -357
Cells at 6_groute                    47,727        52,063        49,305
Router markers after route repair    842 (0)       842 (0)       running
Setup WNS at 9_final (ps)            -31.8         -207.2        running
===================================  ============  ============  ============

The own check of the second version was run on its grid stage, before
placement, since the grid does not change later. Its top cells carry no
current there, which moves the top's figure by less than 0.01 mV.

The current files of the wide-M7 run place the remaining sign-off drop at
the entry. In ``u_packer4`` the 45 V6 cuts at the middle of the pins carry
37.4 of the 54.7 mA, up to 1.29 mA each, which is 10.6 mV across one cut of
8.2 ohm, of the 13.0 mV at the node. ``VSS`` shows 1.15 mA and 9.4 mV in the
same place. With the current spread along the pins, each of the 2,340
crossings of a copy carries 23 uA. The own check (``make ir-flat``) holds both
levels to 2% on each rail with that spread, and ``make ir-flat-case`` sees it
fail on a small grid whose one-track M7 runs reach 20 um to a single M8 strap
(35.9% and 36.9%).

Not checked: the second version has not reached the end of routing or a
sign-off run, and its timing at the final stage is unknown. The setup loss of
both new grids against the old one, 37 to 81 ps at global route, is not yet
explained path by path; the worst paths run between the crossbar or the
register file in the top logic and the eastern partitions. Neither version
has been through the sign-off DRC, so the V6, V7 and V8 pitches and the wide
M7 and M8 spacings are checked against the technology LEF and the kit notes
only. The own check leaves out the top cells' drop below M6, and electro-
migration is not judged by either analysis.
