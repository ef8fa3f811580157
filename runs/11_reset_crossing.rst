Raw resets kept to the synchronizer chains
==========================================

The top's whole sign-off run failed its crossings check on one item. Besides
the two flip-flops of each synchronizer, ``cwr_reset_sync`` cleared the stretch
counter, the reset pipeline and both port enables straight from the raw
resets, so that the ports closed at the assertion. The check takes a register
that a raw reset clears as the first stage of a chain, which may feed only the
next stage.

::

   FAIL  crossings   reset/rst_n: rst_n to u_reset_sync.cfg_enable: stage 1 of 2
                     (u_reset_sync.cfg_enable) must feed one flip-flop of its own
                     clock and nothing else, and feeds cfg_ack, u_cfg_port.ack_pulse,
                     u_cfg_port.cfg_rdata[0] and 34 more, rst_n to
                     u_reset_sync.core_enable: stage 1 of 2 ...

Only the three chains now take a raw reset: ``core_sync1`` and ``core_sync2``
(``clk``, ``rst_n``), ``core_enable_sync1`` and ``core_enable_in_cfg``
(``cfg_clk``, ``rst_n``), and ``cfg_sync1`` and ``cfg_sync2`` (``cfg_clk``,
``cfg_rst_n``). The stretch counter, ``released``, the pipeline stages and
``core_enable`` are cleared synchronously while ``core_sync2`` is low, and
``cfg_enable`` is a plain register of ``cfg_sync2 & core_enable_in_cfg``.

A synchronous clear alone would have moved the assertion one edge later, so
that ``tready`` and ``cfg_ack`` stayed up until the next edge and
``cwC_valid`` fell at the fourth edge instead of the third, against the
specification. The last stage of each chain falls with its raw reset, so it
now gates the outputs that must act before that edge: both port enables, the
partitions' resets, the D input of the top's second pipeline stage and the
enable of the assertions. The timing at the ports is therefore the same as
before, at the assertion and at the release, and the partition and the other
RTL are unchanged.

The runs are compared below. The crossings run took a netlist synthesized
from the new RTL and written to DEF without placement, since the layout is
older than the change. A simulation of the old and the new synchronizer side
by side, with 3,000 random resets of either domain and of both (pulses from
1 ps to 30 ns), found no difference at any of their outputs, sampled every
picosecond.

============================================= ================== ==================
Figure                                        Before             After
============================================= ================== ==================
Crossings item ``reset/rst_n``                fail               pass
Raw-reset crossings, ``func``                 21                 6
Registers of ``cwr_reset_sync`` with a clear  20                 6
Synthesized cells, registers                  28,960, 5,304      28,937, 5,304
Bench runs passed, top                        12 of 12           12 of 12
RTL simulation time (s)                       41.1               39.4
Mutants caught, all and control               28 of 30, 19 of 20 27 of 30, 19 of 20
Coverage of lines and branches (%)            99.3, 98.6         99.3, 98.6
============================================= ================== ==================

::

   FAIL  crossings   8 of 11 items passed
                     pass reset/rst_n: 6 crossings
   PASS  bench       16 of 16 items passed, 362 s (rtl_simulation_s 39.378)
   PASS  mutants     all: 90 % (at least 85), 27 of 30 caught
                     control: 95 % (at least 70), 19 of 20 caught

The new survivor is ``u_reset_sync.cfg_enable`` stuck at 1. With the gating,
that register only holds ``cfg_ack`` low for one more register-clock cycle
after both domains leave reset, which gives an acknowledge left over from an
access cut by a core reset that cycle more to fall. The bench has no run that
acknowledges in that cycle. The partition's equivalence check passed, and the latency, reset X and
case checks passed unchanged, since none of them names a register of the
synchronizer.

The crossings run failed two items that belong to the unscanned netlist, not
to the change: ``unlisted/shift`` (with ``test_mode`` at 1 the bypass muxes
pass the raw resets to the logic, and without scan chains the shift mode was
searched), and ``static/u_cfg_port.state``, whose path to ``scan_out`` exists
only after stitching. It also asks for the open row of ``reset/rst_n`` to be
removed. Gate-level simulation, the top's ``equiv`` and ``rtl`` checks and the
layout were not run on the new RTL. The 14 registers that lost their clear can
now be swapped for scan flip-flops, so the top's chains will grow by that
many.
