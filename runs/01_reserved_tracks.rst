Reserved tracks taken by a second M6 grid
=========================================

The first routed partition passed detailed routing with no violation, but the
layer report found signal wires and vias on the reserved M6 tracks.

::

   FAIL reserved_tracks: 3091 shapes on reserved tracks (M6 3091, M7 0), such as
   wire of _00428_ on M6 at (104.924 37.040) (105.100 37.072)

The wire's centre (37.056 um) lies on no track of the restricted grid
(0.016 + 0.064k um). The DEF showed a second M6 grid, ``TRACKS Y 64 DO 1655
STEP 64 LAYER M6``, and a second M7 grid in x. Each ``make_tracks`` call lays
tracks in both directions and takes the LEF's pitch for a direction that it is
not given. The rule script wrote the M6 reserve as three calls in y and a
fourth call in x alone, so the x call added a full y grid at an offset of
0.064 um, 0.048 um from the free tracks, whose wires overlap the reserved
track's band. M7 had the same fault in the other direction.

The rule script now gives every M6 and M7 call both directions, the reserve
in the preferred one and the stock tracks across it, as the stock platform does
for M2. The across tracks repeat three times, which is harmless.

=====================================  ==========  ==========
Partition, final database              Before      After
=====================================  ==========  ==========
M6 track grids in y                    4           3
Shapes on reserved M6 tracks           3091        0
Router violations after detail route   0           0
Setup WNS, slow (flow estimate)        +27.6 ps    +14.8 ps
Hold WNS, fast (flow estimate)         +7.3 ps     +8.9 ps
=====================================  ==========  ==========

The routing of the first run used the second grid freely, so the top level,
whose M7 straps and clock trunks rely on the same reserve, was not built
before the fix.
