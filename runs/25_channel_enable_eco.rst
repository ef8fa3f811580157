.. ============================================================================
.. 25_channel_enable_eco.rst : CHANNEL_ENABLE as a metal-only change
.. ============================================================================

CHANNEL_ENABLE as a metal-only change
=====================================

``CHANNEL_ENABLE`` (interface specification, sections 4.1 and 7.2) is added
at the top by a metal-only change on release 1.5's routed top (plan,
section 6.6). This record covers working runs of that stage. A clean-clone ``make
signoff`` of commit ``9ff48a9`` rebuilt the base from release 1.5's commit
and made the changed top with the first patch (its final step and the
top's layer report passed), but every later step failed when the machine's
disk filled. No ``--release`` run of the change was made.

Working run
-----------

The base was the working build of the spare-cell flow, made from the same
files as commit ``7316119``, and the new netlist a synthesis of the changed
RTL (30,069 cells). The patch script read both in 12 s and derived the patch
in 143 s::

   endpoints: 7351 compared, 379 changed, 6 new registers, 0 only in N0
   rectification points: 24 chosen, distance 2076 -> 14, 6 endpoints left
   patch logic: 60 cells, 48 pin reconnections
   PASS self-check: 7159 endpoints match N1 (4096 vectors), 143.4 s

The 24 points are the inverted outputs of ``u_alloc.request[p][c]``, each
ORed with the inverted output of ``channel_enable[c]``. The six bits of
``read_value_held`` that read the register back take an OR at their data
pins. The patch uses 66 spares: 36 OR2, 9 AND2, 7 NOR2, 7 INV, 1 NAND2 and
6 scan flops. With the first reconnections of two rectified nets swapped
(``tests/cases/eco_patch_swapped.json``), the self-check fails on 76 of
7,159 endpoints and exits 1, as ``make eco-patch-case`` requires. The case
first swapped two reconnections of one net, which changed nothing on this
patch.

The stage connected the spares, moved 48 pins, and routed the 136 touched
nets again in 11 s, with no violation other than the 842 notch markers that
every route of the top counts (record 12). The sign-off command's checks on
that result (``--only frozen,equiv,rtl,slack,electrical,routing,clocks``)
gave the following.

============ ======== =========================================================
Check        Verdict  Items
============ ======== =========================================================
frozen       PASS     ports, clock tree, placement, base layers, pins, pin
                      order and outline; cells added, removed, resized and
                      moved 0, nets rerouted 161
equiv        PASS     the final netlist against the patched one, ``scan_en``
                      at 0
routing      PASS     no open or short
clocks       PASS     16 of 16
rtl          FAIL     1,320 of 5,306 registers' next states differ from the
                      RTL
slack        FAIL     setup at SS -281.9 ps, 735 of 11,763 endpoints, from
                      ``spare_05_sdfhx1_0/QN`` to a candidate clock gate
electrical   FAIL     40 pins over the 0.32 ns slew limit at SS, worst
                      0.514 ns at ``spare_12_nor2x1_0/A``
============ ======== =========================================================

Cause of the misses
-------------------

The setup miss comes from the enable bits' flops. Each bit's ``SDFHx1``
drives its four OR gates, the read-back gate, its own hold logic and the
next flop of its scan chain, up to 61 um away, so its output has 32.7 fF
and a slew of 0.50 ns, and the flop takes 301 ps where its peers take about
50. The OR gates stand up to 79 um from the request registers, because the
clusters nearest the allocator hold four OR2 each. The slew misses are the
same nets. Neither needs a base-layer change: a spare gate with its inputs
joined buffers a bit's output, and the AO22 spares, with their inputs
paired, serve as OR gates nearer the request registers. The patch script
does neither yet.

A reading of the patched netlist found that each enable bit's data input
reduces to its own output or the reset (design review E1). The write enable
is 1 in no vector of either simulation, so the multiplexer's output matched
the register's own output, and the self-check, which uses the same kind of
vectors, passed. The patch therefore never writes the register. The cones of
new registers must be copied whole, and the check needs directed vectors for
every register's enable.

Second patch
------------

The script was then changed to copy every gate of the cones and to take only
register, macro and port outputs from the base. The enable bits' cones now
reach ``u_regs.write_data``, ``u_regs.address``, ``u_regs.state``,
``u_regs.write`` and the reset, and the patch grew to 91 gates and 97
spares (39 OR2, 23 AND2, 14 INV, 12 NOR2, 2 NAND2, 1 AO22, 6 scan flops).
Its self-check passed on 7,159 endpoints and rejected the swapped case (76
endpoints). The stage routed 188 touched nets. On the same working base the
sign-off command gave the following.

============ ======== =========================================================
Check        Verdict  Items
============ ======== =========================================================
equiv        PASS     the final netlist against the patched one
frozen       PASS     7 of 7, no cell added, removed, resized or moved
slack        FAIL     setup at SS -612.6 ps from ``u_regs.address[9]`` to an
                      enable bit's data input, 788 endpoints; recovery at SS
                      -8.4 ps from ``rst_n``
electrical   FAIL     86 pins over the slew limit at SS; ``rst_n`` meets logic
                      with no buffer
============ ======== =========================================================

The copied cones now end on the ``rst_n`` port's own net, ahead of its
input buffer, where the new synthesis takes the reset in test mode, so the
patch loads the port and breaks the port-buffer rule and the reset's
recovery. A port leaf must be taken after the base's input buffer. The
decode cones are copied onto spares up to 131 um from their loads, which
gives the -612.6 ps. Both are faults of the patch script, not of the base.
The ``rtl`` check was not run on this patch.

The ``rtl`` check matches registers by name. The enable bits are spare flops
named ``spare_NN_sdfhx1_K`` in the base, which the check does not match to
``u_regs.channel_enable``, so every register whose next state depends on an
enable differs. Renaming the six flops would need an entry under the frozen
check's ``except``. The ``equiv`` check compares the layout with the patched
netlist only, and the patched netlist was compared with the new synthesis by
random simulation, not by a proof.

Not run
-------

The release run of the change (``make signoff`` at the commit that sets
``TOP_BASE_COMMIT``), the ``--release`` runs, the hand-off views of the
changed top and their comparison with release 1.5's LEF and pin order, the
flat timing, hierarchy and scan checks on the changed netlist, and the
``lock``, ``power``, ``ir``, ``drc`` and ``lvs`` checks of the changed top.
