.. ============================================================================
.. 24_release_1_5.rst : release 1.5 build with spare cells
.. ============================================================================

Release 1.5
===========

Release 1.5 adds the spare cell clusters of plan section 6.5 to both levels,
with no functional change: 12 clusters (348 cells) in the partition and 18
(522 cells) at the top. The outlines are those of release 1.4. The locked
die area goals now follow the derived outlines (13,786 and 157,554 um2), and
``signoff/pending`` is empty.

Release build, commit ``7316119``
---------------------------------

A clean clone of commit ``7316119`` with an empty build folder ran one
``make signoff TOOL_THREADS=8``. It ran for 5,017 s (1 hour 24 minutes) and
ended with 2 of the steps failed. The verdict lines are in ``signoff/`` here
(``cwr_packer_release_1_5.txt``, ``cwr_release_1_5.txt``)::

   SIGNOFF PASS cwr_packer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cwr (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top failed only its record check, since ``runs/signoff.csv`` still held
release 1.4's figures, and the spares moved two of them past 2%::

   fail cell_area_um2: 6263.5, recorded as 6062.5 (within 121)
   fail synth_cells: 29718, recorded as 29132 (within 583)

The spares add 60.4 um2 of cells at the top, and the partition's changed
timing views gave a top synthesis of 29,718 cells. The release run itself is
therefore not signed off at the top, and ``--release`` was not run on it. A
second top run on the same build with ``--record`` was started to renew the
figures in ``runs/signoff.csv``, and stopped after 40 minutes when the
machine's disk filled, so the file still holds release 1.4's figures and
the next release run's record check will fail the same two items until it
is recorded again. Every other check of the top passed: setup +24.0 ps at SS, hold
+6.0 ps at FF, drop 1.29%, power 244.3 mW, DRC, LVS, routing, mutants, the
bench and coverage.

The other failed step is the project's layer report of the top::

   FAIL clock_layers: 3 pieces of clock wire above the leaf level off M6 and M7
        beyond 6.000 um of a pin (farthest 31.997 um ...), such as
        clknet_7_18_0_clk on M5 at (408.048 131.487)

The net feeds the spare flops of the cluster in the middle channel below
``u_packer4``. The tree builder runs a branch to them through the channel,
and the router put 32 um of it on M5. The same flops are now the latest
sinks through the hierarchy (insertion 547.8 ps at SS, against 477.7 ps in
release 1.4, still under 600 ps). The likely fix is to hold flops out of the
channel clusters, since a change on the crossbar's launch side needs gates
there, and flops can come from the top-logic clusters. That change is not
made, because it moves the base of the metal-only change.

Figures against release 1.4
---------------------------

Both are clean-clone ``make signoff`` runs.

================================== ==================== ====================
Figure                             Release 1.4          Release 1.5
================================== ==================== ====================
Partition outline                  53 x 49 units        53 x 49 units
Partition starting utilization     53.1%                53.6% with spares
Partition cells, placed            25,515               25,574
Partition cell area                4,429.7 um2          4,452.3 um2
Partition setup, hold              +27.8 ps, +3.6 ps    +27.8 ps, +6.0 ps
Partition drop, power              0.41%, 39.6 mW       0.37%, 39.6 mW
Partition skew                     28.1 ps              24.1 ps
Top cells, synthesized, placed     29,132, 44,336       29,718, 47,801
Top cell area                      6,062.5 um2          6,263.5 um2
Top setup, hold                    +25.1 ps, +10.6 ps   +24.0 ps, +6.0 ps
Top drop                           1.16%, 1.29%         1.29% (worst rail)
Top power                          243.8 mW             244.3 mW
Top skew (own registers)           26.0 ps              46.3 ps
Logic cells of both levels         159,570              160,156
Flat timing ``func``               +18.5 ps, +4.8 ps    +18.6 ps, +6.3 ps
Insertion, skew, hierarchy (SS)    477.7 ps, 76.0 ps    547.8 ps, 79.9 ps
Flat drop                          0.58%, 0.62%         0.58%, 0.55%
SLVT share, flat                   4.7%                 5.0%
Scan flops, chains                 44,363, 192          44,543, 192
Top verdict                        OPEN (die area)      FAIL (record)
================================== ==================== ====================

The scan shift, latency on the final netlists (12 cycles), hand-off SDC
read-back (53 of 53 lines), flat drop and hierarchy checks passed. The
partition's layer report passed, and the top's failed as above.
