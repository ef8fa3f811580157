Release 1.0
===========

Release 1.0 was built by one ``make signoff TOOL_THREADS=8`` from a clean
clone of commit ``8cdd291`` with an empty build folder, beside the project's
limits. It ran for 3 hours 12 minutes and ended with 18 steps passed and 7
failed. The verdict lines of both sign-off runs are in ``signoff/`` here
(``cwr_packer_release.txt``, ``cwr_release.txt``).

::

   SIGNOFF FAIL cwr_packer (not signed off): 28 passed; failed: record
   SIGNOFF FAIL cwr (not signed off): 21 passed; failed: crossings, routing, drc, lvs,
           levels, record; open: ir, slack, electrical

The partition rebuilt exactly as signed off before (setup +29.0 ps, hold
+8.1 ps, 21,760 cells). Its only failure is the record of the bench's cycle
count, 18,635 against 25,028, after the bench was shortened (record 13). The
figures of both levels were recorded again at ``d8d8660``.

The top's flow ended at +2.2 ps of setup and +8.6 ps of hold after three
rounds of routed repair, of which the last was taken back. Its failures, by
cause, are listed below.

====================  ===============================================================
Check                 Failure and cause
====================  ===============================================================
lvs, routing          10 shorts at x = 71.4 to 71.7 um, y = 2 to 11.2 um, the mouth of
                      the south channel. The routed repair's last routes left them.
                      Routing their 22 nets again on this database left 16 markers in
                      the same place and 17 ps of setup, so the flow was not changed.
routing               14 wires of notch ports and their neighbours within the spacing
                      of the notch obstruction that sign-off draws, on M4 and M5. The
                      flow's setback of that obstruction (record 12) let the router
                      bring wires to the notch edge. The setback is taken out after
                      this release: before it, sign-off found none.
drc                   2 M4 spacing markers at (72.42, 6.92), in the mouth
crossings             The register clock's chain ends on a new flop (record 11 made 14
                      flops scannable), which a qualified entry took first. Fixed in
                      the configuration at ``38b9b4d``: crossings passes 8 of 8 on this
                      layout.
slack                 -1.7 ps at SS on two crossbar endpoints into ``u_packer5``
electrical            23 pins over the slew limit at SS, worst 0.49 ns (record 9)
ir                    1.87% on VDD, 1.86% on VSS, at the cut beside each pin's middle
                      (record 8); the own check reads 0.83% and 0.75% against 2%
levels, record        The partition's FAIL above; the bench, wire length and excepted
                      endpoints moved from the top's first record
====================  ===============================================================

The project's own steps passed for the partition's layer report, scan shift
of both levels (192 chains, 43,805 flops), scan chain order case, flat drop
(0.83% and 0.75%), cell count (46,296 routed), SLVT share (0.7%, 16.8%,
4.9%), utilization (23.2% and 52.1%) and the latency check of the final
netlists (12 cycles). The top's layer report failed on 65 pieces of clock
trunk off M6 and M7 at the mouth, up to 28.3 um long. The top's SPEF was not
written, because the extractor refuses a layout with shorts, so the hand-off,
flat timing and hierarchy clock reports did not run; their figures in the
README are those of the first sign-off layout.

=====================  ===================  ===================
Top figure             First sign-off       Release 1.0
=====================  ===================  ===================
Setup WNS, SS          -1.6 ps              -1.7 ps
Hold WNS, FF           +8.1 ps              +6.9 ps
Slew pins over, SS     26, worst 0.62 ns    23, worst 0.49 ns
IR drop VDD, VSS       11.5%, 10.4%         1.87%, 1.86%
Shorts                 0                    10
Crossings              fails reset          fails scan output
Routed cells           47,731               46,296
Power                  231.6 mW             233.2 mW
=====================  ===================  ===================

Not run: ``signoff run --release``, since not every check passed, and a
second top build with the notch setback removed.
