.. ============================================================================
.. layer_report.rst : layer report of both routed levels
.. ============================================================================

Layer report of both levels
===========================

The layer report now finds the clock nets through the timer, from each level's
functional clocks, instead of by the nets' clock flag and a list of clock pin
names. A clock net is at the leaf level when one of its loads drives no clock
net in turn (a register, an SRAM or a partition), so nets that feed only
buffers and clock gates are above it. Besides the clock wire by layer, the
report now fails when clock wire above the leaf level runs off the level's
clock layers (M5 and M6 in the partition, M6 and M7 at the top) farther than
6 um from a pin of its net. Shorter pieces are the climb from a cell pin to
the clock layers. The partition's farthest such piece ends 5.6 um from its
pin.

Each of the three counts fails once in ``make layer-report-case``. The first
bad layout has two abutting padded cells and two shapes on reserved tracks,
and the second a clock trunk of 17.7 um on M4.

::

   FAIL padding: 2 of 2 cells with five or more signal pins lack a site on each side
   FAIL reserved_tracks: 2 shapes on reserved tracks (M6 1, M7 1)
   FAIL clock_layers: 1 pieces of clock wire above the leaf level off M5 and M6
        beyond 6.000 um of a pin (farthest 17.610 um, 6.4% of that wire on M5 and M6)

The report ran on the routed databases below.

=========== ========================================== ===========================================
Level       Database                                   Command
=========== ========================================== ===========================================
Partition   ``cwr_packer/results/9_final.odb``, layout ``make layer-report-cwr_packer``
            of commit ``40df82a``
Top         ``cwr/results/9_final.odb``, layout of     ``make layer-report-cwr``
            commit ``91319ca``
=========== ========================================== ===========================================

Partition::

   clock nets: 684, 135 above the leaf level
   layer    trunk (um)    leaf (um)
   M2             39.8       1592.0
   M3             57.3       4888.1
   M4            105.3       4460.7
   M5           2402.5       1784.6
   M6           2743.8        339.4
   PASS clock_layers: 0 pieces of clock wire above the leaf level off M5 and M6
        beyond 6.000 um of a pin (farthest 5.580 um, 96.2% of that wire on M5 and M6)
   PASS padding: 0 of 12547 cells with five or more signal pins lack a site on each side
   PASS reserved_tracks: 0 shapes on reserved tracks (M6 0, M7 0)

Top::

   clock nets: 951, 370 above the leaf level
   layer    trunk (um)    leaf (um)
   M2             86.9       1475.3
   M3            253.0       3553.1
   M4            195.3       2939.6
   M5            211.1       1139.2
   M6           2605.9        141.6
   M7           2713.2        101.5
   FAIL clock_layers: 8 pieces of clock wire above the leaf level off M6 and M7
        beyond 6.000 um of a pin (farthest 16.341 um, 87.7% of that wire on M6 and M7),
        such as clknet_6_0__f_clk on M5 at (10.560 6.096) (10.584 23.304), 16.341 um
        from its pins; clknet_6_0__f_clk on M5 at (9.072 23.136) (9.096 39.528) ...
   PASS padding: 0 of 14036 cells with five or more signal pins lack a site on each side
   PASS reserved_tracks: 0 shapes on reserved tracks (M6 0, M7 0)

The figures of both levels are summed up below.

=================================== =========== ===========
Figure                              Partition   Top
=================================== =========== ===========
Clock nets, above the leaf level    684, 135    951, 370
Trunk wire on the clock layers      96.2%       87.7%
Trunk pieces off them beyond 6 um   0           8
Padded cells lacking a free site    0 of 12,547 0 of 14,036
Shapes on reserved tracks           0           0
=================================== =========== ===========

The partition meets every rule. The top's eight long pieces lie at the west
end of the long arm (x below 64 um), six on M5 and two on M3, on nets of the
``clk`` tree above the leaf level (``clknet_6_0__f_clk``,
``clknet_leaf_6_clk`` and others). The global router was given M6 and M7 for
these nets, so the pieces come from detailed routing. Their cause has not been
looked into, and the rule is open for the rebuilt top. The earlier report
passed the top because it only listed the clock wire by layer.

Release 1.0 (layout of commit ``8cdd291``), top::

   clock nets: 886, 316 above the leaf level
   layer    trunk (um)    leaf (um)
   M2             87.6       1459.5
   M3            241.0       3570.6
   M4            200.9       3276.7
   M5            169.6        893.0
   M6           2448.9        186.0
   M7           2764.9        103.0
   FAIL clock_layers: 65 pieces of clock wire above the leaf level off M6 and M7 beyond 6.000 um of a pin (farthest 28.325 um, 88.2% of that wire on M6 and M7), such as clknet_3_0__f_clk on M5 at (74.976 0.052) (75.000 0.065), 28.325 um from its pins; clknet_3_0__f_clk on M5 at (74.976 0.068) (75.000 0.696), 28.309 um from its pins; clknet_3_0__f_clk on M5 at (74.016 0.672) (74.040 1.052), 27.705 um from its pins; clknet_3_0__f_clk on M4 at (74.016 0.672) (75.000 0.696), 27.705 um from its pins; clknet_3_0__f_clk on M5 at (74.016 1.055) (74.040 1.068), 27.322 um from its pins
   PASS padding: 0 of 14044 cells with five or more signal pins lack a site on each side
   PASS reserved_tracks: 0 shapes on reserved tracks (M6 0, M7 0)
