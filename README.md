# Crummock-CWR

Crummock-CWR is the downstream full-duplex codeword router of a CMTS chip's
remote MAC-PHY node, built on ASAP7 at 1.024 GHz. Four AXI4-Stream scheduler
ports, one per DOCSIS 4.0 FDX service group, feed a 4x6 crossbar that is
allocated against per-symbol channel capacity. Six copies of the hardened
partition `cwr_packer` pack the frames into codewords with an NCP word and its
CRC-24 and stream them to the LDPC encoders. The top level `cwr` is an L of
608.256 x 239.616 um holding the shared logic and the six partitions.

![cwr, routed, M6 and M7](doc/images/cwr.png)

**Release 1.2 is signed off.** It was built at commit `7252ab0` from a clean
checkout by one `make signoff` run, which passed its 27 steps, and both
levels' sign-off runs gave SIGNOFF PASS. `signoff run --release` gave
SIGNOFF PASS for the partition on the same build; the top's `--release` run
had not ended when the release was recorded (record 19). `signoff/pending`
is empty. The RTL froze at commit `7e7cf50`; the reset synchronizer and the
table read-data multiplexer changed after it (design plan, section 8).

## Targets and results

Every figure is from the release 1.2 run at commit `7252ab0` (record 19 in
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
| Top setup at SS, hold at FF | at least 0 | +34.5 ps, +9.1 ps | whole sign-off of `cwr` |
| Top slew, capacitance, fanout | Liberty and SDC limits | pass, 0 pins over | same run |
| Top cells | at most 32,000 | 30,275 synthesized, 47,342 routed | same run; by kind and unit in the plan, section 6.4 |
| Top static IR drop | 1.5% | 1.46% on VDD, 1.38% on VSS | same run |
| Static IR drop, both levels, current spread over the partition pins | 2% | 0.63% on VDD, 0.56% on VSS | `make ir-flat`, the project's own check |
| Top power | | 232.7 mW, six partitions included | same run |
| Top clock skew, insertion (own registers) | 100 ps, 600 ps | 15.6 ps, 531.0 ps | same run |
| Cells of both levels | about 136,000 | 137,933 synthesized (30,275 + 6 x 17,943); the command's `all_levels_cells` counts 137,733 logic cells (30,249 + 6 x 17,914) | same run |
| Top DRC, LVS, routing | clean | pass; the flow's router still counts its 842 false notch markers (record 12) | same run |
| Flat timing, `func` | at least 0 | setup +21.1 ps at SS, hold +9.0 ps at FF | `make flat-timing` |
| Flat timing, `shift` | at least 0 | setup +146.3 ps at SS, hold +9.0 ps at FF | `make flat-timing` |
| Skew through the hierarchy | 100 ps | 81.5 ps at SS, 48.0 ps at FF | `make hierarchy-clocks` |
| Insertion through the hierarchy | 600 ps | 565.0 ps at SS, 308.4 ps at FF | `make hierarchy-clocks` |
| SLVT share | at most 35% of cells | 0.7% partition, 14.1% top, 4.3% flat | `make vt-share` |
| Top utilization | | 23.2% of the L's free core | `make utilization` |
| Scan chains | at most 250 flops | 28 chains of at most 230 a partition; 192 chains, 43,805 flops, all pass | `make scan-shift-cwr_packer scan-shift-cwr` |
| Coverage | 90% lines and branches | pass at both levels | whole sign-off runs |
| Mutants | the limits' bars | pass at both levels, 2 survivors at the top (record 13) | whole sign-off runs |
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
(`make handoff-sdc-check`). The release 1.2 run took 2 hours 10 minutes with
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
- Mutants: the top's run leaves the align mutant, shown equivalent, and
  `u_reset_sync.cfg_enable` stuck at 1, which only moves the first register
  acknowledge after a core reset by one cycle, a behaviour that the
  specification does not fix (record 13).
- Case P1 of the design review is open: frames of 9 to 12 bytes of one group
  on one channel, each closing a codeword, take 0.75 beats per cycle on that
  channel (0.83 at 17 to 20 bytes, 0.87 at 25), measured in a unit run; with
  such lengths mixed in, the sustained run gives 3.97 to 3.99 beats per
  cycle.
- In OpenSTA 3.1 the hand-off SDC files of the shift mode time no path from a
  `clk` input port (integration notes, section 2.4).

## Releases

Release 1.2 (commit `7252ab0`, record 19) holds the RTL of both
levels, the testbench, the constraints of both modes, the layout flow with
its rule script, and the project's checks. `make signoff` rebuilds from it
the routed databases, GDS and hand-off views of both levels that the table
above measures. It follows release 1.1 (commit `0259ad4`, record
17), whose top failed only the sign-off static drop, since strengthened at
the partitions' pin middles (record 18). Release 1.0 (commit
`8cdd291`, record 15) failed slack, slew, LVS and routing at the mouth of
the south channel, which the merge of the table read data along the
channels cleared (record 16).

Documents: `doc/plan.rst` (specification and plan), `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`; runs in `runs/`.
