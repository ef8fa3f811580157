Partition scan chains over 250 flops
====================================

CI on the landing after the second review failed the floorplan check of the
placed partition.

::

   FAIL scan chains of at most 250 flops, one clock each: 24 faults, such as
        chain 0 holds 268 flops; chain 10 holds 268 flops; chain 11 holds 268 flops

The chain count was chosen at the first synthesis, about 5,100 flops in a
partition, so 24 chains held 221 each. The fixes of the second review (the
capacity carry, the cost table, the partial-word registers) raised the
partition to 6,421 scan flops, and the stitcher, which only warns when a chain
comes out long so that layout can go on, cut them into 24 chains of 268.

``PACKER_SCAN_CHAINS`` is now 28. The top's own 24 chains were not affected.

============================  ===========  ===========
Partition                     Before       After
============================  ===========  ===========
Scan flops                    6,421        6,421
Chains                        24           28
Longest chain                 268          230
Scan ports of the top         168          192
============================  ===========  ===========

The after figures come from the stitching log of the routed partition and the
scan shift simulation of its final netlist (27 chains of 230 flops and one of
211).
