# Crummock-CWR

Crummock-CWR is the downstream full-duplex codeword router of a CMTS chip's
remote MAC-PHY node, built on ASAP7 at 1.024 GHz. Four AXI4-Stream scheduler
ports, one per DOCSIS 4.0 FDX service group, feed a 4x6 crossbar that is
allocated against per-symbol channel capacity. Six copies of the hardened
partition `cwr_packer` pack the frames into codewords with an NCP word and its
CRC-24 and stream them to the LDPC encoders. The top level `cwr` is an L of
610.560 x 258.048 um holding the shared logic and the six partitions.

![cwr, routed, M6 and M7](doc/images/cwr.png)

**Release 1.5 is signed off at the partition, and fails at the top on its
record check and on the project's layer report.** Release 1.5 adds spare
cell clusters to both levels with no functional change (plan, section 6.5).
It was built at commit `7316119` from a clean checkout by one `make signoff`
run (record 24). The partition gave SIGNOFF PASS. The top passed every
check but the record, since `runs/signoff.csv` still held release 1.4's
cell area and synthesis count, which the spares moved by 3.3% and 2.0%.
A second run to record them again stopped when the disk filled, so they are
not yet recorded. The layer
report found 32 um of a clock branch on M5 in the middle channel, to the
spare flops there. Release 1.4's top passes `--release` with the corrected
die area goal, and its partition passed `--release` in its own release run
(record 23). The RTL froze at commit `7e7cf50`; the
reset synchronizer, the table read-data multiplexer, the partition's
codeword buffer (design review case P1), the ingress depth and the
`CHANNEL_ENABLE` register changed after it (design plan, section 8).

The top now carries `CHANNEL_ENABLE` (interface specification, sections 4.1
and 7.2) as a metal-only change on release 1.5's base: `make` rebuilds that
base from its commit and wires the patch onto its spare cells (below). That
release, 1.6, is not signed off: its patch does not yet meet timing, and no
whole sign-off run of it has completed (Open, below).

## Targets and results

Every figure is from the release 1.5 run at commit `7316119` (record 24 in
`runs/`, excerpts in `runs/signoff/`) unless its row names another run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | 4.0 beats per cycle | 4.0 | bench `workload`, whole runs of both levels |
| Codeword close without an input stall (review case P1) | at least 0.99 beats per cycle on one channel in every set | 1.0000 in all ten sets (9 to 12, 17 to 20, 25, 64 to 72 bytes and mixed to 1518, one group and four); release 1.2's RTL read 0.7501, 0.8335, 0.8751 and 0.9836 in the one-group sets | bench `backtoback`, whole runs of both levels; record 20 |
| Latency, acceptance to buffer write | at most 13 cycles | 12 (RTL and final netlists) | `make latency-check`, `make latency-netlist` |
| Same throughput at depths 16 to 32 | equal | 4.0 at 16, 24 and 32; the design is built at 16 (plan, section 3) | `make latency-check` (CI) |
| Partition setup at SS, `func` | at least 0 | +27.8 ps (estimate) | whole sign-off of `cwr_packer` |
| Partition hold at FF | at least 0 | +6.0 ps (estimate) | same run |
| Partition clock skew | 100 ps | 24.1 ps | same run |
| Partition static IR drop | 0.5% | 0.37% (2.58 mV) | same run |
| Partition power | | 39.6 mW | same run |
| Partition DRC, LVS, routing | clean | pass, 0 router markers | same run |
| Partition utilization | 53% at start | 53.6% at start with the spare cells in the outline sized for its netlist, 53 x 49 grid units (plan, sections 6.1 and 6.5); 51.1% routed | floorplan log; `make utilization` |
| Partition die area | at most 13,786 um2 | 13,786 um2 (122.112 x 112.896 um) | whole sign-off of `cwr_packer` |
| Partition cells | at most 40,000 | 21,773 synthesized, 25,574 placed (348 spare cells) | same run |
| Top setup at SS, hold at FF | at least 0 | +24.0 ps, +6.0 ps | whole sign-off of `cwr` |
| Top slew, capacitance, fanout | Liberty and SDC limits | pass, 0 pins over | same run |
| Top cells | at most 32,000 | 29,718 synthesized, 47,801 routed (522 spare cells) | same run; by kind and unit in the plan, section 6.4 |
| Top die area | at most 157,554 um2 | 157,554 um2 (610.560 x 258.048 um, 265 x 112 grid units), the L that the plan's search derives around 53 x 49 unit partitions (plan, section 6.2) | same run |
| Top static IR drop | 1.5% | 1.29% on the worst rail | same run |
| Static IR drop, both levels, current spread over the partition pins | 2% | 0.58% on VDD, 0.55% on VSS | `make ir-flat`, the project's own check |
| Top power | | 244.3 mW, six partitions included | same run |
| Top clock skew (own registers) | 100 ps | 46.3 ps | same run |
| Cells of both levels | about 136,000 | the command's `all_levels_cells` counts 160,156 logic cells, 18% over the requirements' estimate; the plan's size is 160,000 synthesized cells (plan, section 6.4), since the allocator and register file at the top and the byte-stream buffer in each partition exceed the estimates of 16,000 and 20,000 | same run |
| Top DRC, LVS, routing | clean | pass; the flow's router still counts its 842 false notch markers (record 12) | same run |
| Flat timing, `func` | at least 0 | setup +18.6 ps at SS, hold +6.3 ps at FF (estimates) | `make flat-timing` |
| Flat timing, `shift` | at least 0 | setup +79.8 ps at SS, hold +6.3 ps at FF (estimates) | `make flat-timing` |
| Skew through the hierarchy | 100 ps | 79.9 ps at SS, 64.2 ps at FF | `make hierarchy-clocks` |
| Insertion through the hierarchy | 600 ps | 547.8 ps at SS, 320.6 ps at FF, at a spare flop in the middle channel | `make hierarchy-clocks` |
| SLVT share | at most 35% of cells | 1.6% partition, 16.1% top, 5.0% flat | `make vt-share` |
| Top utilization | | 20.6% of the L's free core | `make utilization` |
| Scan chains | at most 250 flops | 28 chains of at most 234 a partition, 24 of at most 228 at the top; 192 chains, 44,543 flops, all pass | `make scan-shift-cwr_packer scan-shift-cwr` |
| Coverage | 90% lines and branches | pass at both levels | whole sign-off runs |
| Mutants | the limits' bars | pass at both levels; one survivor at the partition and two at the top (record 22) | whole sign-off runs |
| Bench time | 40 s | pass at both levels | whole sign-off runs |
| Layer report | zero unpadded cells and reserved-track shapes, clock trunks on the clock layers | partition pass; top **fails** on 32 um of a clock branch on M5 to the middle channel's spare flops (record 24) | `make layer-report-cwr_packer layer-report-cwr` |
| Hand-off SDC read back, both levels and modes | worst setup and hold at SS and FF within 0.1 ps of the final timing, no unconstrained endpoint | under 0.001 ps apart, none (53 of 53 lines) | `make handoff-sdc-check` |

