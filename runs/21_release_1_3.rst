Release 1.3
===========

Release 1.3 holds the byte-stream codeword buffer of run record 20, with the
top's middle straps, wider M8 straps and LVT clock tree.

First build, commit ``ad8aec4``
-------------------------------

A clean clone of commit ``ad8aec4`` with an empty build folder ran one
``make signoff TOOL_THREADS=8``. It ended after 5,339 s with 26 of 27 steps
passed. Both sign-off runs gave SIGNOFF PASS, and ``signoff run --release``
on the same build gave SIGNOFF PASS at both levels::

   SIGNOFF PASS cwr_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cwr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The failed step was the project's clock report through the hierarchy, at
625.6 ps of insertion against 600 (run record 20). That build is not a
release. Its partition is the same as the second build's, bit for bit, and
its top differs only in the clock tree and what repair did around it.

Release build, commit ``f3198ae``
---------------------------------

A clean clone of commit ``f3198ae`` with an empty build folder ran one
``make signoff TOOL_THREADS=8``. It ran for 5,236 s (1 hour 27 minutes) and
ended with 27 of 27 steps passed. Both sign-off runs give SIGNOFF PASS, and
the verdict lines are in ``signoff/`` here (``cwr_packer_release_1_3.txt``,
``cwr_release_1_3.txt``)::

   SIGNOFF PASS cwr_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cwr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` was run on the same build at each level, the
partition's once its GDS existed and the top's once the partition's
sign-off had ended, since the top's power and drop read that run::

   SIGNOFF PASS cwr_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cwr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition and the top are the layouts of run record 20, bit for bit (the
final DEF of each compared equal), and their sign-off figures equal those
recorded there and in ``runs/signoff.csv``. The bench includes the close
latency check of record 20, and the partition's mutant run leaves survivor
11 alone.

::

   drop/VDD: 1.1676 % (at most 1.5), 8.17 mV at u_packer4 (395.127, 182.288)
   drop/VSS: 1.3137 % (at most 1.5), 9.2 mV at u_packer0 (132.471, 64.912)

The project's own steps of the same run are listed below.

================================== =============================================
Step                               Result
================================== =============================================
Flat drop, both levels             0.74% on VDD, 0.56% on VSS (at most 2%)
Flat timing, ``func``              setup +5.0 ps at SS, hold +6.4 ps at FF
Flat timing, ``shift``             setup +247.2 ps at SS, hold +6.4 ps at FF
Skew and insertion, hierarchy      84.9 and 487.7 ps at SS, 80.6 and 294.3 ps
                                   at FF
Scan shift                         28 chains of the partition and 192 of the
                                   top pass, 46,703 flops
SLVT share                         3.6% partition, 14.5% top, 6.1% flat
Utilization                        60.0% partition, 22.8% top
Latency of the final netlists      12 cycles, 4.0 beats per cycle at depth 24
Layer reports                      0 unpadded cells, 0 reserved-track shapes and
                                   0 clock pieces off the clock layers at both
                                   levels
Hand-off SDC read back             53 of 53 lines pass, every slack within
                                   0.0002 ps of its source session
Hand-off views                     written for both levels
================================== =============================================

Against release 1.2 the partition's setup went from +29.0 to +12.9 ps and
its hold from +8.1 to +3.6 ps, its power from 37.6 to 39.6 mW and its drop
from 0.37% to 0.49%. The top's setup went from +34.5 to +11.6 ps and its hold
from +9.1 to +7.0 ps, its drop from 1.46% to 1.17% on ``VDD`` and from 1.38%
to 1.31% on ``VSS``, and its power from 232.7 to 244.3 mW. The command's
``all_levels_cells`` counts 162,684 logic cells (29,076 + 6 x 22,268), 20%
over the requirements' "about 136,000", against 137,733 in release 1.2.

``make ci`` passed on a clean clone of the same commit in 725 s (14 steps).

Still open: design review M1, the mutant survivors of record 20 (11 at the
partition; 9, 90 and 96 at the top), the cell count over both levels, the
partition's small drop margin, and the ``shift`` hand-off SDC in OpenSTA
(integration notes, section 2.4).
