# Crummock-CWR

Crummock-CWR is the downstream full-duplex codeword router of a CMTS chip's
remote MAC-PHY node, built on ASAP7 at 1.024 GHz. Four AXI4-Stream scheduler
ports, one per DOCSIS 4.0 FDX service group, feed a 4x6 crossbar that is
allocated against per-symbol channel capacity. Six copies of the hardened
partition `cwr_packer` pack the frames into codewords with an NCP word and its
CRC-24 and stream them to the LDPC encoders. The top level `cwr` is an L of
608.256 x 239.616 um holding the shared logic and the six partitions.

![cwr, routed, M6 and M7](doc/images/cwr.png)

**This design is not signed off.** Release 1.0 (tag `v1.0`, commit
`8cdd291`) was built from a clean checkout by one `make signoff` run. The
partition passes every check of its whole sign-off run but `record`, whose one
failure is the bench's cycle count after the bench was shortened (the figures
are recorded again at `d8d8660`). The top level fails crossings, LVS, slack,
electrical and IR drop, listed under Open below with their causes and the
attempts made, and its layer report fails on clock wire off the clock layers.
The RTL froze at commit `7e7cf50`; the reset synchronizer changed after it for
the crossings check (design plan, section 8).

## Targets and results

Every figure is from the release run at commit `8cdd291` (record 15 in
`runs/`, excerpts in `runs/signoff/`) unless its row names another run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | 4.0 beats per cycle | 4.0 | bench `workload`, whole runs of both levels |
| Latency, acceptance to buffer write | at most 13 cycles | 12 (RTL and final netlists) | `make latency-check`, `make latency-netlist` |
| Same throughput at depths 16 to 32 | equal | 4.0 at 16, 24, 32 | `make latency-check` (CI) |
| Partition setup at SS, `func` | at least 0 | +29.0 ps | whole sign-off of `cwr_packer` |
| Partition hold at FF | at least 0 | +8.1 ps | same run |
| Partition clock skew, insertion | 100 ps, 600 ps | 39.1 ps, 246 ps | same run |
| Partition static IR drop | 0.5% | 0.37% | same run |
| Partition power | | 37.7 mW | same run |
| Partition DRC, LVS, routing | clean | pass, 0 router markers | same run |
| Partition utilization | 53% at start | 53.6% at start, 52.1% routed | floorplan log, `make utilization` |
| Partition cells | at most 40,000 | 17,943 synthesized, 21,760 placed | same run |
| Top setup at SS, hold at FF | at least 0 | -1.7 ps (2 crossbar endpoints into `u_packer5`), +6.9 ps | whole sign-off of `cwr` |
| Top slew | at most 0.32 ns | 23 pins over, worst 0.49 ns at SS | same run |
| Top cells | at most 32,000 | 28,931 synthesized, 46,296 routed | synthesis and final netlist of `cwr`; by kind and unit in the plan, section 6.4 |
| Top static IR drop | 1.5% | 1.87% on VDD, 1.86% on VSS | same run; the command's figure |
| Static IR drop, both levels, current spread over the partition pins | 2% | 0.83% on VDD, 0.75% on VSS | `make ir-flat`, the project's own check |
| Top power | | 233.2 mW, six partitions included | same run |
| Top clock skew, insertion (own registers) | 100 ps, 600 ps | 15.6 ps, 537.6 ps | same run |
| Cells of both levels | about 136,000 | 136,389 | same run |
| Top DRC, LVS, routing | clean | fail: 10 shorts (LVS and routing), 14 wires against the notch obstruction, 2 M4 spacing markers | same run |
| Flat timing, `func` | at least 0 | not run: the top SPEF was not written, as the extractor refuses a layout with shorts (on the first sign-off layout: setup -4.0 ps at SS, hold +8.1 ps at FF, record 10) | `make flat-timing` |
| Flat timing, `shift` | at least 0 | not run, as above (first sign-off layout: setup +196.4 ps, hold +8.1 ps) | `make flat-timing` |
| Skew through the hierarchy | 100 ps | not run, as above (first sign-off layout: 85.5 ps at SS, 57.1 ps at FF) | `make hierarchy-clocks` |
| Insertion through the hierarchy | 600 ps | not run, as above (first sign-off layout: 571.1 ps at SS, 309.5 ps at FF) | `make hierarchy-clocks` |
| SLVT share | at most 35% of cells | 0.7% partition, 16.8% top, 4.9% flat | `make vt-share` |
| Top utilization | | 23.2% of the L's free core | `make utilization` |
| Scan chains | at most 250 flops | 28 chains of at most 230 a partition; 192 chains, 43,805 flops, all pass | `make scan-shift-cwr_packer scan-shift-cwr` |
| Coverage | 90% lines and branches | 99.2% and 98.2% (partition), 99.3% and 98.6% (top) | whole sign-off runs |
| Mutants | the limits' bars | pass at both levels: partition 96.7% and 95%, top 93.3% and 100% (2 survivors, record 13) | whole sign-off runs |
| Bench time | 40 s | 34.6 s (partition), 36.9 s (top) | whole sign-off runs |
| Layer report | zero unpadded cells and reserved-track shapes, clock trunks on the clock layers | partition 0, 0, pass; top 0, 0, fail (65 pieces off M6 and M7, up to 28.3 um) | `make layer-report-cwr_packer layer-report-cwr` |

