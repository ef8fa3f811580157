# Crummock-CWR

Crummock-CWR is the downstream full-duplex codeword router of a CMTS chip's
remote MAC-PHY node, built on ASAP7 at 1.024 GHz. Four AXI4-Stream scheduler
ports, one per DOCSIS 4.0 FDX service group, feed a 4x6 crossbar that is
allocated against per-symbol channel capacity. Six copies of the hardened
partition `cwr_packer` pack the frames into codewords with an NCP word and its
CRC-24 and stream them to the LDPC encoders. The top level `cwr` is an L of
594.432 x 364.032 um holding the shared logic and the six partitions.

![cwr, routed, M6 and M7](doc/images/cwr.png)

**Release 1.7 is not signed off: both levels give SIGNOFF OPEN, open only
on their die area goals, which the outline rules moved.** Release 1.7 holds
each partition's closed codewords in a store that its four service groups
share, so that a channel takes one beat per cycle when short codewords
close behind a long one (plan, section 3.6), and takes the register port's
enable through one `cfg_clk` register, so that a core reset at an
acknowledge edge can no longer leave the port without `cfg_ack` (plan,
section 4.2). Both levels were laid out again, the top from its RTL with
`CHANNEL_ENABLE`. It was built at commit `e59688a` from a clean checkout by
one `make signoff` run with `SIGNOFF_ARGS=--record`, in which every check of
both levels and every project check passed but the die area goals (record
26). The partition's outline rule gives 53 x 69 grid units (19,412.9 um2,
against the locked 13,786) and the L's search 258 x 158 units (216,392.3
um2, against 157,554), and both goals stand in `signoff/pending` until the
locked goals follow the derived figures. `signoff run --release` fails on
any open item, so it was not run. The store holds one group's worst lag;
three or four groups closing long codewords together on one channel still
take that channel below one beat per cycle (Open, below).

## Targets and results

