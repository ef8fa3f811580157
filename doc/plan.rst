.. ============================================================================
.. plan.rst : specification and implementation plan of cwr
.. ============================================================================

==================================
Crummock-CWR specification
==================================

1 Design
========

Crummock-CWR is the downstream full-duplex codeword router of the remote
MAC-PHY node's CMTS chip. It serves the node's four DOCSIS 4.0 FDX service
groups across six downstream OFDM channels, three of them in the FDX band.
MAC frames arrive from the QoS scheduler on four 32-bit AXI4-Stream ports, one
per service group. Shared logic at the top parses them, looks up the resource
block assignment of each service group and allocates a 4x6 crossbar against
per-symbol channel capacity. Six copies of one packer partition, one per
channel, pack the frames into codewords with a next-codeword pointer (NCP) and
its CRC-24, and stream 64-bit codeword words to the LDPC encoders.

The design is built on ASAP7 as one top level, ``cwr``, holding the shared
logic and six instances of the hardened partition ``cwr_packer``
(``u_packer0`` to ``u_packer5``, channel 0 to 5). Ports, registers and all
behaviour seen at the ports are specified in the Crummock-CWR interface
specification. This document gives the data flow, the pipeline, clocks and
resets, the floorplan, power and scan plans, and the derivation of the main
sizes.

The targets are listed below.

============================== ==============================================
Item                           Target
============================== ==============================================
Core clock ``clk``             1.024 GHz (976.5625 ps) at SS, 0.63 V, 100 C
                               with OCV; hold also at FF
Uncertainty                    setup 30 ps, hold 8 ps
Register clock ``cfg_clk``     100 MHz, asynchronous, uncertainty 300 ps
Input delay                    390 ps scheduler ports, 500 ps ``sym_strobe``,
                               350 ps ``cwC_ready``, 5 ns register port
Output delay                   390 ps ``tready``, 350 ps codeword ports,
                               5 ns register port
Modes                          ``func``; ``shift`` at 100 MHz, chains of at
                               most 250 flip-flops
Partition                      rectangle at 53% starting utilization, M1 to M6
Top                            L shape, M1 to M7, channels at most 12 um,
                               M8 and M9 power
Clock tree                     skew 100 ps, insertion delay 600 ps through
                               the hierarchy
Threshold voltage              SLVT at most 35% of cells
Static IR drop                 2% per rail, 0.5% partition and 1.5% top,
                               3.5 mW per SRAM
Throughput                     4.0 beats per cycle over the four ports
Latency                        at most 13 cycles from acceptance to codeword
                               buffer write, without contention
============================== ==============================================

2 Data flow
===========

A frame enters at a scheduler port, is parsed, is allocated one channel by the
crossbar allocator, crosses to that channel's partition and is packed into the
codeword stream of its service group there. The units are listed below in
data-flow order.

====================== ========= ==============================================
Unit                   Level     Function
====================== ========= ==============================================
``cwr_ingress`` x4     top       port register, frame parser, length checks,
                                 4-entry lookahead buffer
``cwr_rba``            top       resource block assignment, active and shadow
                                 banks, copy at the strobe
``cwr_alloc``          top       eligibility, charges, 24 capacity counters,
                                 4x6 separable round-robin allocator, symbol
                                 markers
``cwr_xbar``           top       six 4:1 beat multiplexers held per frame,
                                 launch registers, credit counters
``cwr_cfg_port``       top       register port, 4-phase handshake into the core
``cwr_regs``           top       register file, status counters, table link
``cwr_reset_sync``     top       reset synchronizers, stretch and pipeline
``cwr_packer_ingress`` partition input register, ingress FIFO, credit return
``cwr_packer_table``   partition capacity table SRAM, lookup and table link
``cwr_packer_align``   partition byte alignment into 64-bit words per group
``cwr_packer_cw``      partition codeword builder per group, closes, NCP
                                 fields
``cwr_packer_buf``     partition four codeword buffer SRAMs, even-cycle
                                 writes, odd-cycle reads
``cwr_packer_egress``  partition group interleaving, NCP word and CRC-24,
                                 codeword port
====================== ========= ==============================================

Every memory is the kit's ``fakeram_256x64`` behind ``cwr_sram_256x64``. Each
partition holds five, four codeword buffers and one capacity table, so 30 are
placed. The kit gives the SRAM a typical timing view only, and every figure
that rests on it is an estimate and is marked so.

