# Crummock-CWR

Crummock-CWR is the downstream full-duplex codeword router of a CMTS chip's
remote MAC-PHY node, built on ASAP7 at 1.024 GHz. Four AXI4-Stream scheduler
ports, one per DOCSIS 4.0 FDX service group, feed a 4x6 crossbar that is
allocated against per-symbol channel capacity. Six copies of the hardened
partition `cwr_packer` pack the frames into codewords with an NCP word and its
CRC-24 and stream them to the LDPC encoders. The top level `cwr` is an L of
608.256 x 239.616 um holding the shared logic and the six partitions.

![cwr, routed, M6 and M7](doc/images/cwr.png)

**Release 1.3 is signed off.** It was built at commit `f3198ae` from a clean
checkout by one `make signoff` run, which passed its 27 steps, and both
levels' sign-off runs gave SIGNOFF PASS. `signoff run --release` on the same
build gave SIGNOFF PASS at both levels (record 21). `signoff/pending` is
empty. The RTL froze at commit `7e7cf50`; the reset synchronizer, the table
read-data multiplexer and the partition's codeword buffer (design review
case P1) changed after it (design plan, section 8).

## Targets and results

Every figure is from the release 1.3 run at commit `f3198ae` (record 21 in
`runs/`, excerpts in `runs/signoff/`) unless its row names another run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | 4.0 beats per cycle | 4.0 | bench `workload`, whole runs of both levels |
| Codeword close without an input stall (review case P1) | at least 0.99 beats per cycle on one channel in every set | 1.0000 in all ten sets (9 to 12, 17 to 20, 25, 64 to 72 bytes and mixed to 1518, one group and four); release 1.2's RTL read 0.7501, 0.8335, 0.8751 and 0.9836 in the one-group sets | bench `backtoback`, whole runs of both levels; record 20 |
| Latency, acceptance to buffer write | at most 13 cycles | 12 (RTL and final netlists) | `make latency-check`, `make latency-netlist` |
| Same throughput at depths 16 to 32 | equal | 4.0 at 16, 24, 32 | `make latency-check` (CI) |
| Partition setup at SS, `func` | at least 0 | +12.9 ps | whole sign-off of `cwr_packer` |
| Partition hold at FF | at least 0 | +3.6 ps | same run |
| Partition clock skew, insertion | 100 ps, 600 ps | 37.3 ps, 250.8 ps | same run |
| Partition static IR drop | 0.5% | 0.49% (3.40 mV) | same run |
| Partition power | | 39.6 mW | same run |
| Partition DRC, LVS, routing | clean | pass, 0 router markers | same run |
| Partition utilization | 53% at start (release 1.2) | 62.9% at start in the frozen outline, the cost of the P1 change (plan, section 6.1); 60.0% routed | floorplan log, `make utilization` |
| Partition cells | at most 40,000 | 22,297 synthesized, 25,983 placed | same run |
| Top setup at SS, hold at FF | at least 0 | +11.6 ps, +7.0 ps | whole sign-off of `cwr` |
| Top slew, capacitance, fanout | Liberty and SDC limits | pass, 0 pins over | same run |
| Top cells | at most 32,000 | 29,102 synthesized, 45,429 routed | same run; by kind and unit in the plan, section 6.4 |
| Top static IR drop | 1.5% | 1.17% on VDD, 1.31% on VSS | same run |
| Static IR drop, both levels, current spread over the partition pins | 2% | 0.74% on VDD, 0.56% on VSS | `make ir-flat`, the project's own check |
| Top power | | 244.3 mW, six partitions included | same run |
| Top clock skew, insertion (own registers) | 100 ps, 600 ps | 28.0 ps, 450.7 ps | same run |
| Cells of both levels | about 136,000 | the command's `all_levels_cells` counts 162,684 logic cells (29,076 + 6 x 22,268), 20% over the target, after the P1 change grew the partition (137,733 in release 1.2) | same run |
| Top DRC, LVS, routing | clean | pass; the flow's router still counts its 842 false notch markers (record 12) | same run |
| Flat timing, `func` | at least 0 | setup +5.0 ps at SS, hold +6.4 ps at FF | `make flat-timing` |
| Flat timing, `shift` | at least 0 | setup +247.2 ps at SS, hold +6.4 ps at FF | `make flat-timing` |
| Skew through the hierarchy | 100 ps | 84.9 ps at SS, 80.6 ps at FF | `make hierarchy-clocks` |
| Insertion through the hierarchy | 600 ps | 487.7 ps at SS, 294.3 ps at FF (625.6 ps at SS with the RVT tree, record 20) | `make hierarchy-clocks` |
| SLVT share | at most 35% of cells | 3.6% partition, 14.5% top, 6.1% flat | `make vt-share` |
| Top utilization | | 22.8% of the L's free core | `make utilization` |
| Scan chains | at most 250 flops | 28 chains of at most 247 a partition; 192 chains, 46,703 flops, all pass | `make scan-shift-cwr_packer scan-shift-cwr` |
| Coverage | 90% lines and branches | pass at both levels | whole sign-off runs |
| Mutants | the limits' bars | pass at both levels; one survivor at the partition and three at the top (records 13 and 20) | whole sign-off runs |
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
(`make handoff-sdc-check`). The release 1.3 run took 1 hour 27 minutes with
`TOOL_THREADS=8`. The flat drop check and `scripts/ir_entry.py` need numpy and
scipy in the `python3` that make runs. On a new Debian machine they come with
`apt-get install python3-numpy python3-scipy`, or with
`python3 -m pip install numpy scipy` where Python is not Debian's.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are in
[tools/README.rst](tools/README.rst).

