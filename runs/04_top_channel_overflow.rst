Top level global route over the channel capacity
================================================

The top level was placed, its trees built and repaired against views of the
routed partition, and global routing then stopped with overflow in every
variant tried. No detailed route was started.

::

   [WARNING GRT-1285] 3156 nets must cross the edge of the area from
   (196.1, 0.0) to (327.2, 241.9) um, but at these settings the router counts
   1759 tracks across it, so the route can't finish. Macros there: u_packer1,
   u_packer2, u_packer4.
   [ERROR GRT-0116] Global routing finished with congestion.

Every net between the top logic at the west end of the long arm and the
partitions u_packer2 to u_packer5 passes the column of u_packer1 in the south
and middle channels only. The partitions' abstracts close M1 to M6, and M7,
the only layer above them, runs north to south. The two channels, 11.52 um
each, give the router about 1,760 horizontal tracks there.

A count of the nets whose pins lie on both sides of x = 327 um in the
repaired database of that run gave 2,080: 1,636 between top cells alone, 143 on table
links, 140 codeword bits of u_packer3 and u_packer5, 77 crossbar bits, 65 top
ports and 19 scan bits. The nets into the four eastern partitions are about
240 each (table link 138, crossbar 50, scan 48), so about 1,100 nets must
cross even with every top cell west of the cut. The rest come from top logic
and repair buffers that timing-driven placement spreads along the channels
towards the partitions.

================================  ==========  ==========  =======================
Top level variant                 Setup WNS   Setup TNS   Global route
                                  (5_eco)     (5_eco)     (nets / tracks at cut)
================================  ==========  ==========  =======================
Flow as planned, density 0.55     -246 ps     -7.8 ns     not run
As planned, gate copies in tree   -229 ps     -12.9 ns    3156 / 1759, overflow
Placement density 0.80            -134 ps     -13.3 ns    3170 / 1760, overflow
Placement without timing          -230 ps     -245.8 ns   2987 / 1808, overflow
Top cells fenced west of packer2  -948 ps     -352.7 ns   not run
Registers fenced west of packer1  -975 ps     (placement) stopped
================================  ==========  ==========  =======================

None of the placement settings brings the demand under the channels'
capacity, and both fences broke timing at the scheduler inputs (the ingress
port cost paths reached -860 ps), so they were dropped. The layer of the fix
is the floorplan or the interface, not a routing setting: the top logic nearer
the inner corner of the L halves the nets that pass any one partition column,
and a narrower table link (now 64 bits each way per partition) removes about
half of each partition's south-edge pins. Either changes the plan and needs
its owner's decision.

The worst setup paths after repair start at registers whose clock gates sit
high in the tree: balancing the top's flops against the partitions' 280 ps of
insertion delay puts about ten large gates 150 to 350 ps ahead of their flops
(CTS-0927), and their enable paths lose that much. Copying the gates in the
tree moved WNS by 17 ps and made TNS worse, so it was dropped.
