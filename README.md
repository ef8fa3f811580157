# Crummock-CWR

Crummock-CWR is the downstream full-duplex codeword router of a CMTS chip's
remote MAC-PHY node, built on ASAP7 at 1.024 GHz. Four AXI4-Stream scheduler
ports, one per DOCSIS 4.0 FDX service group, feed a 4x6 crossbar that is
allocated against per-symbol channel capacity. Six copies of the hardened
partition `cwr_packer` pack the frames into codewords with an NCP word and its
CRC-24 and stream them to the LDPC encoders. The top level `cwr` is an L of
610.560 x 258.048 um holding the shared logic and the six partitions.

![cwr, routed, M6 and M7](doc/images/cwr.png)

**Release 1.4 is signed off at the partition and open at the top on one
goal.** It was built at commit `e364379` from a clean checkout by one `make
signoff` run (record 23). The partition gave SIGNOFF PASS. The top passed
every check but its die area goal, which `signoff/pending` lists: the locked
goal of 154,582 um2 is the L around partitions of 53 x 50 grid units, but the
plan's sizing rule gives 53 x 49 units once only the SRAM halo area inside
the core is counted, and the L around those is 157,554 um2 (design review,
section 7, R2). The top's verdict is therefore SIGNOFF OPEN, and its
`--release` run fails on that open item. Release 1.3 (record 21) was signed
off at both levels. The RTL froze at commit `7e7cf50`; the reset
synchronizer, the table read-data multiplexer, the partition's codeword
buffer (design review case P1) and the ingress depth changed after it
(design plan, section 8).

## Targets and results

Every figure is from the release 1.4 run at commit `e364379` (record 23 in
`runs/`, excerpts in `runs/signoff/`) unless its row names another run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | 4.0 beats per cycle | 4.0 | bench `workload`, whole runs of both levels |
| Codeword close without an input stall (review case P1) | at least 0.99 beats per cycle on one channel in every set | 1.0000 in all ten sets (9 to 12, 17 to 20, 25, 64 to 72 bytes and mixed to 1518, one group and four); release 1.2's RTL read 0.7501, 0.8335, 0.8751 and 0.9836 in the one-group sets | bench `backtoback`, whole runs of both levels; record 20 |
| Latency, acceptance to buffer write | at most 13 cycles | 12 (RTL and final netlists) | `make latency-check`, `make latency-netlist` |
| Same throughput at depths 16 to 32 | equal | 4.0 at 16, 24 and 32; the design is built at 16 (plan, section 3) | `make latency-check` (CI) |
| Partition setup at SS, `func` | at least 0 | +27.8 ps | whole sign-off of `cwr_packer` |
| Partition hold at FF | at least 0 | +3.6 ps | same run |
| Partition clock skew, insertion | 100 ps, 600 ps | 28.1 ps, 233.5 ps | same run |
| Partition static IR drop | 0.5% | 0.41% (2.90 mV) | same run |
| Partition power | | 39.6 mW | same run |
| Partition DRC, LVS, routing | clean | pass, 0 router markers | same run |
| Partition utilization | 53% at start | 53.1% at start in the outline sized for its netlist, 53 x 49 grid units (plan, section 6.1); 50.8% routed | floorplan log; `make utilization` at commit `48e0b53` on the same layout |
| Partition die area | at most 14,068 um2 | 13,786 um2 (122.112 x 112.896 um) | whole sign-off of `cwr_packer` |
| Partition cells | at most 40,000 | 21,773 synthesized, 25,515 placed | same run |
| Top setup at SS, hold at FF | at least 0 | +25.1 ps, +10.6 ps | whole sign-off of `cwr` |
| Top slew, capacitance, fanout | Liberty and SDC limits | pass, 0 pins over | same run |
| Top cells | at most 32,000 | 29,132 synthesized, 44,336 routed | same run; by kind and unit in the plan, section 6.4 |
| Top die area | at most 154,582 um2 | **open**: 157,554 um2 (610.560 x 258.048 um, 265 x 112 grid units), the L that the plan's search derives around 53 x 49 unit partitions; the goal was set for 53 x 50 units (`signoff/pending`, design review R2) | same run |
| Top static IR drop | 1.5% | 1.16% on VDD, 1.29% on VSS | same run |
| Static IR drop, both levels, current spread over the partition pins | 2% | 0.58% on VDD, 0.62% on VSS | `make ir-flat`, the project's own check |
| Top power | | 243.8 mW, six partitions included | same run |
| Top clock skew, insertion (own registers) | 100 ps, 600 ps | 26.0 ps, 443.4 ps | same run |
| Cells of both levels | about 136,000 | the command's `all_levels_cells` counts 159,570 logic cells (29,106 + 6 x 21,744), 17% over the requirements' estimate; the plan's size is now 160,000 synthesized cells (plan, section 6.4), since the allocator and register file at the top and the byte-stream buffer in each partition exceed the estimates of 16,000 and 20,000 | same run |
| Top DRC, LVS, routing | clean | pass; the flow's router still counts its 842 false notch markers (record 12) | same run |
| Flat timing, `func` | at least 0 | setup +18.5 ps at SS, hold +4.8 ps at FF | `make flat-timing` |
| Flat timing, `shift` | at least 0 | setup +189.9 ps at SS, hold +4.8 ps at FF | `make flat-timing` |
| Skew through the hierarchy | 100 ps | 76.0 ps at SS, 72.9 ps at FF | `make hierarchy-clocks` |
| Insertion through the hierarchy | 600 ps | 477.7 ps at SS, 281.9 ps at FF | `make hierarchy-clocks` |
| SLVT share | at most 35% of cells | 1.8% partition, 14.6% top, 4.7% flat | `make vt-share` |
| Top utilization | | 19.9% of the L's free core | `make utilization` |
| Scan chains | at most 250 flops | 28 chains of at most 233 a partition, 24 of at most 226 at the top; 192 chains, 44,363 flops, all pass | `make scan-shift-cwr_packer scan-shift-cwr` |
| Coverage | 90% lines and branches | pass at both levels | whole sign-off runs |
| Mutants | the limits' bars | pass at both levels; one survivor at the partition and two at the top (record 22) | whole sign-off runs |
| Bench time | 40 s | pass at both levels | whole sign-off runs |
| Layer report | zero unpadded cells and reserved-track shapes, clock trunks on the clock layers | 0, 0, pass at both levels | `make layer-report-cwr_packer layer-report-cwr` |
| Hand-off SDC read back, both levels and modes | worst setup and hold at SS and FF within 0.1 ps of the final timing, no unconstrained endpoint | under 0.001 ps apart, none (53 of 53 lines) | `make handoff-sdc-check` |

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
both levels under `build/handoff`. The SDC files are written as plain SDC from
a final timing session and read back on the hand-off views
(`make handoff-sdc-check`). The release 1.4 run took 1 hour 34 minutes with
`TOOL_THREADS=8`. The flat drop check and `scripts/ir_entry.py` need numpy and
scipy in the `python3` that make runs. On a new Debian machine they come with
`apt-get install python3-numpy python3-scipy`, or with
`python3 -m pip install numpy scipy` where Python is not Debian's.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are in
[tools/README.rst](tools/README.rst).

