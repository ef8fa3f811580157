Supply via overhanging a strap end
==================================

Detailed routing of the first partition ended with two violations left, both
on the supply net VDD, where an M5 strap of the SRAM grid starts 27 nm inside
the M6 strap that crosses it.

::

   Violations left: 1 Rect Only on M5, 1 Rect Only on M6.
     2 at ( 95.77 60.16 ) - ( 95.88 60.21 ): pins or wires hemmed in by
     obstructions or supply wires

The flow's own strap joiner put a VIA56 at the centre of every overlap, here a
5 nm sliver. The via's M5 enclosure (54 nm tall) reached past the strap's end,
so the union of metal was no longer a rectangle, which M5 and M6 require.

The joiner now places a via only where its metal on both layers lies inside
both shapes, and clamps the via centres to that range; a crossing too small
for a via gets none. The same code joins the top's M6, M7, M8 and M9 straps.

==================================  ==========  ==========
Partition                           Before      After
==================================  ==========  ==========
Router violations left              2           0
VIA56 on VDD, M6 to M5              979         see run log
==================================  ==========  ==========