Figures marked as estimates rest on the SRAM's only timing view, at TT,
0.7 V and 25 C, which the flow reads at every corner with a 10% derate on the
SRAM (plan, section 2). The top's own timing has no path through an SRAM.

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

`signoff/pending` is empty. The items below are open.

- Release 1.6 (`CHANNEL_ENABLE` by the metal-only change on release 1.5's
  base) is not signed off. A clean-clone `make signoff` of commit `9ff48a9`
  rebuilt the base from release 1.5's commit and wired the first patch in
  (the top's final step and layer report passed), but every later step
  failed when the machine's disk filled, and no `--release` run was made. On
  a working base built from the same files, the first patch (66 spares)
  passed the sign-off command's `frozen` (no cell added, removed, resized or
  moved; 161 nets rerouted), `equiv`, `routing` and `clocks` checks, and
  failed `slack` (-281.9 ps at SS), `electrical` (40 pins over the slew
  limit) and `rtl` (record 25).
- Design review E1 (high): the first patch's enable registers never took a
  write. A gate net had matched the base's core reset on every random
  vector, since the register write that tells them apart was 1 in none, and
  the patch's own check, with the same kind of vectors, passed. The script
  now copies every gate of the cones and takes only register, macro and port
  outputs from the base, so the enable bits' cones reach the write data,
  address, state and write registers (91 gates, 97 spares with the flops).
  No gate-level run of the bench and no proof against the RTL has checked
  the new patch, and the own check still uses random vectors only. On the
  working base the new patch passes `frozen` and `equiv` but misses setup by
  612.6 ps at SS, has 86 pins over the slew limit, and loads the `rst_n`
  port ahead of its input buffer (record 25). E2: the
  enable flops drive their OR gates up to 63 um away, and the OR gates stand
  up to 79 um from the request registers; buffering with joined-input spares
  and OR gates from paired AO22 spares need no base-layer change, but the
  script does neither yet.
- The `rtl` check matches registers by name, and the enable bits are spare
  flops named by the base. Renaming them needs an entry under the frozen
  check's `except`; it is not made.
- The bench sees grants only at the ports, so a write that takes effect a few
  cycles late would pass it; only the RTL's assertion checks the edge. The
  specification gives no lookahead depth, so the bench's settling times for
  the all-disabled case are assumptions.
- Release 1.5's top: the record check failed in the release run, and
  `runs/signoff.csv` is not yet recorded again (the run for it stopped on a
  full disk). The layer report fails on a
  clock branch on M5 to the middle channel's spare flops (record 24).
  Holding flops out of the channel clusters would move the base of the
  metal-only change, so it is not done.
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
  cycle, within the bound of the interface specification, section 8.1
  (record 13), and
  survivor 90 (`cwr_packer_buf.sv:83`), whose condition a probe found in no
  cycle of the twelve runs (record 22). No test kills them. Mutant 96
  (`cwr_packer_egress.sv:503`) is now caught, and the `backpressure` run
  kills it at every entry of the queue (record 22).
- Size: the command's count of logic cells over both levels is 160,156,
  against the requirements' "about 136,000". The plan's size is now 160,000
  synthesized cells (plan, section 6.4). Every level's own cell limit holds.
- Flat timing reads the partition's worst setup path (the egress's offer
  registers) 9.2 ps below the partition's own run, +18.6 ps against
  +27.8 ps (both estimates). The partition's setup repair keeps 12 ps for it
  (record 22).
- In OpenSTA 3.1 the hand-off SDC files of the shift mode time no path from a
  `clk` input port (integration notes, section 2.4).

## Releases

Release 1.5 (commit `7316119`, record 24) adds spare cell clusters to both
levels with no functional change, and is the base of the top's metal-only
change; `make` rebuilds that base from its commit, without tags.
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
