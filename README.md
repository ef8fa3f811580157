# Crummock-CWR

Crummock-CWR is the downstream full-duplex codeword router of a CMTS chip's
remote MAC-PHY node, built on ASAP7 at 1.024 GHz. Four AXI4-Stream scheduler
ports, one per DOCSIS 4.0 FDX service group, feed a 4x6 crossbar that is
allocated against per-symbol channel capacity. Six copies of the hardened
partition `cwr_packer` pack the frames into codewords with an NCP word and its
CRC-24 and stream them to the LDPC encoders. The top level `cwr` is an L of
596.736 x 350.208 um holding the shared logic and the six partitions.

![cwr, routed, M6 and M7](doc/images/cwr.png)

**Release 1.8 is signed off: `signoff run --release` gives SIGNOFF PASS at both levels.** Release 1.8 mends two stalls of a channel that several service
groups share. A group whose next codeword is of a newer symbol may now send
beside the older codewords once its buffer is nearly full, while they can
still leave within the fetch offset (interface specification, section 6.1;
plan, section 3.7), and each partition's shared descriptor store keeps 448
slots in which a short codeword takes one, so that a channel holds 464
closed codewords (plan, section 3.6). Both levels were laid out again from
the mended RTL: the partition in 53 x 68 grid units and the L in 259 x 152,
both within the locked die area goals. It was built by `make signoff` from a clean clone of commit `68d2c25`,
brought to commit `41ec847` with make rebuilding only what changed, and
signed off on that build with the release bars (record 27).

## Targets and results

Every figure is from the release 1.8 build (record 27 in `runs/`, excerpts in
`runs/signoff/`) unless its row names another run.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | 4.0 beats per cycle | 4.0 | bench `workload`, whole runs of both levels |
| Codeword close without an input stall (review case P1) | at least 0.99 beats per cycle on one channel in every set | 1.0000 in all ten profile-change sets (9 to 12, 17 to 20, 25, 64 to 72 bytes and mixed to 1518, one group and four) | bench `backtoback`, whole runs of both levels; record 20 |
| Short codewords behind a long one, one group | at least 0.99 beats per cycle | 0.9998 with 1,517 and 1,500-byte frames over 64 and 1,784-byte codewords, and 0.9998 with 8-byte frames behind a 1,784-byte codeword; release 1.5's RTL read 0.8446 and 0.6452 | bench `backtoback`, whole runs of both levels |
| The same, three or four groups on one channel | at least 0.99 beats per cycle | 1.0000 with three and with four groups closing 1,784-byte codewords at a marker and then sending one-word codewords; release 1.7's RTL read 0.9250 and 0.8083. One group sending the short frames behind four long codewords still pauses (0.79, a probe outside CI), since its buffer would have to hold the whole backlog (interface specification, section 6.2) | bench `backtoback`, whole runs of both levels |
| Latency, acceptance to buffer write | at most 13 cycles | 12 (RTL and final netlists) | `make latency-check`, `make latency-netlist` |
| Same throughput at depths 16 to 32 | equal | 4.0 at 16, 24 and 32; the design is built at 16 (plan, section 3) | `make latency-check` (CI) |
| Partition setup at SS, `func` | at least 0 | +14.0 ps (estimate) | whole sign-off of `cwr_packer` |
| Partition hold at FF | at least 0 | +9.1 ps (estimate) | same run |
| Partition clock skew | 100 ps | 33.3 ps | same run |
| Partition static IR drop | 0.5% | 0.36% (2.51 mV) | same run |
| Partition power | | 41.9 mW | same run |
| Partition DRC, LVS, routing | clean | pass, 0 router markers | same run |
| Partition utilization | 53% at start | 52.9% at start in the outline sized for its netlist, 53 x 68 grid units (plan, section 6.1); 52.4% routed | floorplan log; `make utilization` |
| Partition die area | at most 19,413 um2 | 19,131.5 um2 (122.112 x 156.672 um) | whole sign-off of `cwr_packer` |
| Partition cells | at most 40,000 | 34,971 synthesized, 39,203 placed | same run |
| Top setup at SS, hold at FF | at least 0 | +18.5 ps, +9.3 ps (estimates) | whole sign-off of `cwr` |
| Top slew, capacitance, fanout | Liberty and SDC limits | pass, 0 pins over | same run |
| Top cells | at most 32,000 | 29,261 synthesized, 45,699 routed | same run; by kind and unit in the plan, section 6.4 |
| Top die area | at most 216,393 um2 | 208,981.7 um2 (596.736 x 350.208 um, 259 x 152 grid units), the L that the plan's search derives around 53 x 68 unit partitions (plan, section 6.2) | same run |
| Top static IR drop | 1.5% | 0.98% (0.92% on VDD) on the worst rail | same run |
| Static IR drop, both levels, current spread over the partition pins | 2% | 0.52% on VDD, 0.51% on VSS | `make ir-flat`, the project's own check |
| Top power | | 258.3 mW, six partitions included | same run |
| Top clock skew (own registers) | 100 ps | 57.0 ps | same run |
| Cells of both levels | about 136,000 | the command's `all_levels_cells` counts 238,887 logic cells, over the requirements' estimate, since the shared descriptor stores add about 12,000 cells to each partition (plan, section 6.4) | same run |
| Top DRC, LVS, routing | clean | pass, 0 router markers | same run |
| Flat timing, `func` | at least 0 | setup +24.4 ps at SS, hold +9.1 ps at FF (estimates) | `make flat-timing` |
| Flat timing, `shift` | at least 0 | setup +455.7 ps at SS, hold +9.1 ps at FF (estimates) | `make flat-timing` |
| Skew through the hierarchy | 100 ps | 88.0 ps at SS, 67.6 ps at FF, to a spare flop of the top logic | `make hierarchy-clocks` |
| Insertion through the hierarchy | 600 ps | 575.1 ps at SS, 343.6 ps at FF | `make hierarchy-clocks` |
| SLVT share | at most 35% of cells | 4.7% partition, 21.1% top, 7.4% flat | `make vt-share` |
| Top utilization | | 17.0% of the L's free core | `make utilization` |
| Scan chains | at most 250 flops | 28 chains of at most 184 a partition, 24 of at most 228 at the top; 192 chains, 36,161 flops, all pass; the 8,064 flops of each partition's descriptor store are not scanned (plan, section 5) | `make scan-shift-cwr_packer scan-shift-cwr` |
| Coverage | 90% lines and branches | 100.0% and 99.3% partition, 99.7% and 99.1% top | whole sign-off runs |
| Mutants | the limits' bars | pass at both levels: partition 90% of all (27 of 30), 100% of control; top 90% of all (27 of 30), 90% of control; survivors under Open | whole sign-off runs |
| Bench time | 40 s | the partition's runs take 116 s of simulation in its sign-off, which the command notes as slow for gate-level simulation and mutants | whole sign-off runs |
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
levels' sign-off runs, one of them at a time: the sign-off command writes the
record in a run of its own. The flat drop check and `scripts/ir_entry.py` need numpy and
scipy in the `python3` that make runs. On a new Debian machine they come with
`apt-get install python3-numpy python3-scipy`, or with
`python3 -m pip install numpy scipy` where Python is not Debian's.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are in
[tools/README.rst](tools/README.rst).

