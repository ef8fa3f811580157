Release 1.1
===========

Release 1.1 was built by one ``make signoff TOOL_THREADS=8`` from a clean
clone of commit ``0259ad4`` with an empty build folder, beside the project's
limits. It ran for 2 hours 15 minutes and ended with 25 of 25 steps passed.
The verdict lines of both sign-off runs are in ``signoff/`` here
(``cwr_packer_release_1_1.txt``, ``cwr_release_1_1.txt``).

::

   SIGNOFF PASS cwr_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cwr (not signed off): 29 passed; open: ir; not applicable: frozen, antenna,
           rebuilt, faults

The partition rebuilt exactly as before and passes. The top's routed DEF is
the same, byte for byte, as that of the layout in record 16, and its figures
are those recorded there. Its one open item is the static drop, in the
pending list with a reason that starts with ``tool:`` (record 8).

::

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.8714 % (at most 1.5), 13.1 mV at u_packer4 (395.127, 182.288)
           fail drop/VSS: 1.8613 % (at most 1.5), 13 mV at u_packer5 (526.455, 182.416)

The project's own steps of the same run are listed below.

================================== =============================================
Step                               Result
================================== =============================================
Flat drop, both levels             0.83% on VDD, 0.75% on VSS (at most 2%)
Flat timing, ``func``              setup +8.0 ps at SS, hold +9.0 ps at FF
Flat timing, ``shift``             setup +164.2 ps at SS, hold +9.0 ps at FF
Skew and insertion, hierarchy      78.1 and 561.8 ps at SS, 46.2 and 306.7 ps
                                   at FF
Scan shift                         28 chains of the partition and 192 of the
                                   top pass, 43,805 flops
SLVT share                         0.7% partition, 13.9% top, 4.2% flat
Utilization                        52.1% partition, 23.2% top
Latency of the final netlists      12 cycles, 4.0 beats per cycle at depth 24
Layer reports                      0 unpadded cells, 0 reserved-track shapes and
                                   0 clock pieces off the clock layers at both
                                   levels
Hand-off views                     written for both levels
================================== =============================================

Against release 1.0 the top's setup went from -1.7 to +18.5 ps, its hold
from +6.9 to +9.9 ps, its slew misses from 23 pins to none, and its shorts,
routing and DRC markers at the mouth from 10, 30 and 2 to none. The block
counts 137,933 synthesized cells over both levels (30,275 + 6 x 17,943), of
which the command's ``all_levels_cells`` figure counts the 137,733 logic cells
(30,249 + 6 x 17,914). Release 1.0 took 3 hours 12 minutes,
of which the top's detailed routing and route repair took 82 minutes; here
the whole top flow took 8.

The block is not signed off, since the top's verdict is SIGNOFF OPEN on the
drop. The read-data stage beneath ``u_packer0`` is partly rebuilt west of the
mouth by repair (design review M1), and the review case P1 stays open.