Every figure is from the release 1.7 run at commit `e59688a` (record 26 in
`runs/`, excerpts in `runs/signoff/`) unless its row names another run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | 4.0 beats per cycle | 4.0 | bench `workload`, whole runs of both levels |
| Codeword close without an input stall (review case P1) | at least 0.99 beats per cycle on one channel in every set | 1.0000 in all ten profile-change sets (9 to 12, 17 to 20, 25, 64 to 72 bytes and mixed to 1518, one group and four) | bench `backtoback`, whole runs of both levels; record 20 |
| Short codewords behind a long one, one group | at least 0.99 beats per cycle | 0.9998 with 1,517 and 1,500-byte frames over 64 and 1,784-byte codewords, and 0.9998 with 8-byte frames behind a 1,784-byte codeword; release 1.5's RTL read 0.8446 and 0.6452 | bench `backtoback`, whole runs of both levels |
| The same, three or four groups on one channel | at least 0.99 beats per cycle | **missed**: 0.95 to 0.97 with three groups and 0.93 to 0.94 with four; 0.9998 with two (plan, section 3.6) | probe of the bench, outside CI (record 26) |
| Latency, acceptance to buffer write | at most 13 cycles | 12 (RTL and final netlists) | `make latency-check`, `make latency-netlist` |
| Same throughput at depths 16 to 32 | equal | 4.0 at 16, 24 and 32; the design is built at 16 (plan, section 3) | `make latency-check` (CI) |
| Partition setup at SS, `func` | at least 0 | +28.0 ps (estimate) | whole sign-off of `cwr_packer` |
| Partition hold at FF | at least 0 | +7.0 ps (estimate) | same run |
| Partition clock skew | 100 ps | 30.6 ps | same run |
| Partition static IR drop | 0.5% | 0.39% (2.70 mV) | same run |
| Partition power | | 40.7 mW | same run |
| Partition DRC, LVS, routing | clean | pass, 0 router markers | same run |
| Partition utilization | 53% at start | 53.3% at start in the outline sized for its netlist, 53 x 69 grid units (plan, section 6.1); 53.4% routed | floorplan log; `make utilization` |
| Partition die area | at most 13,786 um2 | **19,412.9 um2** (122.112 x 158.976 um), pending | whole sign-off of `cwr_packer` |
| Partition cells | at most 40,000 | 35,536 synthesized, 41,502 placed | same run |
| Top setup at SS, hold at FF | at least 0 | +20.8 ps, +8.4 ps (estimates) | whole sign-off of `cwr` |
| Top slew, capacitance, fanout | Liberty and SDC limits | pass, 0 pins over | same run |
| Top cells | at most 32,000 | 29,210 synthesized, 44,456 routed (522 spare cells) | same run; by kind and unit in the plan, section 6.4 |
| Top die area | at most 157,554 um2 | **216,392.3 um2** (594.432 x 364.032 um, 258 x 158 grid units), the L that the plan's search derives around 53 x 69 unit partitions (plan, section 6.2), pending | same run |
| Top static IR drop | 1.5% | 0.96% on the worst rail | same run |
| Static IR drop, both levels, current spread over the partition pins | 2% | 0.54% on VDD, 0.54% on VSS | `make ir-flat`, the project's own check |
| Top power | | 250.8 mW, six partitions included | same run |
| Top clock skew (own registers) | 100 ps | 21.4 ps | same run |
| Cells of both levels | about 136,000 | the command's `all_levels_cells` counts 242,226 logic cells, 78% over the requirements' estimate, since the shared descriptor stores add about 13,800 cells to each partition (plan, section 6.4) | same run |
| Top DRC, LVS, routing | clean | pass, 0 router markers | same run |
| Flat timing, `func` | at least 0 | setup +15.4 ps at SS, hold +7.3 ps at FF (estimates) | `make flat-timing` |
| Flat timing, `shift` | at least 0 | setup +147.4 ps at SS, hold +7.3 ps at FF (estimates) | `make flat-timing` |
| Skew through the hierarchy | 100 ps | 50.3 ps at SS, 42.5 ps at FF | `make hierarchy-clocks` |
| Insertion through the hierarchy | 600 ps | 558.9 ps at SS, 324.6 ps at FF | `make hierarchy-clocks` |
| SLVT share | at most 35% of cells | 4.5% partition, 13.7% top, 5.9% flat | `make vt-share` |
| Top utilization | | 15.1% of the L's free core | `make utilization` |
| Scan chains | at most 250 flops | 28 chains of at most 199 a partition, 24 of at most 228 at the top; 192 chains, 38,693 flops, all pass; the 8,400 entries of each partition's descriptor store are not scanned (plan, section 5) | `make scan-shift-cwr_packer scan-shift-cwr` |
| Coverage | 90% lines and branches | 100.0% and 99.1% partition, 99.7% and 99.0% top | whole sign-off runs |
| Mutants | the limits' bars | pass at both levels (90% of all, 95% of control); survivors and the tests added after the run listed under Open | whole sign-off runs |
| Bench time | 40 s | the runs take about 75 s in all, which the command notes as slow for gate-level simulation and mutants | whole sign-off runs |
| Layer report | zero unpadded cells and reserved-track shapes, clock trunks on the clock layers | pass at both levels | `make layer-report-cwr_packer layer-report-cwr` |
| Hand-off SDC read back, both levels and modes | worst setup and hold at SS and FF within 0.1 ps of the final timing, no unconstrained endpoint | under 0.001 ps apart, none (53 of 53 lines) | `make handoff-sdc-check` |

Figures marked as estimates rest on the SRAM's only timing view, at TT,
0.7 V and 25 C, which the flow reads at every corner with a 10% derate on the
SRAM (plan, section 2). The top's timing reads the partitions' abstract
timing views, which rest on it, and is marked for that reason too.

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
(`make handoff-sdc-check`). The release 1.7 run took 2 hours 17 minutes with
`TOOL_THREADS=8`. `SIGNOFF_ARGS` passes `--record` or `--release` to both
levels' sign-off runs. The flat drop check and `scripts/ir_entry.py` need numpy and
scipy in the `python3` that make runs. On a new Debian machine they come with
`apt-get install python3-numpy python3-scipy`, or with
`python3 -m pip install numpy scipy` where Python is not Debian's.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are in
[tools/README.rst](tools/README.rst).

