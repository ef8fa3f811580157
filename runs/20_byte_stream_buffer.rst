Codeword close without an input stall (review case P1)
======================================================

Case P1 of the design review: frames of 9 to 12 bytes of one group on one
channel, each closing its codeword by a profile change, needed two buffer
writes in 1.5 write cycles, because every codeword started on a new word. The
channel then took fewer than one beat a cycle, against the plan's rule that
no codeword close stalls a partition's input (design plan, section 3).

The test first
--------------

The bench run ``backtoback`` now also drives profile-change sets: one port's
frames onto one channel, the encoder always ready and capacity that does not
bind, every frame on another profile than the one before, so that each frame
closes its codeword. The sets are 9 to 12, 17 to 20, 25 and 64 to 72 bytes
and a mixed set up to 1518 bytes, first with one group and then with all four
groups interleaved on channel 4. Each set gives one FIGURE line of that
channel's beats per cycle, over a window that leaves out the first and last
codeword, and the run fails below 0.99. Every codeword is checked against the
model, as in the other runs. The sets are a part of ``backtoback`` because the
sign-off command takes twelve bench runs at most.

The same bench on release 1.2's RTL (commit ``7252ab0``), run by the
simulator with the files of that commit and this bench, failed:

================ =========== ==============
Set              One group   Four groups
================ =========== ==============
9 to 12 bytes    0.7501      1.0000
17 to 20 bytes   0.8335      1.0000
25 bytes         0.8751      1.0000
64 to 72 bytes   0.9836      1.0000
mixed, to 1518   1.0000      1.0000
================ =========== ==============

Four interleaved groups share the channel, so each group needs a quarter of
the write slots and the old packer kept up. The figures replace those of the
earlier unit run (0.75, 0.83, 0.87) in the review table. A first version of
the run read 0.98 for the four-group 9 to 12 byte set on both packers: its
first frame closed the mixed set's last 1,243-byte codeword, which the egress
sends at half a word a cycle. Each set now closes its last codewords by a
strobe and waits for idle ports before the next starts (commit ``55dfca0``).

The change
----------

A group's buffer holds its bytes as one stream across codeword ends (design
plan, sections 3.1 to 3.5): a beat lands at its group's write position, a
close or a symbol marker writes nothing, and a beat completes at most one
word. The buffer keeps a committed byte pointer, latched at each partial
write. The egress keeps three staging words per group, reads at most two
words past the word it sends, moves each codeword down to lane 0, clears the
bytes past its end and computes the NCP pointer and CRC-24 from the realigned
words. The SRAM count, size and single port are unchanged.

The changed plan was read against the requirements by a reader who had no
part in it, with a small model of the read-out's rate. Its findings C1 to C6
are in the design review, section 6, each with the run or test that covers
it. C1 (two staging registers fall behind when a codeword's last two words
span three buffer words) was shown: with the read window cut back to two
words the 9 to 12 byte set read 0.9866 and the run failed.

On the new RTL every set reads 1.0000, all twelve bench runs pass unchanged
in the simulator and in the sign-off command's bench, and the latency script
gives 12 cycles with 4.0 beats per cycle at ingress depths 16, 24 and 32.

The codeword port
-----------------

Nothing seen at the codeword port changes: its signals, word format, NCP and
CRC-24 fields, order rules and ready handshake are as before. Inside the
partition the egress pipeline grows by one cycle, from 8 to 9, within the
fetch offset's unchanged 2,600 cycles (interface specification, section 6.3).

Partition layout
----------------

The floorplan now keeps the frozen outline of 122.112 x 105.984 um
(12,941.9 um2) instead of sizing it again. The synthesized partition grew
from 17,948 to 22,302 cells and from 6,421 to 6,904 flip-flops, and its
starting utilization from 53.6% to 62.9% (plan, section 6.1). The floorplan
check has an item for the frozen outline with a starting utilization of at
most 70%, seen to fail on its bad case. The scan chains stay at 28, of at
most 247 flops.

After hold repair the first routed partition kept 12 slew misses, which a
second repair of limits after hold repair clears (commit ``b375fd1``). The
partition's whole sign-off run on this layout, in ``build/`` at commit
``d8eed84``, passed every check but ``record``, whose figures were still
those of release 1.2; they were recorded again from a run of that layout
with ``--record``.

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       16 of 22 items passed
           fail power_mw: 39.645, recorded as 37.573 (within 0.751)
           fail synth_cells: 22297, recorded as 17943 (within 359)

Its figures: setup +12.9 ps at SS and hold +3.6 ps at FF in ``func``, skew
37.3 ps, insertion 250.8 ps, static drop 0.49% (3.40 mV) against 0.5%,
39.64 mW, 25,983 placed cells, 65.8% placed utilization, mutants 93.3%
(control mutants 100%), lines 100% and branches 99.1%.

The partition's mutant run left two survivors:

- Survivor 11, ``rtl/cwr_packer_egress.sv:186``, ``descriptor_valid[g] &
  first_ready`` stuck at 1 where the NCP word has gone and the word at the
  send pointer is not the codeword's last. There the codeword's descriptor
  is valid, so all its bytes are committed, and the group fetches in every
  read cycle while fewer than three words are staged, so the word at the send
  pointer is always counted ready. A probe in a copy of the RTL, not
  committed, reported every cycle in which that branch ran with the
  condition false: none in all twelve bench runs, while the same probe with
  the condition forced fired 45,110 times in ``partial``. The mutant is
  argued equivalent; no test kills it.
