Top level cell count by unit and by kind
========================================

The top level was planned at 16,000 cells of its own, but its synthesis gives
28,954 standard cells beside the six partitions, and the routed database holds
47,731. The count was taken apart twice, by unit on the synthesized netlist
and by kind on the routed one, to see whether the logic or the layout had
outgrown the plan.

The synthesized netlist is flat, and its combinational cells carry generated
names, so a second synthesis of the same RTL and constraints kept every
module while still optimising across the borders. It came out 55 cells
smaller than the flat run, with the same registers and clock gates.

=============================== ========== ========== ==========
Synthesis of the top            Cells      Registers  Clock gates
=============================== ========== ========== ==========
Flat, as laid out                 28,954      5,304        222
Units kept, optimised across      28,899      5,304        222
``cwr_alloc``                     14,626      1,330         36
``cwr_regs``                       5,971      2,034        147
``cwr_ingress`` x4                 3,789      1,356         24
``cwr_xbar``                       1,883        384          6
Glue and the small units           2,630        200          9
=============================== ========== ========== ==========

The allocator and the register file together take 20,597 cells, more than the
whole old plan. The allocator holds 24 multipliers of 11 x 8 bits for the
charge of each port's next frame on every channel, listed among the operators
of the synthesis estimate, and 24 capacity counters of 21 bits. The register
file keeps the cost table and the reload values in 2,034 flip-flops. Both are
what the specification asks for, so the function stays as it is, and section
6.4 of the specification now takes the top at 29,000 synthesized cells and
about 48,000 placed.

The routed count comes from the new cell-count report (``make
cell-count-cwr``), which tells the flow's own cells by the names that each step
gives them and the rest by master. It gives the same report for the partition.

=============================== ========== ==========
Routed, 9_final                 cwr        cwr_packer
=============================== ========== ==========
Logic, registers                   5,304      6,421
Logic, combinational              23,154     11,120
Logic, restructured in repair        267        313
Logic, tie cells                       4          0
Port buffers                       1,096        274
Repair buffers                    13,400      1,493
Hold buffers                       3,557      1,456
Clock buffers                        727        581
Clock gates                          222        102
Cells counted                     47,731     21,760
Tap cells                          7,904      2,196
Fill cells                       694,168    135,032
=============================== ========== ==========

The layout adds 18,777 cells to the top, 13,400 of them repair buffers, and
11,617 of these repair slew: 6,580 stand in the channels and 5,037 in the
top-logic region. The stage reports give 47,727 because they count only cells
of the plain core class and so leave out the four tie cells.

The unit figures rest on the kept-module synthesis, not on the netlist that
was laid out, and they differ from it by 0.2%. The report was seen to stop
with an error on a missing database; it judges nothing, so it has no failing
case of its own. The sign-off ceiling of 32,000 synthesized cells was left as
it stands.
