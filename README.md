# Crummock-CWR

Crummock-CWR is the downstream full-duplex codeword router of a CMTS chip's
remote MAC-PHY node, built on ASAP7 at 1.024 GHz. Four AXI4-Stream scheduler
ports, one per DOCSIS 4.0 FDX service group, feed a 4x6 crossbar that is
allocated against per-symbol channel capacity. Six copies of the hardened
partition `cwr_packer` pack the frames into codewords with an NCP word and its
CRC-24 and stream them to the LDPC encoders. The top level `cwr` is an L of
608.256 x 221.184 um holding the shared logic and the six partitions.

![cwr_packer, routed](doc/images/cwr_packer.png)

**This design is not signed off.** The partition has been routed to GDS and
run through a whole sign-off; the top level has been placed but not routed.
The open items are in `signoff/pending` and below.

## Targets and results

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | 4.0 beats per cycle | 4.0 | bench `workload`, `signoff --only bench`, commit c578dc8 |
| Latency, acceptance to buffer write | at most 13 cycles | 12 | `scripts/latency.sh`, commit cad95e8 |
| Same throughput at depths 16 to 32 | equal | 4.0 at 16, 24, 32 | `scripts/latency.sh`, commit cad95e8 |
| Partition setup at SS, `func` | at least 0 | +20.1 ps | whole sign-off of `cwr_packer`, commit 8ae45c9 layout |
| Partition hold at FF | at least 0 | +8.1 ps | same run |
| Partition clock skew | 100 ps | 25.9 ps | same run |
| Partition insertion delay | 600 ps | 245 ps | same run |
| Partition static IR drop | 0.5% | 0.54% (open) | same run |
| Partition DRC, LVS, routing | clean | pass | same run |
| Partition utilization at start | 53% | 53.7% | floorplan check |
| Partition cells | at most 40,000 | 22,058 placed | same run |
| Top placed setup at SS | at least -49 ps | -28 ps in one run, not stable | placement of `cwr` |
| Top cells | at most 32,000 | about 27,000 to 29,700 | synthesis of `cwr` |
| Top IR drop, skew through the hierarchy, flat timing | see plan | not run | |
| Coverage | 90% lines and branches | 99.2% and 98.2% | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 96.7%, 95% | `signoff --only mutants` on the partition |
| Layer report | zero unpadded cells and reserved-track shapes | 0 and 0 | `scripts/layer_report.tcl` on the routed partition |

## Use

`make ci` is the test command; `.ci/run` calls it. It runs `signoff run
--only lock,design,bench` at both levels with mutants at the top, the flow of
`cwr_packer` through placement, the equivalence check of that netlist,
`signoff run --early` at both levels, the floorplan check and the project's
latency, reset and bad-input checks. `make signoff` rebuilds the levels to GDS
and runs the sign-off command.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are in
[tools/README.rst](tools/README.rst).

## Open

- The top level is placed but not routed, and its timing after placement is
  not stable between runs.
- Partition IR drop is 0.54% against its 0.5% share.
- The partition's `test_mode` and `xb_eop` inputs are unread and not yet
  listed.
- Gate-level runs on the synthesized partition netlist failed on an RTL
  assertion at time 0 in the last whole run; the assertion fix landed after
  it and passed 96 of 96 gate-level runs in a separate `--only gatesim` run.
- Case P1 of the design review (short frames that each close a codeword) is
  open.
- Scan chains are swapped and stitched in the partition only; the scan shift
  simulation, flat timing and the hierarchy's skew script are not written yet.

Documents: `doc/plan.rst` (specification and plan), `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`; runs in `runs/`.
