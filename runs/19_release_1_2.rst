Release 1.2
===========

Release 1.2 was built by one ``make signoff TOOL_THREADS=8`` from a clean
clone of commit ``7252ab0`` with an empty build folder. It ran for 2 hours
10 minutes and ended with 27 of 27 steps passed. Both sign-off runs give
SIGNOFF PASS, and the verdict lines are in ``signoff/`` here
(``cwr_packer_release_1_2.txt``, ``cwr_release_1_2.txt``).

::

   SIGNOFF PASS cwr_packer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cwr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run found no locked copies beside the clone when it began,
so its lock check was not applicable there. ``signoff run --release`` was then
run on the same build at each level. The partition's gives SIGNOFF PASS with
29 checks passed, the lock check among them.

::

   SIGNOFF PASS cwr_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ``--release`` run had not ended when this record was written, and
its verdict is not part of it.

The partition rebuilt exactly as in release 1.1. The top is the layout of run
record 18, and its sign-off figures equal those recorded there. The static
drop passes with 0.04 points to spare on ``VDD``.

::

   PASS  ir           2 of 2 items passed, 2783 s
           drop/VDD: 1.4577 % (at most 1.5), 10.2 mV at u_packer4 (395.127, 182.288)
           drop/VSS: 1.377 % (at most 1.5), 9.64 mV at u_packer0 (132.471, 64.912)

The project's own steps of the same run are listed below.

================================== =============================================
Step                               Result
================================== =============================================
Flat drop, both levels             0.63% on VDD, 0.56% on VSS (at most 2%)
Flat timing, ``func``              setup +21.1 ps at SS, hold +9.0 ps at FF
Flat timing, ``shift``             setup +146.3 ps at SS, hold +9.0 ps at FF
Skew and insertion, hierarchy      81.5 and 565.0 ps at SS, 48.0 and 308.4 ps
                                   at FF
Scan shift                         28 chains of the partition and 192 of the
                                   top pass, 43,805 flops
SLVT share                         0.7% partition, 14.1% top, 4.3% flat
Utilization                        52.1% partition, 23.2% top
Latency of the final netlists      12 cycles, 4.0 beats per cycle at depth 24
Layer reports                      0 unpadded cells, 0 reserved-track shapes and
                                   0 clock pieces off the clock layers at both
                                   levels
Hand-off SDC read back             53 of 53 lines pass, every slack equal to
                                   its source session
Hand-off views                     written for both levels
================================== =============================================

Against release 1.1 the top's drop went from 1.87% to 1.46% on ``VDD`` and
from 1.86% to 1.38% on ``VSS``, its setup from +18.5 to +34.5 ps and its hold
from +9.9 to +9.1 ps. The block counts 137,933 synthesized cells over both
levels (30,275 + 6 x 17,943), of which the command's ``all_levels_cells``
counts the 137,733 logic cells, and 47,342 placed cells at the top.

Still open: design review M1 and case P1, the top's two surviving mutants
(record 13), and the ``shift`` hand-off SDC in OpenSTA (integration notes,
section 2.4).