3 Pipeline and latency
======================

The latency from a beat's acceptance at a scheduler port to its codeword
buffer write must be at most 13 cycles without contention. The stages below
are counted from the acceptance cycle.

====== ==================================================================
Cycle  Stage
====== ==================================================================
0      scheduler port register (beat accepted)
1      parse, lookahead buffer, charge of the next frame on each channel
2      request from the registered header and charges, RBA and capacity
       compare
3      allocation, grant registered
4      crossbar multiplexer and launch register
5      partition input register (the channel wire has a whole cycle)
6      ingress FIFO output, bypass when empty
7      byte alignment
8      word assembly
9-10   wait for the write phase, SRAM write
====== ==================================================================

This leaves three cycles in hand. A frame's table lookup is issued when its
first beat enters the FIFO, so no frame start waits for the table. A partial
last word is held in a register and written when it fills, when its codeword
closes, or in a write cycle that no complete word of its group needs, which is
at most two cycles later. The bench can't see a buffer write, so the
project's latency script measures this figure in a simulation with probes.

Back-to-back frames of one port pass with no idle cycle. The allocator grants
a port's next frame from the lookahead buffer while the current frame streams,
on the same channel where that is allowed, so that the channel passes from one
frame to the next. No frame start, codeword close or table access stalls a
partition's input, so the ingress FIFO covers only the credit round trip and
the encoder's withheld ready. The round trip is at most 8 cycles, and every
depth from 16 to 32 gives the same throughput. ``INGRESS_DEPTH`` is 24.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

``clk`` and ``cfg_clk`` are asynchronous. The register port crosses into the
core domain by a 4-phase level handshake through ``cwr_sync``. Address, write
flag and data are held stable while the request is up, so they form a
qualified crossing. Every other signal stays in one domain.

4.2 Resets
----------

Each reset is asserted asynchronously at the top and released through its
domain's synchronizer in ``cwr_reset_sync``. Functional flip-flops use a
synchronous reset from that synchronizer, since no ASAP7 scan flip-flop has an
asynchronous reset. Each partition gets the core reset through a pipeline
register at the top and one in the partition, and the top's own logic takes
its reset delayed by the same stages.

Every core reset is stretched to at least 16 cycles, which covers the reset
pipeline and the credit round trip, and the top and every partition leave
reset on the same edge. No credit is then in flight when the credit counters
restart at ``INGRESS_DEPTH``.

A reset of one domain alone does the following.

============= ==================================================================
Reset         Effect
============= ==================================================================
``rst_n``     The core registers, counters, FIFOs and buffers return to their
              reset state and traffic in flight is lost. The register port
              stays up, holds an access in flight and performs it after the
              core leaves reset.
``cfg_rst_n`` The register port returns to idle and an access in flight is
              abandoned. The core and its traffic go on, and the core's side of
              the handshake returns to idle when it sees the request fall.
============= ==================================================================

No port accepts a transfer while the logic behind it is in reset.
``sN_axis_tready`` and ``cfg_ack`` are forced low by an enable flip-flop that
the raw reset clears at once, one cycle before the logic enters reset, and are
released one cycle after the logic leaves reset. ``cfg_ack`` is low while
either domain is in reset.

4.3 Modes
---------

In ``func`` the clocks run at their targets. In ``shift`` both clocks run at
100 MHz from their own ports, ``scan_en`` and ``test_mode`` are held at 1 by
case analysis, and each chain holds flip-flops of one clock domain only, so
no lockup latch is needed. In ``test_mode`` the synchronized resets are taken
from their pins.

5 Scan
======

The flow replaces every functional flip-flop by its scan equivalent after the
floorplan and stitches chains by location after a first global placement.
Each chain holds at most 250 flip-flops of one clock domain and never ends on
a synchronizer's first stage. Clock gates are ``ICGx1`` behind
``cwr_clock_gate``, with the test enable on ``scan_en``. Each partition
declares ``PACKER_SCAN_CHAINS`` chains in its RTL and the top has
``TOP_SCAN_CHAINS`` of its own. The first synthesis gave about 5,100
flip-flops in a partition and 5,300 in the top logic, and 24 chains each were
chosen. The fixes of the second review raised the partition to 6,432 scan
flip-flops, so that its 24 chains held 268 each and the floorplan check
failed them; the partition now has 28 chains of at most 230, the top keeps
24 of at most 221, and the top has 192 scan inputs and outputs.
