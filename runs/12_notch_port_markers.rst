Router markers at the notch ports
=================================

Every routed top so far has ended with 842 router markers between the
codeword and strobe ports and the notch, while the sign-off DRC of the same
layout passes (record 7). The markers come in pairs, one pair for each of the
421 ports on the notch, as listed below.

==================== ===== ============================ =======================
Ports                Layer Place                        Markers
==================== ===== ============================ =======================
``cw0_*`` to         M5    south edge of the notch,     211 Short,
``cw2_*``,                 y = 129.024 um               211 Lef58SpacingEndOfLine
``sym_strobe``
``cw3_*`` to         M4    east edge of the notch,      210 Short,
``cw5_*``                  x = 329.472 um               210 Lef58SpacingEndOfLine
==================== ===== ============================ =======================

Each marker names a port and an obstruction, never a second net, and sits on
the end of the pin that faces the notch.

::

   violation type: Short
           srcs: net:cw0_data[0] obstruction:
           bbox = (48.9120, 129.0230) - (48.9360, 129.0250) on Layer M5
   violation type: Lef58SpacingEndOfLine
           srcs: net:cw3_data[0] obstruction:
           bbox = (329.4720, 141.4160) - (329.4720, 141.5200) on Layer M4

The die is an L, and the database holds it as its bounding box with an
obstruction over the notch on every layer, which the router takes for wide
metal. A notch pin is 24 nm wide and 48 nm deep and ends on the notch edge, so
its end touches that obstruction: a short, and an end-of-line spacing
marker. The pin alone is at fault. With the wires of all 421 nets removed
from a copy of the routed top, the router's check still counts the same 842,
and the router itself reports that no wire mends them. The sign-off checker
draws nothing over the notch, so it sees only a pin on the edge of the die.

The markers are therefore false, but a standing count of 842 hides real ones,
and the route repair has to pass over them. Pin depth and tracks were not the
cause: the pins stand on their tracks, and a deeper pin would still end on
the edge. Several changes were tried on a copy of the routed top (stage 8), each
judged by the router's check of the whole layout, which takes a few seconds.

============================================= ================================
Copy of the routed top                        Router markers
============================================= ================================
As routed                                     842
Wires of the 421 notch nets removed           842 on the pins, and the opens
Pins 0.048 um inside the edge, nets rerouted  421 Metal Spacing
Notch obstruction removed on every layer      0
Obstruction set back 0.048 um on M4 and M5    421 Metal Spacing
Obstruction set back 0.072 um on M4 and M5    0
Set back 0.072 um, 421 nets rerouted          0
============================================= ================================

A wide shape needs 0.072 um of spacing on M4 and M5 (the spacing table of the
technology LEF), so a gap of 0.048 um still fails. The floorplan now sets the
notch obstruction back by exactly that spacing, on M4 from the notch's east
edge and on M5 from its south edge, and reads the value from the layer. Metal
must still keep 0.072 um from the obstruction, so it can reach the notch edge
but never cross it, and every other layer keeps the exact notch. The pins stay
where the integration notes (section 4.1) put them, on the notch edge in the
encoder pin order. Pins set back from the edge by the full spacing would also
clear the count, but would leave the encoder cluster 0.072 um short of them.
The new obstructions are marked as reserved, like those they replace, so they
stay out of the DEF, the GDS and the sign-off input. The rerouted copy has no
metal beyond the notch edge.

The floorplan change was then run through the whole top flow, from the
floorplan to route repair, at 4 threads. The floorplan log gives the setback
on both layers, and the notch pins stand where they stood.

==================================  ==============  ==============
Top level, router markers           Before          After
==================================  ==============  ==============
Detailed route, notch ports         842             0
Detailed route, other               51              89
Route repair, notch ports           842             0
Route repair, other                 0               0
Cells, stage report                 47,727          53,028
Setup WNS at route repair, SS       -31.8 ps        -142.5 ps
Setup TNS at route repair, SS       -33 ps          -1,018 ps
Hold WNS at route repair, FF        +8.1 ps         +8.8 ps
==================================  ==============  ==============

The router's check of the repaired layout also counts 0, and no wire of the
new layout lies beyond the notch edge. The other figures moved for reasons
that this change does not explain. The new run placed and repaired differently
from placement on (35,673 cells placed against 35,565, setup WNS -237.8 ps
after the clock tree against -56.1 ps, and 18,395 repair buffers in the final
database against 13,400), and it ran at 4 threads where the earlier build ran
at 6. The only change in its inputs acts on two obstructions outside the die,
so the difference is taken to be the thread count, but no run at 6 threads was
made to show it. Its 89 markers before repair stood in the passage beside
``u_packer0`` at the west end of the south channel, and the repair cleared
them.

The sign-off run was not repeated on the new layout. The top's abstract view
still covers the whole bounding box, notch and notch pins included, with
obstructions on every layer, so a parent could not reach these pins through
it. That is left open.

Release 1.0 showed the cost of the setback. With the obstruction set back on
M4 and M5, the router brought 14 wires of notch ports and their neighbours to
the notch edge, and sign-off's routing check, which draws the notch exactly,
counted each as a spacing marker against it. Before the setback it found
none. The setback is therefore taken out again: the router's 842 notch
markers return, and are false for the reasons above, while sign-off's count
goes back to the layout of the first sign-off run.