## Open

Each item below is a known limit of the design; `signoff/pending` is empty.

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
  cycle, a behaviour that the specification does not fix (record 13), and two
  control mutants of the new packer, `cwr_packer_buf.sv:83` and
  `cwr_packer_egress.sv:503`, argued equivalent and not probed (record 20).
  No test kills them.
- Size: the command's count of logic cells over both levels is 162,684,
  against the requirements' "about 136,000". The P1 change grew the
  partition from 17,914 to 22,268 logic cells (three staging words and
  pointers per group, plan section 6.1), six times over, and the top counts
  29,076 (30,249 in release 1.2). Every level's own cell limit holds.
- The partition's static drop passes with little to spare: 0.49% against
  0.5% (3.40 mV on `VDD`), after its current rose from 37.6 to 39.6 mW with
  the P1 change.
- In OpenSTA 3.1 the hand-off SDC files of the shift mode time no path from a
  `clk` input port (integration notes, section 2.4).

## Releases

Release 1.3 (commit `f3198ae`, record 21) holds the RTL of both levels, the
testbench, the constraints of both modes, the layout flow with its rule
script, and the project's checks. `make signoff` rebuilds from it the routed
databases, GDS and hand-off views of both levels that the table above
measures. Its partition stores each group's bytes as one stream across
codeword ends, which closes review case P1 (record 20), and its top has
middle straps, wider M8 straps and an LVT clock tree. A first build of it at
commit `ad8aec4` failed the insertion through the hierarchy (625.6 ps) and is
not a release (record 21). Release 1.2 (commit `7252ab0`, record 19) was
signed off at both levels; its top's `--release` run, which had not ended
when it was recorded, gave SIGNOFF PASS (record 20). It follows release 1.1
(commit `0259ad4`, record 17), whose top failed only the sign-off static
drop, since strengthened at the partitions' pin middles (record 18). Release
1.0 (commit `8cdd291`, record 15) failed slack, slew, LVS and routing at the
mouth of the south channel, which the merge of the table read data along the
channels cleared (record 16).

Documents: `doc/plan.rst` (specification and plan), `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`; runs in `runs/`.
