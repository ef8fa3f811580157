Top logic held west of the partitions
=====================================

Record 4 left the top unroutable: about 3,160 nets had to pass the column of
``u_packer1`` through the south and middle channels, against some 1,760
tracks, because timing-driven placement spread top logic and its repair
buffers along the channels towards the eastern partitions.

Global placement now runs under a soft blockage over the whole L east of the
top-logic region, and the blockage is removed before repair, so that buffers
can still stand in the channels. The placement of the current netlist then
showed two failing groups.

::

   -181.53  slack (VIOLATED)  rst_n -> u_packer5/rst_n, max_delay 500
    -53.38  slack (VIOLATED)  u_packer4/cw_eop -> cw4_eop, through
                              load_slew22557 (268, 121) ... rebuffer10135 (67, 121)
                              ... output19268 (330, 190)

The first path is the test-mode bypass of the reset into the partitions,
which the bound on rst_n also covered; it is static whenever test_mode selects
it, and the bound now ends at the synchronizers' clear pins. In the second,
repair had buffered cw4_eop as one tree for the port, 9 um from the
partition's pin, and for the statistics counters at the west end, and led the
port's branch by way of the west end. The counters' loads now get a buffer of
their own at the driver before repair.

================================  ==============  ==============
Top level, placement              Before          After
================================  ==============  ==============
Top cells east of the region      all kinds       buffers only
Nets across x = 327 um            about 2,080     856
Setup WNS, slow                   -181.5 ps       +42.0 ps
Setup TNS, slow                   -61.5 ns        0
cw4_eop slack                     -53.4 ps        +332.3 ps
================================  ==============  ==============

The before figures come from the first placement with the blockage and the
old reset bound; the net count before is that of record 4. Global routing of
the top then finished without overflow.