## Use

`make ci` is the test command; `.ci/run` calls it. It runs, in three lists
side by side, `signoff run --only lock,design,bench` at both levels with
mutants at the top, the coverage of both levels, the flow of `cwr_packer`
through placement with the equivalence check of that netlist, `signoff run
--early` at both levels, the floorplan check and the project's latency,
reset and bad-input checks. It took about 15 to 19 minutes here.

`make signoff` rebuilds both levels to GDS, partition first, and then runs
the partition's sign-off beside the top's build and sign-off. It also runs the
layer reports, the scan shift simulations, the scan chain order, the flat
drop check, the cell count, the hierarchy reports and the latency check on
the final netlists, and gathers the hand-off views (GDS, LEF, Liberty of each
corner, netlist, SPEF, SDC by mode, scan chain order and the rule script) of
both levels under `build/handoff`. The release run took about 3 hours with
`TOOL_THREADS=8`. The flat drop check needs Python's numpy and scipy.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are in
[tools/README.rst](tools/README.rst).

## Open

Each item below is a row of `signoff/pending` or a project check that fails,
with the release run's figure.

- Top LVS and routing: 10 shorts between signal nets at the mouth of the
  south channel, left by the last rounds of the routed-timing repair. Routing
  their 22 nets again on the release database left 16 markers in the same
  place and cost 17 ps (record 15), so the flow was not changed. The mouth is
  too full to close (next item).
- Top slew: 23 pins up to 0.49 ns against 0.32 ns at SS, on crossbar and table
  nets that detailed routing leads from the mouth of the south channel round
  through the middle channel. The mouth carries 545 nets against 440 tracks of
  global-routing capacity (plan, section 6.2). A slew margin at global route,
  a capacity cut at the mouth and rounds of repair on routed data were tried
  (record 9); lowering the demand there, for example by moving the table read
  data, was not.
- Top setup: -1.7 ps at SS on two crossbar endpoints into `u_packer5`, on the
  same detours. The scan input misses are gone with the east scan ports
  (record 10).
- Top IR drop: the sign-off command reads 1.87% on VDD, 1.86% on VSS against 1.5%, at the one
  cut beside the middle of each partition supply pin where its analysis
  enters each partition's current (row marked `tool:`). The project's own
  check, with the current spread along the pins and the partition's own drop
  added, reads 0.83% on VDD, 0.75% on VSS against the block's 2% (record 8). The grid was
  redesigned for this drop, which cost setup time at global route.
- Top crossings: the register clock's scan chain now ends on
  `u_cfg_port.command_addr`, which a qualified entry took before the scan
  output's static entry. The entry now names every register port flop and
  stands first; a crossings run on the release layout passes 8 of 8 at commit
  `38b9b4d`.
- Top routing: 14 wires within spacing of the notch obstruction that
  sign-off draws, since the flow's setback of that obstruction on M4 and M5
  (record 12) let the router bring wires to the notch edge. The setback is
  removed after the release; the router's own 842 notch markers, shown false
  in record 12, come back with it. DRC has 2 M4 spacing markers at the mouth.
- The top's SPEF was not written, because the extractor refuses a layout with
  shorts, so the hand-off views, flat timing and hierarchy clock reports did
  not run in the release; the table gives their figures on the first sign-off
  layout.
- The top's record and levels checks: the partition's record failure above,
  and the top's wire length and excepted endpoints, which moved with the new
  grid and are not yet recorded again.
- Top layer report: 65 pieces of clock trunk off M6 and M7, up to 28.3 um
  from their pins, on `clknet_3_0__f_clk` at the mouth of the south channel.
- Partition record: the bench's cycle count moved after the bench was
  shortened; recorded again at `d8d8660`.
- Mutants: the top's run leaves the align mutant, shown equivalent, and
  `u_reset_sync.cfg_enable` stuck at 1, which only moves the first register
  acknowledge after a core reset by one cycle, a behaviour that the
  specification does not fix (record 13).
- Case P1 of the design review is open: frames of 9 to 12 bytes of one group
  on one channel, each closing a codeword, take 0.75 beats per cycle on that
  channel (0.83 at 17 to 20 bytes, 0.87 at 25), measured in a unit run; with
  such lengths mixed in, the sustained run gives 3.97 to 3.99 beats per
  cycle.
- The hand-off SDC files source the sign-off command's SDC helper.

## Release 1.0

Release 1.0 holds the RTL of both levels, the testbench, the constraints of
both modes, the layout flow with its rule script, and the project's checks,
at commit `8cdd291`. `make signoff` rebuilds from it the routed databases,
GDS and hand-off views of both levels that the table above measures. The
block is not signed off: the partition passes all but the record of its
shortened bench, and the top's open items are listed above.

Documents: `doc/plan.rst` (specification and plan), `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`; runs in `runs/`.