- Survivor 31, ``rtl/cwr_packer_ingress.sv:137``, ``fill[3]`` stuck at 1 in
  the bypass condition. The ingress FIFO then never passes a beat through
  when empty: each beat waits one more cycle, and rates are unchanged, so no
  bench run saw it. After the release run began, the bench gained a check
  of the close latency in run ``backtoback``: a codeword that waits for its
  close is closed by the next frame's first beat, and from that beat's
  acceptance to the codeword's first word at the port the RTL takes 14 or 15
  cycles, by the phase of the buffer's write and read cycles, over four
  starts one cycle apart. The check fails on any other pair. With the bypass
  removed in a copy of the RTL the run read 15 to 16 cycles and failed::

     ERROR: close latency: 15 to 16 cycles from the closing beat's acceptance to the codeword's first word, expected 14 and 15
     BENCH FAIL: 1 errors in run backtoback

  With this bench, ``signoff run --only bench,mutants`` on the partition
  passed both checks, and its mutant run left survivor 11 alone. Release 1.3
  was built and signed off with the bench before this check.

The top's mutant run (release 1.3, record 21) leaves survivor 9
(``u_reset_sync.cfg_enable`` stuck at 1, record 13) and two control mutants
of the new packer, both argued equivalent and not probed:

- Survivor 90, ``rtl/cwr_packer_buf.sv:83``, ``fill != DEPTH`` stuck at 1 in
  the write queue's entries. A group pushes at most one word in two cycles
  and the queue pops one in every write cycle, so it never fills and the
  condition is always true.
- Survivor 96, ``rtl/cwr_packer_egress.sv:503``, ``pushes == 2'd2`` stuck at
  1 in the six-entry word queue. A single push then also writes the entry
  after its own. A single push never comes at a fill of five, so that entry
  is free, and it is written again before it is read.

The top's grid
--------------

The partition's power rose from 37.6 to 39.6 mW, and the drop model of the
routed top (``scripts/ir_entry.py``, design plan, section 7.5) read
10.28 mV on ``VDD`` and 10.29 mV on ``VSS`` with 39.64 mW a partition, about
10.7 mV in the analysis against the top's 10.5 mV. The cause and fix are in
the design plan, section 7.6: a middle strap of each rail 0.512 um from the
landing strap at each pin middle, and M8 straps of 1.296 um with the ground
straps midway between the power straps. The model then read 9.29 and
9.43 mV. The routed top gave setup +17.2 ps and hold +8.2 ps in the flow's
timing, no slew misses and the same 842 notch markers in the router's count
(record 7), with 45,740 cells, alike with 4 and 8 threads. A sign-off run of
that layout at commit ``d8eed84`` with ``--only design, size, bench,
placement, routing, power, ir, slack, exceptions, constrained, electrical``
and ``--record`` passed all eleven and wrote the top's figures::

   PASS  ir           2 of 2 items passed
           drop/VDD: 1.1676 % (at most 1.5), 8.17 mV at u_packer4 (395.127, 182.288)
           drop/VSS: 1.3136 % (at most 1.5), 9.2 mV at u_packer0 (132.471, 64.912)

The analysis read 1.1 mV below the model on ``VDD`` and 0.2 mV below it on
``VSS``. Setup was +26.7 ps at SS and hold +7.9 ps at FF, and the block drew
244.5 mW with each partition at 39.64 mW.

Insertion through the hierarchy
-------------------------------

The first release build of this change (commit ``ad8aec4``, record 21)
failed one project step, the clock report through the hierarchy::

   FAIL insertion delay SS          625.6 ps, at most 600, at u_regs.g_codeword[3].codewords[31]$_DFF_P_/CLK
   PASS skew SS                      55.2 ps, at most 100

Release 1.2 read 565.0 ps there. A top built from commit ``55dfca0``, before
the grid change, read 622.2 ps, so the grid was not the cause. A walk back
from ``u_packer0/clk`` in the flat session of that top found five RVT
buffers (``BUFx12`` at the root, three ``BUFx8``, one ``BUFx4``) from the
clock port to the partition's pin, 342.4 ps at SS, at 57 to 67 ps a stage.
Inside the new partition the latest flops sit 280 ps behind its pin, and the
tree builder balances the top's flops against them. The top's tree now takes
the LVT versions of the same buffers. The routed top then read::

   PASS insertion delay SS          487.7 ps, at most 600
   PASS skew SS                      84.9 ps, at most 100
   PASS insertion delay FF          294.3 ps, at most 600
   PASS skew FF                      80.6 ps, at most 100

with setup +17.1 ps and hold +9.8 ps in the flow's timing, no slew misses,
45,420 cells and 14.6% SLVT cells at the top. A sign-off run of that layout
with ``--only placement, routing, power, ir, slack, electrical, clocks`` and
``--record`` passed all seven: setup +11.6 ps at SS, hold +7.0 ps at FF, the
top's own insertion 450.7 ps (592.7 ps with RVT buffers), 244.3 mW, and the
same drop of 1.17% on ``VDD`` and 1.31% on ``VSS``.

Release 1.2's top verdict
-------------------------

``signoff run --release`` on release 1.2's top, in a clean clone of commit
``7252ab0`` with that release's build, ended after record 19 was written::

   SIGNOFF PASS cwr: 30 passed

Its output folder was on a machine that has since been replaced; only this
verdict line, read at the end of the run, is kept.
