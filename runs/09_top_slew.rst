Top slew after detailed routing
===============================

The top's first whole sign-off run failed the slew limit on 26 pins at SS, 20
at TT and 19 at FF.

::

   FAIL electrical slew/func/SS 26 pins over; worst _36606_/B1 0.624 ns (at most 0.32),
                   load_slew38912/A 0.5481 ns (at most 0.32)

Every pin lies at the west end of the south channel, between x = 43 and
153 um and below y = 27 um. The nets that drive them are crossbar bits to
``u_packer1`` to ``u_packer3`` and table read data from ``u_packer2`` and
``u_packer3``, each between two buffers some 70 um apart. Their wire is 240
to 330 um long, because detailed routing led them up over ``u_packer0`` on
M7 to the middle channel at y = 119 um and back down. The net below, two
pins 8 um apart, shows it.

::

   net40667  pins (70.98, 9.87) and (79.35, 7.48)
             M7 x = 70.9 from y = 12.4 to 72.5 ... M6 at y = 119.8 from x = 67.2 to 79.2
             M7 x = 79.2 from y = 119.8 down to 10.4        wire 238 um

The cause is the mouth of the south channel, where it leaves the top logic
(design plan, section 6.2). Global routing puts all 545 crossing nets there,
24% over its adjusted capacity of 440 tracks, since it takes such overflow
as long as raw tracks are free. Repair at global route therefore sees 70 um
nets and sizes their buffers for that, and detailed routing, which cannot fit
them, leads about 30 of them round.

Three fixes were tried from the same placement, each to the end of detailed
routing, and one on the routed database.

=========================================  ==========  ==========  ==========
Run (top, before the east scan ports)       WNS ps      TNS ps      Slew pins
=========================================  ==========  ==========  ==========
Flow as signed off, detailed route          -3.5        -3          26 *
A: repair at global route with 25% slew     -176.9      -1,281      17
and 20% capacitance margin
B: as A, with the mouth's capacity on M2    -43.4       -159        26
to M4 cut to 55% (x 60 to 100 um)
A, then repair on the routed database       -82.2       -376        21
(three rounds of repair, routing and
extraction, each undone where it lost)
=========================================  ==========  ==========  ==========

The star marks the sign-off run's count; the others are the flow's own at SS
after the stage. The margin left the buffers larger and the router's detours
the same, and cost setup time on the long crossbar paths. The cut capacity
changed nothing at global route (usage stayed at 532 against 265 tracks) and
made detailed routing slower. The repair on routed data closed some pins and
opened others on the same detours. None of the three is kept.

A fourth route, with the east scan ports of record 10 and the flow's global
route unchanged, ended detailed routing at -68.9 ps and 21 slew pins, its
worst paths again crossbar and table nets that went round the mouth. The
figures of these runs spread widely from one placement to the next, so none
of the changes can be credited with less than some 50 ps.

The route repair stage keeps the rounds of repair on routed data, which never
lose since each round is taken back where it does, and drops the plain repair
and reroute that lost 28 to 80 ps. The detours can only go by lowering the
demand at the mouth. The table read data (226 of the 545 nets) is the largest
share. It is read by the register port through a handshake and has time to
spare, so it could take the middle channel, or be combined per bit in the
south channel before it reaches the top logic. Both need either a per-net
route rule or a placement of the read multiplexer near the partitions, and
neither was tried. The slew row stays in the pending list with the release
run's figure.