## Open

`signoff/pending` holds one row, the top's die area goal (above). The other
items below are known limits of the design.

- Top die area: 157,554 um2 against the locked 154,582 um2. The goal was set
  for partitions of 53 x 50 grid units, and the review of the changed plan
  showed that the sizing rule gives 53 x 49 once only the halo area inside
  the core is counted (design review R2, record 22). The smallest L with a
  notch of exactly a quarter around 49-unit partitions is 265 x 112 units,
  1.9% larger than the 260 x 112 around 50-unit ones. The outline follows the
  rule, and the goal stays open for the block owner.
- Design review M1: placement holds the read-data merge stages only through
  global placement, and repair rebuilds part of the stage beneath
  `u_packer0` west of the south channel's mouth, so 100 of the mouth's 495
  nets touch a stage where 64 would do. Keeping the stages' cells from
  repair left their gates unsized and lost 160.8 ps at placement, so it was
  not taken (records 16 and 18). The mouth routes without a detour.
- Mutants: the partition's run leaves survivor 11 (`cwr_packer_egress.sv`,
  the offer of a non-last data word), argued equivalent and probed in all
  twelve bench runs. The top's leaves `u_reset_sync.cfg_enable` stuck at 1,
  which only moves the first register acknowledge after a core reset by one
  cycle, a behaviour that the specification does not fix (record 13), and
  survivor 90 (`cwr_packer_buf.sv:83`), whose condition a probe found in no
  cycle of the twelve runs (record 22). No test kills them. Mutant 96
  (`cwr_packer_egress.sv:503`) is now caught, and the `backpressure` run
  kills it at every entry of the queue (record 22).
- Size: the command's count of logic cells over both levels is 159,570,
  against the requirements' "about 136,000". The plan's size is now 160,000
  synthesized cells (plan, section 6.4). Every level's own cell limit holds.
- Flat timing reads the partition's worst setup path (the egress's offer
  registers) 9.3 ps below the partition's own run, +18.5 ps against
  +27.8 ps. The partition's setup repair keeps 12 ps for it (record 22).
- In OpenSTA 3.1 the hand-off SDC files of the shift mode time no path from a
  `clk` input port (integration notes, section 2.4).

## Releases

Release 1.4 (commit `e364379`, record 23) holds the RTL of both levels, the
testbench, the constraints of both modes, the layout flow with its rule
script, and the project's checks. `make signoff` rebuilds from it the routed
databases, GDS and hand-off views of both levels that the table above
measures. Its partition runs at an ingress depth of 16 in an outline sized
from its own netlist, 53 x 49 grid units at 53.1%, and its top is the L that
the plan's search derives around it, with one-track M7 strap pairs over the
partitions so that every reserved track stays usable (records 22 and 23).
Release 1.3 (commit `f3198ae`, record 21) was signed off at both levels, with
the partition in the outline frozen at the first RTL freeze, at 62.9%. Its
partition stores each group's bytes as one stream across codeword ends,
which closes review case P1 (record 20), and its top has middle straps,
wider M8 straps and an LVT clock tree. Release 1.2 (commit `7252ab0`, record
19) was signed off at both levels. It follows release 1.1 (commit
`0259ad4`, record 17), whose top failed only the sign-off static drop, since
strengthened at the partitions' pin middles (record 18). Release 1.0 (commit
`8cdd291`, record 15) failed slack, slew, LVS and routing at the mouth of the
south channel, which the merge of the table read data along the channels
cleared (record 16).

Documents: `doc/plan.rst` (specification and plan), `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`; runs in `runs/`.