## Open

`signoff/pending` is empty. The items below are open.

- One service group that sends frames of 5 to 8 bytes, each closing a
  codeword, behind long codewords that a marker closed in the other groups
  still pauses its channel's input: a probe of the bench, outside CI, read
  0.79 beats per cycle over the 1,800 cycles after the strobe with four long
  codewords. Its one buffer would have to hold the data of the whole
  backlog, and sending its codewords first would hold the old symbol past
  the fetch offset (interface specification, section 6.2; design review O5).
- The table of the fetch offset counts one frame of 512 beats after the
  strobe, but a frame granted at the last grant can wait behind the frame
  being sent, so the marker can come up to 512 cycles later. Not derived; the
  bench's worst offset is 2,445 cycles against 2,600 (design review O2).
- The partition's flow report and the session that writes its hand-off SDC
  read -7.6 ps of setup at SS on `xb_marker` to `u_ingress.input_data[2]`,
  where sign-off reads +14.0 ps on the same layout. Both sessions pick the
  port budgets' reference register with both corners loaded, sign-off one
  corner at a time, and the path carries a hold buffer that the routed
  repair added against sign-off's budget at FF.
- The 8,064 flops of each partition's descriptor store are outside the scan
  chains, and only the functional tests reach them (plan, section 5; design
  review D5).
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
- Mutants: the partition's draw leaves survivor 12 (`cwr_packer_egress.sv`,
  the offer of a non-last data word, argued equivalent before), 18 (one term
  of the relation that chooses the exempt group; the order sets
  `older_codeword_first` and `exempt_group_first`, added after the release
  run, fail it for each of three pairs tried by hand, and no sign-off mutant
  run with them was completed) and 26 (the count of cycles since a marker
  stopping at 1,023 instead of 2,047, which matters only while older words
  still wait more than 1,023 cycles after a marker beside a nearly full
  newer group, a case no set builds). The top's draw leaves 8 (`cfg_enable` stuck at 1, as before), 10 (one
  partition's store read-side symbol valid flag stuck at 0), 21 (the pairing
  limit of the exempt group), 90 (`cwr_packer_buf.sv:83`, as before) and 98
  (one bit of the marker count's increment); none was probed in the time left.
- Size: the command's count of logic cells over both levels is 238,887,
  against the requirements' "about 136,000". Every level's own cell limit
  holds (plan, section 6.4).
- In OpenSTA 3.1 the hand-off SDC files of the shift mode time no path from a
  `clk` input port (integration notes, section 2.4).

## Releases

Release 1.8 (the build of commit `41ec847`, record 27) holds a channel's
newer symbol beside its older codewords by the exemption of the interface
specification, section 6.1, and keeps closed codewords in store slots of
one or two, with both levels laid out again in outlines within the locked
die area goals.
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
