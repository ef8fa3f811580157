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

4 Start-up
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
