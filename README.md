# Crummock-CWR

Crummock-CWR is the downstream full-duplex codeword router of a CMTS chip's
remote MAC-PHY node, built on ASAP7 at 1.024 GHz. Four AXI4-Stream scheduler
ports, one per DOCSIS 4.0 FDX service group, feed a 4x6 crossbar that is
allocated against per-symbol channel capacity. Six copies of the hardened
partition `cwr_packer` pack the frames into codewords with an NCP word and its
CRC-24 and stream them to the LDPC encoders. The top level `cwr` is an L of
608.256 x 239.616 um holding the shared logic and the six partitions.

![cwr, routed, M6 and M7](doc/images/cwr.png)

**This design is not signed off.** The partition passes its whole sign-off
run (SIGNOFF PASS). The top level is routed to GDS and has had its first
whole sign-off run, which fails on the items in `signoff/pending`, listed
under Open below. The RTL is frozen at commit `7e7cf50`.

## Targets and results

Figures from the sign-off command come from the whole runs whose excerpts
are in `runs/signoff/`, on layouts rebuilt from commit `40df82a` (partition)
and `91319ca` (top, with its stage 8 from the flow of that commit). The own
scripts ran on the same layouts.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Throughput | 4.0 beats per cycle | 4.0 | bench `workload`, whole runs of both levels |
| Latency, acceptance to buffer write | at most 13 cycles | 12 (RTL and final netlists) | `make latency-check`, `make latency-netlist` |
| Same throughput at depths 16 to 32 | equal | 4.0 at 16, 24, 32 | `make latency-check` |
| Partition setup at SS, `func` | at least 0 | +29.0 ps | whole sign-off of `cwr_packer` |
| Partition hold at FF | at least 0 | +8.1 ps | same run |
| Partition clock skew, insertion | 100 ps, 600 ps | 39.1 ps, 246 ps | same run |
| Partition static IR drop | 0.5% | 0.37% | same run |
| Partition power | | 37.6 mW | same run |
| Partition DRC, LVS, routing | clean | pass, 0 router markers | same run |
| Partition utilization | 53% at start | 53.6% at start, 52.1% routed | floorplan log, `make utilization` |
| Partition cells | at most 40,000 | 17,943 synthesized, 21,760 placed | same run |
| Top placed setup at SS | at least -49 ps | +17.9 ps, TNS 0 | placement of `cwr`; the netlist before the input buffers gave +42.0 ps in each of two placements |
| Top setup at SS, hold at FF | at least 0 | -1.6 ps (one scan input endpoint), +8.1 ps | whole sign-off of `cwr` |
| Top cells | at most 32,000 | 28,960 synthesized, 47,727 routed | synthesis and final netlist of `cwr` |
| Top static IR drop | 1.5% | 11.5% (open, see below) | whole sign-off of `cwr` |
| Top power | | 231.6 mW, six partitions included | same run |
| Top clock skew, insertion (own registers) | 100 ps, 600 ps | 11.8 ps, 548.5 ps | same run |
| Cells of both levels | about 136,000 | 136,412 | same run |
| Top DRC, LVS, routing | clean | pass, 0 router markers at sign-off | same run |
| Flat timing, `func` | at least 0 | setup -26.6 ps at SS, hold -6.8 ps at FF | `make flat-timing` |
| Flat timing, `shift` | at least 0 | setup +196.4 ps at SS, hold -6.8 ps at FF | `make flat-timing` |
| Skew through the hierarchy | 100 ps | 85.5 ps at SS, 57.1 ps at FF | `make hierarchy-clocks` |
| Insertion through the hierarchy | 600 ps | 571.1 ps at SS, 309.5 ps at FF | `make hierarchy-clocks` |
| SLVT share | at most 35% of cells | 0.7% partition, 14.9% top, 4.5% flat | `make vt-share` |
| Top utilization | | 23.7% of the L's free core | `make utilization` |
| Scan chains | at most 250 flops | 28 chains of at most 230 a partition, 192 chains in all pass | `make scan-shift-cwr_packer scan-shift-cwr` |
| Coverage | 90% lines and branches | 99.2% and 98.2% (partition) | whole sign-off of `cwr_packer`, and CI |
| Mutants | the limits' bars | pass at the top with 3 survivors | CI, `signoff --only mutants` on `cwr` |
| Layer report | zero unpadded cells and reserved-track shapes | 0 and 0 at both levels | `make layer-report-cwr_packer layer-report-cwr` |

## Use

`make ci` is the test command; `.ci/run` calls it. It runs, in three lists
side by side, `signoff run --only lock,design,bench` at both levels with
mutants at the top, the coverage of both levels, the flow of `cwr_packer`
through placement with the equivalence check of that netlist, `signoff run
--early` at both levels, the floorplan check and the project's latency,
reset and bad-input checks. It took about 15 to 19 minutes here.

`make signoff` rebuilds both levels to GDS, partition first, runs the
sign-off command on each, the scan shift simulations, the hierarchy reports
and the latency check on the final netlists, and gathers the hand-off views
(GDS, LEF, Liberty of each corner, netlist, SPEF and SDC) of both levels
under `build/handoff`.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are in
[tools/README.rst](tools/README.rst).

## Open

- Top timing: one scan input path misses setup in `func` by 1.6 ps, and 26
  channel pins break the slew limit after detailed routing (up to 0.62 ns
  against 0.32 ns), because the routes of long crossbar and table nets left
  the crowded west end of the south channel. Slew repair is to move ahead of
  detailed routing.
- Top IR drop: the sign-off command reads 11.5% on VDD and 10.4% on VSS,
  worst at each partition's centre. Its analysis puts each partition's whole
  current on one node at that centre instead of its 45 M6 supply pins, so
  the row is marked `tool:`. No own check with the current spread over the
  pins has been written yet, so the top's drop is not known.
- Top crossings: the reset synchronizer clears the port enables straight
  from the raw resets, which the check's reset scheme does not take. The RTL
  change needs the bench and mutants again and is not made.
- Flat timing misses where the top's own timing meets: a `func` setup path
  to `scan_out[0]` (-26.6 ps) and hold at scheduler inputs (-6.8 ps), where
  the constraints' mean clock arrival moves onto partition registers in a
  flat session.
- The router counts 842 markers between the ports on the notch and the
  notch itself; the sign-off checker finds none there.
- Case P1 of the design review (short frames that each close a codeword) is
  open.
- The bench's twelve runs took 41 s in the top's whole run, on a loaded
  machine, against the 40 s aim.

Documents: `doc/plan.rst` (specification and plan), `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`; runs in `runs/`.