## Open

`signoff/pending` lists the two die area goals that the outline rules
moved (record 26). The items below are open.

- Release 1.7 is not signed off: both levels give SIGNOFF OPEN on their die
  area goals alone, and the top also on the partition's level, which is
  open for the same reason. The locked goals are 13,786 and 157,554 um2; the
  derived outlines are 19,412.9 and 216,392.3 um2. No `--release` run was
  made, since it fails every open item.
- Three or four service groups on one channel, each closing a 1,784-byte
  codeword at about the same time and then sending frames that each close a
  codeword, need about 450 waiting descriptors against the channel's 273.
  A probe of the bench, outside CI, read 0.95 to 0.97 beats per cycle with
  three groups and 0.93 to 0.94 with four (record 26). Holding them would
  take the partition to about 45,000 cells, past its ceiling of 40,000, and
  no SRAM is free (plan, section 3.6; design review D1). The store also
  passes entries in close order only (D2).
- The 8,400 entries of each partition's descriptor store are outside the
  scan chains, and only the functional tests reach them (plan, section 5;
  design review D5).
- The sign-off command's `crossings` check stops at a flop's clear pin, so it
  did not see the register port's reset fault and passes with and without
  the narrowed `reset` entry; `make reset-split-check` covers the fault
  (record 26).
- The bench sees grants only at the ports, so a write that takes effect a few
  cycles late would pass it; only the RTL's assertion checks the edge. The
  specification gives no lookahead depth, so the bench's settling times for
  the all-disabled case are assumptions.
- Design review M1: placement holds the read-data merge stages only through
  global placement, and repair rebuilds part of the stage beneath
  `u_packer0` west of the south channel's mouth, so 100 of the mouth's 495
  nets touch a stage where 64 would do. Keeping the stages' cells from
  repair left their gates unsized and lost 160.8 ps at placement, so it was
  not taken (records 16 and 18). The mouth routes without a detour.
- Mutants: the release run's partition draw left survivors 1 and 30
  (`cwr_packer_cw.sv`, a symbol marker that finds two groups needing the
  descriptor store), 109 (`cwr_packer_spill.sv`, the clock-gate enable of
  one store entry) and 12 (`cwr_packer_egress.sv`, the offer of a non-last
  data word, argued equivalent before). Two sets of the `backtoback` run,
  added after the release run, now kill 1, 30 and 109: a marker that finds
  two spilled groups, and a store held full at each write position; a
  partition mutant run with them leaves survivor 12 alone (record 26). The
  top's draw leaves `u_reset_sync.cfg_enable` stuck at 1, survivor 90
  (`cwr_packer_buf.sv:83`, whose condition a probe found in no cycle of the
  twelve runs, record 22) and survivor 13 (one store entry's gate on the
  inverted clock, which loads the same value half a cycle early and is
  equivalent in zero-delay simulation). Survivor 0 of that draw (the
  ingress FIFO's write pointer in channel 5) is now killed by the `partial`
  run, which fills that FIFO.
- Size: the command's count of logic cells over both levels is 242,226,
  against the requirements' "about 136,000". Every level's own cell limit
  holds (plan, section 6.4).
- In OpenSTA 3.1 the hand-off SDC files of the shift mode time no path from a
  `clk` input port (integration notes, section 2.4).

## Releases

Release 1.7 (commit `e59688a`, record 26) adds the shared descriptor store
of each partition, the register port's sampled enable and `CHANNEL_ENABLE`
from the RTL, with both levels laid out again. Release 1.6 added
`CHANNEL_ENABLE` to release 1.5's routed top as a metal-only change and was
never signed off (record 25). Its stage stays in the tree, outside the build
and CI: `scripts/eco_patch.py`, `flow/cwr/metal_eco.tcl` and
`tests/cases/eco_patch_swapped.json` run as `make signoff` builds them at
commit `a0a2443`, and later only with `TOP_BASE_COMMIT` set to a base's
commit. Release 1.5 (commit `7316119`, record 24) adds spare cell clusters
to both levels with no functional change.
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
