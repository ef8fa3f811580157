SRAM clocks on a gated leaf and an overloaded leaf
==================================================

The first whole sign-off run of the routed partition failed equiv, rtl,
power and clocks on two faults of the step that hangs the SRAM clock pins on
the register tree after tree synthesis.

::

   FAIL  equiv   fail macros: 1 of 375 macro inputs differ from the synthesised
                 netlist: u_table.u_table_ram.u_ram/clk
   error run: the workload test=workload fails on the final netlist: BENCH FAIL:
         19 errors in run workload, after: ERROR: channel 0 group 0: 105
         codewords sent, the model expects 16
   FAIL  clocks  fail slew/func/TT: 100.03 ps (at most 60),
                 u_buf.g_group[0].entries[2][24]$_DFFE_PP_/CLK; 74 of 6421 pins over

The step joined each SRAM clock pin to the leaf net of the nearest flop. For
the capacity table that flop sat behind a clock gate (net
``clknet_leaf_0__06843_``), so the table was clocked only when that gate was
enabled, and the final netlist failed the workload. Two codeword buffers were
hung on the same leaf (``clknet_leaf_28_clk``); each SRAM clock pin carries
25 fF, so the BUFx8 drove 66 fF and the leaf's slew reached 100 ps at the
typical corner against the 60 ps limit.

The step now searches only the nets that the tree's buffers drive from the
SRAM's own root net, so no SRAM is hung behind a gate, and gives every SRAM
a leaf buffer of its own, a copy of the nearest flop's leaf buffer fed from
the same net, so that the SRAM is clocked with that flop.

===================================  ===========  ===========
Partition                            Before       After
===================================  ===========  ===========
Table SRAM clock                     gated leaf   own leaf
Largest leaf load                    66 fF        see run 2
Setup WNS after tree, slow           +10.3 ps     +33.2 ps
Hold WNS after tree, fast            -36.7 ps     -22.8 ps
===================================  ===========  ===========

The after figures of the tree stage come from a scratch run of the clock
stage on the same placed database.
