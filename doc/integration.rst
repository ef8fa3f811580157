.. ============================================================================
.. integration.rst : notes for the chip integration of cwr
.. ============================================================================

==================================
Crummock-CWR integration notes
==================================

1 Block
=======

``cwr`` is an L-shaped hard block on ASAP7 with six instances of the hardened
partition ``cwr_packer``. It routes on M1 to M7 and carries its power mesh on
M8 and M9. One track in four on M6 and M7 is left free over the whole block
for chip routing. The encoder and modulator cluster sits in the notch at the
block's north-west corner.

2 Clocks and resets
===================

The clocks and resets that the chip provides are listed below.

============== =============================================================
Port           Requirement
============== =============================================================
``clk``        1.024 GHz, five times the 204.8 MHz sample clock
``cfg_clk``    100 MHz, no phase relation to ``clk``
``rst_n``      asynchronous assertion, any width; released inside
``cfg_rst_n``  asynchronous assertion, any width; released inside
============== =============================================================

In scan shift both clocks run at 100 MHz from their own ports, with
``scan_en`` and ``test_mode`` at 1. In functional operation both are 0.

3 Port timing
=============

The budgets below are the block's share of each interface, taken from the
mean clock arrival at the block's registers.

================= ============== =============== ==============
Interface         Input delay    Output delay    Clock
================= ============== =============== ==============
Scheduler         390 ps         390 ps          ``clk``
``sym_strobe``    500 ps                         ``clk``
Codeword          350 ps         350 ps          ``clk``
Register port     5 ns           5 ns            ``cfg_clk``
================= ============== =============== ==============

4 Port placement
================

Ports on a west or east edge are on M4, and ports on a south edge are on M5.
The block has no supply pins, since bumps feed its M9 mesh, as the
specification gives in section 7.3.

4.1 Encoder pin order
---------------------

The codeword ports and ``sym_strobe`` face the encoder and modulator cluster
in the notch. Channels 0 to 2 stand west to east along the notch's south edge,
``sym_strobe`` stands near the inner corner, and channels 3 to 5 stand south to
north along the notch's east edge. Each channel has 70 pins on every fourth
track, 0.192 um apart, in the order below, which runs west to east on the south
edge and south to north on the east edge.

======= ==========================================
Index   Pin
======= ==========================================
0 to 63 ``cwC_data[0]`` to ``cwC_data[63]``
64      ``cwC_valid``
65      ``cwC_sop``
66      ``cwC_eop``
67      ``cwC_sg[0]``
68      ``cwC_sg[1]``
69      ``cwC_ready``
======= ==========================================

Each channel's group is centred on its third of the edge, between the core
margins of 1.08 um, and starts on a track. The positions in the current
outline (608.256 x 239.616 um, notch 329.472 x 110.592 um) are listed below.
They are pin centres, along y = 129.024 um on the south edge and x =
329.472 um on the east edge. Pin *i* of a channel stands 0.192 *i* um past the
channel's first pin.

======== ===== ===== ================ ================
Channel  Edge  Layer First pin (um)   Last pin (um)
======== ===== ===== ================ ================
0        south M5    x 48.924         x 62.172
1        south M5    x 158.028        x 171.276
2        south M5    x 267.132        x 280.380
strobe   south M5    x 327.468
3        east  M4    y 141.468        y 154.716
4        east  M4    y 177.612        y 190.860
5        east  M4    y 213.756        y 227.004
======== ===== ===== ================ ================

4.2 Other ports
---------------

The other ports lie on the outer edges, as listed below. The pin placer orders
the pins within each range, so their order is not fixed. The register port
includes ``cfg_clk`` and ``cfg_rst_n``.

=================== ===== ================================= ===== =====================
Ports               Pins  Edge                              Layer Range (um)
=================== ===== ================================= ===== =====================
Scheduler           208   west, long arm                    M4    y 0 to 127.024
Register            81    south, below the top logic        M5    x 0 to 71.424
Test                386   south                             M5    x 71.424 to 321.472
``clk``, ``rst_n``  2     south, below the notch's corner   M5    x 325.472 to 333.472
=================== ===== ================================= ===== =====================

5 Start-up
==========

After both resets the block sends nothing until it is configured and a strobe
has loaded the capacity counters. A typical start-up is the sequence below.

1. Write the capacity table of every channel (``TABLE_INDEX`` with channel 7,
   ``TABLE_WDATA_LO``, ``TABLE_WDATA_HI`` for each of the 256 entries).
2. Write ``COST`` where a profile's cost differs from 16.
3. Write ``RELOAD`` for each service group and channel.
4. Write the shadow ``RBA`` bank of each service group.
5. Give ``sym_strobe``. The RBA bank and the counters load, and frames flow.

The encoders fetch a symbol's codewords 2,600 cycles or more after the strobe
that ends it, as the interface specification derives in section 6.3.
